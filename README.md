# gldpc_dec: layered GLDPC soft decoder macro

`gldpc_dec` decodes a quasi-cyclic generalized LDPC code of 16,384 bits at rate 7/8, built from 256
extended Hamming (128,120) subcodes in 16 layers. Sixteen lanes each form priors, keep a sorted list of
their least reliable bits, and evaluate 16 Chase test patterns per subcode. A hazard unit forwards
pending posterior writes and stalls reads of columns not yet written. The block is hardened in ASAP7
for 1.06 GHz with nine SRAM macros. Four copies abut in a row of the SSD controller, and
`gldpc_pair` (two abutted copies) proves the seam.

![gldpc_dec after routing and fill (run R9)](runs/gldpc_dec_r9_final.png)

Run R9's final layout, drawn by `flow/image.py` from the final DEF: each of the 16 lanes has a
colour of its own, the nine SRAMs are grey and every other cell, fill included, is dark blue.
Wires, taps and end caps are not drawn.

## Targets and results

The figures come from the runs named in the last column (records in `runs/`). R9 is the layout of
release 1.1, and its sign-off figures are those of the release run on R9 (`runs/routing.rst`,
sections 19 and 20). A9 is the pair laid out on R9's views. R11 rebuilt R9 byte for byte on a new
machine and was signed off with the scan enable timed in mode shift (`runs/routing.rst`, section
24); A11 is the pair on R11's views. R12 rebuilt R9 once more and was signed off with the
testbenches' test-mode checks (`runs/routing.rst`, section 25); A12 is the pair on R12's views.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 5% OCV | 943.3 ps | setup met, worst +5.4 ps (func SS, `stream_offset[12]_reg` to `u_list_buffer.selected[6]_reg`), TNS 0 in every mode and corner | R9, sign-off |
| hold at SS and FF | 0 ps | met, worst +3.8 ps at FF and +13.5 ps at SS | R9, sign-off |
| scan enable in mode shift (10 ns) | setup and hold met at SS and FF | `scan_en` to all 15,489 SE pins: setup +2,143.4 ps (SS), hold +17.2 ps (FF); in each copy of the pair setup +2,091.4 ps (SS), hold +39.0 ps (FF) | R11, sign-off and `make scan-enable-timing`; A11 |
| slew and capacitance | kit limits (320 ps) | met, worst slew 291.2 ps at SS, 256.7 ps at TT, 264.7 ps at FF | R9, sign-off |
| chain pass-through | at most 3 cycles | 3 | `gldpc_dec_tb +test=workload`, release run on R9 |
| turnaround | at most 32 cycles | 29 | `gldpc_dec_tb +test=workload`, release run on R9 |
| iteration | at most 2,150 cycles | 2,112 | `gldpc_dec_tb +test=workload`, release run on R9 |
| insertion delay, skew | 350 ps, 80 ps | `clk` 319.2 ps and 68.2 ps at SS, 213.3 ps and 48.5 ps at FF; `axi_clk` 315.5 ps and 15.2 ps at SS | R9, `make clock-targets` |
| clock-pin slew at TT | 60 ps | 40.9 ps | R9, sign-off |
| SLVT share | at most 32% | 2.5% of 80,138 cells | R9, `make slvt-share` |
| starting utilization, aspect | 54%, about 1.6:1 | 53.9%, 260.93 x 163.08 um | R9 |
| routing layers | M1 to M7 | M2 to M7, no overflow, 0 router markers | R9 |
| static IR drop | 0.7% block, 1.3% pair | 0.43% at 84.7 mW; pair 0.68% VDD, 0.90% VSS | R9, A9, sign-off |
| Liberty views | within 3% or 10 ps | worst 0.8 ps over the late and early arcs at SS, TT and FF | R9, `make check-liberty` |
| placed cells | about 50,000 (estimate) | 80,138, of them 6,536 hold buffers and 2,353 clock-tree cells (*gldpc_dec Specification*, section 11.4) | R9 |
| DRC, LVS | no error beyond a stock block's | pass at both levels | R9, A9, sign-off |
| power | | 84.7 mW in the workload run; pair 169.8 mW | R9, A9, sign-off |
| seam of `gldpc_pair` | setup and hold met at SS and FF | from the early and late views: setup +493.1 ps (SS), hold +128.9 ps (SS) and +66.9 ps (FF); flat: hold +105.9 ps (SS) and +46.5 ps (FF), top ports setup +131.8 ps, hold +13.0 ps | A9, `make seam-timing`, `make flat-pair-timing` |

