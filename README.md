# gldpc_dec: layered GLDPC soft decoder macro

`gldpc_dec` decodes a quasi-cyclic generalized LDPC code of 16,384 bits at rate 7/8, built from 256
extended Hamming (128,120) subcodes in 16 layers. Sixteen lanes each form priors, keep a sorted list of
their least reliable bits, and evaluate 16 Chase test patterns per subcode. A hazard unit forwards
pending posterior writes and stalls reads of columns not yet written. The block is hardened in ASAP7
for 1.06 GHz with nine SRAM macros. Four copies abut in a row of the SSD controller, and
`gldpc_pair` (two abutted copies) proves the seam.

`gldpc_dec` is signed off on routed run R9, the layout of release 1.1. R9 is `make signoff
FLOW_THREADS=12` from a clean clone of commit 7776567, restarted once at the ECO stage with commit
879b2a3, which fixed that stage: its block sign-off run ends in `SIGNOFF PASS` (29 checks, setup
+5.4 ps at SS, hold +3.8 ps at FF, worst slew 291.2 ps against 320 ps, 0 router markers, static
drop 0.43%), and so does `signoff run signoff/gldpc_dec.toml --release` on it. The project's own
checks of the targets that the sign-off command does not measure are given below. `gldpc_pair` is
not signed off by the command: its whole run on R9's views is open on rows that are faults of the
sign-off command (rows beginning `tool:` in `signoff/pending`). Its 207 abutted seam nets count as
nets without parasitics, and its port budgets count from the clock ports because the command's
mean clock arrival leaves hardened blocks out. `make flat-pair-timing` stands in for both: it times
each copy, the seam and the top's ports from the copies' registers at SS and FF in both modes.

## Release 1.1

Release 1.1 is commit 2c6cccf, whose message begins "Release 1.1". It hands over `gldpc_dec` as laid
out in run R9, with views written by `make views` of
commit 8887b70 from R9's final database: the abstract LEF, the netlist, the SPEF, the SDC of each
mode, and at SS, TT and FF a late and an early Liberty view. They are listed with their SHA-256 in
*gldpc_dec Integration Notes*, section 8, and the changes since release 1.0 are in section 10 of
that document. The flow stages of the release commit are those that built R9 (commit 879b2a3;
the later commits change the views, the checks, the tests and the records).

