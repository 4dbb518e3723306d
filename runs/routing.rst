================
Routing Records
================

1. G1: global-route trial
=========================

``flow/9_groute.tcl`` ran on a copy of the first clock-tree database (before the edge pins were kept
clear of the straps), 4 threads. Global routing on M2 to M7 with a 0.25 adjustment on every layer
took 14 s and left no overflow at 20.4% usage. Repair on the routed parasitics added 837 hold
buffers; setup at SS and hold at FF then passed (+21.6 ps and +3.8 ps in mode ``flow``). Detailed
routing was started on the same copy and stopped, since the database's M6 chain pins overlapped
the M6 straps, which the pair's router also reported (DRT-0073, no access point at
``data_in_data[26]``). ``flow/pins.tcl`` now keeps every M6 and M7 pin 0.1 um clear of the straps.

2. R1: routed block
===================

The run of the committed flow from synthesis, 8 threads. Global routing left no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              765473        ...
    Total          4953273       1042665           21.05%             0 /  0 /  0

Timing at global route before repair was -25.2 ps (TNS -195.1 ps) at SS and -3.5 ps hold at FF.
Repair added 814 hold buffers and a few resized cells, leaving +2.4 ps and +3.9 ps, with 85,295
cells (12,866.6 um2, SLVT 2.9%).

Detailed routing took 1 h 24 min with a peak of 31 GB. Its markers fell from 27,891 after the
first iteration (mostly M2 end-of-line keep-out) to 3,469, 2,536 and then 2, where they stayed::

    violation type: Metal Spacing
        srcs: inst:u_prior0.u_mem net:u_prior1.rdata\[0\]
        bbox = (67.8700, 48.9600) - (67.9060, 49.0080) on Layer M4
    violation type: Metal Spacing
        srcs: inst:u_sign0.u_mem net:u_sign1.rdata\[0\]
        bbox = (209.5060, 44.1600) - (209.5300, 44.2080) on Layer M4

Both are the lowest read-data pin of the upper SRAM of a stack, whose M4 access wire runs within
spacing of the lower SRAM's obstruction, because ``flow/macros.tcl`` stacks the SRAMs with no gap.
The fix is a gap of about 1 um between stacked SRAMs, which needs a new floorplan and was not run.

Extracted timing of the routed block (``10_droute.spef``, mode ``flow``) was +13.3 ps setup at SS
and -3.9 ps hold at FF (TNS -15.7 ps).

3. E1: ECO on the routed block
==============================

``flow/11_eco.tcl`` repaired hold on the extracted parasitics and destroyed the wires of the 45
nets whose pins changed, with the two marked nets. The reroute did not converge: 757 markers after
the first iteration (M1 and M2 metal spacing), 749 after the second, and then::

    Error: 11_eco.tcl, 97 DRT-1231

The stage now keeps the routed database (``ECO_REPAIR`` is 0) and reports its misses. A better ECO
destroys the wires of the nets around every moved cell and of the nets that lose pin access, as the
tool notes describe, and was not tried.

4. R2: routed block with a stack gap, a denser M5 grid and a flavour ECO
=========================================================================

The committed flow from the floorplan, 8 threads, with a 0.96 um gap between stacked SRAMs, M5
straps at 2.7 um, a delay buffer ahead of each clock gate whose registers arrive over 15 ps early
(28 gates), and a hold margin of 15 ps. A second make of the same block stages ran on the same
build folder from 06:32 to 07:02 (a pair target whose view rule reached back into the block flow);
both ran the committed scripts on the same inputs, and detailed routing read the 9_groute database
that the later one wrote. The first detailed route was stopped by the kernel for lack of memory at
70% of its first pass and was run again.

Global routing left no overflow (21.38% usage); repair left +13.3 ps setup at SS and +8.2 ps hold
at FF with 88,300 cells. Detailed routing ended with 0 markers and 0 antenna violations (31,604,
5,315, 3,958, ... 52, 10, 0). Extracted, setup was -11.4 ps at SS (three u_list_buffer.selected
endpoints) and hold +6.3 ps. The ECO stage swapped 4 cells to a faster flavour and 7 to a slower one,
with no wire touched: +3.3 ps setup, +8.1 ps hold (reports/11_eco.txt).

Whole sign-off run with --record (runs/signoff.csv): every check passes (slack with +3.3 ps setup
and +4.9 ps hold at worst, routing with 0 markers, static drop 0.42% at 90.0 mW, DRC, LVS); the
three rows it left open in signoff/pending failed only as rows that no longer applied, and are
removed.

A second whole run with --record after the removal (same database, signoff 1.6d): SIGNOFF PASS,
28 checks passed, none open. Its timing by mode and corner (worst slack in ps; TNS is 0 in every
case, since no endpoint misses):

====== ====== ========== ==========
mode   corner setup      hold
====== ====== ========== ==========
func   SS     +3.3       +8.1
func   TT     +202.8     +9.8
func   FF     +235.4     +4.9
shift  SS     +4,358.2   +8.1
shift  TT     +4,530.7   +9.8
shift  FF     +4,628.2   +4.9
====== ====== ========== ==========

