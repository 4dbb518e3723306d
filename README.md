# gldpc_dec: layered GLDPC soft decoder macro

`gldpc_dec` decodes a quasi-cyclic generalized LDPC code of 16,384 bits at rate 7/8, built from 256
extended Hamming (128,120) subcodes in 16 layers. Sixteen lanes each form priors, keep a sorted list of
their least reliable bits, and evaluate 16 Chase test patterns per subcode. A hazard unit forwards
pending posterior writes and stalls reads of columns not yet written. The block is hardened in ASAP7
for 1.06 GHz with nine SRAM macros. Four copies abut in a row of the SSD controller, and
`gldpc_pair` (two abutted copies) proves the seam.

The block's whole sign-off run on routed run R2 passes every check once the three rows that R1
left open are removed from `signoff/pending` (setup +3.3 ps, hold +4.9 ps, 0 router markers, static
drop 0.42%); after the removal, `signoff run --only slack,routing` passes both; a whole run after it has not been made.
The project's own clock and flat-pair checks have not been rerun on R2. `gldpc_pair` has a new
power grid, no hold delay lines and a balanced clock split, tried on R1's views only; it awaits a
whole run on R2's views. Open items are listed in `signoff/pending` with their causes.

![gldpc_dec after routing and fill (run R2)](runs/gldpc_dec_final.png)

![gldpc_pair streamed to GDS with both copies (run A1, `make pair-image`)](runs/gldpc_pair_final.png)

## Targets and results

Measured figures come from the runs named in the last column (records in `runs/`). R1 is the
routed block of commit 43594c9, signed off by `signoff run signoff/gldpc_dec.toml` on its
final database.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 5% OCV | 943.3 ps | setup met, worst +13.3 ps, extracted | R1, sign-off |
| hold at SS and FF | 0 ps | -2.6 ps at SS (3 endpoints), -3.9 ps at FF (8 endpoints), missed | R1, sign-off |
| chain pass-through | at most 3 cycles | 3 | bench `+test=workload` |
| turnaround | at most 32 cycles | 29 | bench `+test=workload` |
| iteration | at most 2,150 cycles | 2,112 | bench `+test=workload` |
| insertion delay, skew | 350 ps, 80 ps | `clk` 335.6 ps and 82.2 ps at SS (skew missed), 220.5 ps and 54.6 ps at FF; `axi_clk` 325.9 ps and 8.2 ps at SS | R1, `make clock-targets` |
| SLVT share | at most 32% | 2.9% (2,487 of 85,295 cells) | R1, `make slvt-share` |
| starting utilization | 54% | 53.9% at the floorplan | R1 |
| aspect | about 1.6:1, long in x | 260.93 x 163.08 um (1.600) | R1 |
| routing layers | M1 to M7 | M2 to M7 signals, no global-route overflow, 2 router markers | R1 |
| static IR drop | 0.7% in the block | 1.04% VDD, 1.01% VSS at 89.8 mW (missed) | R1, sign-off |
| Liberty views | SS, TT and FF within 3% or 10 ps | worst 1.0 ps at SS, 522 setup, 518 hold and 524 clock-to-output arcs | R1, `make check-liberty` |
| placed cells | about 50,000 | 85,295 with the clock tree and 11,318 hold buffers, 70,797 before the tree (over the target) | R1 |
| DRC, LVS | no error beyond a stock block's | pass | R1, sign-off |
| power | | 89.8 mW in the workload run; pair 180.3 mW | R1, A1, sign-off |
| seam of `gldpc_pair` | setup and hold met at SS and FF | setup +509.2 ps, hold +46.8 ps at worst, flat | A1, `make flat-pair-timing` |

## Layout of the repository

| path | content |
|---|---|
| `rtl/` | SystemVerilog of `gldpc_dec` and `gldpc_pair` |
| `models/` | simulation models of the three SRAM macros (overwriting writes) |
| `model/` | code tables, schedule simulator, reference decoder, vector writer |
| `tests/cases/` | vectors written by `model/gldpc_vectors.py` |
| `tests/model/` | unit tests of the reference model |
| `tb/` | testbenches of both levels and the four-state reset run |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/flow.mk` |
| `scripts/` | the project's own checks: floorplan and scan targets, scan shift, clock targets, SLVT share, flat pair timing, Liberty against extracted timing |
| `signoff/`, `designs/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | runs table, run records, layout picture |

## Tools

The project needs the `signoff` command (the sign-off judge of this project; only `SIGNOFF PASS` is
signed off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 with NumPy and
pytest, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

## Test command

    make ci

It runs the model's unit tests, both levels' benches, coverage and mutants through `signoff run
--only`, the four-state reset run in Icarus, the flow through global placement of `gldpc_dec`, the
floorplan and scan check (`scripts/check_floorplan.tcl`), and `signoff run --early` on the placed
block and on the pair's netlist.
`make flow-place` builds the block through detailed placement alone; `make vectors` rewrites the
vectors. The build folder `build/` is not kept in the repository.

## Sign-off command

    make signoff

It builds both levels from the checkout to GDS (`flow-final`, `views`, `pair-final`), runs
`signoff run` on `gldpc_dec` and then on `gldpc_pair`, and then the project's own checks (`make
checks`, `make check-liberty`, `make reset-x`). A failing level does not stop the others; the
summary and the runtime go to `build/signoff/summary.txt`. The sign-off command's own checks are
not copied or wrapped here. `make signoff` has not yet run from a clean checkout in one piece: run
R1 built the same targets stage by stage, and the block alone took about 2 h 50 min on 8 threads,
1 h 24 min of it in detailed routing.

## Status

- RTL: frozen at commit fdedce8 (see *gldpc_dec Specification*, section 12). `LIST_SIZE` is 5.
- Function: nine block and nine pair bench runs pass; coverage and mutants pass at both levels
  (block 27 of 30, pair 27 of 30).
- Block layout (run R1): routed on M2 to M7 with no overflow, streamed to GDS, DRC and LVS pass.
  Open: hold at eight endpoints, two router markers at stacked SRAMs, static drop, clock skew at SS.
- Views: LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC in `build/views/` (`make views`);
  the Liberty check passes at every corner.
- Pair layout (run A1): both copies abutted with 207 seam nets pin to pin, port buffers and clock
  split in edge rows, M8 and M9 grid on a 30 um bump array, routed with no marker and streamed to
  GDS with both copies. Flat timing meets setup and hold across the seam at SS and FF in both modes.
  Open: the top's port budgets timed from the views (the top has no register of its own), its
  static drop (2.34% against 1.3%), and whole-pair setup inside `u_dec0` in flat timing.
- One open item is a fault of the sign-off command (a `tool:` row in `signoff/pending`): it counts
  the pair's 207 seam nets, which join abutted pins with no wire, as nets without parasitics. The
  floorplan stage's abutment check and `make flat-pair-timing` stand in for it.
