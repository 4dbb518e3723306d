====================
gldpc_dec Runs Table
====================

Each row is one run of the flow in ``flow/`` that decided something. Up to detailed placement, timing
is the flow's report at SS in mode ``func`` with ideal clocks, 5% OCV and 28 ps of setup
uncertainty. From the clock tree on it is the flow's mode with propagated clocks, setup at SS and
hold at FF; from detailed routing on, with extracted parasitics. Hold, overflow and DRC are not
measured before the clock tree and routing, so those columns are empty there. DRC is the router's
marker count.

======= ========= ========= ========== ========== ====== ========== ===== ======== ========= ===========
run     LIST_SIZE stage     WNS (ps)   TNS (ps)   hold   overflow   DRC   cells    cell area core area
======= ========= ========= ========== ========== ====== ========== ===== ======== ========= ===========
P1      6         7_dplace  met        0          --     --         --    77,053   12,601.4  43,613.1
P2      5         7_dplace  -124.2     -9,701.6   --     --         --    71,112   11,480.3  41,918.1
P3      5         7_dplace  met        0          --     --         --    70,818   11,472.5  41,918.1
P4      5         7_dplace  met        0          --     --         --    70,801   11,470.0  41,918.1
T1      5         8_cts     met        0          +7.1   --         --    85,039   --        41,918.1
C1      5         5_gplace  met        0          --     --         --    --       --        41,918.1
C2      5         8_cts     met        0          +7.2   --         --    84,479   --        41,918.1
G1      5         9_groute  +21.6      0          +3.8   0          --    85,667   --        41,918.1
R1      5         9_groute  +2.4       0          +3.9   0          --    85,295   12,866.6  41,918.1
R1      5         10_droute +13.3      0          -3.9   0          2     85,295   12,866.6  41,918.1
E1      5         11_eco    --         --         --     --         749   --       --        41,918.1
R2      5         9_groute  +13.3      0          +8.2   0          --    88,300   13,089.0  41,918.1
R2      5         10_droute -11.4      -12.2      +6.3   0          0     88,300   13,089.0  41,918.1
R2      5         11_eco    +3.3       0          +8.1   0          0     88,300   13,089.0  41,918.1
R3      5         11_eco    +3.3       0          +8.1   0          0     88,300   13,089.0  41,918.1
R4      5         8_cts     met        0          +11.0  --         --    79,136   --        41,918.1
R4      5         9_groute  -2.2       -3.2       +4.2   0          --    79,730   12,397.4  41,918.1
R4      5         10_droute -18.7      -55.7      +1.3   0          0     79,730   12,397.4  41,918.1
R4      5         11_eco    +1.7       0          +9.1   0          0     79,730   12,397.4  41,918.1
R5      5         8_cts     met        0          +11.0  --         --    79,147   --        41,918.1
R5      5         9_groute  +7.7       0          +3.1   0          --    79,811   12,403.4  41,918.1
R5      5         10_droute -12.6      -12.6      +1.9   0          0     79,811   12,403.4  41,918.1
R5      5         11_eco    +3.5       0          +8.2   0          0     79,811   12,403.4  41,918.1
K11     5         8_cts     met        0          +11.0  --         --    79,105   --        41,918.1
R6      5         8_cts     met        0          +11.0  --         --    79,105   --        41,918.1
R6      5         9_groute  +4.4       0          +3.9   0          --    79,785   12,401.5  41,918.1
R6      5         10_droute +9.8       0          +0.5   0          0     79,785   12,401.5  41,918.1
R6      5         11_eco    +9.8       0          +8.8   0          0     79,785   12,401.5  41,918.1
R7      5         8_cts     met        0          +11.0  --         --    79,105   --        41,918.1
R7      5         9_groute  +2.1       0          +3.9   0          --    79,784   12,401.4  41,918.1
R7      5         10_droute +0.4       0          +1.5   0          0     79,784   12,401.4  41,918.1
R7      5         11_eco    +0.4       0          +8.8   0          0     79,784   12,401.4  41,918.1
R8      5         8_cts     met        0          +11.0  --         --    79,105   --        41,918.1
R8      5         9_groute  +6.5       0          +3.9   0          --    79,785   12,401.5  41,918.1
R8      5         10_droute +3.7       0          +1.6   0          0     79,785   12,401.5  41,918.1
R8      5         11_eco    +3.7       0          +8.1   0          0     79,785   12,401.5  41,918.1
E9      5         11_eco    --         --         --     --         693   --       --        41,918.1
E11     5         11_eco    +9.8       0          +8.8   0          0     79,786   12,401.6  41,918.1
E12     5         11_eco    +9.8       0          +8.8   0          0     79,786   12,401.6  41,918.1
9ca01f8 5         10_droute -13.9      --         --     --         --    --       --        41,918.1
9ca01f8 5         11_eco    +10.8      0          +6.5   --         0     --       --        41,918.1
R9a     5         8_cts     --         --         --     --         --    --       --        41,918.1
R9      5         8_cts     met        0          +12.6  --         --    79,464   --        41,918.1
R9      5         9_groute  +2.1       0          +3.9   0          --    80,138   12,431.8  41,918.1
R9      5         10_droute -12.7      -15.4      -2.0   0          0     80,138   12,431.8  41,918.1
R9      5         11_eco    +5.4       0          +6.8   0          0     80,138   12,431.8  41,918.1
E13     5         11_eco    --         --         --     --         --    80,139   --        41,918.1
E14     5         11_eco    --         --         --     --         23    80,139   --        41,918.1
R10     5         10_droute -12.7      -15.4      -2.0   0          0     80,138   12,431.8  41,918.1
R10     5         11_eco    +5.4       0          +6.8   0          0     80,138   12,431.8  41,918.1
E15     5         11_eco    +5.5       0          +3.8   --         0     80,139   12,432.1  41,918.1
E16     5         11_eco    +5.4       0          +3.8   --         0     80,139   12,431.9  41,918.1
E17     5         11_eco    +5.4       0          +6.8   0          0     80,138   12,431.8  41,918.1
E18     5         11_eco    --         --         --     --         0     80,139   --        41,918.1
R11     5         10_droute -12.7      -15.4      -2.0   0          0     80,138   12,431.8  41,918.1
R11     5         11_eco    +5.4       0          +6.8   0          0     80,138   12,431.8  41,918.1
R12     5         10_droute -12.7      -15.4      -2.0   0          0     80,138   12,431.8  41,918.1
R12     5         11_eco    +5.4       0          +6.8   0          0     80,138   12,431.8  41,918.1
======= ========= ========= ========== ========== ====== ========== ===== ======== ========= ===========

