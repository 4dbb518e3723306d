# gldpc_dec: layered GLDPC soft decoder macro

`gldpc_dec` decodes a quasi-cyclic generalized LDPC code of 16,384 bits at rate 7/8, built from 256
extended Hamming (128,120) subcodes in 16 layers. Sixteen lanes each form priors, keep a sorted list of
their least reliable bits, and evaluate 16 Chase test patterns per subcode. A hazard unit forwards
pending posterior writes and stalls reads of columns not yet written. The block is hardened in ASAP7
for 1.06 GHz with nine SRAM macros. Four copies abut in a row of the SSD controller, and
`gldpc_pair` (two abutted copies) proves the seam.

`gldpc_dec` is signed off on routed run R3: the whole sign-off run ends in `SIGNOFF PASS` (28
checks, setup +3.3 ps at SS, hold +5.1 ps at FF, 0 router markers, static drop 0.42%), and the
project's own checks of the targets that the sign-off command does not measure pass (clock
insertion and skew, SLVT share, scan shift, Liberty views, flat pair timing). `gldpc_pair` (run
A3, on R3's views) passes every check of its whole run but two, which are open as faults of the
sign-off command (rows beginning `tool:` in `signoff/pending`): its 207 abutted seam nets count as
nets without parasitics, and its port budgets count from the clock ports because the command's
mean clock arrival leaves hardened blocks out. `make flat-pair-timing` stands in for both: each
copy, the seam and the top's ports meet setup and hold at SS and FF in both modes, timed from the
copies' registers.

The flow on this commit has not been run in one piece. Run R5, `make signoff` from a clean clone of
commit da78e5c (R4's flow with registers moved off upper clock-tree nets), has 79,811 cells against
R3's 88,300, `clk` insertion of 315.6 ps at SS without the ECO clock step, setup +3.5 ps and hold
+6.9 ps, and fails one sign-off item: the clock slew at TT on four flops of one leaf net whose
buffer stands 63 um from them (60.555 ps against 60 ps). The clock-tree stage of this commit also
moves such leaf buffers to the centre of their registers, which has been tried at the clock-tree
stage only (`runs/routing.rst`, section 9). R3 is rebuilt exactly by `make signoff` on commit
c114255 (`runs/routing.rst`, section 6).

![gldpc_dec after routing and fill (run R3)](runs/gldpc_dec_final.png)

![gldpc_pair streamed to GDS with both copies (run A3, `make pair-image`)](runs/gldpc_pair_final.png)

## Targets and results

Measured figures come from the runs named in the last column (records in `runs/`). R3 is the
routed block of R2 (commit 3588e68, rebuilt unchanged from a clean clone of 714a50e) with the ECO
stage's clock step of commit 03bb16d, signed off by `signoff run signoff/gldpc_dec.toml` on its
final database; A3 is the pair laid out on R3's views.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 5% OCV | 943.3 ps | setup met, worst +3.3 ps (func SS), TNS 0 in every mode and corner | R3, sign-off |
| hold at SS and FF | 0 ps | met, worst +5.1 ps at FF and +8.1 ps at SS, TNS 0 | R3, sign-off |
| chain pass-through | at most 3 cycles | 3 | bench `+test=workload` |
| turnaround | at most 32 cycles | 29 | bench `+test=workload` |
| iteration | at most 2,150 cycles | 2,112 | bench `+test=workload` |
| insertion delay, skew | 350 ps, 80 ps | `clk` 345.6 ps and 65.3 ps at SS, 223.6 ps and 41.4 ps at FF; `axi_clk` 325.8 ps and 5.8 ps at SS, 190.0 ps and 3.9 ps at FF | R3, `make clock-targets` |
| SLVT share | at most 32% | 2.8% of 88,300 cells | R3, `make slvt-share` |
| starting utilization | 54% | 53.9% at the floorplan | R2, R3 |
| aspect | about 1.6:1, long in x | 260.93 x 163.08 um (1.600) | R2, R3 |
| routing layers | M1 to M7 | M2 to M7 signals, no global-route overflow (21.4% usage), 0 router markers, 0 antenna violations | R2; R3 keeps its wires |
| static IR drop | 0.7% in the block, 1.3% in the pair | 0.42% at 90.0 mW; pair 0.73% VDD and 0.95% VSS at 180.4 mW | R3, A3, sign-off |
| Liberty views | SS, TT and FF within 3% or 10 ps | worst 1.0 ps at SS, 522 setup, 518 hold and 524 clock-to-output arcs | R3, `make check-liberty` |
| placed cells | about 50,000 (an estimate of the statement) | 88,300 after routing, 94,441 with the 6,141 taps and end caps: 70,881 after placement and repair, 3,201 clock-tree buffers and dummy loads, 14,215 hold buffers, 3 other repair buffers. At `LIST_SIZE` 5, the smallest accepted setting, the block is 77% over the estimate (*gldpc_dec Specification*, section 11.4). R5 (not signed off) has 79,811 | R3; R5 |
| cell area, die | | 13,089 um2 of cells in a 42,552 um2 die | R3, sign-off |
| DRC, LVS | no error beyond a stock block's | pass at both levels | R3, A3, sign-off |
| power | | 90.0 mW in the workload run; pair 180.4 mW | R3, A3, sign-off |
| seam and ports of `gldpc_pair` | setup and hold met at SS and FF | from the Liberty views in the sign-off run's own timing: chain seam setup +492.5 ps, hold +74.3 ps; scan joins setup +267.6 ps, hold +185.3 ps. Flat: seam setup +480.2 ps, hold +48.0 ps (scan joins without the top's wire); top ports setup +127.1 ps, hold +13.1 ps. Worst of func and shift | A3, sign-off timing (`runs/pair.rst`, section 4); A3, `make flat-pair-timing` |

Block timing by mode and corner in the whole sign-off run of R3 (worst slack in ps; TNS is 0
everywhere). The pair's figures are in `runs/pair.rst`, sections 3 (flat) and 4 (from the
Liberty views).

