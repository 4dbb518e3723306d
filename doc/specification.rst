==========================
gldpc_dec Specification
==========================

1. Design
=========

``gldpc_dec`` is a layered soft decoder for a generalized LDPC code of 16,384 bits at rate 7/8,
hardened in ASAP7 as a macro for the SSD controller. It runs at 1.06 GHz. Four copies abut in a row,
and each copy decodes the soft reads of four of the sixteen flash channels. Channel LLRs arrive on a
west-to-east chain of 128-bit beats, and hard decisions leave on a second chain of 64-bit beats.
An AXI4-Lite slave sets the iteration cap and reports status. Ports, beat formats and registers are
specified in *gldpc_dec Interface*.

Sixteen lanes process one layer of sixteen subcodes together, one block column per cycle. Each lane
forms priors, keeps its least reliable bits in a sorted list, accumulates the syndrome, evaluates 16
Chase test patterns on the four weakest listed bits, and writes new posteriors back. A hazard unit
forwards pending writes to reads of the same column and stalls reads of columns that are not yet
written. The RTL must match the reference model (``model/``) bit for bit.

The project has two levels, each signed off on its own. Their names are fixed by the sign-off
limits.

=============  =============  ====================================================================
level          top module     content
=============  =============  ====================================================================
gldpc_dec      gldpc_dec      the decoder, flat, with its nine SRAM macros
gldpc_pair     gldpc_pair     ``u_dec0`` and ``u_dec1`` abutted west to east, chains joined at the
                              seam
=============  =============  ====================================================================

1.1 Targets
-----------

The targets of the block are given in this table. They are the specification's limits and are not
relaxed.

==================================  ================================================================
item                                target
==================================  ================================================================
core clock ``clk``                  943.3 ps (1.06 GHz) at SS, 0.63 V, 100 C, 5% OCV, hold also at FF
AXI clock ``axi_clk``               1,886.6 ps (530 MHz), divided from the core clock source
clock uncertainty                   28 ps setup, 8 ps hold
shift mode                          both clocks at 100 MHz
chain input and output delay        515 ps and 425 ps
AXI4-Lite input and output delay    940 ps each way
other ports                         half the period of their clock each way, in every mode
chain pass-through                  at most 3 cycles
turnaround                          at most 32 cycles
iteration                           at most 2,150 cycles, in the testbench's workload run
insertion delay and skew            at most 350 ps and 80 ps, at SS and FF
SLVT share                          at most 32% of cells
starting utilization and shape      54%, about 1.6 to 1, long in x
routing layers                      signals M1 to M7, M8 and M9 reserved for the chip's grid
static IR drop                      2% per rail in total, each SRAM taken at 3 mW
Liberty views                       SS, TT and FF, port arcs within 3% or 10 ps of extracted timing
==================================  ================================================================

2. Code
=======

The code is quasi-cyclic with circulant size 16. Bit b lies in block column b/16 at offset b mod 16,
so the 16,384 bits form 1,024 columns. There are 256 extended Hamming (128,120) subcodes in 16
layers of 16. Subcode 16L + i of layer L is always evaluated by lane i. Every column lies in exactly
two layers, its home layer and its guest layer.

2.1 Construction
----------------

A column number is split as c = 64h + 4k + m, with h = c[9:6] the home layer, k = c[5:2] and
m = c[1:0]. The guest layer is g = (h + DELTA[k]) mod 16. In the home layer the circulant shift is
k, and in the guest layer it is (k + 4m + GAMMA[k]) mod 16. The two tables are given below.

=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
k      0   1   2   3   4   5   6   7   8   9   10  11  12  13  14  15
=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
DELTA  1   2   3   4   5   6   7   8   9   10  11  12  13  14  15  3
GAMMA  1   1   1   1   1   1   1   1   1   1   1   1   1   1   1   2
=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

With these shifts every pair of columns that shares both layers has distinct relative shifts, so no
two bits share two subcodes. The generator in ``model/`` checks the construction and does not choose
it.

In layer L with shift s, lane i takes offset (i + s) mod 16 of the column. Offset o therefore goes
to lane (o - s) mod 16.

2.2 Processing order
--------------------

Every layer is processed in the same order of 32 slots of four positions. Position q lies in slot
j = q div 4 with m = q mod 4. Slot entry Hk is the home column 64L + 4k + m with shift k. Slot entry
Gk is the guest column 64((L - DELTA[k]) mod 16) + 4k + m with shift (k + 4m + GAMMA[k]) mod 16.
The order is given in this table.

=========  =====  =====  =====  =====  =====  =====  =====  =====
slots      +0     +1     +2     +3     +4     +5     +6     +7
=========  =====  =====  =====  =====  =====  =====  =====  =====
0 to 7     G10    G1     G14    G6     H12    H0     H7     G4
8 to 15    H14    G2     G13    G0     H2     H6     H8     H15
16 to 23   G15    G3     G5     G8     H4     H13    H3     H9
24 to 31   H10    H11    H5     G9     H1     G7     G11    G12
=========  =====  =====  =====  =====  =====  =====  =====  =====

The column at processing position q is subcode bit position q (0 to 127). Position 0 is the overall
parity bit, and position q >= 1 has the 7-bit Hamming column q. A word lies in subcode (L, i) when
the XOR of q over its positions holding 1 is 0 and the number of those positions is even.

2.3 Banks and previous visit
----------------------------

Column c is held in posterior bank c mod 4 at address c div 4 (= 16h + k). The bank of the column
at position q is therefore q mod 4 in every layer, and columns 4a to 4a + 3 share address a in banks
0 to 3.

The hazard unit needs the previous visit of the column read at layer L, position q. It is given
in this table, with j the slot and m = q mod 4.

==============  =============================  ==================================
ORDER[j]        previous layer                 position there
==============  =============================  ==================================
Hk              L - (16 - DELTA[k])            4 x slot(Gk) + m
Gk              L - DELTA[k]                   4 x slot(Hk) + m
==============  =============================  ==================================

Only distances 1 and 2 can still have a write-back in flight.

3. Schedule
===========

The read cycle of a column is the cycle whose closing ``clk`` edge samples its read address at the
posterior bank. Its write cycle is the cycle whose closing edge samples the write. An iteration
reads layers 0 to 15 in order. Layers and iterations follow back to back, and each cycle reads the
next position unless the read stalls.

The turnaround T is 29 cycles. The write cycle of position 0 of layer L is exactly 29 cycles after
the read cycle of its position 127. Positions 1 to 127 are written in the 127 following cycles,
one a cycle, and the write stream never stalls. The write streams of layers L-2 and L-1 never
overlap.

3.1 Hazards
-----------

A read in cycle t of a column whose previous visit, layer L-d with d = 1 or 2, writes and is still
in flight is handled by its write cycle W as given in this table.

============================================  =====================================================
condition                                     action
============================================  =====================================================
W < t                                         normal read, the bank holds the new value
W = t + 1                                     forward, the bank-order write data register that
                                              drives the bank in cycle t + 1 replaces the bank
                                              output in that cycle
W = t, W >= t + 2, or write-back of L-d       hazard stall for this cycle
not yet started
============================================  =====================================================