From R2 on, hold is the worse of SS and FF in the flow's reports (``reports/11_eco_timing_*.txt``).
R3 is R2's routed database with the ECO stage's clock step (one clock gate to SLVT, ``runs/routing.rst``, section 5).
R4 is R3's placement with the redesigned clock tree and reordered chains (``runs/routing.rst``, section 7); it fails
sign-off on one clock pin's slew at TT and is not adopted. R5 is R4's flow with registers moved off upper tree
nets, made by ``make signoff`` from a clean clone of da78e5c (``runs/routing.rst``, section 9); it fails sign-off on
the clock slew of four pins of one leaf net at TT and is not adopted. K11 is R5's detailed placement with far leaf
buffers moved to their registers, at the clock-tree stage only. R6 is the flow of commit 81f6a94 (R5's with far leaf buffers moved)
made by ``make signoff`` from a clean clone; it signs off and is adopted (``runs/routing.rst``, section 12). R7 is the one-piece
rebuild of the release's build inputs (commit 7e55e4a): equal to R6 through detailed placement, mirrored differently
from the clock-tree stage on; it signs off with setup +0.4 ps and is a record of the rebuild, not the released layout
(``runs/routing.rst``, section 15). R8 is the release's one-piece run of the same build inputs (commit f824cef):
equal to R6 through detailed placement, mirrored differently from both from the clock-tree stage on; its block sign-off
passes with setup +3.7 ps (``runs/routing.rst``, section 17). E9 and E11 are trials of the ECO stage's reroute on
copies of R6's routed database with one trial hold buffer (``ECO_DEMO_BUFFER=1``), recorded and not kept: E9, with the
stage of commit 81f6a94 (a whole-block detailed route), stopped at DRT-1231 in its third attempt, and its DRC figure is
its second pass's marker count; E11, with the windowed route of commit 7cc1df1, and E12, with that of commit 01e189e (unmoved clock wires keep
their rule), routed to 0 markers, and their figures are the flow's session on the re-extracted database
(``runs/routing.rst``, section 18). The clock-tree trials K1 to K10 are in
``runs/clock_tree.rst``, section 5.