The project's own checks on R2 (``make checks``): scan shift passes on all 16 chains, SLVT share
is 2.8% (2,483 of 88,300 cells), the Liberty views agree with the extracted block within 1.0 ps at
SS, TT and FF (``make check-liberty``), and flat pair timing passes (``runs/pair.rst``, section 2).
Clock targets: ``clk`` insertion at SS is 350.9 ps against 350 (skew 70.6 ps), a miss of 0.9 ps at
``u_lane[14].wo_list_word[27]_reg``; at FF 224.9 ps and 42.7 ps; ``axi_clk`` 325.8 ps and 5.8 ps at
SS, 190.0 ps and 3.9 ps at FF. R1 read 335.6 ps at SS. Read in sta at SS without derates, the latest sink's clock
path runs from the root through three delay buffers that the tree builder inserted
(``delaybuf_6``, ``5`` and ``4``) to ``clkbuf_leaf_10_clk``, then the clock gate
``u_lane[14].u_gate_write`` and two buffer levels behind it. In R1 the tree builder hung the same gate
behind two delay buffers (``delaybuf_8`` and ``7``), and this register's clock arrived 34.7 ps
earlier; R1's latest sink read 335.6 ps. At the clock-tree stage this gate's registers arrived 48.2 ps after the mean, and the
flow's late-gate rule (``GATE_LATE_PS``) moved it one buffer up, from ``delaynet_3_clk`` to
``clknet_leaf_10_clk`` (``reports/8_cts_clocks_tree.txt``). That still left it behind three delay
buffers, since the rule moves a gate one level only.


5. R3: R2's routed database with the clock step of the ECO stage
=================================================================

R3 is R2 through detailed routing (the same 10_droute database, rebuilt unchanged by the
one-piece run below) with an ECO stage that also holds ``clk`` insertion delay at SS, measured as
``make clock-targets`` measures it, to 350 ps less a 2 ps margin: the nearest cell on the latest
sink's clock path that has a faster flavour takes it, and is kept only if setup and hold keep
their margins. On R2 it swapped one cell, the clock gate ``u_lane[14].u_gate_write.u_icg`` from RVT
to SLVT, and the latest sink went from 350.9 ps (``u_lane[14].wo_list_word[27]_reg``) to 345.6 ps
(``u_lane[15].best_metric[9]_reg``). The setup and hold swaps were those of R2 (4 and 7); no wire
was touched (``reports/11_eco.txt``).

Whole sign-off run with --record: SIGNOFF PASS, 28 checks passed. Timing by mode and corner (worst
slack in ps; TNS 0 everywhere, since no endpoint misses):

====== ====== ========== ==========
mode   corner setup      hold
====== ====== ========== ==========
func   SS     +3.3       +8.1
func   TT     +201.1     +9.8
func   FF     +235.6     +5.1
shift  SS     +4,358.2   +8.1
shift  TT     +4,530.7   +9.8
shift  FF     +4,628.2   +5.1
====== ====== ========== ==========

Sign-off's clock figures: latency 318.8 ps, skew 63.0 ps (R2: 68.8 ps); power 90.0 mW, static
drop 0.42%, 88,300 cells, 0 router markers.

One-piece runs of ``make signoff`` from a clean clone: at commit 714a50e (R2's flow) it took 150
minutes on this machine with other jobs beside it (block flow from synthesis to GDS 117 minutes,
detailed routing and extraction 89 of them; peak memory 33.6 GB). It rebuilt R2 exactly: the router's marker
counts pass for pass, and the block's sign-off figures equal to the last digit (SIGNOFF PASS). The
pair's run there failed only on pending rows and records that the commit still carried from A1,
and the checks stopped at the clock check, whose failure ended ``make checks`` (now run with -k).

A second one-piece run from a clean clone of commit 03bb16d (the ECO clock step) started at 15:45
beside the R3 and A3 runs and a CI run. At 17:20 it was in detailed routing with the same marker
counts as R2's so far (31,604, 5,315, 3,958); it was stopped at landing, before it ended, so
R3 itself was made stage by stage in the working build from R2's routed database (the ECO stage
onward, then views, the pair and the checks).

6. One-piece run of the current flow (R3 rebuilt)
=================================================

``make signoff`` from a clean clone of commit c114255 (the flow of R3, with the ECO clock step)
started at 18:30 beside clock-tree trials, the R4 clock-tree stage and an ECO trial, 8 threads for
the block flow and 4 for the pair (``/usr/bin/time``):

============================== ======================================================
item                           result
============================== ======================================================
runtime                        182 minutes in all (``make signoff: 182 minutes, status 0``)
block, synthesis to GDS        120 minutes, 97 of them in detailed routing
largest process                33.1 GB (detailed routing)
``gldpc_dec``                  ``SIGNOFF PASS gldpc_dec: 28 passed``
``gldpc_pair``                 ``SIGNOFF OPEN gldpc_pair (not signed off): 26 passed; open:
                               parasitics, slack``, the two ``tool:`` rows
own checks                     scan shift, clock targets, SLVT share, flat pair timing and
                               the Liberty check pass; ``make reset-x`` passes
============================== ======================================================

It rebuilt R3 exactly. The router's marker counts matched R2's pass for pass, the ECO stage made
the same swaps (one clock gate to SLVT, four setup and seven hold swaps; clk insertion 350.9 to
345.6 ps), and 96 of the 97 figures of the block's sign-off report equal R3's to the last digit:
setup +3.3 ps, hold +5.1 ps, skew 63.0 ps, latency 318.8 ps, 88,300 cells, 0 markers, static drop
0.42% at 90.0 mW. The one that differs is the RTL simulation's runtime.

7. R4: reordered chains and the redesigned clock tree
=====================================================

R4 is R3's detailed placement (stages 1 to 7 unchanged, their content stamps equal) with the
clock-tree stage of ``runs/clock_tree.rst``, section 5, the chains reordered by clock gate and leaf
net, and the hold repair of section 6 there (commits a00e145 to d3fcadb), then global route,
detailed route, the ECO stage, views and sign-off, 8 threads.

====================== ============================ ===============================================
item                   R3                           R4
====================== ============================ ===============================================
hold buffers           14,215 (13,319 at the tree)  6,491 (5,908 at the tree)
placed cells           88,300                       79,730
global route           setup +13.3, hold +8.2 ps    setup -2.2 ps (``u_list_buffer.selected[28]``),
                                                    hold +4.2 ps, no overflow (20.7% usage)