A read that is not already stalled stalls for one cycle when a posterior write in cycle t goes to
the same bank (bank stall). The read is retried in the next cycle, so writes always win. No write is
pending at the start of a codeword.

The layers of a check iteration (section 5) write nothing, so later reads never wait for them. The
first layers of a check iteration still read columns that layers 14 and 15 of the normal iteration
before it are writing back, and those reads forward and stall as in the table above.

The stall figure of a codeword (PERF_TURN[31:16] in *gldpc_dec Interface*, section 4) is the sum of
the hazard stalls and bank stalls of every iteration run, check iterations included. Stalls of reads
that are discarded after the last iteration (section 5) are not counted.

3.2 Schedule check figures
--------------------------

The schedule simulation runs this order at T = 29 and gives the figures below
(``model/gldpc_schedule.py --report`` prints them). The cycles of an iteration run from its layer 0
first read to the first read of the next iteration, and for the last iteration of a codeword to one
cycle after its layer 15 last read. The first read of layer 0 never stalls, so both spans count
2,048 cycles plus the stalls. Every normal iteration forwards from both distances and stalls
against both, so every path of the hazard unit is exercised in every normal iteration.

================================  =============  ===========  ===========  ========  ======
iteration                         hazard stalls  against L-2  bank stalls  forwards  cycles
================================  =============  ===========  ===========  ========  ======
first of a codeword               51             42           8            120       2,107
steady                            56             48           8            128       2,112
check, after a normal iteration   6              6            1            8         2,055
================================  =============  ===========  ===========  ========  ======

A check iteration stalls only against the write-backs of the last two layers before it, in its
layers 0 and 1. A normal iteration that follows a check iteration has no pending write at its start
and behaves as the first of a codeword. The testbench compares the RTL's stall figure and longest
iteration with the reference model's for every decoded test codeword.

4. Lane arithmetic
==================

Every rule in this section is bit exact, and the reference model follows it. The value formats are
given in this table.

========================  ==========================================================================
value                     format
========================  ==========================================================================
channel LLR               4 bits, two's complement, -8 to 7
posterior, prior          8 bits, two's complement, saturated to -127 to 127 (sat8)
list magnitude            7 bits, the magnitude of a prior
extrinsic                 5-bit magnitude 0 to 31 and a separate sign bit
metric                    10 bits unsigned, 1023 means none
hard decision of x        1 when x < 0, else 0 (a positive LLR means bit 0)
========================  ==========================================================================

4.1 Read phase
--------------

For every position q = 0 to 127 of subcode (L, i) in order, with post the posterior as read after
forwarding, the lane computes the following.

- Old extrinsic e_old is 0 in the first iteration of a codeword. Otherwise its magnitude is the
  stored mag_j when q equals the stored pos_j of some entry j, else the stored default magnitude.
  Its sign is the stored extrinsic sign of (L, i, q), and e_old is -mag when that sign is 1.
- Prior x = sat8(post - e_old), computed in 10 bits and then clamped. Priors go to the prior buffer
  for the write-back.
- The list holds LIST_SIZE entries sorted ascending by ``|x|``, each {mag = ``|x|``, pos = q,
  hard = hard(x)}. An entry is inserted only where ``|x|`` is strictly less than the entry's key, so an
  equal magnitude keeps the earlier position first. The list starts empty (keys 128) and is full
  after 128 positions.
- For every position with hard(x) = 1, syn ^= q and par ^= 1.
- For every position with hard(post) = 1, psyn ^= q and ppar ^= 1. These feed only the stop rule.

4.2 Chase evaluation
--------------------

Patterns t = 0 to 15 are evaluated in order. Bit b of t flips list entry b for b = 0 to 3, entry 0
being the weakest.

- syn' = syn XOR the pos_b of every set bit b, and par' = par XOR (popcount(t) mod 2).
- syn' = 0 and par' = 0 gives a valid pattern with nothing located. par' = 1 gives a valid pattern
  that locates position loc = syn' (syn' = 0 locates position 0). syn' != 0 with par' = 0 is invalid
  and skipped. At least one pattern is always valid.
- The flip vector over the list is f_j = t_j XOR (located and loc = pos_j), with t_j = 0 for
  j >= 4. u is 1 when a position is located that is not in the list.
- The metric M is the sum of mag_j over f_j = 1, plus mag_(LIST_SIZE-1) when u is 1. The largest
  listed magnitude stands for the magnitude of an unlisted bit, because the lane does not hold it.
- For each valid pattern, with strict comparisons so that ties go to the lower pattern index, the
  decision is updated when M < M_D (M_D = M, D = (f, u, loc)). For every j, M1_j = min(M1_j, M)
  when f_j = 1, else M0_j = min(M0_j, M). M_D, M0_j and M1_j start at 1023.

4.3 Extrinsic
-------------

The decided bit of entry j is D_j = hard_j XOR fD_j. The default magnitude is
min(31, (3 x mag_(LIST_SIZE-1)) >> 2). For every listed bit j the lane takes the competitor
comp = M0_j when fD_j = 1, else M1_j, and then forms the extrinsic as follows.

- When comp = 1023 there is no competitor. ext_mag_j is the default and ext_sign_j = D_j.
- Otherwise diff = comp - M_D, which is never negative, and val = diff + mag_j when fD_j = 1, else
  diff - mag_j. This removes the bit's own prior from the metric difference. Then
  ext_mag_j = min(31, (3 x ``|val|``) >> 2), and ext_sign_j = D_j when val >= 0, else the inverse of
  D_j. The extrinsic can therefore oppose the decision.

As an example, take a zero syndrome with positions 1, 2, 4 and 7 at magnitudes 1, 1, 1 and 12 and
every other magnitude above 12. For the bit at position 7, M_D = 0, comp = 15 and val = 3, so the
extrinsic is 2 and a prior of 12 gives a posterior of 14.

4.4 Write-back
--------------

For every position q = 0 to 127, with its prior x from the prior buffer, the lane selects the
extrinsic as given in this table.

================================  ===============  ==============
position                          sign             magnitude
================================  ===============  ==============
q = pos_j                         ext_sign_j       ext_mag_j
u of D is 1 and q = loc of D      not hard(x)      default
any other                         hard(x)          default
================================  ===============  ==============

The new posterior is sat8(x + e), with e = -mag when the sign is 1, else +mag. The sign is stored as
the extrinsic sign of (L, i, q). The new list word of the subcode holds pos_j and ext_mag_j for
every entry and the default magnitude (section 7).

5. Iterations and stop rule
===========================

The iteration cap iter_max is CONTROL[5:0], latched at the first accepted beat of a codeword. A
value of 0 acts as 1. An iteration processes layers 0 to 15. A normal iteration writes posteriors,
signs and lists. A check iteration reads and computes as usual but writes nothing.

An iteration is clean when psyn = 0 and ppar = 0 in all 256 subcodes, taken on the posterior signs
as read. The iterations follow these rules.

- After a clean normal iteration the next iteration is a check iteration.
- A clean check iteration ends decoding with success.
- After a check iteration that is not clean, the next iteration is normal.
- When the number of iterations run reaches iter_max without success, decoding ends with failure.
  Check iterations count as iterations.

