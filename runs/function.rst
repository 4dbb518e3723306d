========================
Function Check Records
========================

1. Benches
==========

``signoff run signoff/gldpc_dec.toml --only lock,design,bench`` (``make bench-dec``) passes all
twelve runs of ``gldpc_dec_tb``. In the run of 2026-12-25 on the RTL and benches of commit ab3e806
(16 of 16 items, 89 s) the workload run gives::

    workload: 5 codewords in 42616 cycles
    FIGURE iteration_cycles 2112
    FIGURE turnaround_cycles 29
    FIGURE chain_latency_cycles 3

The first record of this section read 42,598 cycles for the same five codewords, with the same
figures. The testbench has changed since then only for the reset runs (commit 4bad711), and how the
18 cycles arose was not traced.

The twelve runs of ``gldpc_pair_tb`` pass (``make bench-pair``, the same day and commit, 16 of 16
items). They take 50 s of simulation together, and the command notes that over 40 s its gate-level
and mutant checks slow down. The four-state reset run (``make reset-x``, Icarus) passes;
with both resets held inactive it fails, as it should. Every result beat of every vector is compared
bit for bit with the reference model, together with RESULT, PERF_ITER and the stall figure.

The latest runs of both benches are those of the release run of 2026-12-26 (``make signoff`` of
commit 8887b70 in R9's clone with ``--release``, signoff 1.6d; ``runs/routing.rst``, section 20),
with the benches of commit 99b7271: every success checked against all 256 subcodes, and
``+test=reset_event``, which cuts held core events with core resets. All twelve runs of
``gldpc_dec_tb`` pass (bench item 190 s, workload figures as above: 2,112, 29 and 3 cycles), and
so do the twelve runs of ``gldpc_pair_tb``, which then took 56 s of simulation together against the
command's guideline of 40 s (31 s since the changes of section 3.3). The subcode check and ``reset_event`` were each seen to fail on a bad
input when they were added (one flipped decoded bit; events held for one cycle; *gldpc_dec
Specification*, section 14).

2. Coverage and mutants of gldpc_dec
====================================

The latest run is ``signoff run signoff/gldpc_dec.toml --only coverage,mutants -j 4`` of
2026-12-26 at commit 723b257, with the RTL and testbench of the release (testbench of commit
99b7271). It repeats the run made before the model tests of section 2.2 were added (commit 889c001)
and the release run of the same day, item for item and survivor for survivor, because the draw, the
RTL and the testbench are unchanged. The figures are given in this table.

====================  ====================================================  =====
item                  result                                                bar
====================  ====================================================  =====
lines                 930 of 930 (100%)                                     90%
branches              413 of 416 (99.3%)                                    90%
mutants, all modules  27 of 30 caught (90%), 1 more proved equivalent and   85%
                      2 set aside by the command's rule and drawn again
mutants, control      18 of 20 caught (90%)                                 70%
====================  ====================================================  =====

Coverage took 367 s and mutants 985 s (330 s and 876 s in the run at commit 889c001). The branches
not reached are the test-mode bypass of the reset synchronizer (``gldpc_reset_sync.sv`` line 23)
and two selects of the sequencer (lines 400 and 401). The run before the subcode check and
``reset_event`` were added gave 99.1% of lines and 97.8% of branches.

The testbench's twelve runs take 30.4 s of simulation together in ``signoff run
signoff/gldpc_dec.toml --only lock,design,bench -j 4`` at commit 723b257 (bench item 178 s with
the build), within the command's guideline of 40 s.

2.1 Surviving mutants
---------------------

The first run left six survivors. One (``gldpc_lane.sv``, the extrinsic load of lane 13) was caught
after a codeword was added whose result depends on that lane's last Chase pattern (``cw_014``). The
other five survive every run since. Each changes logic that no legal input exercises, so no port
can show it. They were traced in the mutated netlist of the run above, and their causes are given in
this table.

=====  ===============================  ==============================================================
no.    mutant                           reason no port changes
=====  ===============================  ==============================================================
14     ``g_bank[3].u_port``, bit 37 of  The bit flips only in cycles without a bank 3 write. The macro
       the held write data inverted     takes write data only with its write enable, which is
                                        registered with the data, and the forward multiplexer reads
                                        the register only in the cycle in which it drives the write of
                                        the forwarded column.
21     ``u_lane[3]``, bit 3 of the      A prior is the channel LLR plus one extrinsic, within -39 to
       prior clamp at 127 inverted      38, so the clamp never acts on a beat that is used. Coverage
                                        reaches it only in the random-start runs, from random flop
                                        and memory contents, in cycles without a valid beat.
25     ``u_lane[1]``, bit 8 of the      Only the empty value 1023 has bit 8 set, because a metric is
       competitor metric of list entry  at most five magnitudes of at most 39. Every tested bit has a
       0 held at 0 outside the clear    competitor among the eight patterns of odd test parity, so
                                        the competitor ends below 256 and equal to that of the design.
93     ``u_seq``, the valid of stage 0  A stream would start with position 127 in stage 0 and no read
       held at 1 in ``stream_start``    there. That needs a stalled read of position 127, which the
                                        code's order never gives, or a synchronized core reset of one
                                        cycle, against the minimum of 8. The position held after a
                                        codeword's last read is below 32, and no input moves a stall.
98     ``u_prior_buffer``, the          A bubble at an odd position then writes a pair word with a
       ``pr_valid`` of lane 0 held at   bubble's prior. A bubble carries the position of the stalled
       1 in ``pair_done``               read that follows it, whose own pair write replaces the word
                                        before the write-back reads it. A position left in the
                                        pipeline at the end of a codeword or by a core reset is
                                        written again when the next codeword's first layer reads it.
=====  ===============================  ==============================================================

2.2 Invariant tests
-------------------

The reasoning above rests on five invariants. The testbench may not reach inside the design, so the
model's unit tests (``make model-test``, ``tests/model/test_model.py``) check each of them on the
decode and the schedule of every codeword in ``tests/cases``. The schedule tests also run on a
normal iteration after a failed check, which no vector holds. The tests are given in this table.

=====  ===========================================================  ==================================
no.    test                                                         invariant
=====  ===========================================================  ==================================
14     ``test_forward_meets_its_write_in_the_read_bank``            every forward has the write of its
                                                                    column in the next cycle, in the
                                                                    bank that is read
21     ``test_priors_and_posteriors_stay_below_saturation``         every prior within -39 to 38,
                                                                    every posterior within -70 to 69
25     ``test_metrics_below_256_and_tested_bits_have_competitors``  every valid metric below 256 (61
                                                                    at most in the vectors) and a
                                                                    competitor for every tested bit
25     ``test_every_tested_bit_has_a_competitor_for_any_list``      the same competitor rule for every
                                                                    syndrome, parity and set of four
                                                                    tested positions
93     ``test_last_position_never_stalls``                          no read of position 127 stalls
98     ``test_prior_word_read_back_before_two_layers_on``           every layer reaches a position at
                                                                    least 64 cycles (107 in the
                                                                    vectors) after the write-back two
                                                                    layers back has read that word of
                                                                    the prior bank they share
=====  ===========================================================  ==================================

These tests check the reference model and its schedule, not the design's own nets. They bear on the
design because the testbench matches every result beat, the stall figure and the longest iteration
of every vector with the model. The five mutants therefore remain survivors in the command's count,
each answered by an invariant test and none by a test at the ports.

The same invariants were also checked on the design's own nets, in a scratch copy of the RTL outside
the repository built with the testbench and run on all twelve runs, which pass. After the initial
reset no check fired. Priors lay within -38 to 38 and valid metrics reached 61, no forward came
without a write and no read of position 127 stalled. Of 171 bubbles at odd positions, 110 were
followed by their own beat, 59 were carried across the end of a codeword or a core reset into the
next codeword's first layer, and 2 fell within the initial reset of ``reset_start_axi``, from random
flop contents.

Every new test was seen to fail on a broken scratch copy of the model outside the repository. The
copies and the failures are given in this table.

=====================================================  ================================================
broken copy                                            failure
=====================================================  ================================================
extrinsic magnitudes saturate at 63                    saturation test on 3 of 15 vectors, prior -40
3 x ``|value|`` saturating at 127 as the extrinsic     metric test on 2 of 15 vectors, metrics 354, 635
only patterns 0 to 3 valid                             metric test on 15 of 15 vectors (964 to 17,770
                                                       tested bits without a competitor), and the test
                                                       for any list (positions 0 to 3, syndrome 0)
position 127's previous visit at position 127 of the   stall test on 16 of 16 cases, position 127
layer before                                           stalls from layer 1
forward taken two cycles before the write              forward test on 16 of 16 cases, first at layer
                                                       1, position 32
turnaround of 80 cycles                                read-back test on 11 of 16 cases, 56 cycles
=====================================================  ================================================

The model's unit tests now take 13 s (131 tests) instead of 7 s.

2.3 Invariant monitors
----------------------

The same five invariants are asserted on the design's own nets by ``make invariant-checks``. Its
testbench, ``gldpc_invariant_tb`` (Verilator), decodes every codeword of ``tests/cases`` through the
ports of ``gldpc_dec`` and compares every result beat and tag, RESULT, PERF_ITER and PERF_TURN with
the vectors. A monitor is bound into every lane, every posterior bank port, the sequencer and the
prior buffer, and samples each cycle outside the core reset. The testbench ends in BENCH PASS only
when every vector matches, no monitor fires, and every monitor, each lane and each bank included,
has seen cycles of its check. The monitors are given in this table.

===========================  ========================================================================
monitor                      assertion
===========================  ========================================================================
``gldpc_lane_monitor``       Every prior is within -39 to 38 on a valid beat and every posterior
                             within -70 to 69 on a write-back beat. Every valid metric is below 256,
                             and from the lane's first clear on every competitor is either empty
                             (1023) or below 256. When the extrinsic is formed, the best metric is
                             below 256 and each of the four tested entries has a competitor.
``gldpc_port_monitor``       A forward finds the bank's write enabled, at the column that the read
                             two cycles earlier asked for.
``gldpc_sequencer_monitor``  Stage 0 holds position 127 only together with its read, and no read of
                             position 127 stalls.
``gldpc_prior_monitor``      Every prior bank write carries one pair of valid beats of one layer
                             (an even position, then the odd one after it) at that pair's word.
                             Every write-back read finds the pair written by the last layer that
                             completed in that bank. A word marked by a bubble at its odd position
                             is written again before it is read.
===========================  ========================================================================

The survivors and the checks that answer them are given in this table. The last column gives the
monitor's verdict on a scratch copy of the RTL with the mutation applied by hand (built outside the
repository, since the command's mutated netlist is flat and has no modules to bind into).

=====  ===========================================================  ===========================  =========
no.    model test                                                   RTL monitor                  mutant
=====  ===========================================================  ===========================  =========
14     ``test_forward_meets_its_write_in_the_read_bank``            ``gldpc_port_monitor``       passes
21     ``test_priors_and_posteriors_stay_below_saturation``         ``gldpc_lane_monitor``       passes
25     ``test_metrics_below_256_and_tested_bits_have_competitors``  ``gldpc_lane_monitor``       caught
       and ``test_every_tested_bit_has_a_competitor_for_any_list``
93     ``test_last_position_never_stalls``                          ``gldpc_sequencer_monitor``  passes
98     ``test_prior_word_read_back_before_two_layers_on``           ``gldpc_prior_monitor``      caught
=====  ===========================================================  ===========================  =========

The model tests and the monitors are the project's own checks. The sign-off command does not run
them and does not count them, and its benches may not reach inside the design, so the command still
counts all five mutants as survivors.

Mutant 25 sets the empty competitor of lane 1's entry 0 to 767 at the first pattern after the clear
(``competitor 767 of entry 0``), and mutant 98 writes a prior word at the bubble that ends codeword 0
(``bank 0 word 13 written without a pair of valid beats``). Mutants 14, 21 and 93 pass, because each
changes logic only in cycles that the monitor's invariant rules out: the held write data of bank 3
is neither written nor forwarded while it differs, lane 3's clamp at 127 is never reached on a valid
beat, and stage 0 never holds position 127 without its read. No legal input reaches them. Each
monitor was therefore also seen to fail on a fault that breaks its invariant, each in a scratch copy
of the RTL but for the core reset of one edge at ``rst_n`` (the minimum is 8), which the scratch
copy of the testbench times to meet the read of position 127. The faults are given in this table.

========================================  ===========================  ======================================
fault                                     monitor that fails           first line
========================================  ===========================  ======================================
extrinsic added twice to the posterior    ``gldpc_lane_monitor``       ``prior -49 outside -39..38``, then
                                                                       valid metrics of 264
forward decided one cycle early           ``gldpc_port_monitor``       ``forward of column 1e read two cycles
                                                                       before meets ce 0 we 0``
core reset of one edge at position 127    ``gldpc_sequencer_monitor``  ``position 127 in stage 0 without its
                                                                       read``
prior bank parity never flipped           ``gldpc_prior_monitor``      ``bank 0 word 0 read for layer 1 holds
                                                                       the pair of layer 2``
========================================  ===========================  ======================================

The run of 2026-12-26 at commit 742ba26 passes in 29 s at ``-j 3``, of which 2.9 s are simulation::

    invariant: 15 codewords, forwards by bank 2491 2491 2491 2491
    invariant: prior and posterior range, 2889744 prior and 2883584 posterior beats, 0 errors
    invariant: metrics and competitors, 198924 valid metrics, 3189424 competitor cycles, 22528 extrinsic loads, 0 errors
    invariant: forward meets its write, 9964 forwards, 0 errors
    invariant: position 127 never stalls, 200015 core cycles, 1408 reads of position 127, 0 errors
    invariant: prior pairs and write-back reads, 90297 bank writes, 90112 write-back reads, 15 odd bubbles, 0 errors

Once codeword 015 (section 3.1) was added, the run of 2026-12-26 on the merged checks decodes 16
codewords and passes with 0 errors in every line (3,021,184 prior beats, 10,472 forwards, 1,472 reads
of position 127, 16 odd bubbles).

Every bubble at an odd position in this run lies at the end of a codeword, and the next codeword's
first layer writes its word again before any read. No stall of these vectors falls on an odd
position within a layer, so this testbench never sees a bubble followed by its own beat, which only
the scratch record above saw (110 times). The bubble rule was not seen to fail, because none of the
faults tried breaks it. Run on an empty case folder, the testbench fails on every check that saw no
cycle, each lane and each bank included. It drives legal inputs only, with no random start, AXI
reset or core reset in mid-traffic.

3. gldpc_pair
=============

3.1 Coverage and mutants
------------------------

Coverage and mutants of the pair were run with ``signoff run signoff/gldpc_pair.toml --only
coverage,mutants -j 4`` (signoff 1.6d, frozen RTL), on the testbench of the release (commit
889c001, whose pair testbench is that of release 1.1) and on that of commit d790934 with the
vectors of that commit. The commit that adds this record changes one comment of the testbench. The
results are given in this table.

====================  ==========================  ==========================  ============
item                  before (commit 889c001)     after (commit d790934)      bar
====================  ==========================  ==========================  ============
lines                 930 of 930 (100%)           930 of 930 (100%)           90%
branches              413 of 416 (99.3%)          413 of 416 (99.3%)          90%
mutants, all modules  27 of 30 caught             27 of 30 caught             85%
mutants, control      19 of 20 caught, 1 set      20 of 20 caught, 1 set      70%
                      aside and drawn again       aside and drawn again
time                  508 s and 1,213 s           252 s and 762 s
====================  ==========================  ==========================  ============

The branches not reached are the test-mode bypass of the reset synchronizer and two selects of the
sequencer, as at block level. The run before the change left the four survivors of the release run.
Each was traced in the mutated netlist (``mutants/mutated.v``) and the RTL, with the results below.

Mutant 97, ``u_dec1.u_lane[9]``, competitor update at a new best stuck at 0.
  In the netlist the stuck condition is the compare of list entry 3 alone
  (``metric_flip[3] != best_flip[3]``). When a pattern becomes the best, the lane then keeps its old
  competitor of entry 3 instead of the superseded best. The model, with this update emulated in
  pattern order, decodes all fifteen codewords 000 to 014 to the same word in the same number of
  iterations, so the block's testbench, which decodes the same vectors, would not catch it either.
  The pair's testbench had also never sent copy 1 codewords 006 and 007, nor copy 0 codewords 004,
  005 and 008. With codewords 000 to 014 on both copies (commit cec2f9f, whose message expected
  that to be enough) the mutant still survived, as the model predicts, in a run of 421 s and 953 s
  that otherwise gave the figures of the run before. Now each copy decodes all sixteen codewords.
  The new case ``old_best`` (codeword 015, written by ``model/gldpc_vectors.py``) is a failing
  decode at cap 4 whose word changes under this update. It is decoded on both copies in the
  ``noise`` run, which now catches the mutant::

    BENCH FAIL cycle 95122: copy 1 codeword 15: 1 of 256 result beats differ

Mutant 3, ``u_dec0.u_lane[9].u_gate_result``, clock-gate enable stuck at 1.
  The lane's evaluation result registers are then loaded at every edge instead of once a subcode
  (R + 24 in *gldpc_dec Specification*, section 6). They are read only at the next edge, by the
  write-back state and the first write-back beat, and their inputs change again only when the next
  layer is evaluated, more than 100 cycles later. The values used are the same, and only the power
  changes, so no bench run can see it at the ports. The rule that it breaks is stated in *gldpc_dec
  Specification*, section 9.4, and ``make internal-checks`` (section 3.2) catches it.

Mutant 5, ``u_dec1``, reset of ``event_delayed`` stuck at 0.
  The first stage of the core event pipeline then takes the raw events at the first edge of a core
  reset instead of clearing. The second stage is still cleared, and the raw events come from
  registers that clear at the same edge, so the first stage reads 0 from the second edge of the
  reset on. Only a core reset of a single edge could pass an event through, against the minimum of
  8 cycles of *gldpc_dec Specification*, section 9.2, which also states the rule that it breaks
  (every pipeline clears on a single edge). ``make internal-checks`` catches it.

Mutant 22, ``u_dec1.u_seq``, ``stream_valid[1]`` stuck at 1 in ``drained``.
  ``drained`` is read only while the sequencer drains a codeword's last write-back, when both
  write-back streams have been valid for at least 15 layers. Stream 1 also sits at its done offset
  (156) whenever it is not valid, because the hazard unit resets both offsets to 156, a new stream
  1 takes the offset of stream 0, and the streams are cleared only at the start of a decode, after
  the previous codeword has drained. The mutant therefore changes no register in any state that the
  design can reach. The command's proof cuts the hazard unit off, so that its outputs become free
  inputs, and cannot show this. No test can catch it, and it stays a miss.

After the change mutants 3, 5 and 22 survive, with the causes above. Mutants 3 and 5 are caught by
the project's own check, outside the command's count, and mutant 22 is a miss that no test can
catch.

3.2 Own checks inside the RTL
-----------------------------

``make internal-checks`` builds ``tb/gldpc_internal_tb.sv`` with Verilator, outside the sign-off
command, whose benches may not reach inside the design. It binds a monitor into each of the 194
clock gates of ``gldpc_pair`` and one into each copy of ``gldpc_dec``, decodes one codeword on
each copy, and sweeps a core reset over a malformed event of each copy. On the RTL it passes::

    internal: 256 idle cycles after reset, 0 gated pulses outside the rules
    internal: 256 idle cycles after both copies decoded, 0 gated pulses outside the rules
    internal: copy 0, core reset over a malformed event, first edge met the event in flight 1 times
    internal: copy 1, core reset over a malformed event, first edge met the event in flight 1 times
    internal: 194 clock gates and 2 copies monitored, 94988 gated pulses, 0 violations

It was seen to fail on two scratch copies of the RTL built outside the repository. With the result
gate of ``u_dec0.u_lane[9]`` held open (mutant 3) it reports 11,838 violations, 257 of them in each
idle window::

    BENCH FAIL gldpc_internal_tb.dut.u_dec0.u_lane[9].u_gate_result.u_activity: gated clock pulsed with enable, test enable and reset all 0

With the reset of ``u_dec1``'s ``event_delayed`` taken off (mutant 5) it reports::

    BENCH FAIL gldpc_internal_tb.dut.u_dec1.u_reset_check: core event pipeline 00100 00000 after a clk edge in reset

Mutants 3 and 5 are therefore caught by this check, but they remain survivors in the command's
count.

3.3 Bench time
--------------

The twelve runs of the pair's testbench took 712 us of simulated time and 78 s by the command's count
before the change (``signoff run signoff/gldpc_pair.toml --only lock,design,bench -j 4`` at commit
889c001, load average 11 from other jobs on the machine). The time was cut without dropping a run
or a check, as follows.

- The AXI reset sweep of ``reset_start_axi`` lets the copies take turns. Each copy sends its next
  codeword once its own checks are done, so that every reset but the last falls in the middle of
  the other copy's decode. The other copy's registers are checked against their reset values, with
  busy set while it decodes.
- Both copies calibrate the end of the sweep codeword at once, copy 1 starting 600 edges after
  copy 0, so that their result beats never meet.
- The sweeps over a codeword's end use the codeword stopped at its cap of 0 after one iteration
  instead of the two-iteration all-zero codeword, so that the done and failed events are swept
  together. The block's testbench sweeps a codeword that ends with success.
- Two waits before core resets that cut codewords were shortened from 1,500 and 2,000 to 300 cycles,
  after both copies have started decoding.

The new checks of the AXI sweep were seen to fail. The one that the other copy's ``status_irq``
stays 0 through each reset fails on a scratch copy of the RTL whose ``status1_irq`` is wired to
copy 0's (``reset_start_axi``, with the command's build flags)::

    BENCH FAIL cycle 65401: status1_irq raised by the other copy's done event or AXI reset