detailed route         0 markers                    0 markers, 88.5 minutes, peak 30.9 GB
extracted              setup -11.4, hold +6.3 ps    setup -18.7, hold +1.3 ps
ECO stage              4 setup, 7 hold, 1 clock     4 setup, 12 hold, no clock swap; no wire
                       swap                         touched
clk insertion at SS    350.9 ps before the ECO,     315.4 ps (``u_lane[5].list_occupied[0]_reg``)
                       345.6 after
sign-off setup, hold   +3.3 ps, +5.1 ps (FF)        +1.7 ps, +5.6 ps (FF), +11.5 ps (SS)
sign-off latency, skew 318.8 ps, 63.0 ps            303.2 ps, 44.5 ps
power, static drop     90.0 mW, 0.42%               84.6 mW, 0.42%
wire length            --                           587,472 um
sign-off verdict       SIGNOFF PASS, 28 checks      SIGNOFF FAIL, 27 passed, failed: clocks
====================== ============================ ===============================================

The whole sign-off run of R4 (with --record) failed one check::

    FAIL  clocks       14 of 16 items passed, 789 s
            fail slew/func/TT: 60.968 ps (at most 60), u_chain_data.middle_beat[62]_reg/CLK; 1 of 15493 pins over
            fail slew/shift/TT: 60.968 ps (at most 60), u_chain_data.middle_beat[62]_reg/CLK; 1 of 15493 pins over

The flop hangs straight on ``clknet_5_14_0_clk_regs``, a net of the register tree's fifth level
that drives seven tree buffers and an inverter, and not on a leaf net: the tree builder attached
it there when it clustered the registers 30 at a time. The check reports one pin over the limit;
how close the others come was not read. The fix is a leaf buffer for such a flop, or its move to
the nearest leaf net, in the clock-tree stage; on R4's routed database it needs the ECO stage's
reroute path. Neither was run before this record. Every other check of the run passed, bench and
gate-level runs with the new reset runs included (16 and 24 items). The record that the run wrote
into ``runs/signoff.csv`` was not kept, since the README stays on R3.

R4 is not adopted: it does not sign off. It has 8,570 fewer cells than R3 and its ``clk``
insertion at SS came to 315.4 ps without the ECO clock step (R3: 345.6 ps with it), so the next
run carries the clock-tree stage with the slew fix. Its setup margin is thinner (+1.7 against
+3.3 ps, the same path family, the statement's known risk at ``u_list_buffer.selected``).

8. ECO reroute trials
=====================

The ECO stage's reroute path was tried twice with ``ECO_DEMO_BUFFER=1`` (one BUFx2 ahead of the
worst hold endpoint) on copies of routed databases, 4 threads, recorded and not kept:

- On R3's routed database beside other runs, the reroute's detailed route grew to 33.0 GB and was
  killed by the kernel for lack of memory (26 minutes in, 300 markers in its first pass).
- On R4's routed database, started at 22:55, the first detailed route stopped with
  ``[ERROR DRT-1231] Pin u_unloader.entry_data\[151\]_reg/SE does not have access point``; the
  stage destroyed that pin's net's wires and started the route again, which was still running when
  this record was written. Whether it ends with 0 markers, and the extraction and timing after
  it, is open.

The machine that held R4's build was replaced before that retry ended. Its result, the whole
sign-off run of the pair on R4's views (A4) and R4's own checks were lost unread, and none of them
is quoted anywhere. The reroute path was tried again on R5 (section 9).

9. R5: one-piece run with registers moved off upper tree nets
=============================================================

R4's only sign-off miss came from a flop that the tree builder had left on a fifth-level net of
the register tree. The clock-tree stage now moves every register that sits on a net driving tree
buffers to the nearest leaf net of the same tree (the same clock gate), and fails with FLW-0012 if
one is left (commit f0b6a81). The guard was seen to fail once: with the flop hung back on
``clknet_5_14_0_clk_regs`` in a copy of the stage's database it stopped with
``FLW-0012 registers left on upper clock-tree nets: {u_chain_data.middle_beat\[62\]_reg/CLK}``.
In R5 the stage moved exactly that flop::

    leaf u_chain_data.middle_beat\[62\]_reg/CLK  from clknet_5_14_0_clk_regs  to clknet_leaf_84_clk_regs  0.6 um
    registers moved off upper tree nets 1, left on them 0

R5 is ``make signoff`` from a clean clone of commit da78e5c, started at 01:27 with 8 threads for
the block flow. Beside it ran a second build of the same commit in the working checkout (stages 1
to 9, 8 threads) and, after R5's ECO stage, the reroute trial of section 10. Stages 1 to 7 have
R4's scripts, so R5 differs from R4 from the clock-tree stage on.

====================== ============================ ===============================================
item                   R4                           R5
====================== ============================ ===============================================
cells after the tree   79,136                       79,147
global route           setup -2.2, hold +4.2 ps,    setup +7.7, hold +3.1 ps, no overflow (20.74%
                       no overflow                  usage), 79,811 cells
hold buffers           6,491                        6,572
detailed route         0 markers, 88.5 minutes,     0 markers, 153 minutes, peak 31.1 GB; 29,833,
                       peak 30.9 GB                 5,083 and 3,542 markers after passes 0 to 2
extracted              setup -18.7, hold +1.3 ps    setup -12.6, hold +1.9 ps
ECO stage              4 setup, 12 hold swaps       3 setup, 10 hold swaps, no clock swap; setup
                                                    +3.5 ps after them; no wire touched
clk insertion at SS    315.4 ps                     315.6 ps (``u_lane[13].prior_magnitude[1]_reg``)
====================== ============================ ===============================================

The detailed route took 153 minutes against R4's 88.5 on the same thread count. The machine had
been replaced between the two runs, R4's pass counts were not kept, and the cause was not traced
further.

