========================
Function Check Records
========================

1. Benches
==========

``signoff run signoff/gldpc_dec.toml --only lock,design,bench`` passes all nine runs of
``gldpc_dec_tb`` in about 4.2 s of simulation. The workload run gives::

    workload: 5 codewords in 42598 cycles
    FIGURE iteration_cycles 2112
    FIGURE turnaround_cycles 29
    FIGURE chain_latency_cycles 3

The three runs of ``gldpc_pair_tb`` pass. The four-state reset run (``make reset-x``, Icarus) passes;
with both resets held inactive it fails, as it should. Every result beat of every vector is compared
bit for bit with the reference model, together with RESULT, PERF_ITER and the stall figure.

2. Coverage and mutants of gldpc_dec
====================================

Coverage: 99.1% of lines and 97.8% of branches. Not reached: the saturation branches of the lane, the
test-mode bypass of the reset synchronizer and two selects of the sequencer.

Mutants: 27 of 30 caught over all modules and 18 of 20 in control logic (both bars met). The first run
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

Coverage passes. Mutants: 24 of 30 caught over all modules (85% needed), because the pair bench has
three short runs; the survivors lie inside the copies. This stays open in ``signoff/pending``.