The other copy's register check failed in a first version of the sweep, which expected busy set
also at copy 1's last reset, when copy 0 is already idle (``STATUS ... reads 00000000, expected
00000001``). The guard that the two calibrations' result beats do not meet was not seen to fail.

The runs ``reset_core`` and ``noise``, which now share the decoding of every codeword on both
copies, take 10 us more together. The runs before and after the change are given in this table, as simulated time and the wall time of each run in
the command's run. The runs after the change are those of commit d790934, at a load average of 8.

==========================  ==============  ==============
run                         before          after
==========================  ==============  ==============
workload                    18 us, 2.0 s    18 us, 1.0 s
reset_axi                   19 us, 1.7 s    19 us, 1.0 s
reset_core                  12 us, 1.1 s    21 us, 1.2 s
reset_event                 77 us, 8.0 s    75 us, 4.7 s
noise                       89 us, 10.2 s   90 us, 5.0 s
special                     33 us, 2.9 s    33 us, 1.9 s
chain                       23 us, 2.5 s    23 us, 1.3 s
protocol                    39 us, 4.1 s    37 us, 2.0 s
axi                         17 us, 1.7 s    17 us, 0.9 s
reset_start_core            89 us, 10.3 s   56 us, 3.4 s
reset_start_axi             197 us, 23.3 s  75 us, 4.7 s
reset_start_both            99 us, 12.5 s   65 us, 3.9 s
total                       712 us, 78 s    529 us, 31 s
==========================  ==============  ==============