The block's sign-off run on R5 (``signoff run --record`` in the clean clone, started at 05:07
once the one-piece run's own call had stopped, see below) failed the clocks check again, on other
pins::

    FAIL  clocks       14 of 16 items passed, 1555 s
            fail slew/func/TT: 60.555 ps (at most 60), u_lane[1].prefetch_first_magnitude[0]_reg/CLK; 4 of 15493 pins over
            fail slew/shift/TT: 60.555 ps (at most 60), u_lane[1].prefetch_first_magnitude[0]_reg/CLK; 4 of 15493 pins over

The five flops ``u_lane[1].prefetch_first_magnitude[0..4]_reg`` sit on the leaf net
``clknet_3_5_0_u_lane[1].prefetch_clock`` of a gated tree. Its BUFx12 stands at (232.0, 52.4) um,
beside the tree builder's dummy load, while the five flops lie near (209, 91) um, 63 um away, and
the net's other five flops near (240, 73) um. The tree builder places the leaf buffers of a
sparse gated tree on its H-tree grid, not at the centre of their registers. The sign-off slews of
every register clock pin were read from the run's timing tables: these five are the only outliers
(up to 64.0 ps at SS, 60.6 at TT and 60.0 at FF, four of them over the limit at TT), and the next worst, ``u_lane[4].prefetch_first_magnitude``,
is 54.2 ps at SS and 51.2 at TT. The clock-tree stage's own estimate from placement parasitics
already put the same five flops at the top (55.6 ps at SS, against 51.8 for the next net), so the
miss can be judged at the tree. R4's flop on an upper net and R5's far leaf buffer are two cases of
one weakness: nothing in the stage bounded the wire from a tree buffer to its registers.

R5 does not sign off, so it is not adopted, and the README stays on R3. Of the project's own checks on R5,
``make clock-targets`` passes (``clk`` 315.6 ps and 63.5 ps of skew at SS, 210.1 and 46.8 ps at FF;
``axi_clk`` 315.7 and 14.7 ps at SS), and so do ``make scan-order`` (15,489 of 15,489 scan flops on
chains), ``make scan-shift`` (16 chains), ``make slvt-share`` (2.4%) and ``make flat-pair-timing``
(``runs/pair.rst``, section 5). The Liberty check and the four-state reset run were still running
when this record was written.

The clock-tree stage now also moves each tree builder's leaf buffer (``clkbuf_*``, two registers
or more) whose farthest register lies beyond ``CTS_LEAF_REACH_UM`` (40 um) to the centre of its
registers' bounding box, before the tree is balanced; repeaters and delay buffers stay. Trial K11
ran the stage with it on R5's detailed placement (8 threads, not routed). It moved 15 leaf
buffers, among them the one of R5's miss (62.1 to 26.1 um), and the worst register clock-pin slew
at SS from placement parasitics fell from 55.6 to 40.8 ps:

====================================== ============== ==============
item at the clock-tree stage           R5             K11
====================================== ============== ==============
leaf buffers moved                     --             15
worst clock-pin slew, SS (estimate)    55.6 ps        40.8 ps
``u_lane[1].prefetch_first_magnitude`` 55.6 ps        32.2 ps
``clk`` latest arrival, SS and FF      344.6, 235.0   342.1, 229.4
cells after hold repair                79,147         79,105
worst hold (flow's report)             +11.0 ps       +11.0 ps
====================================== ============== ==============

K11 was not routed, so whether the sign-off slew at TT falls below 60 ps on every pin is open
until the next run.

The one-piece ``make signoff`` itself did not judge the block. It was started with
``SIGNOFF_DEC_ARGS="--release --record"``, and the sign-off command refused the pair of options
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your
own``), so its block step ended in a failure without a check; the pair and the own checks went on.

10. ECO reroute trial on R5
===========================

The ECO stage was run with ``ECO_DEMO_BUFFER=1`` on a copy of R5's routed database (4 threads,
recorded and not kept), beside R5's views, sign-off run and pair layout. It inserted one BUFx2
ahead of the worst hold endpoint, legalized it with every other cell locked, destroyed the wires of
the changed and neighbouring nets and started the detailed route. Pin access ended without
DRT-1231 this time (23 minutes), and the route reached 10% of its first pass with 0 violations at
15.5 GB::

    [INFO DRT-0267] cpu time = 01:32:46, elapsed time = 00:23:17, memory = 4484.95 (MB), peak = 4533.12 (MB)
        Completing 10% with 0 violations.
        elapsed time = 00:05:06, memory = 15465.34 (MB).

The run was then stopped by the memory guard of this trial (``available 5672 MB under 6000:
killing group``), which protected R5's sign-off run that was using the rest of the machine. The
stage's own report is written when it closes and was lost with it. The reroute path has therefore
still not completed on this block; it needs the machine alone (the full detailed route peaks at
31 GB).

11. ECO reroute trial on R5, second try
=======================================

The trial of section 10 was run again on a fresh copy of R5's routed database, with the ECO stage
of commit 81f6a94, ``ECO_DEMO_BUFFER=1`` and 6 threads, started at 08:31 beside run R6 (section
12). It inserted the trial buffer, legalized it alone (0.4 um), took pin access for every instance
(10.5 minutes; no standard-cell pin without an access point), and began the detailed route. The
first pass ran at the memory of a whole route, and stopped with the same pin as on R4::

    Completing 20% with 0 violations.    elapsed time = 00:07:11, memory = 25975.78 (MB).
    Completing 60% with 436 violations.  elapsed time = 00:20:59, memory = 32740.68 (MB).
    [ERROR DRT-1231] Pin u_unloader.entry_data\[151\]_reg/SE does not have access point

The stage destroyed the wires of that pin's net (``net1625``, 28 pins) and started the route
again; pin access again found every pin an access point, and the second route's first pass began
at 09:33 with 30.8 GB held from the first. R6's detailed route had started at 09:17 beside it: the
trial's wrapper meant to pause it stopped R6's shell, not its router, so both routes ran together,
and the trial's memory guard stopped the trial at 09:31 (1.7 GB available). R6 was not disturbed.
The stage's report is written when it closes and was lost with it.