## What is signed off

Release 1.1 (commit 2c6cccf) hands over `gldpc_dec` as laid out in run R9, with views written by
`make views` from R9's final database and listed with their SHA-256 in *gldpc_dec Integration
Notes*, section 8.2.

- `gldpc_dec` on R9: `signoff run signoff/gldpc_dec.toml --release` ends in `SIGNOFF PASS` (29
  checks, record 18 of 18). R10, the release's one-piece `make signoff` from a clean clone,
  repeats R9 byte for byte but for the SPEF's date line.
- `gldpc_dec` on R11 (R9 rebuilt) with the constraints of this commit, in which mode shift leaves
  `scan_en` free: `make signoff FLOW_THREADS=12 SIGNOFF_DEC_ARGS=--release` at commit ca40397 ends in
  `SIGNOFF PASS` (29 checks, record 18 of 18 after the exception and endpoint counts were renewed
  for the new constraints), and every own check passes, `make scan-enable-timing` included. The
  views of R11 are release 1.1's but for the shift SDC (*gldpc_dec Integration Notes*, section 8.2).
  The Liberty views hold mode func alone, so the level above times `scan_en` into each copy from
  the netlist.
- `gldpc_dec` on R12 (R9 rebuilt again, views equal to R11's but for the SPEF's date line) with the
  testbenches of commit 096a8a0, whose `reset_core` runs end in test mode: `make signoff
  FLOW_THREADS=12 SIGNOFF_DEC_ARGS=--release` ends in `SIGNOFF PASS` (29 checks, record 18 of 18),
  the gate-level runs included, with every figure equal to R11's (`runs/routing.rst`, section 25).
