===================
Pair Layout Records
===================

1. A1: gldpc_pair from the block's views of run R1
==================================================

``make pair-final`` placed the two copies abutted in a 556.416 x 173.880 um outline: ``u_dec0`` at
(17.280, 0) and ``u_dec1`` at (278.208, 0), both R0, with 207 seam nets whose pins touch on the same
layer. West and east rows are 17.28 um wide and the north rows 10.8 um. Each switching port has a
buffer of the top's own, and each clock a root buffer feeding one buffer above each copy's clock
pin. The grid is M8 and M9 straps over both copies, tied to their M7 pins, fed by a 19 x 6 bump
array at a 30 um pitch with 16 um pads. Routing on M2 to M7 left no router marker and no antenna
finding.

Timed from the copies' Liberty views, the top's ports miss setup by up to 295 ps at global route
(``scan_out`` and ``data_out_data``), and hold repair added 1,549 buffers at the inputs. The top has
no register of its own, so its port budgets count from the clock port, while the views' arcs carry
each copy's insertion delay of about 320 ps at SS. The seam itself meets setup and hold with wide
margins in the flat timing below.

Flat timing (``make flat-pair-timing``, both copies' routed netlists with the block's extracted
SPEF and the top's own extraction, func and shift, SS and FF):

==================== ============ ============ ============ ============
item                 func SS      func FF      shift SS     shift FF
==================== ============ ============ ============ ============
seam setup (ps)      +509.2       +672.4       +9,565.9     +9,729.1
seam hold (ps)       +101.0       +46.8        +101.0       +46.8
all setup (ps)       -461.4       +1.4         +3,745.3     +4,374.8
all hold (ps)        -12.6        -1.9         -5.6         -0.0
==================== ============ ============ ============ ============

The worst setup paths in func at SS end at scan inputs inside ``u_dec0``
(``data_out_data[48]_reg/SI``) and at its AXI read-data registers (-308.8 ps). The cause was
found after this run: the top's hold repair, timed against budgets that count from the clock
ports, had built delay lines of about 700 ps at the inputs, which the flat timing counts in full.
A2 has no hold repair at the top (section 2). The hold misses are those of the block (scan inputs
in ``u_lane[2]`` and ``u_lane[4]``).

The first sign-off run of the pair stopped in every netlist check, because the clock split's buffer
and net took the same name (``axi_clk_split_east6``), which Yosys refuses. The split's nets now take
names of their own, and the pair was rebuilt from placement.

2. A2: gldpc_pair from the block's views of run R2
==================================================

``make pair-final`` (4 threads, about 10 minutes) on the views of block run R2 with the committed
top flow. Changes from A1, each tried first on R1's views:

- Grid: M8 straps 0.8 um wide at a 2.64 um pitch and M9 straps 2.0 um wide at 6.48 um, fed at four
  points 4 um apart on every M9 strap that lies wholly under a 16 um pad of its rail (19 x 6 bumps
  at 30 um, 504 VDD and 492 VSS points in ``power.sources``). A1 fed one point a bump.
- No hold repair at the top (the A1 delay lines of section 1).
- The ``axi_clk`` split drives its two branches with BUFx6f, each branch alone on its net, so that
  the two copies' ``axi_clk`` no longer differ by the 5% derate on two unshared splits.

Layout: the same outline and origins as A1, 668 top cells (port buffers and clock split, no hold
buffer), 207 seam nets abutted with no wire, 0 router markers (``reports/pair_5_route.txt``).
The source points written by the power stage (``reports/power_sources.toml``) are the ones in
``signoff/gldpc_pair.toml``.

Flat timing (``make flat-pair-timing``, both copies' routed netlists with R2's hand-off SPEF and the
top's own extraction), worst slack in ps with TNS 0 everywhere:

==================== ============ ============ ============ ============
part                 func SS      func FF      shift SS     shift FF
==================== ============ ============ ============ ============
setup, each copy     +3.3         +365.2       +9,060.0     +9,421.9
setup, seam          +480.2       +683.7       +9,536.9     +9,740.4
setup, top ports     +127.2       +253.7       +4,356.0     +4,646.1
hold, each copy      +9.4         +8.6         +9.4         +8.6
hold, seam           +108.7       +48.0        +108.7       +48.0
hold, top ports      +35.6        +14.7        +35.6        +14.7
==================== ============ ============ ============ ============

The block's own sign-off run of R2 read setup +3.3 ps at SS and hold +8.1 ps at SS and +4.9 ps at
FF; the copies' flat hold is 1.3 to 3.7 ps better than that, a difference that has not been traced.

Whole sign-off run (``signoff run signoff/gldpc_pair.toml --record``, signoff 1.6d): SIGNOFF OPEN
with 26 checks passed and two open. Power and drop count each copy at its own run's 90.02 mW
(180.4 mW in all): static drop 0.73% on VDD and 0.95% on VSS against 1.3%. levels passes on R2's
whole run; DRC, LVS, routing, grid, equivalence, gate simulation, mutants and the rest pass. Open, as rows of ``signoff/pending`` with reasons beginning ``tool:``: parasitics (the 207
abutted seam nets) and slack (the top's port budgets count from the clock ports, since
``at_mean_arrival`` leaves hardened blocks out; outputs miss setup by up to 257.0 ps and inputs miss
hold by up to 308.5 ps at SS in that timing, while the flat check above meets them).

A first whole run started before the block's own run had finished: its levels check found no
judged block run, and it counted only the top's 0.36 mW. ``--only levels,power,ir`` after the block
run read 180.4 mW and passed levels and ir, and the whole run was made again.

3. A3: gldpc_pair from the block's views of run R3
==================================================

The committed top flow on the views of R3 (R2 with one clock gate of ``u_lane[14]`` in SLVT; the
views' Liberty changed only in that copy-internal arrival). The layout is A2's: 668 top cells, 207
seam nets abutted, 0 router markers, the same source points.

Flat timing (``make flat-pair-timing``), worst slack in ps, TNS 0 everywhere:

==================== ============ ============ ============ ============
part                 func SS      func FF      shift SS     shift FF
==================== ============ ============ ============ ============
setup, each copy     +3.3         +365.2       +9,060.0     +9,421.9
setup, seam          +480.2       +683.7       +9,536.9     +9,740.4
setup, top ports     +127.1       +252.2       +4,356.0     +4,646.1
hold, each copy      +9.4         +8.6         +9.4         +8.6
hold, seam           +108.7       +48.0        +108.7       +48.0
hold, top ports      +35.4        +13.1        +35.4        +13.1
==================== ============ ============ ============ ============

Whole sign-off run with --record (signoff 1.6d): SIGNOFF OPEN, 26 checks passed (levels on R3's
whole run, ir with 0.73% on VDD and 0.95% on VSS at 180.4 mW, DRC, LVS and the rest), open only on
the two ``tool:`` rows of A2 (parasitics of the 207 abutted seam nets; port budgets from the clock
ports, outputs -257.0 ps setup and inputs -308.5 ps hold at SS in that timing).

4. Seam timing from the Liberty models
======================================

The whole sign-off run of A3 (section 3) times the pair with both copies as R3's Liberty views, in
one OpenROAD session for each mode and corner. Its inputs in ``report.json`` have the same SHA-256
as the current views and pair database. The seam figures below were read from that run's output
folder (``build/signoff/gldpc_pair``) and nothing was run again.

The session's path reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``) hold the five worst
paths of each path group. At SS and FF in both modes these are the reset inputs, the AXI4-Lite
outputs and the scan ports of the top, so no seam path appears in them. The same session writes a
slack row for every endpoint, with its startpoint, to ``timing/MODE/CORNER/sta.tsv``. The 207
chain inputs of ``u_dec1`` each have one setup and one hold row there, starting at the matching
chain output of ``u_dec0``. The worst rows at SS in func (tab-separated in the file) are:

::

   slack  max  setup  0  0.492491  u_dec1/data_in_data[47]  u_dec0/data_out_data[47]
   slack  min  hold   0  0.144760  u_dec1/llr_in_tag[4]     u_dec0/llr_out_tag[4]

and at FF in func:

::

   slack  max  setup  0  0.706015  u_dec1/data_in_data[47]  u_dec0/data_out_data[47]
   slack  min  hold   0  0.074326  u_dec1/llr_in_tag[2]     u_dec0/llr_out_tag[2]

The worst seam slack in ps is given in this table. The 16 scan chains also join copy to copy
(``u_dec0/scan_out[i]`` to ``u_dec1/scan_in[i]``, through the top's wiring) and are listed apart.
The flat rows are those of section 3 (``build/checks/flat-pair-timing/report.txt``), whose seam
counts 223 endpoints, chains and scan together.

======================== ============ ============ ============ ============
part                     func SS      func FF      shift SS     shift FF
======================== ============ ============ ============ ============
setup, chain seam, views +492.5       +706.0       +9,549.2     +9,762.7
hold, chain seam, views  +144.8       +74.3        +144.8       +74.3
setup, scan joins, views +267.6       +481.9       +9,324.3     +9,538.6
hold, scan joins, views  +314.3       +185.3       +314.3       +185.3
setup, seam, flat        +480.2       +683.7       +9,536.9     +9,740.4
hold, seam, flat         +108.7       +48.0        +108.7       +48.0
======================== ============ ============ ============ ============

The worst chain endpoint is ``data_in_data[47]`` for setup in every mode and corner, and
``llr_in_tag[4]`` at SS and ``llr_in_tag[2]`` at FF for hold. At func TT the views give +629.3 ps
setup and +104.6 ps hold. The 207 seam nets carry no parasitics in this timing (the open
parasitics row), which agrees with the abutment, because the pins touch with no wire between them.

At SS both timings pick the same chain bits. The views read setup 12.3 ps and hold 36.1 ps better
than the flat netlists. A Liberty arc holds only the latest clock-to-output, which lies 15 to 18 ps
above the earliest one on the chain outputs (*gldpc_dec Integration Notes*, section 7), so hold from
the views is optimistic by that much. The rest of the hold difference has not been traced. At FF the
flat seam's worst setup and hold paths are scan joins (``u_lane[11].rival[46]_reg/SI`` and
``u_regs.read_ready_reg/SI`` of ``u_dec1``), so the flat report gives no chain-only figure there.

The scan joins differ far more, because the flat timing leaves out the top's wire on them. Each join
is a routed net of the top (``seam_scan[i]``) of 40.6 to 65.3 fF in the sign-off extraction at SS,
and the top's SPEF that the flat check reads gives the same 44.6 fF for ``seam_scan[15]``. The flat
hold path of that join at FF shows 0.4 fF at its driver (``u_dec0/output6905/Y``) and no wire delay
into ``u_dec1``, which is about the copy's own port wire (0.05 fF) and the load pin. The views count
the wire, so they read the scan joins at least 212.6 ps worse for setup at func SS (+267.6 ps on
``scan_in[12]``, where the flat seam's worst path is a chain path at +480.2 ps) and 161.1 ps better
for hold at FF (+209.1 ps on ``scan_in[15]`` against +48.0 ps flat). How the flat session drops the
top's part of a net that crosses a copy's boundary has not been traced, and whether the top's port
paths lose wire in the same way was not checked. The chain seam nets have no wire of the top, and
the copies' own port wires on the worst chain bits are below 0.3 fF, so the chain figures are not
affected.

The seam endpoints are pins of ``u_dec1`` driven by pins of ``u_dec0``. Neither end is a port of the
top, so no input or output delay applies to them, and each arc carries its own copy's insertion
delay. The mean clock arrival (``at_mean_arrival``) that leaves the copies out does not enter these
paths. The command files them under ``setup/MODE/CORNER`` and ``hold/MODE/CORNER``, together with
the paths from the top's inputs. Counted from ``sta.tsv``, every endpoint that misses in the slack
check is a top port path:

- ``output_setup/func/SS`` and ``output_setup/func/TT``: 222 and 15 of the 301 outputs miss, at
  worst -257.0 ps and -78.5 ps (``scan_out[13]``). The other output setup items pass.
- ``hold/MODE/CORNER``, in both modes at SS, TT and FF: 291 of 514 endpoints miss, which are exactly
  the 291 paths from the top's inputs (worst -308.5 ps at SS on ``scan_in[14]``). The other 223 are
  the seam, and all of them meet hold.
- Every ``setup`` and ``output_hold`` item passes. The worst internal setup path is a scan join
  (+267.6 ps at func SS).

Lines of the worst output path at func SS (``setup.rpt``) show the cause. The launch arc of the
copy includes its insertion delay, and the capture clock has none:

::

                       0.0148    0.0004    0.1235 ^ u_dec1/clk (gldpc_dec)
        1    2.4199    0.0172    0.5520    0.6755 v u_dec1/scan_out[13] (gldpc_dec)
        1   10.1189    0.0192    0.0241    0.6996 v output649/Y (BUFx6f_ASAP7_75t_SL)
                                 0.9433    0.9433   clock clk (rise edge)
                                 0.0000    0.9433   clock network delay (propagated)
                                -0.0280    0.9153   clock uncertainty
                                -0.4717    0.4437   output external delay
                                          -0.2570   slack (VIOLATED)

Timed from the Liberty models by the sign-off command, the seam therefore meets setup and hold at SS
and FF in both modes. The open slack row concerns only the top's port budgets.

No report of the command gives a seam path with its arrival and required times, because it reports
five paths for each group and has no setting for more. A rerun of ``--only slack`` would write the
same reports, so none was made. The flat chain-only figures at FF were not separated.

5. A5: gldpc_pair on the views of R5
====================================

The one-piece run of commit da78e5c (R5, ``runs/routing.rst``, section 9) laid the pair out on R5's
views and ran its whole sign-off with ``--record`` while the block's own sign-off run was being
written into ``build/signoff/gldpc_dec``. Both ``tool:`` rows were tried again and fail as before::

    OPEN  parasitics   0 of 3 items passed, 118 s
            fail SS: 207 of 1559 loaded nets have no or partial parasitics (unrouted or open?): seam_data_data[0], ...
    OPEN  slack        16 of 24 items passed, 119 s
            fail output_setup/func/SS: -0.23682 ns (at least 0), u_dec1/scan_out[13] to scan_out[13]; 222 of 301 endpoints miss
            fail hold/func/SS: -0.29069 ns (at least 0), scan_in[0] to u_dec0/scan_in[0]; 291 of 514 endpoints miss
    FAIL  levels       0 of 1 items passed, 0 s
            fail gldpc_dec: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL gldpc_pair (not signed off): 25 passed; failed: levels; open: parasitics, slack

The same 291 input paths miss hold and the same output family misses setup at SS and TT as in
A3, with smaller figures (-236.8 against -257.0 ps, -290.7 against -308.5 ps); every seam path
passes. The levels check fails because R5's block sign-off does not pass, and it ran while that
run was rewriting the block's folder, so the run's power figure (0.36 mW, the top's own cells
only) is not valid. A5 is not adopted, and its record in ``runs/signoff.csv`` was not kept. 
``make flat-pair-timing`` on R5 and A5 passes in both modes at SS and FF: the seam meets setup by
471.5 ps and hold by 47.1 ps (FF), the top's ports setup by 126.7 ps and hold by 14.6 ps (FF), and
each copy +3.5 ps setup and +8.2 ps hold (FF), as the block alone.

6. A6: gldpc_pair on the views of R6
====================================

A6 is the pair step of R6's one-piece ``make signoff`` (commit 81f6a94): ``make pair-final
FLOW_THREADS=8`` built R6's views and the pair in 18 minutes (started by hand in the run's clone,
``runs/routing.rst``, section 12), and the run's own call ``signoff run signoff/gldpc_pair.toml
--record`` judged it::

    SIGNOFF OPEN gldpc_pair (not signed off): 26 passed; open: parasitics, slack; not applicable: frozen, antenna, rebuilt, goals, faults, record

Both open checks are the ``tool:`` rows of ``signoff/pending``, tried again here with the same
result: 207 of 1,559 loaded nets without parasitics at SS, TT and FF (the abutted seam nets), and
port budgets that count from the clock ports (outputs miss setup by up to 236.8 ps at SS,
``scan_out[13]``; 291 of 514 hold endpoints miss, by up to 292.3 ps at SS, ``scan_in[0]``).
``levels`` passes now that the block signs off. Static drop 0.68% on VDD and 0.90% on VSS
(limit 1.3%), 169.6 mW in the workload run, DRC and LVS pass.

From the Liberty views, in the sign-off run's own timing, setup and hold between the copies are
met in every mode and corner. ``scripts/seam_from_views.sh`` reads the slack row of every endpoint
that the run wrote (``timing/MODE/CORNER/sta.tsv`` of A6's run folder), keeps the endpoints of
``u_dec1`` whose startpoint is a pin of ``u_dec0`` (207 chain inputs and 16 scan joins, each with a
setup and a hold row), and gives the worst of each group (ps):

======================== ============ ============ ============ ============ ============ ============
part                     func SS      func TT      func FF      shift SS     shift TT     shift FF
======================== ============ ============ ============ ============ ============ ============
setup, chain seam, views +498.5       +634.0       +710.3       +9,555.2     +9,690.7     +9,767.0
hold, chain seam, views  +148.9       +103.6       +73.8        +148.9       +103.6       +73.8
setup, scan joins, views +299.4       +433.6       +503.0       +9,356.1     +9,490.3     +9,559.7
hold, scan joins, views  +287.4       +217.0       +174.7       +287.4       +217.0       +174.7
======================== ============ ============ ============ ============ ============ ============

The worst chain paths are ``data_out_data[47]`` to ``data_in_data[47]`` for setup in every mode and
corner, and ``llr_out_tag[4]`` (SS) and ``llr_out_tag[2]`` (TT, FF) to the same input for hold; the
worst scan joins are ``scan_out[12]`` for setup and ``scan_out[8]`` for hold. So the pair on R6's
views closes setup and hold across the seam at SS and FF when timed from the Liberty models, the
statement's completion criterion. The hold items of the slack check still fail, on the 291 paths
from the top's inputs alone (the ``tool:`` row above). The script fails when a file is missing or
when a mode and corner does not hold 207 chain and 16 scan endpoints for setup and hold; it was seen
to fail on a copy of the func SS file cut to 100 lines.

``make flat-pair-timing`` on R6 and A6 passes in both modes at SS and FF (shift FF ended after
the earlier records of A6 were written, in the same clone, at 15:17):

============================ =========== =========== =========== ===========
part                         func SS     func FF     shift SS    shift FF
============================ =========== =========== =========== ===========
setup, seam                  +471.1      +660.5      +9,527.8    +9,717.2
setup, top ports             +133.7      +257.1      +4,353.8    +4,641.8
hold, seam                   +111.8      +47.0       +111.8      +47.0
hold, top ports              +37.9       +11.5       +37.9       +11.5
hold, whole pair             +10.1       +8.8        +10.1       +8.8
============================ =========== =========== =========== ===========

The picture is ``make pair-image`` of A6's GDS
with both copies.

.. image:: gldpc_pair_final.png
   :alt: gldpc_pair streamed to GDS with both copies (run A6, make pair-image)

7. The pair's release run
=========================

``signoff run signoff/gldpc_pair.toml --release`` judged A6 once more, in R6's clone with the
release commit's ``make signoff`` recipe (``runs/routing.rst``, section 12)::

    SIGNOFF FAIL gldpc_pair (not signed off): 27 passed; failed: parasitics, slack; not applicable: frozen, antenna, rebuilt, goals, faults

The release bars let no row stay pending, so the two ``tool:`` rows fail here where the recording
run left them open. Their figures equal A6's: 207 of 1,559 loaded nets without parasitics at SS,
TT and FF; outputs miss setup at func SS (222 of 301, by up to 236.8 ps, ``scan_out[13]``) and
func TT (13 of 301, by up to 62.6 ps); 291 of 514 hold endpoints, all paths from the top's inputs,
miss in every mode and corner, by up to 292.3 ps at SS, 231.8 ps at TT and 201.3 ps at FF
(``scan_in[0]``). Every other slack item passes, among them setup between the copies (+299.4 ps at
func SS). The record check compares 15 of 15 figures with ``runs/signoff.csv`` and passes.
``gldpc_pair`` is therefore not signed off by the command; ``make flat-pair-timing`` stands in for
both rows.


8. The ``tool:`` rows tried again on A8
=======================================

On 2026-12-25 the two rows were tried again under signoff 1.6d, the same version as before, with
``signoff run signoff/gldpc_pair.toml -j 4 --only slack,parasitics`` in R8's clone (pair run A8 on
R8's views; 67 seconds). The result is unchanged: ``SIGNOFF PARTIAL gldpc_pair (not signed off): 0
passed; open: parasitics, slack``, with 207 of 1,559 loaded nets without parasitics at SS, TT and FF,
and ``setup_slack_ns=-0.23671 hold_slack_ns=-0.29184`` (outputs at func SS, 222 of 301 missing,
``scan_out[13]``; inputs' hold, ``scan_in[0]``). Both rows stay open with their reasons.


9. Seam hold from the early views (R9's pair)
=============================================

Release 1.0's views held only the latest clock-to-output, and the pair's sign-off run reads one view
of each copy per corner for min and max analysis alike, so its seam hold counted the latest
arrival. The early views (*gldpc_dec Integration Notes*, section 4.3) were written with
``make views check-liberty`` from run R9's final database with the flow files of commit 13aeee8
(views folder of its own, three sessions of one thread at a time, 24 minutes). ``make seam-timing`` then timed the pair that run R9 laid out
on its own views, whose late arcs are the same, with R9's netlist and extraction of the top
(``build/checks/views/gldpc_pair.v`` and ``.spef`` of R9's clone). Every session passes.

The seam's worst slack in ps is given in this table, in mode func. Shift gives the same hold
figures. The chain rows count the 207 chain inputs of ``u_dec1``, the scan rows its 16 scan inputs.

================================================  ========  ========
part                                              SS        FF
================================================  ========  ========
hold, chain, early and late views                 +128.9    +66.9
hold, chain, late view alone                      +142.8    +74.8
hold, chain, R9's pair sign-off run               +142.8    +74.8
hold, scan joins, early and late views            +290.2    +177.5
hold, scan joins, late view alone                 +300.0    +183.1
hold, seam, flat (chains and scan together)       +105.9    +46.5
setup, chain, early and late views                +493.1    +707.9
setup, chain, late view alone                     +493.5    +708.1
setup, seam, flat                                 +481.0    +673.8
================================================  ========  ========

The sign-off row was read from R9's pair sign-off run by ``scripts/seam_from_views.sh``, and the
flat rows from R9's ``make flat-pair-timing``. The late-view sessions equal the sign-off run's own
figures in every mode and corner, so the early views correct the sign-off timing by 13.9 ps at SS
and 7.9 ps at FF on the chains. The worst chain paths are ``llr_out_tag[4]`` (SS) and
``llr_out_tag[2]`` (FF) for hold and ``data_out_data[47]`` for setup. The flat worst hold at FF is a
scan join (``u_dec0/s_axil_rdata[25]_reg`` to ``u_dec1/s_axil_rdata[7]_reg/SI``), so the flat chain
figure at FF was not separated.

At SS the early views still read 23.0 ps more hold slack than the flat timing on the same chain
path (``llr_out_tag[4]`` to ``u_dec1/u_loader.tag_first_reg/D``). With the SDC's derates taken off
both sessions in a trial that was not kept, the views read +152.4 ps and the flat timing +145.9 ps.
So 16.5 ps of the difference is the 5% derate that the flat timing puts on the clock tree and the
input path inside ``u_dec1``, which the views' hold arc carries underated and which the top's cell
derate does not reach. The other 6.5 ps was traced on 2026-12-26 to the transition at the copies'
clock pins. The views were written with the clock port driven at the transition of the SDC's BUFx4
(55.7 ps at SS), and their clock-to-output tables are indexed by the load alone, so they keep that
transition. In the pair the top's tree reaches ``u_dec0/clk`` with 14.9 ps and ``u_dec1/clk`` with
14.1 ps (the views' own session of ``make seam-timing``), and the copy's first clock buffer is
faster there. Timed flat in the block at SS with R9's views netlist, SPEF and SDC (derates on), the
earliest arrival at ``llr_out_tag[4]`` is 355.0 ps with the clock port at 55.7 ps and 347.1 ps at
14.9 ps, 7.9 ps earlier (``llr_out_tag[2]``: 354.7 and 346.8 ps). So the views read the launch
about 8 ps late at the seam, which is hold slack they give that the layout does not have; the
capture side's share, through the hold arcs' own transition index, was not separated. The check
was a scratch OpenSTA session in R9's clone and is not part of the flow.

``make seam-timing`` was seen to fail on early views whose clock-to-output tables were lowered by
200 ps (``hold func SS chain WNS -61.1 ps``, ``hold func FF chain WNS -123.1 ps``, ``SEAM TIMING
FAIL`` in the four early sessions). TT was not timed, since the check, like the flat one, covers SS
and FF.

10. The pair's release run on R9's views
========================================

On 2026-12-26 ``make signoff FLOW_THREADS=12 SIGNOFF_DEC_ARGS=--release SIGNOFF_PAIR_ARGS=--release
SIGNOFF_BUILD=build/signoff_release SIGNOFF_JOBS=3`` ran in R9's clone at commit 8887b70, under
signoff 1.6d (``runs/routing.rst``, section 20). The views of that commit (late and early at SS, TT
and FF) were written again from R9's final database, and the pair's stages ran again on them; the
pair's GDS stamp stayed that of A9, so its layout is A9's. ``signoff run signoff/gldpc_pair.toml
--release`` ended in ``SIGNOFF FAIL gldpc_pair (not signed off): 27 passed; failed: parasitics,
slack; not applicable: frozen, antenna, rebuilt, goals, faults``. Both failures are the two
``tool:`` rows, which the release bars do not let stay open, with the same figures as before: 207 of
1,559 loaded nets without parasitics at SS, TT and FF; outputs miss setup by up to 236.8 ps (222 of
301, ``scan_out[13]``, func SS) and inputs miss hold by up to 293.7 ps (291 of 514 endpoints,
``scan_in[0]``, func SS). The rest passes: 169.8 mW, static drop 0.68% on VDD and 0.90% on VSS
(6.29 mV), 0 DRC errors.

``scripts/seam_from_views.sh build/signoff_release/gldpc_pair`` reads the seam from that run's own
timing, which takes the late view for min and max: chain hold +142.8 ps at SS, +102.8 ps at TT and
+74.8 ps at FF, scan joins +300.0, +227.5 and +183.1 ps; chain setup +493.5 ps at SS. ``make
seam-timing`` in the same run (early and late views) and ``make flat-pair-timing`` gave the figures
of section 9 again, to 0.1 ps. The run's summary ends ``make signoff: 82 minutes, status 1``, the
status coming from the pair's ``--release`` call alone.


11. Scan shift through the pair's chains
========================================

Until now the scan shift was simulated on one copy only (``make scan-shift``), and the pair's
chains, which join at the seam, were not simulated. ``make scan-shift-pair`` now shifts through
every chain of ``gldpc_pair`` from end to end. It was run on 2026-12-26 on A9's final netlist
(``build/flow/gldpc_pair/final.v``) with R9's final netlist of ``gldpc_dec`` in both copies, both
copied from R9's build. The cells are modelled from their Liberty functions and simulated in
Verilator with both clocks at 100 MHz.

Chain *i* of the pair must run from ``scan_in[i]`` through chain *i* of ``u_dec0``, the seam and
chain *i* of ``u_dec1`` to ``scan_out[i]``. Each copy's chains are traced in the block's netlist
and held to the length, first and last flop of the clock-tree stage's chain report
(``8_cts_scan_chains.txt``), and the joins are traced in the pair's netlist. Every flop is then loaded with a 16-bit code of its own
(chain number, and position plus one) in 16 loads after a load of zeros. A probe bound to every
scan flop reads the flop's output at the end of each load, which gives the position of each of
the 30,978 flops, and every load is also shifted out and compared at ``scan_out``. The results
are given in this table.

========  =======  ===========  ==================  ==========  ==========
chains    flops    in place     inversions          bits out    mismatches
========  =======  ===========  ==================  ==========  ==========
0 to 14   2,048    2,048        none                34,816      0
15        258      258          none (one a copy)   36,606      0
========  =======  ===========  ==================  ==========  ==========

Every chain of a copy matches the chain report (1,024 flops for chains 0 to 14 and 129 for chain
15, on ``clk`` and ``axi_clk``), and every join of the pair is as expected, with no inverter in the
top's buffers. The check ends in ``SCAN SHIFT PASS``.

It was seen to fail once on a scratch copy of the pair's netlist, kept outside the repository, in
which two lines are swapped, so that ``u_dec1`` takes ``seam_scan[4]`` at ``scan_in[3]`` and
``seam_scan[3]`` at ``scan_in[4]`` (``make scan-shift-pair SCAN_PAIR_NETLIST=<copy>
CHECKS_BUILD=<scratch folder>``)::

    3            0  scan_in[3] > u_dec0[3] > u_dec1[4] > scan_out[4]     FAIL
    4            0  scan_in[4] > u_dec0[4] > u_dec1[3] > scan_out[3]     FAIL
    3        2048     1024       0    34816     6144  FAIL
    4        2048     1024       0    34816     6144  FAIL
    FAIL chain 3: u_dec1.u_lane[5].rival[24]_reg holds chain 4 position 1024, expected chain 3 position 1024
    FAIL chain 4: u_dec1.u_lane[5].result_relative[36]_reg holds chain 3 position 1024, expected chain 4 position 1024
    SCAN SHIFT FAIL (5)

Both chains keep their length of 2,048, so only the order shows the swap: the 1,024 flops of each
chain in ``u_dec1`` hold the other chain's codes, and 6,144 of the bits shifted out differ.

The first pass took 25 minutes with two threads, 22 of them in Verilator's translation of the two
gate-level copies (1,344 s, against 122 s for the block alone in R9's ``make scan-shift``). With
its DFG optimisation turned off the translation takes 215 s, so DFG took about 1,130 s of it. Two
other ways were tried and not kept. Verilating the block once as a hierarchical block took 9
minutes to build, but the simulation then ran at 1 us a second instead of 86 us, and the whole
check took 15.5 minutes. Flattening the pair gave no gain: without DFG and with one thread its
translation took 4.7 minutes against 4.5 unflattened, and it wrote more C++ (192 MB against
126 MB). With DFG turned off, the check takes the times given in this table, with two threads.

=====================================  ==============  ==============  ==============
step                                   first run       DFG off         DFG off, again
=====================================  ==============  ==============  ==============
Verilator translation                  1,344 s         215 s           184 s
C++ compilation                        130 s           185 s           149 s
simulation (369 us)                    4 s             29 s            21 s
whole check (``make``)                 25 min 23 s     7 min 52 s      6 min 31 s
largest process                        2.4 GB          3.7 GB          3.7 GB
=====================================  ==============  ==============  ==============

The last column is the run with the scripts as committed. The two runs with DFG off differ in the
report's wording alone, and their times most likely with the load that other jobs put on the
machine. The seeded failure took 8 minutes 2 seconds.

The block's own ``make scan-shift`` shares the compilation step. With DFG off it gives R9's report
again, line for line, in 3 minutes 2 seconds (Verilator 161 s, against 224 s in R9's run).

The check is in ``make checks``, so ``make signoff`` runs it once the pair's layout and the
block's final netlist exist. At 6.5 to 8 minutes it still takes longer than the few minutes that
were aimed at, and the translation and compilation of the two copies set that time.

Some items are not covered. The flow writes the length and both ends of each chain, not the whole
order, so the order in between is the one traced in the block's netlist, and the simulation shows
that the netlist shifts in that order. The shift runs without delays, so the shift timing across the seam
rests on ``make flat-pair-timing``. Capture cycles (``scan_en`` at 0) are not simulated, and the
row of four copies is not.

12. A11: the pair on R11's views, with the scan enable timed
============================================================

A11 is the pair laid out by ``make signoff FLOW_THREADS=12`` in R11's clone (``runs/routing.rst``,
section 24) on R11's views, which equal R9's but for the shift SDC. The pair's SDC now holds only
``test_mode`` in mode shift and leaves ``scan_en`` free (commit 3c24705). The first call failed
``record`` on the pair's exception count (7 against 6, the test controls' case analysis on two
lines) and ``levels`` on the block's failed record. After both records were renewed, the second
call, at commit ca40397, gave::

    OPEN  parasitics   0 of 3 items passed, 30 s
    OPEN  slack        16 of 24 items passed, 31 s
    SIGNOFF OPEN gldpc_pair (not signed off): 27 passed; open: parasitics, slack; not applicable: frozen, antenna, rebuilt, goals, faults

So the two ``tool:`` rows, tried again, stay open with A9's figures (setup -236.8 ps at
``scan_out[13]``, hold -293.7 ps at ``scan_in[0]``, 207 seam nets without parasitics). A9 and A11
read the same LEF and Liberty views, whose mode func carries no arc from ``scan_en``, so the
command's pair run cannot time ``scan_en`` into the copies. The flat checks time it from the
netlists, as given in this table (``make flat-pair-timing`` and ``make scan-enable-timing``, mode
shift).

========================================  ==================  ==================
item, mode shift                          SS                  FF
========================================  ==================  ==================
setup, top part (``scan_en`` paths)       +2,091.4 ps         +3,211.6 ps
hold, top part                            +36.5 ps            +13.0 ps
hold, seam                                +105.9 ps           +46.5 ps
hold, inside the copies                   +14.7 ps            +4.6 ps
``scan_en`` to SE, hold, each copy        +114.3 ps           +39.0 ps
SE pins timed from ``scan_en``            30,978 of 30,978    30,978 of 30,978
========================================  ==================  ==================

In mode func the flat figures are those of A9 (seam hold +105.9 ps at SS and +46.5 ps at FF, top
setup +131.8 ps at SS). The pair's scan shift (section 11) passed again on R11 and A11.