A word is declared good only after a full pass in which no sign changed and every subcode was
satisfied. Syndromes that are zero while later layers still flip bits prove nothing, because a
later layer can flip a bit that an earlier layer has already checked.

The decoded word is the sign of every posterior in the banks once the last write-back has reached
them. The sequencer may start reading layer 0 of a further iteration before it knows that decoding
has ended. Such reads are discarded, are not counted and never lead to a write.

6. Units and pipeline
=====================

The units are one module each, with the instance names that scripts and reports use. They are
given in this table.

=======================  ===================  ====================================================
instance                 module               function
=======================  ===================  ====================================================
u_chain_llr              gldpc_chain          LLR chain, three stages, takes this instance's beats
u_chain_data             gldpc_chain          data chain, three stages, fills result beats into
                                              empty slots
u_loader                 gldpc_loader         widens LLRs to posteriors, two columns a beat
u_unloader               gldpc_unloader       reads four columns a cycle, forms result beats
u_seq                    gldpc_sequencer      layer, position, column, shift and bank counters,
                                              iteration control, stop rule
u_hazard                 gldpc_hazard         bank arbitration, forwarding and hazard stalls
u_rot_rd                 gldpc_rotator        16-way 8-bit rotator from bank order to lane order
u_lane[0..15]            gldpc_lane           prior, list, syndrome, Chase evaluation, extrinsic,
                                              write-back value
u_rot_wr                 gldpc_rotator        rotator from lane order back to bank order
g_bank[0..3].u_port      gldpc_bank_port      posterior bank input and output registers, forward
                                              multiplexer
u_prior_buffer           gldpc_prior_buffer   prior bank registers, write pairing, read priority
u_sign_buffer            gldpc_sign_buffer    sign bank registers, sign word collection
u_list_buffer            gldpc_list_buffer    list bank registers, lane word selection
u_regs                   gldpc_axil_regs      AXI4-Lite slave and registers, ``axi_clk`` domain
u_rst_core, u_rst_axi    gldpc_reset_sync     reset synchronizers (section 9.2)
wrappers                 gldpc_clock_gate,    clock gates and SRAM macros
                         gldpc_sram_*
=======================  ===================  ====================================================

A lane keeps read, evaluation and write-back state apart, so that layer L+1 is read while layer L
is evaluated and written back. The evaluation result of layer L waits until the write-back of layer
L-1 has used its last position.

The stages of a read are given in this table, counted from its read cycle t. Each stage's result
is registered at the closing edge of its cycle.

=======  ==========================================================================================
cycle    stage
=======  ==========================================================================================
t        read address at the bank pins, from the bank input register
t + 1    bank output register, loaded from the macro, or for a forward from the bank's write data
         register
t + 2    bank select register, the column of the bank read in cycle t
t + 3    read rotator, into the lane input registers
t + 4    read beat at the lane, prior formed
t + 5    list insertion and syndromes
=======  ==========================================================================================

The stages from the read cycle R of position 127 to the write of position p of the same layer are
given in this table. They set the turnaround of 29 cycles.

=================  ==================================================================================
cycle              stage
=================  ==================================================================================
R + 4              last read beat at the lanes
R + 5              last list insertion, list and syndromes captured for evaluation in the same cycle
R + 6 to R + 21    16 test patterns issued, one a cycle
R + 7 to R + 22    flip set, syndrome and location of each pattern
R + 8 to R + 23    metric compare, best and competitor update of each pattern
R + 24             metric differences into the evaluation result
R + 25             ``ev_done`` from the lanes, ``wb_first`` with the prior of position 0 at the lanes,
                   extrinsic magnitudes and signs into the write-back state
R + 25 + p         write-back beat of position p at the lanes, position compare
R + 26 + p         posterior sat8(prior + extrinsic)
R + 27 + p         lane output, write rotator
R + 28 + p         write rotator register, into the bank input register
R + 29 + p         bank write of position p (its write cycle)
=================  ==================================================================================

Two loops must close in one cycle in all 16 lanes. These are the list insertion of one position and
the best and competitor update of one pattern. Metric sums are formed one stage ahead of the
compare. Pattern evaluation cannot be made deeper, because the turnaround limit of 32 cycles follows
from the code's column order.

7. Memories
===========

All nine memories are ASAP7 fakeram macros, single port and synchronous, each behind a
``gldpc_sram_*`` wrapper that instantiates the macro as ``u_mem``. Wrapper ports are ``clk``,
``ce``, ``we``, ``addr``, ``wdata`` and ``rdata``. The macros are given in this table.

===============  ==================  ================  ==========================================
instance         macro               size (um)         content
===============  ==================  ================  ==========================================
u_post0..3       fakeram_256x128     16.72 x 84.0      posteriors, one column a word
u_prior0..1      fakeram7_64x256     33.25 x 46.8      priors of one layer, ping-pong by layer
                                                       parity
u_sign0..1       fakeram_256x64      16.72 x 42.0      extrinsic signs, even layers in
                                                       ``u_sign0``, odd in ``u_sign1``
u_list           fakeram_256x128     16.72 x 84.0      listed positions and magnitudes of every
                                                       subcode
===============  ==================  ================  ==========================================

The nine macros cover 11,539 um2. Inputs are sampled at the rising edge when ``ce_in`` is 1. The
read data of a read appears after that edge and holds until the next access. The kit's simulation
models OR a write into the old word, and ``fakeram7_64x256`` has no body, so the project keeps its
own model of each macro type in ``models/``. These overwrite the word, return the old word on a
write, and hold ``rd_out`` while ``ce_in`` is 0. They serve RTL and netlist simulation.

The word layouts are given in this table.

=========  =========================  ==================================================================
memory     bank and address           bits
=========  =========================  ==================================================================
posterior  bank c mod 4, c div 4      [8o+7:8o] posterior of offset o of column c
prior      bank L mod 2, q div 2      [128(q mod 2) + 8i + 7 : 128(q mod 2) + 8i] prior of lane i,
                                      position q
sign       bank L mod 2,              [16(q mod 4) + i] extrinsic sign of lane i, position q
           32(L div 2) + q div 4
list       16L + i                    [12j+6:12j] pos_j and [12j+11:12j+7] ext_mag_j for j < LIST_SIZE,
                                      [12 LIST_SIZE + 4 : 12 LIST_SIZE] default magnitude, other bits 0
=========  =========================  ==================================================================

The prior bank of layer L is written during its read phase and read during its write-back. The
write-back of L and the read phase of L+2 share a prior bank for up to 29 positions, so writes and
reads of a prior bank alternate, with two columns a word, and write-back reads take priority. A sign
bank likewise carries the write-back of L and the reads of L+2 for a while. The list memory serves
16 prefetch reads (the old lists of layer L+1, from position 64 of layer L on) and 16 writes (the
new lists, at the start of the write-back) a layer. A prefetch read yields to a list write in the
same cycle. Old signs and lists are not used in the first iteration, so no memory is cleared
between codewords.

8. Loading and unloading
========================

An accepted LLR beat n writes columns 2n and 2n+1 to banks 2n mod 4 and (2n+1) mod 4 at address
n div 2, each posterior being the sign-extended LLR. Decoding starts after beat 511. After decoding
has ended and the last write has reached the banks, the unloader reads address k of all four banks
in one cycle and forms result beat k, for k = 0 to 255. A codeword that ends undecoded is unloaded
at once, as 256 beats of zeros. The beat rules, and what happens to a codeword that arrives
malformed, are given in *gldpc_dec Interface*, section 3.

