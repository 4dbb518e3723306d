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

6. Cells by unit in R9
======================

The released layout R9 places 80,138 cells, of which 67,482 come from synthesis (67,491 with the
nine macros), against the statement of work's estimate of about 50,000 placed cells. ``make
unit-cells`` was run on the release's RTL (``rtl/`` has not changed since the release commit) with
``UNIT_CELLS_FLAT`` set to R9's own ``reports/synth_stat.txt`` (Yosys, one thread, 3.4 minutes).
It synthesizes the RTL with the flow's settings but keeps the hierarchy, so that every cell belongs
to a unit. It gave 72,710 cells with the hierarchy kept against 67,491 flat (+7.7%, mostly
inverters and tie cells at module boundaries), the same counts as the table of the *gldpc_dec
Specification*, section 11.4. The flops of each unit were counted by instance name in R9's
synthesized netlist (``synth.v``), which keeps register names.

The units are set against the plan's split in the following table. The plan's figures are for
``LIST_SIZE`` 6, while R9 is built at 5.

==========================================  ==========  ====================  ======
plan's group, units                         plan (6)    R9 (5), hierarchy     share
                                                        kept
==========================================  ==========  ====================  ======
16 lanes (``gldpc_lane``)                   36,800      50,192                69.0%
memory interfaces and staging: bank         3,500       11,653                16.0%
ports, prior, list and sign buffers
chains, loader and unloader                 2,500       4,377                 6.0%
two rotators                                1,600       2,182                 3.0%
sequencer and hazard unit                   2,500       1,984                 2.7%
AXI4-Lite registers                         1,200       488                   0.7%
clock gates, resets, SRAM wrappers, own     300         1,834                 2.5%
logic of ``gldpc_dec``
total                                       48,400      72,710
flat synthesis                                          67,491
==========================================  ==========  ====================  ======

The clock gates are counted in the units that hold them. The own logic of ``gldpc_dec`` holds the
bank select, the rotator staging registers and the status registers, so part of it belongs to the
memory interfaces. Of the 15,493 flops, 10,685 (69%) are in the lanes.

The three largest contributors are these.

- **Lanes**, 3,136 cells and 678 flops each (667 in the flat netlist). A lane keeps the five
  listed entries in seven copies, one for each phase that holds them, and most copies have their
  own position compare or metric compare per entry. An entry therefore costs about 430 cells per
  lane (57,059 lane cells at ``LIST_SIZE`` 6, section 11.4 of the specification), and the part
  that does not scale with the list (prior, syndromes, pattern sums, metric, write-back sum) is
  about 990 cells. The copies are given in the table below.
- **Memory interfaces**, 11,653 cells. The prior buffer (4,370) stages a 256-bit word of two
  columns four times (pairing, pending word, write data and read word, about 1,050 flops with the
  128-bit write-back output). Each bank port (958) holds a 128-bit write-data register with a
  2:1 select, a 128-bit output register with the forward select, and the address register. The
  list buffer (2,251) is mostly the 16:1 selection of a lane's 65-bit list word, which is the
  statement's known-risk path. The kit has no flop with a load enable, so each enabled register
  bit costs a flop and a select.
- **Chains, loader and unloader**, 4,377 cells. The unloader (2,192) keeps a queue of five 64-bit
  result beats (320 flops with their shift and insert selects), and the LLR chain (949) three
  registers of a 128-bit beat with its tag.

The copies of the listed entries in one lane are given in the following table, with their flops in
``u_lane[1]`` of R9's synthesized netlist (667 flops) and the power of those flops in all 16 lanes.
The power is the per-instance power of R9's block sign-off run (workload activity, TT).

==============================  ==============================  =========  ==========  ==========
copy                            registers                       flops per  clock gate  flop power
                                                                lane                   (16 lanes)
==============================  ==============================  =========  ==========  ==========
old-list prefetch               ``prefetch_*``                  76         prefetch    0.047 mW
active old list                 ``active_*``                    66         active      0.019 mW
list under insertion            ``list_*``                      81         none        1.676 mW
evaluation capture              ``capture_*``                   84         capture     0.053 mW
competitors and flips           ``rival``, ``*_flip``,          65         evaluate    0.198 mW
                                ``flip_hit``
evaluation result               ``result_*``                    67         result      0.021 mW
write-back state                ``wo_list_word``, ``write_*``   78         write       0.024 mW
all other lane flops                                            150                    2.666 mW
==============================  ==============================  =========  ==========  ==========

The gated copies draw little power, since their gates open once a layer. Removing one of them
saves cells and area but almost no power, while the ungated list under insertion draws about a
third of the lanes' flop power (4.70 mW).

The changes that would reduce these counts are given in the following table. None of them is
possible while the RTL is frozen, and each changes the architecture, so it needs the same review as
the plan. The savings are estimates from flop counts and the kit's areas (0.3645 um2 for a scan
flop, about 0.09 um2 for a select), not from a synthesis.

========================  ================================  =====================  ================================
cause                     change                            saving (estimate)      risk
========================  ================================  =====================  ================================
seven copies of each      one copy fewer, for example the   65 to 85 flops a       the copy exists because the
listed entry in every     prefetch and active old lists     lane, 1,000 to 1,400   phases of consecutive layers
lane                      merged                            cells and 380 to       overlap (specification,
                                                            500 um2 in 16 lanes;   section 6); merging stalls one
                                                            under 0.05 mW, since   phase on another and spends
                                                            the gated copies draw  turnaround cycles (29 of 32)
                                                            little
``LIST_SIZE``             none: 5 is the statement's        --                     --
                          smallest accepted value
enabled staging           clock gates on the prior          up to one select per   the SRAM input registers would
registers of the memory   buffer's staging words and the    bit, about 1,500       hang behind gates, which adds
interfaces (about 1,500   bank ports' write data, which     cells and 130 um2      gated launch points to the SRAM
bits, a select each)      load at most every other cycle                           input hold of
                                                                                   ``runs/clock_tree.rst``,
                                                                                   section 7, and little power is
                                                                                   saved at that load rate
========================  ================================  =====================  ================================

The lanes set the size: even with every change above, the synthesized block stays near 65,000
cells, because the statement's estimate of about 50,000 placed cells did not hold the seven copies
of each entry (the plan's 36,800 lane cells assumed about 2,300 a lane at ``LIST_SIZE`` 6, against
3,566 measured). The hold buffers of ``runs/clock_tree.rst``, section 7, are the larger lever on
placed cells.

Not run: a synthesis or placement of any of these changes.