The totals are the command's figure ``rtl_simulation_s`` (78.2 s and 31.1 s), and after the change
it gave no note on the runs' time. The wall time depends on the machine's load. At commit cec2f9f,
with 520 us simulated but at a load average of 13, the command counted 46 s. The simulated time,
26% less, is the figure that does not depend on the machine. In CI1 (``runs/runs.rst``, CI runs),
at one core beside the flow and both levels' mutant runs, the command counted 45.2 s, so the
guideline of 40 s is met only on a machine that is not loaded.

4. AXI reset with open transfers
================================

The ``reset_start_axi`` run failed in both testbenches. ``signoff run signoff/gldpc_dec.toml --only
lock,design,bench`` (signoff 1.6d) reported::

    FAIL  bench        15 of 16 items passed, 76 s
            fail run/test=reset_start_axi,verilator+rand+reset+2,verilator+seed+6: BENCH FAIL cycle 9893: write sampled at the second edge after an AXI reset fell got no ready, ...

The run's log held two failures, and ``gldpc_pair_tb`` gave the same two for each port::

    BENCH FAIL cycle 9893: write sampled at the second edge after an AXI reset fell got no ready
    BENCH FAIL cycle 9893: read response dropped before the third edge after an AXI reset fell

The run lets ``axi_rst_n`` fall while a read response is held open by ``s_axil_rready`` at 0 and a
write is first sampled at edge 2. *gldpc_dec Interface*, section 6, said that the ready and response
outputs fall at edge 3, so the bench expected the write's ready and the pending response to be 1 in
the cycle before edge 3. The frozen register file gates ``s_axil_awready``, ``s_axil_wready``,
``s_axil_bvalid``, ``s_axil_arready`` and ``s_axil_rvalid`` with the synchronized reset, which is
asserted just after edge 2. These outputs are therefore 0 in that cycle, and no handshake can fall on
edge 3. The document was wrong, and the design is the more conservative of the two, because it
accepts no transfer once its logic is about to enter reset. The RTL is unchanged.