A codeword ends when its last result beat is loaded into the data chain. The instance is then idle
again, and the register file records the codeword with the done event that follows (*gldpc_dec
Interface*, section 4). The core's own result and performance values of a codeword are registered
when its unloading starts and hold until the unloading of the next codeword starts.

A codeword takes 512 cycles of loading at least, its iterations, the drain of the last write-back
(T + 127 = 156 cycles after the last read of the last iteration) and 256 cycles of unloading at
least.

9. Clocks, resets and modes
===========================

9.1 Clocks
----------

Both clocks come from one source outside the block, with every rising edge of ``axi_clk`` aligned
with a rising edge of ``clk``. Paths between them are timed as synchronous. The clocks are given in
this table.

=========  =============  ===========================  ==============================================
clock      port           period                       domain
=========  =============  ===========================  ==============================================
clk        ``clk``        943.3 ps                     everything but the register file
axi_clk    ``axi_clk``    1,886.6 ps                   ``u_regs``, ``status_irq``, ``status_busy``
=========  =============  ===========================  ==============================================

Four transfers cross between the domains.

- The core's busy level, a ``clk`` register, is sampled by ``u_regs`` at every ``axi_clk`` edge.
- Core events are pulses held for two ``clk`` cycles, so that each spans exactly one ``axi_clk``
  edge, and each feeds one sticky bit and at most one counter step.
- The core's result and performance values change in one ``clk`` cycle when the unloading of a
  codeword starts and hold until the next codeword's unloading starts. ``u_regs`` copies them at the
  ``axi_clk`` edge that samples the codeword's done event, so they are stable long before and after
  that edge.
- The iteration cap is a plain synchronous path into the core, latched at the first beat of a
  codeword.

9.2 Resets
----------

Each domain has its own reset, ``rst_n`` for ``clk`` and ``axi_rst_n`` for ``axi_clk``, active low.
Each passes through a ``gldpc_reset_sync``, a plain two-flop synchronizer without asynchronous clear
that synchronizes both edges. A reset of one domain therefore changes nothing asynchronously in
either domain. The output is an active-high synchronous reset. In ``test_mode`` it is the inverted
port, bypassing the two flops, which stay off the scan chains.

Control state (valids, counters, state machines) resets synchronously, because no ASAP7 scan flop
has an asynchronous reset. Data registers are not reset. Every clock gate passes the clock while its
domain's reset is asserted, so that gated control state is reset too.

The minimum reset lengths are given in this table, with their derivation.

=============  ======================  ========================================================
reset          minimum low time        derivation
=============  ======================  ========================================================
``rst_n``      8 ``clk`` cycles        3 cycles through the synchronizer (one for a missed
                                       edge), 1 edge to clear every control register including
                                       gated groups, 4 cycles so that the busy level stands at
                                       1 across two ``axi_clk`` edges
``axi_rst_n``  4 ``axi_clk`` cycles    3 cycles through the synchronizer, 1 edge to clear
=============  ======================  ========================================================

Every pipeline in either domain clears on a single edge, because its valids reset together. The
port-level timing of assertion and release is specified in *gldpc_dec Interface*, section 6.

A reset of the core domain alone has these effects.

- Loading, decoding and unloading abort, and the instance returns to idle. No event of the aborted
  codeword is produced.
- Chain valids clear, so every beat in flight is lost, including beats for other instances.
- The memories keep their contents, which no later codeword uses before it overwrites them.
- The register file keeps its values, counters, sticky bits and its RESULT and PERF copies (in func
  mode, section 9.4), and ``status_busy`` shows 1.

A reset of the AXI domain alone has these effects.

- Registers return to their reset values, the RESULT and PERF copies read 0, the slave accepts no
  transfer and holds no response, ``status_busy`` is 1 and ``status_irq`` is 0.
- The core keeps decoding with its latched cap, and its chains keep running.
- Core events that arrive during the reset are lost, so a codeword that ends then leaves no trace in
  the register file.

In ``gldpc_pair`` both copies share ``rst_n`` and ``axi_rst_n``, so a reset at the pair's ports
always resets that domain in both copies together.

9.3 Modes
---------

The two modes are given in this table.

=======  ====================  =============  ================================================
mode     ``scan_en``           ``test_mode``  clocks
=======  ====================  =============  ================================================
func     0                     0              ``clk`` 943.3 ps, ``axi_clk`` 1,886.6 ps
shift    1 to shift, 0 for     1              both at 10 ns
         each capture edge
=======  ====================  =============  ================================================

Mode shift times ``scan_en`` from its port to every scan flop's SE pin, for setup and hold, and the
capture paths through the flops' D inputs, at the 10 ns clocks. Mode func holds both test controls
at 0. ``test_mode`` is static through a test and is held constant in both modes.

9.4 Clock gating
----------------

Register groups that load rarely are clocked through ``gldpc_clock_gate``, which holds one
``ICGx1_ASAP7_75t_R`` (``u_icg``) with ENA = enable OR the domain's reset and SE = ``test_mode``.
The clock-tree stage swaps every gate to its SLVT twin (``ICGx1_ASAP7_75t_SL``).
Each lane gates its old-list prefetch, active old list, evaluation capture, evaluation pipeline,
evaluation result and write-back state, which hold data only. The register file gates its RESULT
and PERF copies with the done event, and these copies are reset through the open gate. That makes
97 clock gates. Synthesis and the later stages of the flow add no clock gate. In ``test_mode``
every gate passes the clock, so the RESULT and PERF copies load the core's result registers at
every ``axi_clk`` edge, and a core reset clears them as well.

In ``func`` mode a gated clock pulses only at an edge before which the gate's enable or its
domain's reset was asserted in the low phase of the clock. The enables are given in this table, with
the cycles of section 6 counted from the read cycle R of a layer's position 127.

==========================  ==========================  ==================================================
gate                        registers                   enable
==========================  ==========================  ==================================================
u_lane[i].u_gate_prefetch   old-list prefetch           a list word is loaded for the next layer
u_lane[i].u_gate_active     active old list             first read beat of a subcode at the lane
u_lane[i].u_gate_capture    evaluation capture          last prior of a subcode (R + 5)
u_lane[i].u_gate_evaluate   evaluation pipeline         a pattern issued, or in its flip or metric stage
                                                        (R + 6 to R + 23)
u_lane[i].u_gate_result     evaluation result           metric of pattern 15 (R + 24)
u_lane[i].u_gate_write      write-back state            first write-back beat of a subcode (R + 25)
u_regs.u_result_gate        RESULT and PERF copies      done event, ``axi_clk``
==========================  ==========================  ==================================================

While an instance holds no codeword and its last done event has been sampled, every enable is 0
and no gated clock pulses. The evaluation pipeline and evaluation result gates, held open outside
these cycles, are designed to load only values that are not used before their next regular load, so
that they change no port, only the power. The other four lane groups hold values that are used after
their gate has closed, and any of them held open changes the decoded word. Test mode opens every gate, so a codeword
decoded with ``test_mode`` at 1 has no defined decoded word, success bit, iteration count or PERF
values. Test mode serves scan test alone.