| mode | corner | setup | hold |
|---|---|---|---|
| func | SS | +3.3 | +8.1 |
| func | TT | +201.1 | +9.8 |
| func | FF | +235.6 | +5.1 |
| shift | SS | +4,358.2 | +8.1 |
| shift | TT | +4,530.7 | +9.8 |
| shift | FF | +4,628.2 | +5.1 |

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
| `scripts/` | the project's own checks: floorplan and scan targets (`make scan-order` on the final database), scan shift, clock targets, SLVT share, flat pair timing, Liberty against extracted timing; hold tables by endpoint class, cells by unit (`make unit-cells`), the view manifest (`make manifest`) |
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
-k checks`, which includes `check-liberty`, and `make reset-x`). A failing level does not stop the
others; the summary and the runtime go to `build/signoff/summary.txt`. The sign-off command's own
checks are not copied or wrapped here. From a clean clone of commit c114255 it took 182 minutes on
this machine, with other jobs beside it (the block from synthesis to GDS 120 minutes, 97 of them
in detailed routing; the largest process 33.1 GB), and rebuilt R3 exactly: 96 of the 97 figures of
the block's sign-off report equal, the other being the RTL simulation's runtime (`runs/routing.rst`,
section 6). On commit da78e5c it built R5 (detailed routing alone took 153 minutes), whose block
sign-off fails as described above; a one-piece run of this commit has not been made.
`SIGNOFF_DEC_ARGS` and `SIGNOFF_PAIR_ARGS` pass options to each level's sign-off run, such as
`--record`. The command refuses `--release` together with `--record`, so a release run records its
figures in one run and applies the release bars in the next.

## Status

- RTL: frozen at commit fdedce8 (see *gldpc_dec Specification*, section 12). `LIST_SIZE` is 5.
- Function: the block and pair bench runs pass, the reset runs of *gldpc_dec Specification*,
  section 14 included; coverage and mutants pass at both levels (block 27 of 30, pair 27 of 30).
- Block layout (run R3): routed on M2 to M7 with no overflow and no router marker, an ECO stage of
  flavour swaps on the routed database (setup, hold and clock insertion), streamed to GDS. The
  whole sign-off run passes, and so do the project's own checks.
- Views: LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC in `build/views/` (`make views`);
  the Liberty check passes at every corner.
- Pair layout (run A3): both copies abutted with 207 seam nets pin to pin, port buffers and clock
  split in edge rows, M8 and M9 grid on a 30 um bump array fed under each pad, routed with no marker
  and streamed to GDS with both copies. Flat timing meets setup and hold in each copy, across the
  seam and at the top's ports, at SS and FF in both modes.
- Two open items are faults of the sign-off command (rows beginning `tool:` in `signoff/pending`),
  both at `gldpc_pair`. parasitics: the 207 seam nets, which join abutted pins with no wire, count
  as nets without parasitics; the floorplan stage's abutment check and `make flat-pair-timing`
  stand in. slack: the command's mean clock arrival (`at_mean_arrival`) leaves hardened blocks out,
  so at a top whose registers all lie inside the copies the port budgets count from the clock
  ports, while the copies' views carry about 300 ps of insertion delay; `make flat-pair-timing`,
  which times the same ports from the copies' registers, stands in.