*gldpc_dec Interface*, section 6, and its row in section 7 now describe the design. Both testbenches
now require the held read response to be valid in the cycle before edge 2, and no write ready and no
response valid in the cycle before edge 3, while the write is still held valid at edge 3. The checks
that follow are unchanged: no response after the reset without an accepted request, and CONTROL at
its reset value.

The new checks were seen to fail on two scratch copies of the RTL built outside the repository. With
the reset gating taken off the five outputs, which gives the behaviour of the old text, both
testbenches fail::

    BENCH FAIL cycle 9893: write sampled at the second edge after an AXI reset fell got a ready
    BENCH FAIL cycle 9893: AXI response valid in the cycle before the third edge after an AXI reset fell

With the synchronizer's output taken from its first flop, so that the domain enters reset one edge
early, both fail with ``read response dropped before the second edge after an AXI reset fell``,
among other lines.

The results before and after the change are given in this table. The pair's earlier figure comes
from its testbench run directly, not through ``signoff``.

==========  =============================================  =====================
testbench   before                                         after
==========  =============================================  =====================
gldpc_dec   15 of 16 items, ``reset_start_axi`` 2 errors   16 of 16 items passed
gldpc_pair  ``reset_start_axi`` 4 errors (2 on each port)  16 of 16 items passed
==========  =============================================  =====================