What this try adds to section 10: the same flop's scan-enable pin loses its access on both R4's and
R5's databases, while the routed database gives that pin a preferred access point and pin access
in the ECO route finds one too. The pin's access is therefore lost inside the router's worker, for
example by a fixed wire of a net that was not routed again. Destroying the wires of that pin's own
net may then not be enough: the router met the pin while routing that net, so its wires were
probably destroyed already (the stage's list of destroyed nets was lost, so this is not known). Not tried: destroying
the wires of every net on the flop and its neighbours, and the trap's fallback of destroying every
wire and keeping the guides, which costs a whole detailed route here (about 2.5 hours). The ECO
reroute path has still not completed on this block, and it needs the machine alone (above 32 GB).

12. R6: one-piece run with far leaf buffers moved, adopted
==========================================================

R6 is ``make signoff FLOW_THREADS=8 SIGNOFF_DEC_ARGS=--record SIGNOFF_PAIR_ARGS=--record`` from a
clean clone of commit 81f6a94, started at 08:30. Its flow is R5's with the clock-tree stage's leaf
buffer move of commit 3b96ea2; no flow file has changed since that commit. Its stages 1 to 8 give
the same databases as trial K11, which ran the clock-tree stage on R5's detailed placement.

====================== ============================ ===============================================
item                   R5                           R6
====================== ============================ ===============================================
stages 1 to 7          19 minutes                   19 minutes (done 08:49)
clock-tree stage       1 flop moved off an upper    1 flop moved, 15 leaf buffers moved to their
                       net                          registers; 73,191 cells after the trees,
                                                    79,105 after hold repair (5,876 hold buffers)
global route           setup +7.7, hold +3.1 ps,    setup +4.4, hold +3.9 ps, no overflow (20.75%
                       no overflow, 79,811 cells    usage), 79,785 cells, 669 more hold buffers
detailed route         0 markers, 153 minutes,      0 markers after 20 passes (30,134, 5,112,
                       peak 31.1 GB                 3,565 and 187 after the first four), 161
                                                    minutes, peak 31.4 GB
extracted              setup -12.6, hold +1.9 ps    setup +9.8, hold +0.5 ps (FF)
ECO stage              3 setup, 10 hold swaps       0 setup, 10 hold swaps, no clock swap; hold
                                                    +8.8 ps in the flow's report; no wire touched
clk insertion at SS    315.6 ps                     313.6 ps in the ECO stage's report
                                                    (``u_unloader.entry_data[242]_reg``)
====================== ============================ ===============================================

The block's sign-off run (``signoff run signoff/gldpc_dec.toml --record``, the one-piece run's own
call, started at 12:15 and about 30 minutes long) ends in ``SIGNOFF PASS gldpc_dec: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``. Its figures are in
``runs/signoff.csv``: setup +9.757 ps (func SS, ``stream_offset[11]_reg`` to
``u_list_buffer.selected[6]_reg``), hold +4.507 ps (func and shift FF, ``scan_in[0]`` to
``u_chain_data.tap_beat[45]_reg/SI``), the worst register clock-pin slew at TT 38.9 ps
(``u_lane[10].lookahead_position[0]_reg``; R5's four flops over 60 ps are gone), clock latency
303.3 ps and skew 43.3 ps, port-register skew 16.0 ps, 84.6 mW, static drop 0.42% (2.95 mV), and
0 of 80,424 signal nets open, shorted or breaking a rule.

R6 has 79,785 placed cells against R3's 88,300 and ``clk`` insertion of 313.6 ps at SS without the
ECO stage's clock step, against R3's 345.6 ps with it, so by the closure's rule it is adopted: the
README, the Integration Notes and the view manifest give R6 from this commit on.

Steps of the one-piece run that were started by hand, so that the run could end within the
session: after the block's sign-off call had begun, the loop of ``make signoff`` was held (SIGSTOP
on its shell) while ``make pair-final FLOW_THREADS=8`` built the views and the pair in the same
clone (18 minutes, exit 0), and ``make views`` wrote the one view that ``pair-final`` does not need
(the shift SDC). The loop was then released, and its pair step found the pair up to date. Beside the
pair's sign-off call, ``signoff run signoff/gldpc_dec.toml --release`` ran in a folder of its own
(section 13).

13. Trial D6: where the clock-tree stage stops repeating
========================================================

R6's detailed placement was run through the clock-tree stage twice side by side (3 threads each,
recorded and not kept), with every instance's master, location and orientation and every net's
pins written after each step. The two sessions were equal after the tree builder, after the leaf
moves and legalization, after setup repair, after hold repair and after the last detailed
placement. They differed after ``optimize_mirroring``: two flops at the west edge beside their
input ports (``llr_tap_beat[112]_reg`` and ``[122]_reg``) were mirrored in one session and not in
the other (30,549 against 30,547 instances mirrored). The database saved just before
``optimize_mirroring``, read in four fresh sessions (two at 1 thread, two at 3), was mirrored the
same way every time (30,551 instances), 4 and 6 cells away from the two stage runs. So the
command's result depends on state of the session that the saved database does not hold, not on
the thread count. Running it in a fresh session on the saved database is the candidate fix; it is
not in the flow, since R6 is the run that the release rests on, and whether the later stages then
repeat was not tried.

Own checks of R6, started by hand in the run's clone beside the pair's sign-off call (``make -k
clock-targets slvt-share scan-order scan-shift flat-pair-timing FLOW_THREADS=8``):
``make clock-targets`` passes (``clk`` 313.6 ps and 63.1 ps of skew at SS, 208.5 and 44.4 ps at
FF; ``axi_clk`` 315.7 and 14.4 ps at SS, 183.9 and 8.5 ps at FF), ``make slvt-share`` passes
(2.4% of 79,785 cells), ``make scan-order`` passes (15,489 of 15,489 scan flops on chains) and
``make scan-shift`` passes on all 16 chains. Those that had not ended when this was written are
given in the closing lines of this section as they end.