The rows marked 9ca01f8 are a build of that commit, a one-piece ``make signoff FLOW_THREADS=8``
from a clean clone (192 minutes), which was not made in these records. Its reports are not kept,
and its figures are those reported with it. The 10_droute setup is the ECO stage's reading of the
extracted database, before it swapped 4 cells. The 11_eco setup and hold are those of the block's
sign-off run (func SS and FF), not of the flow's report, and its DRC figure is the router's marker
count. The build fails sign-off on slew at FF (24 pins over 0.32 ns, worst 0.338 ns) and stays
listed as a miss in *gldpc_dec Integration Notes*, section 9.3, until a run closes it. The flow of
commit ab3e806 carries the fix, which R9 tries.

R9a is the first attempt of R9 (commit ab3e806), which stopped in the clock-tree stage's setup
repair with EST-0104. R9 is ``make signoff FLOW_THREADS=12`` from a clean clone of commit 7776567,
restarted at the ECO stage with commit 879b2a3 (``runs/routing.rst``, section 19). E13 is a trial of
the ECO stage's slew repair (``ECO_DEMO_SLEW=1``) on a copy of R9's routed database: one driver
weakened broke the slew limit, repair mended it, and the windowed route then stopped on DRT-1231,
so it has no routed figures (section 19).

E14 repeats E13 with the ECO stage's retry after DRT-1231 (commit 5403d50): the second route ran
its 64 passes and kept 23 markers, its DRC figure (``runs/routing.rst``, section 21).

E15 and E16 are trials of the ECO stage of commit 0fdc10a, which runs each detailed route in a
session of its own, on copies of R9's routed database, recorded and not kept: E15 E14's slew repair
(``ECO_TRIAL_WEAKEN_DRIVERS=1``), E16 one added hold buffer (``ECO_TRIAL_HOLD_BUFFER=1``). Both
routed to 0 router markers, E15 after one restart on DRT-1231. Their setup (func SS) and hold (FF)
are the sign-off run's. E15's sign-off run fails on 77 routing violations and 2 LVS shorts between
the routed nets and held nets, which the router does not read, so its layout is not clean although
its router count is 0. E16's first sign-off run passes routing, LVS and DRC and fails only on a
gate-level bench whose compiler was ended by a signal. Its second was stopped before it ended, and
its third ends in ``SIGNOFF PASS`` with 29 checks (``runs/routing.rst``, section 23). E17 is R9's ECO and final stages run again
with that stage (``FLOW_THREADS=12``), and its views written again: its ECO and final databases,
DEF, netlist, GDS and views equal R9's byte for byte (the SPEF but its date line), so its row
repeats R9's.

E18 repeats E15 with the ECO route of commit 111a7d4, which gives the held nets within reach of the
route their wires as special wiring for the route, so that the router sees them as fixed shapes
(``FLOW_THREADS=8``). It routed to 0 router markers after one restart on DRT-1231 and six passes, and its
components equal E15's, but its sign-off LVS check fails on two shorts between window nets that the
router moved and held wires beyond that reach, so it is recorded and not kept. Its routing check was
stopped before it ended, and its timing and area were not measured
(``runs/routing.rst``, section 23).

R10 is ``make signoff FLOW_THREADS=12`` from a clean clone of commit 8887b70, whose block flow stages
are R9's. Every stage database from synthesis to the final database, the GDS and every view but the
SPEF's date line equal R9's byte for byte, so its rows repeat R9's (``runs/routing.rst``, section
20).

R11 is ``make flow-final FLOW_THREADS=12`` from a clean clone of commit 30ba922 on a new machine, in
103 minutes. Its block SDC holds only ``test_mode`` in mode shift, and the flow mode reads what it
read before, so every stage database, the final database and the GDS equal R9's byte for byte and
its rows repeat R9's. Its sign-off runs time ``scan_en`` in mode shift (``runs/routing.rst``,
section 24).