Neither testbench drives a transfer whose handshake falls at edge 2, whose response is withdrawn in
the next cycle. Outside the open transfers, the response valids are checked from the cycle after
edge 3, as before, and so are the ready outputs at the first AXI reset of a random-start run, which
is held from time 0. The gate-level runs were not repeated, because they belong to the whole sign-off
run.

5. Result registers in test mode
================================

A reset value of all ones in place of all zeros for the core's iteration count register
(``result_iterations`` in ``gldpc_dec``) passed every run of both testbenches. In func mode the
RESULT and PERF copies of the register file load only at a done event, after the core has written
the codeword's results, so the reset value of the core's result registers never reaches a port.
With ``test_mode`` at 1 the copies' clock gate is open and they load the core's result registers at
every ``axi_clk`` edge (*gldpc_dec Specification*, section 9.4), so the reset value shows in
RESULT. No run had set ``test_mode``.

The ``reset_core`` run of both testbenches now ends in test mode. After its func-mode codewords it
reads RESULT, PERF_ITER and PERF_TURN, sets ``test_mode`` during an AXI reset alone and expects the
same values after it, then expects 0 in all three after a core reset alone and again after a reset
of both domains, and returns to func mode through both resets. In the pair the steps run on both
copies, each read through its own port. No codeword is decoded in test mode (see below). The runs
add 105 ``axi_clk`` cycles to the block's ``reset_core`` and 179 to the pair's, and every run of
both testbenches passes (``signoff run ... --only design,bench`` on the benches of this section,
16 of 16 items at both levels, ``rtl_simulation_s`` 14.9 s for the block and 28.7 s for the pair,
on a machine loaded by a layout run).