Release bars on R6: ``signoff run signoff/gldpc_dec.toml --release`` in the run's clone (its own
folder, started at 14:19 beside the pair's sign-off call) ends in ``SIGNOFF PASS gldpc_dec: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``; its record check compares the
figures with ``runs/signoff.csv`` (18 of 18 items pass). The pair's ``--release`` run was not
made in that session.

Closing lines. The checks that had not ended at the first records were ended afterwards:
``make flat-pair-timing`` in shift at FF had ended in the clone at 15:17 and passes (seam setup
+9,717.2 ps and hold +47.0 ps, top ports hold +11.5 ps; ``runs/pair.rst``, section 6). The rest
came from one ``make signoff SIGNOFF_DEC_ARGS=--release SIGNOFF_PAIR_ARGS=--release SIGNOFF_JOBS=3
FLOW_THREADS=8`` in R6's clone, checked out at commit 7e55e4a, whose flow, views and pair stages
are those of 81f6a94: ``make flow-final views pair-final`` first found every stage up to date
(content stamps), so the run judged R6 and A6 as they were, with the release commit's recipe, from
16:12 beside run R7 (section 15). It took 82 minutes and gave:

- ``SIGNOFF PASS gldpc_dec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``,
  the record check comparing 18 of 18 figures with ``runs/signoff.csv``;
- ``SIGNOFF FAIL gldpc_pair (not signed off): 27 passed; failed: parasitics, slack; not
  applicable: frozen, antenna, rebuilt, goals, faults``: under ``--release`` no row may stay
  pending, so the two ``tool:`` rows fail, with the figures of A6 (``runs/pair.rst``, section 7);
  its record check compares 15 of 15 figures;
- ``make check-liberty`` passes at SS, TT and FF (worst 1.0 ps at SS over 522 setup, 518 hold and
  524 clock-to-output arcs; 0.8 ps at TT and FF); ``make clock-targets``, ``make scan-order``,
  ``make slvt-share``, ``make scan-shift`` (16 chains) and ``make flat-pair-timing`` (four
  sessions) pass again with the figures above; ``make reset-x``: ``BENCH PASS``.

The summary (``build/signoff/summary.txt``) lists the one failure, ``signoff-pair``, and ends
``make signoff: 82 minutes, status 1``.

14. Trials D7 and D8: mirroring in a fresh session repeats
==========================================================

Trial D7 (recorded and not kept) tests the stage after the candidate fix of section 13. The
database that trial D6 saved before ``optimize_mirroring`` (its third clock-tree run) was read in
a fresh session, mirrored there (``DPL-0020 Mirrored 30551 instances``, HPWL -1.5%, the same count
as D6's four fresh sessions), and written after ``check_placement`` and ``global_connect``. Two
global-route stages (the committed ``flow/9_groute.tcl``, 4 threads each) then ran side by side on
that one database, in R6's clone, from 16:19. Both ended with exit 0, and their
``9_groute.odb`` files are equal byte for byte (``cmp``). So the global-route stage, with its
timing and hold repair on several threads, repeats exactly when its input does. The trial's
scripts were not committed: one session that reads the database, mirrors it and writes it, and two
calls of the stage with ``RESULT_DIR`` pointing at the trial's folders. Not tested: the detailed route and later stages, and
whether the clock-tree stage with mirroring moved into a fresh session repeats as a whole.

Trial D8 (recorded and not kept) tests the candidate fix as a flow change, in a clone of commit
58dd812 with two lines moved: ``optimize_mirroring`` leaves the end of ``flow/8_cts.tcl`` and
runs, with ``check_placement``, right after ``load_stage 8_cts`` in ``flow/9_groute.tcl``. The
clock-tree stage and then the global-route stage ran twice side by side (3 threads each) on R6's
detailed placement, from 17:01 beside run R7's detailed route. Both pairs of sessions ended with
exit 0, and the two ``8_cts.odb`` files are equal byte for byte, as are the two ``9_groute.odb``
files; both global-route sessions mirrored 30,551 instances. With the fix the flow thus repeats
exactly through global routing, where the committed flow does not repeat from the clock-tree stage
on (R7 against R6, section 15: ``DPL-0020 Mirrored 30550 instances`` against 30,547). The detailed
route and later stages were not run in D8; R2 and R3 were rebuilt with equal marker counts pass for
pass (sections 4 and 6), which suggests, without showing it for this flow, that they repeat too.
The fix is not in the flow, because the release rests on R6, which was built without it: with it,
a build would no longer be a rebuild of R6.

15. R7: one-piece rebuild for the release
=========================================

R7 is ``make signoff FLOW_THREADS=8`` from a clean clone of commit 7e55e4a, started at 16:11, with
the release commit's recipe (one ``make -k -j4``). Its flow, constraints, RTL and scripts are the
files of commit 81f6a94 that built R6; the commits between change the ``make signoff`` recipe,
docs, records, ``signoff/pending`` reasons and the new ``scripts/seam_from_views.sh`` only. Beside
it ran the release recipe on R6 (section 12), trials D7 and D8 (section 14) and a CI dry run.

====================== ============================ ===============================================
item                   R6                           R7
====================== ============================ ===============================================
stages 1 to 7          19 minutes                   25 minutes (done 16:36), databases of stages 2 to
                                                    7 equal to R6's byte for byte
clock-tree stage       30,547 instances mirrored;   30,550 instances mirrored, so the database
                       79,105 cells after hold      differs from here on; 73,191 cells after the
                       repair                       trees, 79,105 after hold repair
global route           setup +4.4, hold +3.9 ps,    setup +2.1, hold +3.9 ps, no overflow (20.75%),
                       no overflow, 79,785 cells    79,784 cells
detailed route         0 markers after 20 passes,   0 markers after 14 passes (30,068, 5,002,
                       161 minutes, peak 31.4 GB    3,685 and 177 after the first four), 191
                                                    minutes (17:10 to 20:21), peak 30.9 GB
extracted              setup +9.8, hold +0.5 ps     setup +0.4, hold +1.5 ps (FF)
ECO stage              10 hold swaps                10 hold swaps, no setup or clock swap; hold
                                                    +8.8 ps in the flow's report; no wire touched
clk insertion at SS    313.6 ps                     312.2 ps in the ECO stage's report
synthesis to GDS       224 minutes                  257 minutes (GDS at 20:28), beside other jobs
====================== ============================ ===============================================

R7 is the same layout as R6 but for its mirroring: none of its views has R6's SHA-256. The
abstract differs in 13 lines, the lower edge of the outline-wide obstruction on each of its 13
obstructed layers (1.336 against 1.291 um), with every pin equal; the SDC's mean-arrival reference pin is another register; the
GDS, netlist, SPEF and Liberty differ as the layout does.

The run's block sign-off call (``signoff run signoff/gldpc_dec.toml``, from 20:28) ends in
``SIGNOFF PASS gldpc_dec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``;
its record check compares 18 of 18 figures with R6's in ``runs/signoff.csv`` and passes (each
within the command's 2%). Figures: setup +0.407 ps (func SS, ``stream_offset[11]_reg`` to
``u_list_buffer.selected[28]_reg``; R6 +9.757), hold +6.35 ps (FF, ``scan_in[0]`` to
``u_chain_data.tap_beat[45]_reg/SI``; R6 +4.507), worst clock-pin slew at TT 38.7 ps, clock
latency 302.9 ps and skew 41.7 ps, port skew 16.4 ps, 84.6 mW, static drop 0.42% (2.95 mV), 79,784
cells, 12,401.4 um2, 0 router markers and 0 DRC errors. So the rebuild signs off, but with 9.4 ps
less setup margin than R6: the setup path into ``u_list_buffer.selected``, the statement's known
risk, moves by that much with a different mirroring of a few cells.