R12 is ``make flow-final FLOW_THREADS=12`` from a clean clone of commit 50f4112 on 2026-12-27, in
106 minutes, again equal to R9 byte for byte in every stage database, the final database and the
GDS, so its rows repeat R9's. Its sign-off run at commit 096a8a0 runs the gate-level benches with
the test-mode phase of ``reset_core`` (``runs/routing.rst``, section 25).

Areas are in um2; cells are placed cells without taps, end caps and fill, as
``reports/7_dplace_area.txt`` and from C2 on ``reports/9_groute_cells.txt`` count them. C1 is the CI run from a clean checkout (through global placement: 67,491
synthesized cells, 15,493 flops, worst setup slack +50.0 ps). The records are in ``runs/placement.rst``, ``runs/clock_tree.rst`` and
``runs/routing.rst``; the function runs are in
``runs/function.rst``; the schedule simulation is in ``runs/schedule_report.txt``.

CI runs
=======

``.ci/run`` runs ``make ci`` from a clean clone with an empty HOME. Its parts run in four lanes side
by side, and each part's time and status go to ``build/ci/times.txt``. CI1 is ``.ci/run`` from a
clean clone of commit d819661, with the block's coverage and mutants at 2 cores, and CI2 from a
clean clone of commit e2ec4d7, at 3 cores (flow 8 threads, pair 4 cores, short parts 1 in both).
Both ran on 2026-12-26 beside other jobs: a 6-thread ECO trial during CI1, and a 6-core sign-off
run and an 8-thread ECO trial during most of CI2. Both ended with status 0. The parts are given in
this table, in seconds.

==================  ======  =====  =====  =====  =====  ==========================================
part                lane    CI1    CI2    CI3    CI4    note
==================  ======  =====  =====  =====  =====  ==========================================
flow-ci             flow    1,478  1,805  689    1,600  CI1: synthesis 135, floorplan 20, grid 149,
                                                        scan 21, global placement 1,006, floorplan
                                                        and scan check 9, ``signoff run --early``
                                                        138. CI2: global placement 1,332. CI3:
                                                        global placement 452. Setup +55.8 ps in
                                                        all four
function-dec        block   1,290  1,005  491    1,050  27 of 30, 18 of 20 in control logic
function-pair       pair    971    1,045  595    1,292  27 of 30, 20 of 20 in control logic
model-test          short   16     12     5      7      137 tests
reset-x             short   1      1      0      0
internal-checks     short   85     67     44     72
invariant-checks    short   58     54     31     62
bench-dec           short   234    218    107    243    simulation 23.6, 22.9, 10.3 and 13.8 s
bench-pair          short   458    527    184    507    simulation 45.2, 47.7, 19.8 and 23.6 s at 1
                                                        core
signoff-early-pair  short   30     51     15     36
whole run                   1,486  1,813  692    1,603  3,066 s in the CI run of commit 889c001,
                                                        before the lanes
==================  ======  =====  =====  =====  =====  ==========================================

CI3 is ``.ci/run`` from a clean clone of commit 94dd5a0 with an empty HOME, on 2026-12-26 from
23:32, on a new machine that ran nothing else. It ended with status 0 after 694 s, and its
coverage and mutant figures equal CI1's and CI2's (lines 100%, branches 99.3%, mutants 90% at both
levels).

CI4 is ``.ci/run`` from a clean clone of commit 6290389 with an empty HOME, on 2026-12-27 from
08:59, beside the sign-off run of R12. It ended with status 0 after 1,603 s. Its branch coverage is
99.5% at both levels, one branch more than before (``runs/function.rst``, section 5), and its
mutant figures equal CI3's.

The flow lane bounds the run. Global placement alone, with its two timing-driven passes and its
routability passes, takes 17 to 22 minutes here depending on the load, and synthesis, the grid and
the early sign-off call take another 7 in series with it. The other lanes end earlier, so 20
minutes cannot be reached without a faster placement stage, and that stage builds the released
layout, whose scripts are part of every stage's content stamp. Neither CI1 nor CI2 had the machine to
itself. On the unloaded machine of CI3 global placement took 452 s and the whole run 11.5 minutes,
within the 20 minutes that the statement aims at, and the pair's bench simulation took 19.8 s,
under the command's guideline of 40 s. Under load the bound above still holds.