The new checks were seen to fail on three scratch copies of the RTL built outside the repository.
With the reset value of ``result_iterations`` set to all ones, ``reset_core`` fails at both levels
and the other eleven runs pass::

    BENCH FAIL cycle 26333: RESULT in test mode after a core reset alone: register 014 reads 0000003f, expected 00000000 (mask ffffffff)
    BENCH FAIL cycle 26393: RESULT in test mode after both resets: register 014 reads 0000003f, expected 00000000 (mask ffffffff)
    BENCH FAIL cycle 22107: s0 RESULT of copy 0 in test mode after a core reset alone: register 014 reads 0000003f, expected 00000000 (mask ffffffff)
    BENCH FAIL cycle 22139: s1 RESULT of copy 1 in test mode after a core reset alone: register 014 reads 0000003f, expected 00000000 (mask ffffffff)

The pair's run also fails after both resets, on both copies.

With the reset value of the core's ``perf_turn`` register set to all ones, ``reset_core`` fails at
both levels on PERF_TURN (``register 01c reads 0000003f``) after a core reset alone and after both
resets, on both copies of the pair. With the test pin of the register file's result gate tied to 0,
so that the copies keep their AXI reset value in test mode, the block's ``reset_core`` fails after
the AXI reset alone::

    BENCH FAIL cycle 26291: RESULT in test mode after an AXI reset alone: register 014 reads 00000000, expected 00010104 (mask ffffffff)
    BENCH FAIL cycle 26299: PERF_ITER in test mode after an AXI reset alone: register 018 reads 00000000, expected 00000840 (mask ffffffff)
    BENCH FAIL cycle 26307: PERF_TURN in test mode after an AXI reset alone: register 01c reads 00000000, expected 00c2001d (mask ffffffff)

