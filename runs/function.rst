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
so do the twelve runs of ``gldpc_pair_tb``, which now take 56 s of simulation together against the
command's guideline of 40 s. The subcode check and ``reset_event`` were each seen to fail on a bad
input when they were added (one flipped decoded bit; events held for one cycle; *gldpc_dec
Specification*, section 14).

2. Coverage and mutants of gldpc_dec
====================================

Coverage in the release run of 2026-12-26 (benches of commit 99b7271): 930 of 930 lines (100%) and
413 of 416 branches (99.3%). Not reached: the test-mode bypass of the reset synchronizer
(``gldpc_reset_sync.sv`` line 23) and two selects of the sequencer (lines 400 and 401). The earlier
run, before the subcode check and ``reset_event``, gave 99.1% of lines and 97.8% of branches and did
not reach the saturation branches of the lane either.

Mutants: 27 of 30 caught over all modules and 18 of 20 in control logic (both bars met), again in
the release run of 2026-12-26, with one more mutant proved equivalent by the command and two set
aside by its rule (RAM idle pins, unused reads, word order or scan mode) and drawn again. The
survivors of that run are the five of the table below. The first run
left six survivors. One (``gldpc_lane.sv``, the extrinsic load of lane 13) was caught after a codeword
was added whose result depends on that lane's last Chase pattern (``cw_014``). The others were traced
in the mutated netlist and cannot change a port under legal inputs:

============================== ==================================================================
mutant                         reason no port changes
============================== ==================================================================
bank 3 write data, bit 37      the bit flips only in cycles without a bank 3 write; a forward
                               reads the register only in the cycle of its column's write
lane saturation constant       a prior is the channel LLR plus one extrinsic, within -39 to 38, so
                               the clamp at 127 is never reached
lane 1, competitor bit 8       metrics stay below 256, and a tested bit always has a competitor
                               (eight valid patterns of odd parity)
sequencer stream start         position 127 is never read in a stalled cycle, and a one-cycle
                               synchronized reset is below the specification's minimum of 8
prior buffer pair write        the extra write lands in an idle cycle on a word rewritten before
                               it is read back
============================== ==================================================================

These rest on tracing and on probes of an instrumented copy of the RTL, not on a proof.

3. gldpc_pair
=============

The latest run of the pair's coverage and mutants is the pair's call in the release run of
2026-12-26 (commit 8887b70, benches of commit 99b7271, signoff 1.6d). Both checks pass, in 708 s
and 2,201 s. The run before it, ``make function-pair`` of 2026-12-25 at commit ab3e806, gave the
same figures in 281 s and 981 s. The figures are given in this table.

====================  ==================================================  ============
item                  result                                              bar
====================  ==================================================  ============
lines                 930 of 930 (100%)                                   90%
branches              413 of 416 (99.3%)                                  90%
mutants, all modules  27 of 30 caught (90%)                               85%
mutants, control      19 of 20 caught (95%), and 1 set aside by the       70%
                      command's rule without proof and drawn again
====================  ==================================================  ============

The branches not reached are the test-mode bypass of the reset synchronizer and two selects of the
sequencer, as at block level. The four survivors, the same in both runs, lie inside the copies and
were not traced; the rule of the project asks a better test for each, which has not been written:

- ``u_dec0.u_lane[9].u_gate_result``, the clock gate's enable stuck at 1;
- ``u_dec1.g_bank[0].u_port``, the reset stuck at 0 in the logic of ``event_delayed``;
- ``u_dec1.u_seq``, ``stream_valid[1]`` stuck at 1 in the logic of ``drained``;
- ``u_dec1.u_lane[9]``, the condition of the competitor update (``metric_flip[j] != best_flip[j]``)
  stuck at 0 (control draw).

The pair bench first had three runs and caught 24 of 30. It caught 27 of 30 once it had nine runs
(commit f925e39), and the pair's row for mutants then left ``signoff/pending``. The whole sign-off
runs of the pair from A2 on passed the check without a count being recorded, and no row for it is
open.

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