- Signed off: `gldpc_dec` on R9. `signoff run signoff/gldpc_dec.toml --release` ends in `SIGNOFF
  PASS` (29 checks, record 18 of 18 against R6's figures): setup +5.4 ps on the known-risk path
  (`stream_offset[12]_reg` to `u_list_buffer.selected[6]_reg`, func SS), hold +3.8 ps at FF, worst
  slew 291.2 ps at SS, 256.7 ps at TT and 264.7 ps at FF, 84.7 mW, static drop 0.43%, 80,138
  cells, 0 router markers and 0 DRC errors (`runs/routing.rst`, sections 19 and 20).
- Not signed off by the command: `gldpc_pair` on R9's views (A9). Its `--release` run ends in
  `SIGNOFF FAIL` with 27 checks passed, failing only on the two `tool:` rows of `signoff/pending`,
  which the release bars do not let stay open; tried again on the new views, they give the same
  figures (`runs/pair.rst`, section 10). `make flat-pair-timing` stands in for both rows and
  passes.
- Own checks on R9, all started by the recipe of the release run: `clock-targets` (`clk` 319.2 ps
  and 68.2 ps of skew at SS), `slvt-share` (2.5%), `scan-order`, `scan-shift`, `flat-pair-timing`
  (seam hold +105.9 ps at SS and +46.5 ps at FF), `seam-timing`, `check-liberty` (late and early
  arcs within 0.8 ps at SS, TT and FF) and `reset-x` pass.
- Hold at the seam: from the early and late views +128.9 ps at SS and +66.9 ps at FF on the 207
  chain paths; the sign-off command's pair run reads the late view alone for min and max, which
  gives +142.8 and +74.8 ps; flat timing gives +105.9 and +46.5 ps (`runs/pair.rst`, section 9).
- Repeats: R10, `make signoff FLOW_THREADS=12` from a clean clone of commit 8887b70, repeats R9
  byte for byte. Every stage database from synthesis to the final database, the GDS, the LEF, the
  netlist, both SDCs and all six Liberty views have R9's SHA-256, and the SPEF differs only in its
  `*DATE` line, which `write_spef` sets to the time of writing (*gldpc_dec Integration Notes*,
  section 8.3; `runs/r9_r10_compare.txt`). R10's block sign-off call ends in `SIGNOFF PASS` with R9's figures,
  its pair (A10) is open only on the two `tool:` rows, every own check passes, and the run ended
  `make signoff: 304 minutes, status 0`.
- One-piece run of the release: R10. Commit 8887b70 has the release commit's build inputs but for
  the `make signoff` recipe, which since commit d37f7b6 also asks for the shift SDC; R10's clone
  wrote that view with `make views` beside the run.
- Miss closed: the build of commit 9ca01f8, which broke the slew limit at FF, is closed by R9's
  flow (placement repair with FF loads and a fanout limit of 32, slew and capacitance repair at SS,
  TT and FF on the extracted database).
- Open: the pair's two `tool:` rows; a routed result of the ECO stage's repair that adds cells on
  R9 (trial E13 stopped on DRT-1231; after the release, E14 with a retry got past that stop and
  kept 23 router markers, `runs/routing.rst`, section 21); the views' clock-to-output tables hold the arrival for the
  BUFx4's transition at the clock pin, about 8 ps late at SS for the pair's sharper clock; the
  pair's four surviving mutants, not traced; the checks not run of *gldpc_dec Integration Notes*,
  section 9.2. See the status list below.

## Release 1.0 (superseded by release 1.1)

Release 1.0 handed over `gldpc_dec` as laid out in run R6. Its flow, constraints, RTL and scripts
are those of commit 81f6a94, which built R6, and are unchanged in the release commit (eed0c98); its
views were listed with their SHA-256 in that commit's *gldpc_dec Integration Notes*, section 8. The
release's one-piece run
is R8: `make signoff FLOW_THREADS=8` from a clean clone of commit f824cef, whose build inputs are
those of the release commit (the commits after it change records and docs only). It ended
`make signoff: 313 minutes, status 0`: the block signed off, the pair open only on its `tool:` rows, and every own check passing (`runs/routing.rst`, section 17).

- Signed off: `gldpc_dec` on R6. The recording run ends in `SIGNOFF PASS` (28 checks), and
  `signoff run signoff/gldpc_dec.toml --release` ends in `SIGNOFF PASS` (29 checks, its record
  check comparing 18 of 18 figures), run twice (`runs/routing.rst`, section 12). R8's block
  sign-off call, on its own rebuild, ends in `SIGNOFF PASS` too (29 checks, setup +3.7 ps, hold
  +3.3 ps, record 18 of 18).
- Not signed off by the command: `gldpc_pair` (A6, two copies of R6). Its `--release` run ends in
  `SIGNOFF FAIL` with 27 checks passed, failing only on the two `tool:` rows of `signoff/pending`,
  which the release bars do not let stay open (`runs/pair.rst`, section 7). R8's pair (A8) ends in `SIGNOFF OPEN`, open only on the same two rows. `make
  flat-pair-timing` stands in for both rows and passes, and timed from the Liberty models by the
  command the seam meets setup and hold at SS and FF.
- Own checks: `clock-targets`, `slvt-share`, `scan-order`, `scan-shift`, `flat-pair-timing`,
  `check-liberty` and `reset-x` pass on R6 and A6, and pass again in R8, where the recipe ran
  every one of them itself.
- Earlier one-piece rebuild: R7, from a clean clone of commit 7e55e4a, also signed off the block
  (setup +0.4 ps) but ended with status 1, since two own checks could not start for a missing make
  prerequisite that commit a70794a adds (`runs/routing.rst`, section 15).
- After the release: the ECO stage's reroute path, which had never completed on this block
  (`runs/routing.rst`, sections 8, 10, 11 and 16), was rewritten in commit 7cc1df1 to route only the
  changed nets in a window and hold every other net's wires as fixed shapes (commits 7cc1df1 and
  01e189e). On a copy of R6's build with one trial hold buffer (trials E11 and E12, not kept) it
  routed to 0 markers in about 20 minutes from routed database to GDS, and the block's sign-off
  call on each layout ends in `SIGNOFF PASS` (29 checks; E12: setup +9.8 ps, hold +4.5 ps, record
  18 of 18; `runs/routing.rst`, section 18). R6 and R8 took the stage's
  swap-only path, which the change leaves as it was, so the release's figures stand.
- Open: a rebuild gives an equivalent layout but not R6's checksums (R7 and R8 each
  mirror a few cells differently at the clock-tree stage). The candidate fix (mirroring in a
  fresh session, trials D7 and D8 in `runs/routing.rst`, section 14) is in the flow since commit
  ab3e806, and no build has yet shown that the flow then repeats. The checks not run are listed
  in *gldpc_dec Integration Notes*, section 9.2.
- Miss: a rebuild of commit 9ca01f8 does not sign off the block. A one-piece `make signoff
  FLOW_THREADS=8` from a clean clone of that commit, made outside these records, took 192 minutes.
  `gldpc_dec` ends in `SIGNOFF FAIL` on `electrical` alone, because the slew at FF in modes func and
  shift exceeds 0.32 ns on 24 pins. The worst is 0.338 ns at an AO21 input of a net on which one
  buffer added at placement (BUFx10) drives 86 AO21 and OA211 inputs, and the same pin reads 0.3148
  ns at SS and 0.3185 ns at TT. The block's other checks pass, with setup +10.8 ps (func SS, after
  the ECO stage read -13.9 ps on the extracted database and swapped 4 cells), hold +6.5 ps at FF,
  `clk` insertion delay 313.9 ps and skew 63.7 ps at SS and 0 router markers, and every own check
  passes. The pair fails `levels`, which reads the block's report, and is otherwise open on its two
  `tool:` rows. The release's figures therefore hold for R6's database only. The flow of commit
  ab3e806 carries the fix: placement repair reads SS and FF and buffers every net to at most 32
  loads, and the ECO stage repairs slew and capacitance at SS, TT and FF on the extracted database
  to a 5% margin. Run R9, built with that flow, closes it: its worst slew is 264.7 ps at FF and
  291.2 ps at SS, against 320 ps (*gldpc_dec Integration Notes*, section 9.3; *gldpc_dec Runs
  Table*, rows 9ca01f8 and R9).

![gldpc_dec after routing and fill (run R9)](runs/gldpc_dec_r9_final.png)

The picture of run R9's final layout shows every placed cell as its outline, drawn by `flow/image.py`
from the final DEF. The cells of each of the 16 lanes have a colour of their own, the nine SRAMs are
grey, and every other cell, fill included, is dark blue. Wires, tap cells and end caps are not
drawn, and white marks where no cell is drawn, such as the keep-outs around the SRAMs. R6's final
layout (release 1.0) is drawn the same way in `runs/gldpc_dec_final.png`.

## Targets and results

Measured figures come from the runs named in the last column (records in `runs/`). R9 is `make
signoff FLOW_THREADS=12` from a clean clone of commit 7776567, restarted at the ECO stage with
commit 879b2a3; its views, own checks and release sign-off runs are those of the release run of
commit 8887b70 in R9's clone (`runs/routing.rst`, sections 19 and 20). A9 is the pair laid out on
R9's views.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 5% OCV | 943.3 ps | setup met, worst +5.4 ps (func SS, `stream_offset[12]_reg` to `u_list_buffer.selected[6]_reg`), TNS 0 in every mode and corner | R9, sign-off |
| hold at SS and FF | 0 ps | met, worst +3.8 ps at FF and +13.5 ps at SS, TNS 0 | R9, sign-off |
| slew and capacitance | kit limits (320 ps) | met at every corner: worst slew 291.2 ps at SS, 256.7 ps at TT, 264.7 ps at FF | R9, sign-off |
| chain pass-through | at most 3 cycles | 3 | bench `+test=workload` |
| turnaround | at most 32 cycles | 29 | bench `+test=workload` |
| iteration | at most 2,150 cycles | 2,112 | bench `+test=workload` |
| insertion delay, skew | 350 ps, 80 ps | `clk` 319.2 ps and 68.2 ps at SS, 213.3 ps and 48.5 ps at FF; `axi_clk` 315.5 ps and 15.2 ps at SS, 183.8 ps and 8.9 ps at FF | R9, `make clock-targets` |
| clock-pin slew at TT | 60 ps | 40.9 ps worst | R9, sign-off |
| SLVT share | at most 32% | 2.5% of 80,138 cells | R9, `make slvt-share` |
| starting utilization | 54% | 53.9% at the floorplan | R9 |
| aspect | about 1.6:1, long in x | 260.93 x 163.08 um (1.600) | R9 |
| routing layers | M1 to M7 | M2 to M7 signals, no global-route overflow (20.86% usage), 0 router markers (the kit has no antenna rules) | R9 |
| static IR drop | 0.7% in the block, 1.3% in the pair | 0.43% (3.02 mV) at 84.7 mW; pair 0.68% VDD and 0.90% VSS | R9, A9, sign-off |
| Liberty views | SS, TT and FF within 3% or 10 ps | late and early views within at every corner: worst 0.8 ps over 522 setup, 518 hold, 524 late and 524 early clock-to-output arcs at each of SS, TT and FF (*gldpc_dec Integration Notes*, section 4.3) | R9, `make check-liberty` |
| placed cells | about 50,000 (an estimate of the statement) | 80,138 after routing: 71,245 after placement and repair, 2,353 clock-tree cells, 6,536 hold buffers. At `LIST_SIZE` 5, the smallest accepted setting, the block is 60% over the estimate (*gldpc_dec Specification*, section 11.4) | R9 |
| cell area, die | | 12,431.8 um2 of cells in a 42,552 um2 die | R9, sign-off |
| DRC, LVS | no error beyond a stock block's | pass at both levels | R9, A9, sign-off |
| power | | 84.7 mW in the workload run; pair 169.8 mW | R9, A9, sign-off |
| seam and ports of `gldpc_pair` | setup and hold met at SS and FF | from the early and late views: 207 chain paths setup +493.1 ps (SS), hold +128.9 ps (SS) and +66.9 ps (FF); 16 scan joins hold +177.5 ps (FF). The sign-off run's own timing, which reads the late view alone: chain hold +142.8 ps (SS) and +74.8 ps (FF). Flat: seam setup +481.0 ps, hold +105.9 ps (SS) and +46.5 ps (FF); top ports setup +131.8 ps, hold +13.0 ps, both modes at SS and FF | A9, `make seam-timing`, sign-off timing read by `scripts/seam_from_views.sh`, `make flat-pair-timing` (`runs/pair.rst`, sections 9 and 10) |

Block timing by mode and corner in the sign-off run of R9 (worst slack in ps; TNS is 0
everywhere). The pair's figures are in `runs/pair.rst`.

| mode | corner | setup | hold |
|---|---|---|---|
| func | SS | +5.4 | +13.5 |
| func | TT | +211.9 | +11.9 |
| func | FF | +241.0 | +3.8 |
| shift | SS | +4,359.4 | +13.5 |
| shift | TT | +4,530.8 | +11.9 |
| shift | FF | +4,626.5 | +3.8 |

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
| `scripts/` | the project's own checks: floorplan and scan targets (`make scan-order` on the final database), scan shift, clock targets, SLVT share, flat pair timing, Liberty against extracted timing; hold tables by endpoint class, cells by unit (`make unit-cells`), the view manifest (`make manifest`), the seam slack of a pair sign-off run from the Liberty views (`seam_from_views.sh`), the seam timed from the early and late views (`make seam-timing`) |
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
`signoff run` on `gldpc_dec` and then on `gldpc_pair`, and the project's own checks (`checks`,
which includes `check-liberty`, and `reset-x`), in one `make -k` with up to `SIGNOFF_JOBS` (4)
recipes at a time: the pair's layout, the views and the checks go beside the block's sign-off run,
and the pair's sign-off run waits for the block's, since it reads it. A failing level does not stop
the others; the failures, the summary and the runtime go to `build/signoff/summary.txt`, and make's
own lines to `build/signoff/make.log`. The sign-off command's own checks are not copied or wrapped
here. `SIGNOFF_DEC_ARGS` and `SIGNOFF_PAIR_ARGS` pass options to each level's sign-off run, such as
`--record` or `--release`; the command refuses the two together, so a release run records its
figures in one run and applies the release bars in the next. `FLOW_THREADS` (8) sets the threads of
every flow stage and enters each stage's content stamp, so a rebuild with another thread count
starts again from synthesis.

From a clean clone of commit 7776567, with `FLOW_THREADS=12`, it built R9, release 1.1's layout:
stages 1 to 9 in 55 minutes, detailed routing in 154 minutes (largest process 32.3 GB). That run
stopped at the ECO stage, which commit 879b2a3 fixed; restarted there, the rest took 76 minutes
and ended with status 0 (`runs/routing.rst`, section 19). From a clean clone of commit 8887b70,
with `FLOW_THREADS=12`, it built R10, the one-piece run of release 1.1: stages 1 to 9 in 59
minutes, detailed routing in 165 minutes (largest process 33.1 GB), and the whole run in 304 minutes
with status 0 (`runs/routing.rst`, section 20). Earlier one-piece runs built
R6, R7 and R8 for release 1.0 (`runs/routing.rst`, sections 12, 15 and 17; R8 in 313 minutes with
status 0 at 8 threads).

## Status

- RTL: frozen at commit fdedce8 (see *gldpc_dec Specification*, section 12). `LIST_SIZE` is 5.
- Function: the block and pair bench runs pass, the reset runs of *gldpc_dec Specification*,
  section 14 included; coverage and mutants pass at both levels (block 27 of 30, pair 27 of 30, in
  the release run of 2026-12-26).
- Block layout (run R9, release 1.1): routed on M2 to M7 with no overflow and no router marker,
  an ECO stage on the extracted database that repairs slew and capacitance at SS, TT and FF to a
  5% margin and swaps flavours for setup and hold (3 setup and 21 hold swaps in R9), streamed to
  GDS. The whole sign-off run passes, with the release bars too. The ECO stage's reroute path, for
  a change that adds a cell, routes the changed nets in a window since commit 7cc1df1; it routed one
  trial hold buffer on copies of R6 (E11, E12), and stopped on DRT-1231 after a trial slew repair
  on a copy of R9 (E13; `runs/routing.rst`, sections 18 and 19).
- Repeatability: R10, a second build from a clean clone, equals R9 in every stage database and
  view but the SPEF's date line (*gldpc_dec Integration Notes*, section 8.3).
- Views: LEF, Liberty at SS, TT and FF, each corner with a late and an early view written in a
  session of that corner alone, netlist, SPEF and the SDC of each mode in `build/views/` (`make
  views`), listed with their SHA-256 in *gldpc_dec Integration Notes*, section 8.2. The Liberty
  check passes at every corner on R9, for the late and the early arcs.
- Pair layout (run A9, on R9's views): both copies abutted with 207 seam nets pin to pin, port
  buffers and clock split in edge rows, M8 and M9 grid on a 30 um bump array fed under each pad,
  routed with no marker and streamed to GDS with both copies. Timed from the early and late views,
  the seam meets setup and hold in both modes at SS and FF, and from the late views in the sign-off
  run at SS, TT and FF. Flat timing meets setup and hold in each copy, across the seam and at the
  top's ports (A9, both modes at SS and FF). Its sign-off run is open only on the two `tool:` rows
  below.
- Two open items are faults of the sign-off command (rows beginning `tool:` in `signoff/pending`),
  both at `gldpc_pair`. parasitics: the 207 seam nets, which join abutted pins with no wire, count
  as nets without parasitics; the floorplan stage's abutment check and `make flat-pair-timing`
  stand in. slack: the command's mean clock arrival (`at_mean_arrival`) leaves hardened blocks out,
  so at a top whose registers all lie inside the copies the port budgets count from the clock
  ports, while the copies' views carry about 300 ps of insertion delay; `make flat-pair-timing`,
  which times the same ports from the copies' registers, stands in. Both rows were tried again
  under signoff 1.6d on 2026-12-25 on A8, and on 2026-12-26 on A9 in the release run, with the same
  figures (`runs/pair.rst`, sections 8 and 10).
- Open, besides the two rows: the ECO stage's windowed route of a repair that adds cells on a
  routed R9 database (E13 stopped on DRT-1231); the views' clock-to-output tables hold the arrival
  for the BUFx4's transition at the clock pin (55.7 ps at SS), so with the pair's sharper clock
  (14.9 ps) they read the launch at the seam about 8 ps late, which flat timing does not (traced in
  `runs/pair.rst`, section 9); the pair's bench runs take 58 s against the command's
  40 s guideline; the pair's four surviving mutants, not traced and without a better test yet
  (`runs/function.rst`, section 3); the checks not run that *gldpc_dec Integration Notes*, section
  9.2 lists.