A first version of the phase also decoded a codeword in test mode, and its result beats differed
from the model's (201 of 256 beats in the block, 190 on each copy of the pair), on the unchanged
RTL. Open clock gates are the cause. On scratch copies of the RTL with one of the lanes' six gate
enables tied to 1 in every lane and ``test_mode`` at 0, the block's ``workload`` and ``noise`` runs
fail for the old-list prefetch, active old list, evaluation capture and write-back gates (codeword
5 ends failed, with all 256 result beats different and RESULT 0x00050010 in place of 0x00050109),
and pass for the evaluation pipeline and evaluation result gates. *gldpc_dec Specification*,
section 9.4, had said that any gate held open changes no port, and now states this result. A
decoded word in test mode is not defined (*gldpc_dec Interface*, section 4), so the testbenches
decode no codeword in it. The gate-level runs of the new phase, on the synthesized and final
netlists, pass in R12's sign-off run (``runs/routing.rst``, section 25).

``make function`` at commit 096a8a0 (``signoff run ... --only coverage,mutants -j 3`` at both
levels, signoff 1.6d, on three cores beside a layout run) passes at both levels. Lines stay at 930
of 930, and branches rise from 413 to 414 of 416 (99.5%), because the test-mode bypass of the
reset synchronizer is now reached. Only the two sequencer selects of section 2 stay unreached. The
mutants are those of the runs before: 27 of 30 and 18 of 20 in control logic in ``gldpc_dec``
(survivors 14, 21, 25, 93 and 98), and 27 of 30 and 20 of 20 in ``gldpc_pair`` (survivors 3, 5 and
22). Coverage took 175 s and 214 s, and mutants 565 s and 763 s.