Own checks in the run: ``make reset-x`` (``BENCH PASS``), ``make slvt-share`` (2.4%),
``make scan-order`` (15,489 of 15,489 flops on chains), ``make scan-shift`` (16 chains) and
``make check-liberty`` (SS, TT, FF) pass. ``make clock-targets`` and ``make flat-pair-timing`` did
not run in it: under ``make -j4`` in a clean build the stamps of the checks' flat views did not
name the final databases as prerequisites, so the views were written at 16:11, before any database
existed, and failed (``final.odb does not exist``), and both checks depend on them. Commit a70794a
makes the databases prerequisites of those stamps (``make -n -j4 checks`` in a clean clone then
orders the flat views after ``12_final`` and ``pair_6_final``). With that fix copied into R7's
clone, both checks were then run by hand there (``make -k clock-targets flat-pair-timing
FLOW_THREADS=8``, from 21:15): ``make clock-targets`` passes (``clk`` 312.2 ps and 62.1 ps of skew
at SS, 243.4 and 49.7 ps at TT, 206.8 and 43.6 ps at FF; ``axi_clk`` 315.3 and 14.7 ps at SS,
183.6 and 8.5 ps at FF).
``make flat-pair-timing`` passes in func at SS (seam setup +474.8 ps and hold +110.4 ps, top
ports +132.0 ps and +39.8 ps) and at FF (seam +663.8 ps and +45.9 ps, top ports +258.0 ps and
+14.5 ps). Its two shift sessions ended after this section was first written (21:48) and pass
too: at SS seam setup +9,531.5 ps and hold +110.4 ps, top ports +4,357.4 ps and +39.8 ps; at FF
seam +9,720.5 ps and +45.9 ps, top ports +4,643.8 ps and +14.5 ps (``report.txt`` of the check in
R7's clone, read on 25 December).

The pair step of the run, A7 (R7's views), ends in ``SIGNOFF OPEN gldpc_pair (not signed off): 27
passed; open: parasitics, slack; not applicable: frozen, antenna, rebuilt, goals, faults``: open
only on its two ``tool:`` rows, with outputs missing setup by up to 237.0 ps and inputs hold by up
to 289.8 ps (the rows' cause), 169.6 mW and 0.90% static drop. ``scripts/seam_from_views.sh`` on
its run folder gives the seam from R7's Liberty views: chain setup +500.3 ps (func SS) and hold
+75.3 ps (FF), scan joins +299.3 ps and +174.3 ps. The run's summary lists the failed flat views
and ``checks``, and ends ``make signoff: 325 minutes, status 1``. So R7 meets the release's bars
for both levels, and its own checks pass where they ran, but the one-piece run itself ends with
status 1 because of the missing prerequisite; a one-piece run of the release commit with the fix
has not been made.


16. ECO reroute trial on R6
===========================

The trial of sections 10 and 11 was run on a copy of R6's routed database (``10_droute.odb`` and
its SPEF), with the ECO stage of commit 81f6a94, ``ECO_DEMO_BUFFER=1`` and 6 threads, from 23:00
beside the first stages of run R8 (section 17). The trial's process had ``oom_score_adj`` 1000 and
a memory guard at 3 GB available, so that it, and not R8, would be stopped when R8's detailed route
needed the memory. The stage made its ten hold swaps (hold at FF from +0.5 to +8.8 ps, setup +9.8
ps unchanged), inserted the trial buffer ahead of the worst hold endpoint and legalized it alone
(0.4 um). Pin access took 15.2 minutes (3,697 pins of 308 unique instance patterns), and the first
pass of the detailed route then ran at the memory of a whole route::

    Completing 20% with 0 violations.    elapsed time = 00:07:34, memory = 25999.96 (MB).
    Completing 60% with 460 violations.  elapsed time = 00:25:37, memory = 31918.94 (MB).
    Completing 70% with 460 violations.  elapsed time = 00:29:13, memory = 31958.61 (MB).

The guard stopped it at 23:49:58 (``available 2710 MB under 3000``), when R8's detailed route
began. Up to 70% of the first pass no pin lost its access point on R6's database (on R5's, DRT-1231
came between 60% and 70%). The stage's report is written when the stage closes and was lost with
it; the three timing reports written before the route are kept in the trial's folder only. The
reroute path has still not completed on this block. What it needs is unchanged: the machine alone
for about an hour above 32 GB, since its first pass visits the whole block as a full detailed route
does.

17. R8: one-piece run of the release commit's build inputs
==========================================================

R8 is ``make signoff FLOW_THREADS=8`` from a clean clone of commit f824cef, started at 22:44 on a
machine that ran only the ECO trial of section 16 beside it (until 23:50). Its flow, constraints,
RTL and scripts are the files of commit 81f6a94 that built R6, with the ``make signoff`` recipe of
commit 7e55e4a and the prerequisites of commit a70794a; the commits after f824cef change records
and docs only.

====================== ============================ ===============================================
item                   R6                           R8
====================== ============================ ===============================================
stages 1 to 7          19 minutes                   20 minutes (done 23:04), databases of stages 2 to
                                                    7 equal to R6's byte for byte
clock-tree stage       30,547 instances mirrored;   30,548 instances mirrored, so the database
                       79,105 cells after hold      differs from here on (also from R7's); 73,191
                       repair                       cells after the trees, 79,105 after hold repair
global route           setup +4.4, hold +3.9 ps,    setup +6.5, hold +3.9 ps, no overflow (20.75%),
                       no overflow, 79,785 cells    79,785 cells
detailed route         0 markers after 20 passes,   0 markers after 16 passes (30,075, 4,919,
                       161 minutes, peak 31.4 GB    3,703 and 162 after the first four), 173
                                                    minutes of routing (stage 23:36 to 02:41),
                                                    peak 31.2 GB
extracted              setup +9.8, hold +0.5 ps     setup +3.7, hold +1.6 ps (FF)
ECO stage              10 hold swaps                9 hold swaps, no setup or clock swap; no wire
                                                    touched
clk insertion at SS    313.6 ps                     313.6 ps in the ECO stage's report
synthesis to GDS       224 minutes                  243 minutes (GDS at 02:47)
====================== ============================ ===============================================

Of R8's views, the abstract LEF has R6's SHA-256; the GDS, netlist, Liberty, SPEF and SDC differ
from R6's and R7's, as a different mirroring makes them (*gldpc_dec Integration Notes*, section
8.3).

The run's block sign-off call (from 02:48) ends in ``SIGNOFF PASS gldpc_dec: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``; its record check compares 18 of 18 figures
with R6's in ``runs/signoff.csv`` and passes. Figures: setup +3.7 ps (func SS,
``stream_offset[11]_reg`` to ``u_list_buffer.selected[6]_reg``; R6 +9.757, R7 +0.407), hold
+3.3 ps (FF, ``scan_in[0]`` to ``u_chain_data.tap_beat[45]_reg``; R6 +4.507), worst clock-pin slew
at TT 39.1 ps, clock latency 303.2 ps and skew 43.9 ps, port skew 15.9 ps, 84.6 mW, static drop
0.42% (2.95 mV), 79,785 cells, 12,401.5 um2, 0 router markers and 0 DRC errors. Setup in the other
modes and corners: func TT +212.3, FF +245.3; shift SS +4,357.6, TT +4,529.7, FF +4,625.8 ps.

Own checks in the run, all started by the recipe itself: ``make reset-x`` (``BENCH PASS``),
``make slvt-share`` (2.4%), ``make scan-order`` (15,489 of 15,489 flops on chains), ``make
scan-shift`` (16 chains), ``make clock-targets`` (``clk`` 313.6 ps and 61.4 ps of skew at SS,
244.8 and 50.5 ps at TT, 208.0 and 44.8 ps at FF; ``axi_clk`` 315.6 and 14.5 ps at SS, 183.9 and
8.6 ps at FF) and ``make check-liberty`` (worst 1.0 ps at SS, 0.8 ps at TT and FF) pass.
``make flat-pair-timing``: func SS seam setup +473.8 ps and hold +112.2 ps, top ports +131.0 and
+36.3 ps; func FF seam +663.3 and +46.0 ps, top ports +263.2 and +12.4 ps; shift SS seam
+9,530.5 and +112.2 ps, top ports +4,355.4 and +36.3 ps; shift FF seam +9,720.0 and +46.0 ps, top ports +4,643.3 and
+12.4 ps; all four sessions pass.

The pair step of the run, A8 (R8's views), ends in ``SIGNOFF OPEN gldpc_pair (not signed off): 27
passed; open: parasitics, slack; not applicable: frozen, antenna, rebuilt, goals, faults``: open
only on its two ``tool:`` rows, tried again here under signoff 1.6d, with outputs missing setup by
up to 236.7 ps and inputs hold by up to 291.8 ps (the rows' cause), 169.6 mW and 0.90% static
drop, 0 DRC errors. ``scripts/seam_from_views.sh`` on its run folder gives the seam from R8's
Liberty views: chain setup +497.5 ps (func SS) and hold +72.4 ps (FF), scan joins +299.5 ps and
+175.9 ps; every seam item meets setup and hold in both modes at SS, TT and FF.

The run's summary ends ``make signoff: 313 minutes, status 0`` (04:00): the block signed off, the pair open only on its
``tool:`` rows, and every own check passing, all from the recipe alone. This is the release's one-piece
run. Its layout is a rebuild of R6's with a different mirroring, not the
released layout itself; the release's views and figures stay R6's.
