=========================
Trial Placement Records
=========================

1. P1: trial placement at LIST_SIZE 6
=====================================

The first full-size synthesis gave 74,172 cells, 17,047 of them flops, 99.9% LVT,
97 clock gates and 9 macros. Detailed placement gave 77,053 placed cells in a 267.84 x 167.40 um
outline, 55.8% utilization after placement, with setup met in ``func``. The cell count is far above
the 50,000 of the statement of work. Each listed entry costs about 370 cells in every lane (copies in
the prefetch, active list, capture, competitor, result and write-back registers), so the list size
was set to the smallest accepted value.

2. P2: LIST_SIZE 5
==================

Synthesis gave 67,659 cells and placement 71,112. Setup missed in ``func``::

    u_loader.state[0]_reg/D (SDFHx1_ASAP7_75t_L)  892.76 1016.99 -124.24 (VIOLATED)
    u_loader.state[1]_reg/D (SDFHx1_ASAP7_75t_L)  881.91  993.90 -111.99 (VIOLATED)
    bank_load_data[169]_reg/D (SDFHx1_ASAP7_75t_L)  891.53  973.69  -82.16 (VIOLATED)

Every failing path started at ``instance_id[0]``, whose half-period input delay (471.6 ps) left too
little for the channel compare that decides whether the LLR chain takes a beat, then the loader's
state and write data. The pins are static, so the fix registers them once in ``gldpc_dec`` before the
compare. The benches passed unchanged.

3. P3: instance pins registered
===============================

Synthesis and placement were rerun from the changed RTL. Setup is met in ``func``; the worst ``clk``
endpoint is in the list buffer's 16:1 select::

    u_list_buffer.selected[50]_reg/D (SDFHx1_ASAP7_75t_L)  892.50  839.89   52.61 (MET)

Placed cells 70,818, cell area 11,472.5 um2, SLVT 0%, utilization 53.9% at the floorplan (cells at
scan area plus macros) and 55.3% after placement, outline 260.93 x 163.08 um. The floorplan and scan
check passed (``reports/check_floorplan.txt``): 16 chains, chains 0 to 14 of 1,023 or 1,024 flops in
the core domain, chain 15 of 129 flops in the AXI domain, and only the four reset-synchronizer flops
left off the chains.

Not run: clock tree, global and detailed routing, hold, IR drop, DRC and LVS. The flow's own mode
``flow`` (scan_en and test_mode free) still shows -236.8 ps on the AXI handshake outputs, whose
test-mode path runs from ``axi_rst_n`` through the reset bypass; sign-off's modes hold test_mode by
case analysis, and this path is not judged there in ``func``.

4. P4: last placement of this pass
==================================

The last run of this pass, with the committed scripts and constraints. Worst ``clk``
endpoint +49.2 ps (``u_list_buffer.selected[54]_reg``), worst ``axi_clk`` endpoint +311.2 ps, hold
with ideal clocks +24.1 ps, 70,801 placed cells, 11,470.0 um2 of cells, SLVT 0%. The layout
picture in ``runs/gldpc_dec_placed.png`` is of this run. The worst ``clk`` paths run from the
sequencer's stream registers into the list buffer's 16:1 select, which sits between the list SRAM
and the lanes.

5. T1: clock-tree trial on P4
=============================

``flow/8_cts.tcl`` was run once on a copy of the P4 database (``make flow-cts`` in a separate build
folder, 4 threads, 4 minutes), with SS and FF loaded, the SRAM clock pins taken off the net before
the tree and joined to leaf nets of the register tree after it. Setup and hold then pass in the
flow's mode at placement parasitics, but the clock targets do not:

======== ====== ============== ======== ===============
clock    corner arrival (ps)   spread   mean at sinks
======== ====== ============== ======== ===============
clk      SS     270.2 - 435.0  164.8    364.1
clk      FF     155.7 - 257.4  101.7    213.3
axi_clk  SS     153.0 - 178.8  25.8     165.1
axi_clk  FF     82.8 - 98.3    15.5     91.0
======== ====== ============== ======== ===============

Hold repair added 11,071 buffers (85,039 cells). Causes read from the tree builder's log: all 96
clock gates went onto the separate macro tree ("Clock net clk for macros has 96 sinks"), so gated
registers arrive about 130 ps before the others, and ``axi_clk`` arrives about 200 ps before ``clk``
at SS, so the synchronous paths between the two clocks need hold padding. Next fixes: build the
gated and ungated nets explicitly with ``-clk_nets`` and delay the ``axi_clk`` root to match
``clk``. Not measured: port-register windows, clock-pin slew at TT, modes ``func`` and ``shift``.