9.5 Scan
--------

Scan is full, with muxed scan flops. The flow's scan stage runs after the power grid and before
placement. It replaces every DFFHQNx1 to x3 with the SDFHx1 to x3 of the same threshold voltage
(SDFH, whose only output QN inverts) and connects its SE pin to ``scan_en``. The four flops of the
reset synchronizers (``u_rst_core.request``, ``u_rst_core.stable``, ``u_rst_axi.request`` and
``u_rst_axi.stable``) stay plain flops off the chains, and the scan report lists them.

After global placement the scan flops are stitched into 16 chains by their placed location. Each
flop's domain is found by tracing its clock pin back through clock gates and buffers to ``clk`` or
``axi_clk``. Chains 0 to 14 take the ``clk`` domain's flops, cut into 15 strips of equal count from
west to east. Each of these chains runs south through the west half of its strip and back north
through the east half, so that both of its ends lie near the north pins. Chain 15 takes the
``axi_clk`` domain's flops, so that no chain mixes clocks.

The RTL declares ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``, with ``scan_out`` tied to
0 and ``scan_en`` and ``scan_in`` driving nothing. Stitching connects ``scan_in[i]`` to the first
flop of chain i and its last flop to ``scan_out[i]``, in place of the tie. In ``test_mode`` each
reset synchronizer passes its port through, inverted, and every clock gate is open, so the plain
synchronizer flops play no part in a shift.

10. Floorplan
=============

10.1 Outline
------------

The outline is sized so that cells and macros fill 54% of the core at an aspect ratio of 1.6. The
flow sizes it from the synthesized cells, each flop counted at the area of its scan flop, and the
macros. The plan's estimate and the figures of the trial placement at LIST_SIZE 6 (section 11.4)
are given in this table. The outline at LIST_SIZE 5 is given with the final counts in the runs
table.

=====================================  =================================  ==========================
item                                   plan                               trial placement at
                                                                          LIST_SIZE 6
=====================================  =================================  ==========================
synthesized cells                      48,400 (section 11.4)              74,172
cell area                              about 6,800 um2, at about          12,601 um2 after placement
                                       0.14 um2 a cell
macro area                             11,539 um2                         11,539 um2
core area                              (6,800 + 11,539) / 0.54 = about    43,613 um2
                                       34,000 um2
outline at W/H = 1.6                   about 233 x 146 um                 267.84 x 167.40 um
utilization                            54%                                55.8% after placement
=====================================  =================================  ==========================

10.2 Macros and logic
---------------------

The nine macros stand in a band along the south edge, flush with it and about 94 um high (the
prior stack). Every macro turns its pin edge to a channel. The band runs from west to east as given
in this table, about 192 um wide.

===================  ============================  =====================================================
macros               orientation                   channel
===================  ============================  =====================================================
u_prior0, u_prior1   stacked, pins east            about 22 um of their own, for 1,042 signal pins
u_post0, u_post1     pins east, pins west          12 um between them
u_post2, u_post3     pins east, pins west          12 um between them
u_list, u_sign0/1    pins east, stack pins west    12 um between them
===================  ============================  =====================================================

The channels also hold the hold buffers of the SRAM inputs. The logic band fills the north of the
block. The bank interface registers, the forward multiplexer and both rotators sit at the channel
mouths, the 16 lanes form a row above them, and ``u_seq`` and ``u_hazard`` sit at the centre. The
chain registers stand at the west end, the middle and the east end of the logic band, so that each
stage crosses about 110 um.

10.3 Pins
---------

The pin groups are given in this table. Each chain output lies at the offset and on the layer of
its west partner, so that abutted copies connect pin to pin.

=======================================================  ======  ==========  ======
group                                                    side    layers      pins
=======================================================  ======  ==========  ======
``llr_in_*``, ``data_in_*``                              west    M4, M6      207
``llr_out_*``, ``data_out_*``                            east    M4, M6      207
AXI4-Lite, status, instance number, clocks, resets,      north   M5, M7      148
scan
=======================================================  ======  ==========  ======

The chain pins lie at the height of the logic band. The north pins are centred over ``u_regs``.

10.4 Clock tree
---------------

``clk`` enters at the north centre. The root buffer stands under the port, so the port sees one
short wire, and drives the trunk down to the logic band, where an H-tree of SLVT BUFx12 buffers
balances the ungated registers. The 96 clock gates of the core domain sit on a tree of their own
that the tree builder balances against the register tree. A gate whose registers arrive more than
25 ps after the mean of the ungated registers is moved one buffer up its tree. SRAM clock pins are
disconnected while the tree is built. Each SRAM then gets a clock buffer of its own beside its
clock pin, fed from the tree net within 60 um whose arrival lies nearest 50 ps plus the buffer's
30 ps before the mean register arrival. The net may belong to either tree, and in R9 five of the
nine SRAMs hang on the gate tree. Clocking the SRAMs early leaves their inputs hold margin.

``axi_clk`` drives about 130 registers and would arrive about 170 ps before ``clk`` at SS. Delay
buffers at its root bring its mean register arrival to that of ``clk``, so the paths between the
two clocks need no hold padding and both clock ports show one latency to the chip.

Insertion delay must stay at or below 350 ps and skew at or below 80 ps at SS and FF. Both are
taken without OCV derates, from the clock port to the clock pins of registers and SRAMs. The
registers on port paths must lie within the window around the mean arrival that sign-off allows on
ASAP7.

10.5 Power grid
---------------

The block's grid is given in this table. Nothing in the block uses M8 or M9.

=========  ===========  =====================================================================
layer      direction    use
=========  ===========  =====================================================================
M1, M2     horizontal   standard-cell rails
M5         vertical     straps, also across the M4 supply pins of every SRAM
M6         horizontal   straps
M7         vertical     straps, the block's supply pins
=========  ===========  =====================================================================

The static IR drop limit of 2% per rail is shared between the levels, because their drops add. The
block takes 0.7% and the chip's M8 and M9 grid takes 1.3%. Each SRAM is counted at 3 mW.

11. Sizes and margins
=====================

11.1 Cycle budget
-----------------

At SS, 0.63 V and 100 C, the period of 943.3 ps less 28 ps of uncertainty and about 35 ps of OCV
leaves about 880 ps for clock-to-Q, logic and setup. The SRAM views are typical only, so sign-off
derates them by 10%, and the figures that follow from them are estimates. A macro's clock-to-Q of
218 ps becomes 240 ps, its setup is 50 ps and its hold 50 ps at every corner. SRAM inputs and
outputs are therefore registered next to the macros, and each input leaves room for about five hold
buffers in its channel.

11.2 Port budgets
-----------------

The block's own SDC tightens the locked budget of every port except ``instance_id`` by 40 ps. The
40 ps are left for the port buffers and wires of the level above. ``instance_id`` is tied there
without a buffer and keeps half its period. The budgets inside the block follow in this table, for
the func mode.

====================  ===========  =============  ===========================================
ports                 locked       block SDC      inside the block
====================  ===========  =============  ===========================================
chain inputs          515 ps       555 ps         943.3 - 555 - 28 = 360.3 ps to the first
                                                  register
