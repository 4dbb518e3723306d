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