- `gldpc_pair` on R9's views (A9), on R11's (A11) and on R12's (A12) is not signed off by the
  command. A9's `--release` run fails and the runs of A11 and A12 are open, each only on two rows
  that are faults of the sign-off command (rows beginning `tool:` in `signoff/pending`): its 207
  abutted seam nets count as nets without parasitics, and its port budgets count from the clock
  ports because the command's mean clock arrival leaves hardened blocks out. `make
  flat-pair-timing`, which times each copy, the seam and the top's ports from the copies'
  registers, stands in for both and passes.
- Function: coverage and mutants pass at both levels (`make function` at commit 096a8a0,
  `runs/function.rst`, section 5: lines 100% and branches 99.5% at both; block 27 of 30 and 18 of
  20 in control logic, pair 27 of 30 and 20 of 20). The `reset_core` run of both testbenches ends in
  test mode, where RESULT and PERF follow the core's result registers, and checks them over an AXI
  reset, a core reset and both.
  The eight survivors change no port under legal inputs. Five block survivors are answered by
  model tests and RTL monitors (`make invariant-checks`), two pair survivors by monitors of the
  clock gates and the core reset (`make internal-checks`), and one, `stream_valid[1]` stuck at 1 in
  the hazard unit of the pair's second copy, has no test and is a listed miss (`runs/function.rst`,
  sections 2 and 3). These are the project's own checks, which the command does not count.
- Scan: `make scan-shift-pair` shifts through the pair's 16 chains end to end on R9 and A9 and
  finds every flop of both copies and every seam join as stitched (`runs/pair.rst`, section 11).
- Open:
  - a signed-off routed result of an ECO repair that adds cells. Each ECO route now runs in a
    session of its own and sees the held wires in its reach as special wiring. A slew repair on a
    copy of R9 then routed to 0 markers and failed sign-off LVS on 2 shorts just outside that reach
    (E18), which is since widened and not yet run. One added hold buffer routed by the stage
    signs off on a copy of R9 (E16; `runs/routing.rst`, sections 22 and 23);
  - the views' clock-to-output tables hold the arrival for the BUFx4's transition at the clock
    pin, about 8 ps late at SS for the pair's sharper clock (`runs/pair.rst`, section 9);
  - the pair's bench simulation takes 19.8 s in CI3 and 23.6 s in CI4 beside the other lanes, but
    took 45 to 48 s in CI1 and CI2 on a loaded machine, and 34.1 s in R12's sign-off run beside
    CI4, against the command's guideline of 40 s (`runs/runs.rst`, CI runs);
  - R12's flow stages were built from a clean clone of commit 50f4112 and its `make signoff` ran in
    that clone at commit 096a8a0, with every stage kept by its content stamp; no one-piece run from
    a clean clone of this commit was made;
  - a codeword decoded with `test_mode` at 1 has no defined result, because four of the six lane
    gate groups change the decoded word when held open (*gldpc_dec Specification*, section 9.4);
  - no netlist test captures the reset state and shifts it out through the scan chains; the reset
    values of the result registers are checked through the AXI port, in the RTL and gate-level runs
    of `reset_core`;
  - the scan enable runs through 37 buffers in series to the farthest flop (about 2.5 ns at SS),
    which meets the 10 ns shift clock with 2.1 ns to spare but would bind a faster one;
  - the checks not run of *gldpc_dec Integration Notes*, section 9.2.

The release history, the one-piece run times and the earlier misses are in *gldpc_dec Integration
Notes*, sections 9.3, 10 and 11, and the runs table in `runs/runs.rst`.

## Tools

The project needs the `signoff` command (the sign-off judge of this project; only `SIGNOFF PASS` is
signed off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 with NumPy and
pytest, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

## Test command

    make ci

It runs, side by side, the model's unit tests, both levels' benches, coverage and mutants through
`signoff run --only`, the four-state reset run in Icarus, the flow of `gldpc_dec` through global
placement with the floorplan and scan check (`scripts/check_floorplan.tcl`), and `signoff run
--early` on the placed block and on the pair's netlist, and the internal and invariant checks.
Each part's time and status go to `build/ci/times.txt`. From a clean clone it took 694 s on an
unloaded machine (CI3), and 1,486 s, 1,813 s and 1,603 s on a machine shared with other jobs (CI1,
CI2, CI4),
bound by the flow's global placement (`runs/runs.rst`, CI runs).

## Sign-off command

    make signoff

It builds both levels from the checkout to GDS, runs `signoff run` on `gldpc_dec` and then on
`gldpc_pair`, and the project's own checks (`make checks` and `make reset-x`), in one `make -k`
with up to `SIGNOFF_JOBS` (4) recipes at a time. A failing level does not stop the others. The
failures, the status and the runtime go to `build/signoff/summary.txt`. `SIGNOFF_DEC_ARGS` and
`SIGNOFF_PAIR_ARGS` pass options such as `--record` or `--release` to each level's run.
`FLOW_THREADS` (8; R9 and R11 used 12) sets the threads of every flow stage and enters each stage's
content stamp. At 12 threads, R10's one-piece run took 304 minutes on a shared machine, and R11's
flow took 103 minutes and its `make signoff` 29 more on an unloaded one.

## Layout of the repository

| path | content |
|---|---|
| `rtl/` | SystemVerilog of `gldpc_dec` and `gldpc_pair` |
| `models/` | simulation models of the three SRAM macros |
| `model/` | code tables, schedule simulator, reference decoder, vector writer |
| `tests/` | vectors written by `model/gldpc_vectors.py` and the model's unit tests |
| `tb/` | testbenches of both levels and the four-state reset run |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by make |
| `scripts/` | the project's own checks and reports |
| `signoff/`, `designs/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | runs table, run records, layout pictures |