chain outputs         425 ps       465 ps         943.3 - 465 - 28 = 450.3 ps from the last
                                                  register
AXI4-Lite             940 ps       980 ps         1,886.6 - 980 - 28 = 878.6 ps each way
status and scan       half period  half period    half period - 68 ps
                                   + 40 ps
``instance_id``       half period  half period    half period - 28 ps
====================  ===========  =============  ===========================================

Across the seam of two abutted copies, an output path and an input path add up to at most
450.3 + 360.3 = 810.6 ps. The period less one uncertainty leaves 915.3 ps, so 104.7 ps remain for
the difference in clock arrival between the two copies' port registers. At the pair's own ports, the
locked budget, the 40 ps allowance, the block's share and the uncertainty add up to exactly one
period.

11.3 Cycle counts
-----------------

An iteration takes 2,048 cycles without stalls. The order of section 2.2 keeps the stalls of every
iteration at or below 64, so an iteration takes at most 2,112 cycles against the limit of 2,150.
The turnaround of 29 cycles leaves 3 cycles against the limit of 32, and the chain passes a beat in
exactly its limit of 3 cycles. The testbench's workload run on the RTL at LIST_SIZE 5 measures
these figures as 2,112, 29 and 3 cycles.

11.4 Cell budget
----------------

LIST_SIZE is a parameter of ``gldpc_dec`` and ``gldpc_lane``, legal from 5 to 8. It is set to the
value whose placed count lies nearest 50,000 cells. The plan estimated 48,400 synthesized and about
58,000 placed cells at LIST_SIZE 6. The trial synthesis and placement of the full block at
LIST_SIZE 6, called the trial placement at LIST_SIZE 6 here, gave 74,172 synthesized and 77,053
placed cells from the synthesized cells, areas and outline of section 10.1. Timing was met at
placement in the flow's mode, which has the functional clocks and budgets and leaves ``scan_en``
and ``test_mode`` free. LIST_SIZE is therefore set to 5, the smallest legal value, and the measured
counts at LIST_SIZE 5 below replace the plan's estimate.

The synthesized cells of each unit at LIST_SIZE 5 are given in this table. They are counted by
``make unit-cells``, which synthesizes the RTL of run R3 with the flow's synthesis settings but
keeps the module hierarchy, so that every cell belongs to a unit. Each count includes the unit's
clock gates and SRAM macros.

==========================================  =========  ===============  ========
unit                                        instances  cells each       cells
==========================================  =========  ===============  ========
lane (``gldpc_lane``)                       16         3,136 to 3,152   50,192
prior buffer (``gldpc_prior_buffer``)       1          4,370            4,370
bank port (``gldpc_bank_port``)             4          958              3,832
list buffer (``gldpc_list_buffer``)         1          2,251            2,251
unloader (``gldpc_unloader``)               1          2,192            2,192
rotator (``gldpc_rotator``)                 2          1,091            2,182
sequencer (``gldpc_sequencer``)             1          1,623            1,623
chain (``gldpc_chain``)                     2          949 and 508      1,457
sign buffer (``gldpc_sign_buffer``)         1          1,200            1,200
loader (``gldpc_loader``)                   1          728              728
AXI4-Lite registers (``gldpc_axil_regs``)   1          488              488
hazard unit (``gldpc_hazard``)              1          361              361
reset synchronizer (``gldpc_reset_sync``)   2          6                12
SRAM wrapper (``gldpc_sram_*``)             9          1                9
own logic of ``gldpc_dec``                  1          1,813            1,813
total with the hierarchy kept                                           72,710
flat synthesis of run R3                                                67,491
==========================================  =========  ===============  ========

The own logic of ``gldpc_dec`` holds the bank select, the rotator staging registers, the status and
event registers and tie cells. The total with the hierarchy kept is 5,219 cells (7.7%) above the
flat synthesis, because no logic is optimized across a module boundary. The difference is mostly
2,953 inverters, 1,207 tie cells (most of them at the 63 constant bits of each lane's list word)
and 202 flops that the flat synthesis removes. The units' shares of the flat count are therefore
about 7% smaller on average than the table shows.

The block stays above 50,000 cells even at LIST_SIZE 5, because the plan undercounted both the
lanes (36,800 planned) and the memory interfaces (3,500 planned, 11,653 in the bank ports and the
prior, list and sign buffers). Every listed entry costs about 430 cells in each lane, because each
entry has its own registers and compare logic in six places: the old-list prefetch, the active old
list, the evaluation capture, the competitor metric, the evaluation result and the write-back
state. The same count with LIST_SIZE set to 6 gives 57,059 cells in the 16 lanes.

The placed cells of run R9, the adopted layout, are given by step in this table. The totals are
those of R9's cell reports at each stage, which leave out taps and end caps, the nine macros and
fill. The added cells of each step are counted by the prefixes of their instance names in R9's
stage databases. The clock-tree stage adds its own delay buffers ahead of early clock gates and at
the ``axi_clk`` root, and it moves registers and leaf buffers; its setup repair and the scan
restitch remove 10 placement repair buffers and add one. Detailed routing and the ECO stage add no
cells, since R9's ECO only swapped the flavours of 24 cells.

=============================================  ========  ========  ==============================
step of run R9                                 added     total     instance names
=============================================  ========  ========  ==============================
synthesized netlist, without the macros                  67,482
port buffers and buffers of placement repair,  3,763               ``input*``, ``output*``,
less 16 scan-output tie cells removed at                           ``place*``, ``load_slew*``,
stitching                                                          ``wire*``, ``max_length*``
after placement and repair                               71,245
clock-tree buffers, delay buffers and dummy    2,353               ``clkbuf_*``, ``delaybuf_*``,
loads                                                              ``clkdelay_*``, ``clkload*``
other repair at the clock-tree stage           -9                  ``wire*``, ``max_length*``,
                                                                   others
hold buffers at the clock-tree stage           5,875               ``hold*``
after the clock-tree stage                               79,464
hold buffers at global routing                 661                 ``hold*``
other repair at global routing                 13                  ``load_slew*``, ``wire*``,
                                                                   others
final                                                    80,138
=============================================  ========  ========  ==============================

Placement repair in R9 adds 364 cells more than in R6 (3,763 against 3,399), because it reads the
SS and FF corners and limits each net to 32 loads. R6, the run adopted for release 1.0, had 70,881
cells after placement and repair, 73,191 after the clock tree, 5,876 hold buffers at the
clock-tree stage, 669 at global routing, and 79,785 cells in the end.

R3, the run adopted before R6, had R6's count after placement and 88,300 placed cells in the
end (94,441 with its 6,141 taps and end caps), because its clock tree added 3,203 cells and its hold
repair 14,215. The redesigned clock tree and the hold repair by endpoint class account for the
difference.

The statement of work's figure of about 50,000 placed cells was an estimate. The planned size is
corrected to the measured one at LIST_SIZE 5, which is 67,491 synthesized cells (9 of them macros)
and 80,138 placed cells in run R9. The block is therefore 60% over that figure. No cell is added to
reach a size and no function is cut to reduce one. Hold buffers make up 8.2% of the placed cells.

12. RTL freeze
==============

The RTL is frozen at commit fdedce8, with LIST_SIZE 5. The routed run R1 asked for no RTL change:
its open items lie in the clock tree, the floorplan's SRAM stacks and the power grid. A later change
to ``rtl/`` needs a reason from a report, a review or a failing test, named in its commit. The
figures of sections 10 and 11 that the plan gave are replaced by those of the runs table where the
two differ.

13. Two-instance top
====================

``gldpc_pair`` holds ``u_dec0`` and ``u_dec1`` in the block's orientation, with ``u_dec1`` abutted
to the east edge of ``u_dec0``. Each chain output of ``u_dec0`` touches the matching input of
``u_dec1`` on the same layer, so the 207 seam nets have no wire or cell of the top. Rows 17.28 um
wide along the west and east edges and 10.8 um high along the north edge hold the top's own cells.
The outline is 556.416 x 173.880 um.

13.1 Power grid and bumps
-------------------------

The top's grid is given in this table. Widths and pitches are those of one rail. On M8 and M9 the
straps of the other rail lie halfway between.

=========  ===========  ========  ========  ==========================================================
layer      direction    width     pitch     use
=========  ===========  ========  ========  ==========================================================
M1, M2     horizontal   0.018 um  0.54 um   standard-cell rails of the edge rows
M5         vertical     0.12 um   5.4 um    straps of the edge rows
M6         horizontal   0.288 um  5.4 um    straps of the edge rows
M7         vertical     0.544 um  10.8 um   straps of the edge rows
M8         horizontal   0.8 um    2.64 um   straps, tied to the copies' M7 supply pins at every
                                            crossing
M9         vertical     2.0 um    6.48 um   straps, the top's supply pins
=========  ===========  ========  ========  ==========================================================

At this M8 pitch, every point of a copy's M7 supply pins lies within about 1 um of an M8 strap of
its rail. M9 carries each bump's current sideways at 0.4 ohm a square, so its straps are wide.

The bumps form a 19 x 6 array at a 30 um pitch, centred on the die, with 16 um pads and the two
rails in a checkerboard. A pad lands on the two or three M9 straps of its rail that lie wholly
under it, and sign-off feeds each of those straps at four points 4 um apart.

The static drop limit of 2% per rail is shared as in section 10.5. The top's grid, from the bumps
to the copies' M7 supply pins, takes 1.3%, and the block's own grid 0.7%. Sign-off analyses the
top with each copy as one load of the power of the block's own run, joined to every M7 supply pin
of the copy at the pin's middle. The top's figure therefore ends at the copies' pins, and the
block's own drop adds to it.

13.2 Cell budget
----------------

The synthesized top holds only the two copies, and every cell of the top's own is added in layout.
Its planned count of 700 cells is made up as given in this table, from the top's 668 port bits.

=================  ============  ===================================================================
cells              count         origin
=================  ============  ===================================================================
input buffers      357           one for each input bit but the two clocks
output buffers     301           one for each output bit but the 8 AXI4-Lite response bits, which
                                 the copies hold constant
clock split        6             a root buffer at each clock port and one above each copy's clock
                                 pin
tie cells          4             the copies' instance numbers
total              668           planned at 700
=================  ============  ===================================================================

The top has no register of its own: its registers all lie inside the copies. Its port budgets
count from the copies' mean register arrival, as the block's own do, so an input adds only its port
buffer to the copy's hold at that pin and the top needs no hold buffers. Timing from the copies'
hardened views cannot see that arrival and counts from the clock ports instead; the flat timing of
both copies' netlists times the top's ports from their registers.

14. Verification
================

The testbenches of ``gldpc_dec`` and ``gldpc_pair`` are self-checking. Each is run once for every
plusarg set that its level's design file in ``designs/`` lists, by ``signoff run --only
lock,design,bench`` and in CI, and a run passes only when it prints ``BENCH PASS`` with no failed
check. Chains, registers and status outputs are checked against *gldpc_dec Interface*, and result
beats against the vectors of the reference model. Every result whose 256 beats carry no fail mark is
also checked against all 256 subcodes of section 2.2, with the bit of each subcode position computed
in the testbench from the tables of section 2, so that a word reported with success is shown to be
a codeword by the testbench itself and not only by its match with the vectors. The model's unit
tests (``make model-test``) apply the same check to every model decode that ends in success. The
plusarg ``+flip_decoded_bit=N`` inverts decoded bit N before that check, which must then fail for
every such result, and each run prints how many words it checked. With ``+flip_decoded_bit=12345``
the ``workload`` run fails at both levels (testbenches of commits e0b3a18 and 42c589c, built and run
with Verilator directly), on each of its codewords (five and four) with 2 of 256 subcodes
unsatisfied, first subcode 201. The design check of ``signoff`` allows twelve runs a level, and
both lists hold twelve.

14.1 Resets
-----------

Every run begins with both resets asserted together from time 0 over 9 ``clk`` edges, one more than
the minimum of section 9.2. The runs named below test the resets themselves. Those named
``reset_start_*`` start from random flop contents (``+verilator+rand+reset+2`` with a seed of their
own) and fail when the output data registers read 0 before the first clock edge. Edge n is the n-th
edge of the reset's own clock after a port change, as in *gldpc_dec Interface*, section 6. The
sweeps place each reset from the edge at which a codeword sent alone ends, measured earlier in the
same run with the data chain empty, and fail when a codeword ends at another edge. The sweeps of
``gldpc_pair`` over a codeword's end use the codeword stopped at its cap of 0 after one iteration,
so that its done and failed events are swept together. The success count is swept by the block's
testbench.

The run and the check that cover each reset condition are given in this table. The conditions are a
reset alone or both together, a reset in mid-traffic, an access in the first cycle after it, a reset
of the minimum length, one from a random start state, resets in each cycle of a transfer between
the clocks (section 9.1), a core reset that cuts a held core event short, and resets in test mode.

=================  ==============  ===================================  ===================================
condition          reset           gldpc_dec run and check              gldpc_pair run and check
=================  ==============  ===================================  ===================================
alone              ``rst_n``       ``reset_core``: chain outputs 0 and  ``reset_core``: chain outputs 0 and
                                   status_busy 1 in reset, STATUS.busy  both status_busy 1 in reset, both
                                   read 1, CONTROL, EVENTS, COUNT and   copies decode the codewords sent
                                   RESULT kept, no event of the cut     after it
                                   codeword, status_busy 0 after
alone              ``axi_rst_n``   ``reset_axi``: ready, response and   ``reset_axi``: ready, response and
                                   status_irq 0 and status_busy 1 in    status_irq 0 and status_busy 1 on
                                   reset, every register at its reset   both ports in reset, CONTROL and
                                   value after, decoding goes on with   COUNT reset after, both copies
                                   the latched cap                      finish with their latched caps and
                                                                        record the codewords that end after
                                                                        it
together           both            ``reset_start_both``: the checks of  ``reset_start_both``: the checks of
                                   both rows                            both rows on both copies
mid-traffic        ``rst_n``       ``reset_core``: while loading and    ``reset_core``: while both copies
                                   while decoding, with beats for       decode; ``reset_start_core``: while
                                   other instances on both chains;      either copy's result beats leave
                                   ``reset_start_core``: while result
                                   beats leave
mid-traffic        ``axi_rst_n``   ``reset_axi``: while loading,        ``reset_axi``: while both copies
                                   decoding and ending a codeword;      decode; ``reset_start_axi``: open
                                   ``reset_start_axi``: a read          transfers on both ports as in the
                                   response held open by rready 0 is    block
                                   withdrawn in the cycle before edge
                                   3, a write first sampled at edge 2
                                   gets no ready, and neither gets a
                                   response, the write has no effect
mid-traffic        both            ``reset_start_both``: while loading  ``reset_start_both``: while both
                                   and decoding, and while result       copies decode and while either
                                   beats leave                          copy's result beats leave
first cycle after  ``rst_n``       ``reset_core``,                      ``reset_start_*``: one copy's first
                                   ``reset_start_core``: the next       beat at edge 3, the other's at edge
                                   codeword's first beat sampled at     4, a data chain beat at edge 3;
                                   edge 3 is taken, a data chain beat   ``reset_core`` sends at edge 3 and
                                   at edge 3 is passed on               checks only the results
first cycle after  ``axi_rst_n``   ``reset_axi``, ``reset_start_*``: a  ``reset_start_*``: a read held on
                                   request held through the reset gets  each port, as in the block
                                   its ready in the cycle after edge
                                   3, its handshake at edge 4 and its
                                   response from edge 4
first cycle after  both            ``reset_start_both``: both of the    ``reset_start_both``: both of the
                                   above                                above
minimum length     ``rst_n``       ``reset_core`` (two of four          ``reset_core``,
                                   resets), ``reset_start_core``,       ``reset_start_core``,
                                   ``reset_start_axi``: 8 ``clk``       ``reset_start_axi``: 8 ``clk``
                                   cycles                               cycles
minimum length     ``axi_rst_n``   ``reset_axi`` (two of three          ``reset_axi``, ``reset_start_*``: 4
                                   resets), ``reset_start_*``: 4        ``axi_clk`` cycles
                                   ``axi_clk`` cycles
minimum length     both            ``reset_start_both``                 ``reset_start_both``
random start       ``rst_n``       ``reset_start_core``: from time 0    ``reset_start_core``,
                                   with the AXI domain unreset;         ``reset_start_axi``: as in the
                                   ``reset_start_axi``: with the core   block
                                   unreset since time 0
random start       ``axi_rst_n``   ``reset_start_axi``: from time 0     ``reset_start_axi``,
                                   with the core unreset;               ``reset_start_core``: as in the
                                   ``reset_start_core``: with the AXI   block
                                   domain unreset since time 0
random start       both            ``reset_start_both``: from time 0    ``reset_start_both``: from time 0
transfer cycles    ``rst_n``       ``reset_start_core``: edge 3 on      ``reset_start_core``: as in the
                                   each edge from 1 before the loading  block for each copy, first beat of
                                   of the last result beat to 5 after,  copy 0 on even and of copy 1 on odd
                                   first beat on even and odd edges     edges (7 resets each)
                                   (14 resets), done event, COUNT,
                                   RESULT and PERF together,
                                   status_busy
transfer cycles    ``axi_rst_n``   ``reset_start_axi``: fall after      ``reset_start_axi``: the done
                                   each edge from 15 before to 1 after  transfer of each copy (17 resets
                                   the edge that samples done (17       each), the copies taking turns
                                   resets), with status_irq; CONTROL    so that every reset but the last
                                   reset on each edge from 3 before to  falls in the other copy's
                                   4 after a first beat, for the cap    decode; the cap is not swept
                                   (14 resets)
transfer cycles    both            ``reset_start_both``: edge 3 of the  ``reset_start_both``: as in the
                                   core reset as for ``rst_n`` (14      block for each copy (7 resets each)
                                   resets), every register at its
                                   reset value and status_busy 0 after
held core event    ``rst_n``       ``reset_event``: edge 3 on each      ``reset_event``: as in the block
                                   edge from 2 to 12 after the cause    for each copy, the cause of copy 0
                                   of a malformed, overrun and timeout  on even and of copy 1 on odd edges
                                   event, cause on even and odd edges   (33 resets each), the done and
                                   (66 resets), and as for ``rst_n``    failed events with the last result
                                   transfer cycles over the done and    beat loaded on an even edge (7
                                   failed events of a codeword stopped  resets each, ``reset_start_core``
                                   at its cap with status_irq enabled   loading it on an odd one), the
                                   (14 resets); each event recorded     other copy's EVENTS and COUNT
                                   once or not at all, never less for   unchanged
                                   a later reset, always with edge 3
                                   at 12, no other event, registers
                                   kept, status_irq and status_busy
test mode          each alone,     ``reset_core``: after its func-mode  ``reset_core``: as in the block on
                   then both       codewords, ``test_mode`` set during  both copies
                                   an AXI reset; RESULT, PERF_ITER and
                                   PERF_TURN read the last codeword's
                                   values after it, and 0 after a core
                                   reset alone and after both resets
=================  ==============  ===================================  ===================================

In ``reset_event`` at both levels (``signoff run --only lock,design,bench`` at commit cb511c1), a
sticky event is recorded when edge 3 of the core reset falls 4 or more edges after an even cause or
3 or more after an odd one, and lost when it falls earlier, so each event is recorded from the
``axi_clk`` edge that samples it. A done event is recorded when edge 3 falls on or after its
sampling edge and lost when edge 3 falls on the ``clk`` edge before it, which cuts the held event
short. On a scratch copy of the RTL whose events are held for one ``clk`` cycle instead of two, the
run fails at both levels: every sticky event caused on an even edge is lost with edge 3 at 12, and
the done and failed events of the capped codeword sent with no reset are lost, so that COUNT,
RESULT and PERF keep their old values.

The ``reset_start_axi`` runs of both testbenches pass. They first failed because *gldpc_dec
Interface*, section 6, misstated the frozen design, whose AXI4-Lite ready and response outputs fall
in the cycle before edge 3 and not at edge 3, and that section was corrected to match it.

The four-state reset run (``make reset-x``, Icarus) asserts both resets over 9 edges from unknown
flop contents. Two properties change no port and are checked inside the RTL by ``make
internal-checks`` (Verilator), which binds a monitor into every ``gldpc_clock_gate`` and into both
copies of ``gldpc_dec`` in ``gldpc_pair``. It decodes one codeword on each copy and fails when a
gated clock pulses against the rules of section 9.4, in 256 idle cycles after the reset and after
the decode among others. It then places the first edge of a core reset on each edge around a
malformed event of each copy and fails when the core event pipeline is not clear after an edge in
reset, the first included (section 9.2). On scratch copies of the RTL with the result gate of
``u_dec0.u_lane[9]`` held open, or with the reset of ``u_dec1``'s first event stage taken off, it
fails. Sign-off's gate-level runs repeat every run on the netlists from random starts and
from all ones, but only in the whole sign-off run, not in CI. The reset sweeps cover the done and
failed events, with COUNT, RESULT and PERF, the malformed, overrun and timeout events, ``status_irq``,
the busy level and, in ``gldpc_dec`` alone, the iteration cap. No reset is swept over the rise of the
busy level at a codeword's first beat.
