=============================
gldpc_dec Integration Notes
=============================

``gldpc_dec`` is a layered GLDPC soft decoder, hardened in ASAP7 as a macro of 260.928 x 163.08 um
for a core clock of 1.06 GHz. Four copies abut in a row of the SSD controller, and each copy serves
four of the sixteen flash channels. LLRs enter at the west end of the row and decoded words leave at
its east end, each on a chain that runs through every copy. This document describes release 1.1,
whose layout is routed run R9: its sign-off run, with the release bars, ends in ``SIGNOFF PASS``.
``gldpc_pair``, two abutted copies laid out on the views of R9 (run A9), is the part of the row
that has been built and timed, and it is open only on two faults of the sign-off command (section
9.1). Section 10 lists the changes since release 1.1, and section 11 gives the release history.

1. The row
==========

1.1 Placement
-------------

The copies stand in a row from west to east, all in the block's own orientation (R0), with their
south edges on one line and each west edge on the east edge of the western neighbour. No copy is
mirrored, because the abstract already places every chain output at the offset and on the layer of
its west partner's input. The positions are given in this table, with x measured from the west edge
of the western copy.

=========  ==========  ===========  ===============  ==============
position   x (um)      orientation  ``instance_id``  channels taken
=========  ==========  ===========  ===============  ==============
west       0           R0           0                0 to 3
second     260.928     R0           1                4 to 7
third      521.856     R0           2                8 to 11
east       782.784     R0           3                12 to 15
=========  ==========  ===========  ===============  ==============

``instance_id[1:0]`` is static and is tied at the chip, with tie cells and no buffer, to the number
in the table. Any four different numbers work, but these keep the pair's, where ``u_dec0`` and
``u_dec1`` are tied to 0 and 1. A copy takes the LLR beats of the channels whose upper two bits
equal its number and passes every other beat on (*gldpc_dec Interface*, section 3.2).

1.2 Abutment
------------

The copies must keep these rules at every seam.

- No cell, wire or fill of the chip lies inside a copy's outline or across a seam. The abstract
  obstructs M1 to M7 over the outline, so the chip routes over the copies on M8 and M9 only.
- Each side carries 207 chain pins on M4 and M6 at the height of the logic band (*gldpc_dec
  Specification*, section 10.3). Every east pin lies at the offset and on the layer of its west
  partner, so the seam nets join touching pins with no wire. The views stage checks the 207 pin
  pairs when it writes the abstract, and the floorplan stage of ``gldpc_pair`` checks that the 207
  seam nets abut (runs A3 and A6: 207 seam nets abutted).
- ``gldpc_pair`` places each copy on the block's 1.728 um grid in x, so that every copy keeps the
  block's track grid, and keeps a 2 um placement keep-out around each copy.
- The macro band of each copy is flush with its south edge. A row of the chip that meets a macro
  must be at least 14 um wide, because narrower rows get no tap cells.

1.3 Chain ends
--------------

The chain ports at the two ends of the row are connected as given in this table.

===========  ===============  ==================================================================
end          ports            connection
===========  ===============  ==================================================================
west         ``llr_in_*``     from the controller
west         ``data_in_*``    ``data_in_valid`` tied to 0, or traffic that leaves empty slots,
                              because a copy loads its result beats only into empty slots
east         ``llr_out_*``    no valid beat when the four copies serve all sixteen channels, so
                              it can be left open
east         ``data_out_*``   results to the controller
===========  ===============  ==================================================================

A beat passes one copy in 3 cycles and the row in 12. The order of result beats from different
copies is given in *gldpc_dec Interface*, section 7.

2. Chain budgets and the seam
=============================

Every chain port is timed on ``clk`` from the mean register arrival inside the copy, which the
hand-off SDC gives as a reference pin. The specification budgets 515 ps in and 425 ps out at each
copy. The block's own SDC tightens every budget but that of ``instance_id`` by 40 ps and closes
inside what is left, so the 40 ps remain for the port buffers and wires of the level above
(*gldpc_dec Specification*, section 11.2). The budgets of one copy in mode func are given in this
table, for the period of 943.3 ps less 28 ps of setup uncertainty.

==================  =============  ============  =================================  ===============
ports               specification  block SDC     inside the copy                    minimum delay
==================  =============  ============  =================================  ===============
chain inputs        515 ps         555 ps        360.3 ps to the first register     0 ps
chain outputs       425 ps         465 ps        450.3 ps from the last register    0 ps
AXI4-Lite           940 ps         980 ps        878.6 ps each way                  0 ps
status and scan     half period    half period   half period less 68 ps             0 ps
                                   + 40 ps
``instance_id``     half period    half period   half period less 28 ps             0 ps
==================  =============  ============  =================================  ===============

At the ends of the row the chip owes the following, counted from the ``clk`` edge at the mean
register arrival of the copy at that end (section 4.2).

- West end: the chip's chain data must reach the western copy's ``llr_in_*`` and ``data_in_*``
  pins at most 555 ps after that edge, the 515 ps of the specification and the 40 ps allowance for
  its own port buffers and wires, and not before the edge.
- East end: the chip's path from the eastern copy's ``llr_out_*`` and ``data_out_*`` pins to its
  capturing register, with that register's setup, may take at most 465 ps, the 425 ps of the
  specification and the 40 ps allowance. Its hold must be met against the copy's earliest
  clock-to-output, which the early Liberty views carry (section 4.3).

Between two copies the chip adds nothing. An output path and an input path use at most
450.3 + 360.3 = 810.6 ps of the 915.3 ps that one uncertainty leaves, so 104.7 ps remain for the
difference between the clock arrivals at the two copies' port registers, and the chip's skew
between neighbouring ``clk`` pins takes its share from them. The flat timing of ``gldpc_pair`` on
the netlists and parasitics of R9 (run A9, ``make flat-pair-timing``) meets the seam with a worst
setup slack of +481.0 ps at SS and a worst hold slack of +46.5 ps at FF, over modes func and shift.
Timed from R9's early and late Liberty views (``make seam-timing``), the 207 chain paths between
the copies meet setup by +493.1 ps at SS and hold by +128.9 ps at SS and +66.9 ps at FF, and the
16 scan joins by +293.2 ps and +177.5 ps (FF hold). The sign-off run of A9, which reads the late
view alone, gives +142.8 and +74.8 ps of chain hold (``runs/pair.rst``, sections 9 and 10).

3. Scan
=======

Each copy has 16 muxed-scan chains, stitched by placement (*gldpc_dec Specification*, section 9.5).
``scan_out[i]`` of a copy drives ``scan_in[i]`` of its east neighbour, as in ``gldpc_pair``, so the
row has 16 chains from the western copy's ``scan_in`` to the eastern copy's ``scan_out``, and chain
15 stays in the ``axi_clk`` domain through every copy. The chains are given in this table, from the
scan report and the scan shift simulation of R9 (``make scan-shift``, 16 of 16 chains pass).
``make scan-shift-pair`` shifts a code that tells every flop apart through the 16 chains of
``gldpc_pair`` (R9 in both copies of A9) and finds every flop of both copies in its stitched place
and every seam join as stitched (``runs/pair.rst``, section 11).

===========  ===========  ===============  ===================  ==========================
chains       domain       flops per copy   flops in the row     inversions per copy
===========  ===========  ===============  ===================  ==========================
0 to 14      ``clk``      1,024            4,096                none
15           ``axi_clk``  129              516                  one
===========  ===========  ===============  ===================  ==========================

Across the four copies chain 15 thus inverts four times, so no chain of the row inverts from end to
end. The four reset synchronizer flops of each copy are plain flops off the chains. The settings of
the shift mode are given in this table (*gldpc_dec Specification*, section 9.3).

============================  =====================================================================
item                          shift mode
============================  =====================================================================
``scan_en``                   1 to shift and 0 for each capture edge, shared by all copies, and
                              timed from the port to every SE pin in the shift SDC (section 8.1)
``test_mode``                 1, shared by all copies
clocks                        ``clk`` and ``axi_clk`` both at 10 ns (100 MHz), rising edges aligned
clock gates                   open, since their test enable is ``test_mode``
resets                        straight from the ports, past the synchronizers, held inactive while
                              shifting
port budgets                  half the period plus the 40 ps allowance, ``scan_in[15]`` and
                              ``scan_out[15]`` on ``axi_clk``, the other scan ports on ``clk``
port loads                    10 fF on every port, chain ports included
============================  =====================================================================

4. Clocks
=========

4.1 Sources and phase
---------------------

``clk`` (943.3 ps) and ``axi_clk`` (1,886.6 ps) come from one source outside the row. ``axi_clk`` is
``clk`` divided by 2, and every rising edge of ``axi_clk`` must coincide with a rising edge of
``clk`` at each copy's pins. Both enter each copy at the centre of its north edge. The paths
between the two domains (busy level, events, result copies and the iteration cap) are timed as
synchronous, with both clock ports aligned, so the chip balances ``axi_clk`` against ``clk`` at
every copy as two sinks of one tree. Inside the copy, delay buffers at the root of ``axi_clk``
bring its mean register arrival to that of ``clk``, so both clock ports show one latency to the
chip (*gldpc_dec Specification*, section 10.4).

The AXI4-Lite and status ports are timed on ``axi_clk`` at the boundary. The controller's
AXI4-Lite master must therefore run on the same divided clock, or on ``clk`` launching and
capturing only at the edges that coincide with rising edges of ``axi_clk``.

4.2 Insertion delay and skew
----------------------------

The specification bounds insertion delay at 350 ps and skew at 80 ps at SS and FF, so that the
chip can balance the row. The figures of R9, the layout of release 1.1, are given in this table,
in ps from the clock port, with R6's (release 1.0) after each. Insertion delay, earliest arrival
and skew are measured by ``make clock-targets`` without OCV derates over every register and SRAM
clock pin (15,371 sinks on ``clk``, 131 on ``axi_clk``). TT is reported only, since the targets
apply at SS and FF. The mean register arrival, from which every port budget counts, is the sign-off
run's. The clock-tree attributes are those that the Liberty views carry on the clock pins.

==================================================  ==================  ==================  ==================
item                                                SS (R6)             TT (R6)             FF (R6)
==================================================  ==================  ==================  ==================
``clk`` insertion delay (latest sink)               319.2 (313.6)       250.1 (245.1)       213.3 (208.5)
``clk`` earliest sink                               251.0 (250.5)       194.7 (194.1)       164.8 (164.1)
``clk`` skew                                        68.2 (63.1)         55.4 (51.1)         48.5 (44.4)
``axi_clk`` insertion delay (latest sink)           315.5 (315.7)       232.0 (232.1)       183.8 (183.9)
``axi_clk`` earliest sink                           300.3 (301.3)       220.7 (221.4)       174.9 (175.4)
``axi_clk`` skew                                    15.2 (14.4)         11.2 (10.7)         8.9 (8.5)
``clk`` mean register arrival (sign-off)            288.4 (286.7)       223.2 (221.9)       188.2 (187.0)
``axi_clk`` mean register arrival (sign-off)        302.6 (303.3)       222.7 (223.3)       176.7 (177.3)
``clk`` Liberty clock-tree path, min and max        221.5, 295.0        175.3, 234.8        150.6, 202.5
                                                    (221.0, 289.5)      (174.6, 229.8)      (149.9, 197.6)
``axi_clk`` Liberty clock-tree path, min and max    273.2, 295.0        203.4, 219.1        162.7, 174.8
                                                    (274.0, 295.2)      (204.0, 219.2)      (163.2, 174.9)
==================================================  ==================  ==================  ==================

The Liberty attributes hold what ``write_timing_model`` finds in the view's own session for a
rising edge at the clock port. ``max_clock_tree_path`` is the latest arrival at any register or
SRAM clock pin in max analysis, and ``min_clock_tree_path`` the earliest in min analysis, where the
kit's lower pin capacitances apply. The port is driven by an ideal edge with the transition of the
SDC's BUFx4 driver but without its delay, no OCV derate applies, and the clock gates' own pins are
no sinks, while the registers behind them are. ``make clock-targets`` keeps the BUFx4 as the driving
cell and counts from its input, so its figures include that cell's delay, and it takes the earliest
sink from max analysis too.

This was traced at SS on run R9's final database with the views' extracted SPEF. The attributes
(221.5 and 295.0 ps) equal the timer's arrivals at ``u_post2.u_mem/clk`` and
``u_lane[13].prior_magnitude[1]_reg/CLK`` in the view's session, and ``make clock-targets`` reads
251.0 and 319.2 ps at the same pins. Every stage of the latest sink's clock path lies 24.1 to
24.3 ps later with the driving cell, which is the BUFx4's delay into the 12.7 fF of the port's net
(the SDC's 10 fF load and the wire to the root buffer). The earliest sink differs by that delay and by
5.4 ps between max and min analysis. For ``axi_clk`` the attribute is 295.0 ps and
``make clock-targets`` reads 315.5 ps. R6's views were not traced, but their 24.1 ps (289.5 against
313.6 ps) matches the ``clk`` figure. The attributes are therefore the latency that the level above
sees from its own driver at the clock pin, for a transition there near the BUFx4's (55.7 ps at SS),
and a clock tree builder can balance the row on them. The measured figures of the table include a
driver that the chip does not have.

4.3 Liberty arcs
----------------

Each corner has two Liberty views of the ports of one copy in mode func, a late view
(``gldpc_dec_ss.lib``) and an early view (``gldpc_dec_ss_early.lib``), both written by
``make views`` in one session with that corner alone loaded. The level above reads the early view
for min analysis and the late view for max analysis (``read_liberty -min`` and ``-max``, or
``define_scene -liberty_min`` and ``-liberty_max``). The arcs of both contain the following.

- Setup, hold and clock-to-output arcs count from the clock port, so they include the copy's clock
  tree, and the clock pins carry the clock-tree attributes of section 4.2.
- The cells and wires between each port and its register are timed with the block's extracted
  parasitics and the corner's cell views.
- No OCV derate and no clock uncertainty are included. The chip adds its own.
- Inputs carry the transition of a BUFx4 (RVT) driver but no driving cell, and output arcs are
  tables over the load with no load included, so the chip adds its own drivers and loads.

The late view is written by ``write_timing_model``, whose clock-to-output arcs hold the latest
arrival alone. Its setup arcs already take the latest data against the earliest clock and its hold
arcs the earliest data against the latest clock, so the early view keeps them, and the clock-tree
attributes, as they are. In the early view each clock-to-output table holds the earliest arrival
and its transition, timed flat in the same session with the port's load set to each load of the
table, and each input carries its min-analysis capacitance. The session also times the latest
arrival at each port's own load, which must equal the late table there (within 0.001 ps on run
R9's final database at every corner). Only at the tables' largest load (92.16 fF) does an early
entry exceed the late one, by up to 6.8 ps at FF, because the late view extends the arrival by the
driver's table alone and leaves out the port's wire. ``flow/views.tcl`` writes the early view and
says so in the file's comment.

The early and late figures of an output differ for two reasons, traced on run R9's final database
at SS.

- The five AXI4-Lite handshake outputs (``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
  ``s_axil_arready`` and ``s_axil_rvalid``) are not driven straight from a register. Each is its
  handshake register gated by the synchronized ``axi_clk`` reset (*gldpc_dec Interface*, section
  6), through three cells. The latest path starts at ``u_rst_axi.stable_reg`` and runs through the
  reset's test-mode multiplexer, which drives the whole reset net of the domain (a placement buffer
  there switches with a 187 ps transition). The earliest starts at the handshake register. The two
  lie 220.5 ps apart on ``s_axil_bvalid`` (216.0 ps in R6).
- Every other timed output is driven from one register through its output inverter (the scan flop
  has only QN) and the port buffer, and ``scan_out`` from the last flop of its chain through the
  port buffer. Min analysis takes the lower capacitance of each of the kit's pins along the clock
  tree and the path, so the earliest figure lies 13.0 to 15.8 ps below the latest on the chain
  outputs at SS (9.0 to 11.5 ps at TT, 6.8 to 8.7 ps at FF; R6 gave 12.7 to 15.7 ps at SS).

``s_axil_bresp`` and ``s_axil_rresp`` are tied to 0 and have no arc.

The clock-to-output tables of both views are indexed by the load alone. They hold the arrival for
the transition at the clock pin under which the views were written, that of the SDC's BUFx4 driver
(55.7 ps at SS), and the clock-tree attributes hold it too. A sharper clock at the pin reaches the
copy's registers earlier: with 14.9 ps, as ``gldpc_pair``'s tree gives, the earliest arrival at the
chain outputs is 7.9 ps earlier at SS than the early view says (R9, block timing with the SDC's
derates). The chip should count that much of hold margin at the seam, or time the seam flat, as
``make flat-pair-timing`` does.

``make check-liberty`` times every port arc of both views of each corner against the flat block
with its extracted SPEF under the SDC's drivers and loads, and gates setup, hold, latest
clock-to-output and earliest clock-to-output alike. In R6, whose views had no early view, every
late arc lay within the specification's 3% or 10 ps over 522 setup, 518 hold and 524
clock-to-output arcs, with a worst difference of 1.0 ps at SS (setup, ``scan_in[0]``), 0.8 ps at
TT and 0.8 ps at FF (clock-to-output, ``s_axil_rdata[31]``). The check ran in R6's clone after the
release commit's ``make signoff`` recipe (``runs/routing.rst``, section 12). On views written from
run R9's final database all four kinds lie within 0.8 ps at SS, TT and FF. Given the late view as
the early view, the check fails at every corner: 437, 402 and 19 of 524 early arcs over the
tolerance at SS, TT and FF, worst 220.0 ps on ``s_axil_bvalid`` at SS.

The pair's sign-off run reads one view of each copy for every corner, the late one
(``signoff/gldpc_pair.toml``), and takes it for min and max analysis alike. Its hold at the seam and
at the top's AXI4-Lite outputs therefore counts the latest clock-to-output, which is optimistic by
the differences above. ``make seam-timing`` times the seam from both views, and from the late view
alone as the sign-off run does, at SS and FF in both modes (``runs/pair.rst``, section 9).

5. Resets
=========

Each copy synchronizes ``rst_n`` and ``axi_rst_n`` itself, and both may be driven asynchronously.
What a reset of one domain alone does, its minimum length and the first access allowed after it
ends are given in this table. The full rules are in *gldpc_dec Specification*, section 9.2, and
*gldpc_dec Interface*, section 6, where edge 1 is the first rising edge of the domain's clock after
the port changes outside its setup window.

=============  ==================  ===================================  ===================================
reset          minimum low time    alone, it                            first access after release
=============  ==================  ===================================  ===================================
``rst_n``      8 ``clk`` cycles    aborts loading, decoding and         a chain beat sampled at edge 3 is
                                   unloading without an event, loses    taken or passed on
                                   every beat in flight (other copies'
                                   too), keeps the memories and the
                                   register file, and holds
                                   ``status_busy`` at 1
``axi_rst_n``  4 ``axi_clk``       returns the registers to their       an AXI4-Lite request valid at edge
               cycles              reset values (RESULT and PERF read   3 gets its ready in the next cycle
                                   0), accepts no transfer, holds       and completes its handshake at edge
                                   ``status_busy`` at 1 and             4, so the ready outputs stay 0 for
                                   ``status_irq`` at 0, and loses core  three ``axi_clk`` cycles after the
                                   events that arrive meanwhile, while  rise (four when the rise falls in
                                   the core keeps decoding              the setup window)
=============  ==================  ===================================  ===================================

The core resets of all copies should be driven together. A core reset of one copy loses every beat
that passes it, including the beats of its neighbours, and the controller must then discard the
codewords of every copy whose beats pass the one in reset. An AXI reset of one copy affects that
copy's register file only, and its core keeps decoding. ``gldpc_pair`` drives both copies from one
``axi_rst_n``, so at the pair an AXI reset always covers both register files. A chip that gives each
copy its own ``axi_rst_n`` gets the AXI reset of one copy alone, which is tested on ``gldpc_dec`` by
itself. With ``test_mode`` at 1 both resets act straight from their ports.

6. Controller
=============

The controller must keep the rules of *gldpc_dec Interface*, section 8. In short, a codeword of
channel ch goes to the copy numbered ch[3:2] as 512 beats of that channel, with the first mark on
beat 0 and the last on beat 511, and a copy starts a codeword only on a first-mark beat that arrives
while it is idle (section 3.3 of that document). The controller reserves a copy from the first beat
that it sends until the last result beat of that codeword returns, or until a core reset of any copy
that the beats pass, and starts a codeword only for a copy that is not reserved and whose
``status_busy`` is 0. ``status_busy`` alone is not enough, because it rises only after the first
beat has reached the copy (section 5 of that document). After its own reset, or an AXI reset of the
copy, the controller reserves nothing and waits for ``status_busy`` at 0. A codeword whose 256
result beats do not all return is discarded.

Each copy reports the end of every codeword with the done event, a codeword that reaches the
iteration cap without success with failed beside done, and a beat for a busy copy, a malformed
codeword and a gap of 1,024 cycles while loading with the overrun, malformed and timeout events.
The events are sticky bits of EVENTS, cleared by writing 1. Done also steps COUNT and loads RESULT
and PERF at the same ``axi_clk`` edge, and ``status_irq`` is irq_enable AND EVENTS.done (section 4
of that document).

7. Power
========

Each copy's supply pins are its M7 straps, given in this table from the abstract. Nothing in the
block uses M8 or M9.

======  =====  ======  ========  ========  ================================================
net     layer  straps  width     pitch     position
======  =====  ======  ========  ========  ================================================
VDD     M7     24      0.544 um  10.8 um   x = 7.828 to 256.228 um, y = 2.151 to 162.819 um
VSS     M7     24      0.544 um  10.8 um   x = 2.428 to 250.828 um, y = 2.151 to 162.819 um
======  =====  ======  ========  ========  ================================================

The chip's grid runs on M8 and M9 over the row and connects down to the M7 straps of every copy.
``gldpc_pair``'s grid is one that meets its share: M8 straps 0.8 um wide at a 2.64 um pitch, tied to
the copies' M7 pins at every crossing, and M9 straps 2.0 um wide at 6.48 um, fed from a 30 um bump
array (*gldpc_dec Specification*, section 13.1). The platform gives M8 and M9 no resistance in its
RC settings, so the chip's drop analysis must take their resistance from the extraction rules.

The static IR drop limit of 2% per rail is shared, because the drops of the levels add. The block
takes 0.7% and the chip's grid, from the bumps to the copies' M7 pins, takes 1.3%. The sign-off
figures are given in this table. Both power figures come from the testbench's workload run
(sustained decoding at the signed-off period), and the pair counts each copy at the block's figure
and adds its own cells.

==============  =====  ==========  ===================================  =======
level           run    power       static drop                          share
==============  =====  ==========  ===================================  =======
``gldpc_dec``   R9     84.7 mW     0.43% (3.02 mV)                      0.7%
``gldpc_pair``  A9     169.8 mW    0.68% on VDD, 0.90% on VSS           1.3%
==============  =====  ==========  ===================================  =======

These figures are estimates. Of the block's 84.7 mW, 54.1 mW is counted in the nine SRAMs, whose
power rests on the kit's typical-only views and on the specification's 3 mW for each macro. The
activity comes from a simulation without cell delays, so glitch power is left out.

8. Hand-off views
=================

8.1 Views
---------

The views that the block hands to chip integration are given in this table. ``make views`` writes
all but the GDS into ``build/views/`` from the final database. The GDS is the flow's own stream of
that database, ``build/flow/gldpc_dec/final.gds``.

===============  =========================================================================
view             content
===============  =========================================================================
GDS              full layout with fill; the SRAMs are the kit's abstract cells without
                 layout
abstract LEF     outline, pins and obstructions, each chain output at its input's offset and
                 layer
Liberty          SS, TT and FF, each with a late and an early view, written in mode func
                 with one corner loaded
netlist          final Verilog netlist with scan, without taps, fill and decaps
SPEF             parasitics extracted with the platform's rules, which hold one RC corner,
                 so the one file serves SS, TT and FF
SDC              the block's constraints in mode func, with the port budgets counted from
                 ``u_lane[1].flip_pattern[0]_reg/CLK`` (``clk``) and
                 ``u_regs.write_valid_reg/CLK`` (``axi_clk``), the registers nearest the mean
                 arrival
SDC of shift     the block's constraints in mode shift, written in the same way, with both
                 clocks at 10 ns, ``test_mode`` at 1, ``scan_en`` free, and the port budgets
                 counted from ``prior_wdata[146]_reg/CLK`` (``clk``) and
                 ``u_regs.success_count[5]_reg/CLK`` (``axi_clk``)
===============  =========================================================================

The SDC times the flat netlist with its SPEF. With the abstract and a Liberty view its reference
pins do not exist, so the chip counts the budgets of section 2 from the copy's clock pin plus the
mean register arrival of section 4.2. The views hold no Liberty view of mode shift (section 9.2).
The Liberty views are written in mode func, where ``scan_en`` is 0, so they carry no arc from
``scan_en``. The level above must therefore time ``scan_en`` into each copy from the netlist and
SPEF with the shift SDC, as ``make scan-enable-timing`` and ``make flat-pair-timing`` do for
``gldpc_pair``.

8.2 Manifest
------------

``make manifest VIEW_RUN=R11 VIEW_COMMIT=bf963ef`` writes the manifest below. It fails, and leaves
this document unchanged, when a view is missing, empty or not the file that it should be. R11 is
R9's layout rebuilt byte for byte by the same flow stages (section 8.3), and its views were written
by ``make signoff`` of commit bf963ef in R11's clone. Every view but two has release 1.1's
SHA-256. The shift SDC holds ``test_mode`` alone and leaves ``scan_en`` free (section 3), and the
SPEF differs from R9's in its ``*DATE`` line alone. Release 1.1's manifest listed R9's views of
commit 8887b70, and release 1.0's R6's views of commit 81f6a94, without early views.

.. manifest begin

.. Generated by scripts/view_manifest.py (make manifest); edit the script, not these lines.

The files of run R11 (commit bf963ef) are given in this table, which
``scripts/view_manifest.py`` generates from ``build/views`` and ``build/flow/gldpc_dec/final.gds``.

======================  ======================  ===============================  =========  ================================================================  ===  =======
file                    content                 corner or mode                   bytes      SHA-256                                                           run  commit
======================  ======================  ===============================  =========  ================================================================  ===  =======
final.gds               layout (GDS)            all                              119019902  0eedffb9a8bf2bea2afe3f25fb69c7fe60f363d5c216bd1cc226c7db3fdbe9c0  R11  bf963ef
gldpc_dec.lef           abstract (LEF)          all                              199763     f76c1e509b0d908269e5085726c2468278fc4eb197ed9a3a5da1c721ca064d32  R11  bf963ef
gldpc_dec_ss.lib        timing model (Liberty)  SS (0.63 V, 100 C), func, late   444133     45dde2527bd8e7776206d73d105a46eee94206a8eb28591ca1119f3ad40ccb2b  R11  bf963ef
gldpc_dec_ss_early.lib  timing model (Liberty)  SS (0.63 V, 100 C), func, early  444436     cccaa3c58ccc27e24821361a36dd75f50291485c52e1bcae451eb62e4f7e3570  R11  bf963ef
gldpc_dec_tt.lib        timing model (Liberty)  TT (0.70 V, 25 C), func, late    443400     3d3885b41cb08c4b0c66ffec8ad106669e56208a6a6a515cc91373eb228ffe0f  R11  bf963ef
gldpc_dec_tt_early.lib  timing model (Liberty)  TT (0.70 V, 25 C), func, early   443445     f7fe78e19ed28bef5106a667bd32de6496937448c2a086e5c0b243ca3ff2b82e  R11  bf963ef
gldpc_dec_ff.lib        timing model (Liberty)  FF (0.77 V, 0 C), func, late     443076     b69831d153db2f1b3cd97512dc49a4d0530ed97a0351beb2974b1d48e3225ebd  R11  bf963ef
gldpc_dec_ff_early.lib  timing model (Liberty)  FF (0.77 V, 0 C), func, early    443134     5d844282d1c0ee4a77e7c341d903cd902dbbd7fe0dba14155273a0e05d243d24  R11  bf963ef
gldpc_dec.v             netlist (Verilog)       all                              10222505   f6884c32de5e18a77db05f39cb517b834c6e56ec345571960df31e6452a55bf5  R11  bf963ef
gldpc_dec.spef          parasitics (SPEF)       SS, TT, FF (one RC corner)       135666477  a30b6e93d8975ed5fecc9c56a229edb140fbd472aa0f1ce2c3c7887c2ecc17c0  R11  bf963ef
gldpc_dec.sdc           constraints (SDC)       func                             253254     bac7aa24c5e1f421b2d0cc20c42682ad01ecf07fbfff095b6a97a90d43b9a886  R11  bf963ef
gldpc_dec_shift.sdc     constraints (SDC)       shift                            247187     624e9eb580b7f7f40a76e8723a8f879d4e2c77af1a462002267ecdf942c28e36  R11  bf963ef
======================  ======================  ===============================  =========  ================================================================  ===  =======

.. manifest end

8.3 Repeatability
-----------------

Release 1.1 repeats. Run R11, ``make flow-final FLOW_THREADS=12`` from a clean clone of commit
30ba922 on a new machine, gives the same first 16 hex digits of SHA-256 as R9 for every stage
database, the final database, DEF, netlist and GDS, and for every view but the shift SDC, whose
constraints changed, and the SPEF's ``*DATE`` line (``runs/routing.rst``, section 24). Run R10 is ``make signoff FLOW_THREADS=12`` from a clean clone of commit
8887b70, started on 2026-12-26 at 00:11, beside the release run in R9's clone. Its block flow
stages are those that built R9 (commits 7776567 and 879b2a3), and its views are written by the
same code as the manifest's (``runs/routing.rst``, section 20). The SHA-256 of every stage database
and of every view of R9 and R10 are compared in this table, by ``scripts/compare_builds.sh``
(output in ``runs/r9_r10_compare.txt``). R10's shift SDC was written by ``make views`` in its clone
beside the run, since the recipe of commit 8887b70 did not ask for it.

================================================  ===============================================
file                                              R10 against R9
================================================  ===============================================
synthesized netlist, databases of stages 2 to 11  equal, every one (``synth.v``, ``2_floorplan``
                                                  to ``11_eco.odb``)
``final.odb``, final DEF, final netlist           equal
GDS (``final.gds``)                               equal
LEF                                               equal
netlist view                                      equal
SDC of mode func and of mode shift                equal
Liberty, late, at SS, TT and FF                   equal
Liberty, early, at SS, TT and FF                  equal
SPEF                                              differs in its ``*DATE`` line alone, and equal
                                                  without it
================================================  ===============================================

The SPEF's ``*DATE`` line holds the time at which ``write_spef`` wrote the file (``00:13:30`` in
R9's release run, ``04:01:36`` in R10). OpenROAD's ``write_spef`` has no option to leave it out,
and the flow does not edit a view after its writer, so the line cannot repeat; every other line of
the file does. The other views hold no date.

Release 1.0 did not repeat: runs R7 and R8, from clean clones of R6's build inputs, equalled R6
through detailed placement and then mirrored a few cells differently at the clock-tree stage
(30,550 and 30,548 instances against R6's 30,547), since ``optimize_mirroring`` depended on state
of the session that the saved database does not hold (trial D6, ``runs/routing.rst``, section 13).
Its GDS, netlist, Liberty, SDC and SPEF therefore differed from R6's; R8's LEF had R6's SHA-256 and
R7's differed in the lower edge of the outline-wide obstructions. Since commit ab3e806 the command
runs first in the global-route stage's own session, on the clock-tree stage's saved database, and
R9 and R10 mirrored the same instances.

9. Open items
=============

9.1 Pending rows
----------------

The rows open in ``signoff/pending`` are given in this table. Both are faults of the sign-off
command at ``gldpc_pair``, and the block has none. Both were tried again under signoff 1.6d on
R8's pair (A8), in its one-piece run and once more on 2026-12-25, and on R9's pair (A9) in R9's
one-piece run and in the release run of 2026-12-26, with the same figures (``runs/pair.rst``,
sections 8 and 10).

=========================  ==========================================================================
row                        figure and what stands in
=========================  ==========================================================================
``gldpc_pair:parasitics``  the 207 seam nets join abutted pins with no wire and count as nets without
                           parasitics (207 of 1,559 loaded nets at SS, TT and FF in runs A2, A3
                           and A6);
                           the floorplan stage checks the abutment and ``make flat-pair-timing``
                           times the seam
``gldpc_pair:slack``       the command's mean clock arrival leaves the hardened copies out, so the
                           pair's port budgets count from its clock ports; in A6 outputs miss setup
                           by up to 236.8 ps (``scan_out[13]``, func SS) and 291 of 514 hold
                           endpoints, all paths from the top's inputs, miss by up to 292.3 ps
                           (``scan_in[0]``, SS); ``make flat-pair-timing`` times the same ports from
                           the copies' registers and meets them (A6: setup +133.7 ps at SS, hold
                           +11.5 ps at FF)
=========================  ==========================================================================

9.2 Checks not run
------------------

The checks that were not run, or ran on part of the design only, are given in this table.

===============================  ===================================================================
item                             what was not run
===============================  ===================================================================
shift-mode views                 no Liberty view of mode shift is written; the shift SDC's mean-
                                 arrival reference pins leave out the registers behind clock
                                 gates, since the kit's clock-gate arcs pass no edge with
                                 ``test_mode`` at 1 (mean 301.75 against sign-off's 302.49 ps)
row of four                      never built, timed or simulated; only ``gldpc_pair`` was, so the
                                 row's figures here (12 cycles, chains of 4,096 and 516 flops) are
                                 derived
flat pair timing at TT           not run; ``make flat-pair-timing`` times SS and FF
scan shift through copies        ``gldpc_pair`` only: ``make scan-shift-pair`` shifts through its
                                 16 chains end to end without delays (``runs/pair.rst``, section
                                 11); the row of four was not simulated, and shift timing across
                                 the seam rests on flat timing
equivalence                      compared only with ``scan_en`` = 0, without the 16 ``scan_out``
                                 ports (R3, R6)
crossings                        mode shift not searched; the resets in shift are listed with a
                                 reason, not verified (R3, R6)
DRC                              the kit's deck ran on 92 of the die's 459 windows; the SRAMs have
                                 no layout (R3, R6)
LVS                              the kit has no LVS deck; metal and vias were traced to the cells'
                                 pins and no device was extracted (R3, R6)
timing through the SRAMs         typical-only views under a 10% derate, so those paths are
                                 estimates
power and drop                   static drop only, with ideal supplies at the pins; no dynamic drop
                                 and no electromigration check; no glitch power
early Liberty views              release 1.1 has them (section 4.3), release 1.0 had none; the
                                 pair's sign-off run reads the late view alone, and ``make
                                 seam-timing`` times the seam from both at SS and FF, not at TT
seam hold, views against flat    at SS the early views read 23.0 ps more seam hold than flat timing:
                                 16.5 ps is the OCV derate inside the copy, which the views carry
                                 underated, and the rest the clock pin's transition, which the
                                 clock-to-output tables do not index (section 4.3;
                                 ``runs/pair.rst``, section 9)
view repeatability               section 8.3
one-piece ``make signoff``       R9, release 1.1's layout, is such a run from a clean clone of
                                 commit 7776567, restarted once at the ECO stage with commit 879b2a3
                                 (``runs/routing.rst``, section 19). The release's one-piece run is
                                 R10 (section 8.3). Earlier: R6, R7 and R8 (release 1.0,
                                 ``runs/routing.rst``, sections 12, 15 and 17); a run from a clean
                                 clone of commit 9ca01f8 did not sign off the block (section 9.3)
ECO with added cells             each ECO route now runs in a session of its own, which removed the
                                 stale markers behind E13's and E14's stops. The route holds every
                                 net outside its window as a special net, whose ordinary wires the
                                 router does not read: E15 (the slew repair) routed to 0 markers
                                 and failed sign-off on 77 shorts and spacing violations against
                                 held nets, while E16 (one hold buffer, routed among window nets
                                 only) passed routing and LVS (``runs/routing.rst``, section 22).
                                 The route now copies the held wires within its reach as
                                 temporary special wiring: E18 routed the slew repair to 0 markers
                                 and failed LVS on 2 shorts just outside that reach, which is since
                                 widened to every window net's guides and not yet run (section 23).
                                 One added hold buffer (E16) signs off on a copy of R9; the slew
                                 repair does not yet. R9's own ECO stage only swaps flavours and
                                 repeats byte for byte (E17)
sign-off checks of R9            nothing to judge in antenna (no rules in the kit), rebuilt (no view
                                 listed), faults (none listed), frozen (nothing frozen) and levels
                                 (no hardened block inside); the record check compares R9's figures
                                 with R6's recorded ones (18 of 18)
===============================  ===================================================================

9.3 Rebuild of commit 9ca01f8
-----------------------------

A rebuild of the repository at commit 9ca01f8 does not sign off the block, so the figures of
release 1.0 held for R6's database only. The build was a one-piece ``make signoff FLOW_THREADS=8`` from
a clean clone of that commit, made outside the project's run records in 192 minutes. Its reports
are not kept, and its figures are those reported with it. They are given in this table.

=====================  =========================================================================
item                   figure
=====================  =========================================================================
``gldpc_dec``          ``SIGNOFF FAIL``, on ``electrical`` alone
slew at FF             24 pins over the limit of 0.32 ns in modes func and shift, the worst
                       0.338 ns at an AO21 input of a net on which one buffer added at placement
                       (BUFx10) drives 86 AO21 and OA211 inputs
same pin at SS, TT     0.3148 ns, 0.3185 ns
setup                  +10.8 ps (func SS), after the ECO stage read -13.9 ps on the extracted
                       database and swapped 4 cells
hold                   +6.5 ps (FF)
``clk`` at SS          313.9 ps insertion delay, 63.7 ps skew
router markers         0
own checks             pass
``gldpc_pair``         fails ``levels``, which reads the block's report, and is otherwise open on
                       its two ``tool:`` rows (section 9.1)
=====================  =========================================================================

The slew at FF is the worst of the three corners on that pin. The flow of commit ab3e806 carries the
fix. Placement repair reads SS and FF and buffers every net to at most 32 loads, so that a wide net
gets a buffer tree planned from its loads, and the ECO stage repairs slew and capacitance at SS, TT
and FF on the extracted database to a margin of 5%. Run R9, built with that flow, closes the miss:
its block sign-off run ends in ``SIGNOFF PASS`` with the worst slew at 291.2 ps at SS, 256.7 ps at
TT and 264.7 ps at FF against the limit of 320 ps, with no repair needed at extraction
(``runs/routing.rst``, section 19). The miss is closed: release 1.1 carries R9's layout and views.

10. Changes since release 1.1
=============================

Release 1.1's layout (R9) stands, rebuilt byte for byte as R11 and R12, and the RTL is unchanged. Every view
but the shift SDC stands as well. The changes since release 1.1 are in the constraints of mode
shift, the tests, the checks, the ECO stage's route and the documents. They are listed in this
table.

===============================  ===================================================================
change                           effect
===============================  ===================================================================
scan enable timed in mode shift  mode shift holds only ``test_mode`` at 1 and leaves ``scan_en``
                                 free, at both levels and in the shift SDC of the views, so that
                                 ``scan_en`` is timed to every SE pin (section 3). On R11 the
                                 block's sign-off run gives setup +2,143.4 ps (SS) on
                                 ``scan_en`` and hold +3.8 ps (FF) in mode shift, and ``make
                                 scan-enable-timing`` gives SE hold +17.2 ps in the block and
                                 +39.0 ps in each copy of the pair at FF (``runs/routing.rst``,
                                 section 24); the sign-off record's exception and endpoint counts
                                 were renewed for it
internal checks                  ``make internal-checks`` monitors every clock gate of both copies
                                 of ``gldpc_pair`` and the first edge of a core reset
                                 (*gldpc_dec Specification*, sections 9.4 and 14.1); it catches two
                                 pair mutants that change no port
invariant checks                 ``make invariant-checks`` asserts on the RTL's nets, over every
                                 vector, the five invariants that leave five block mutants without
                                 a port to show them; the model's tests check the same invariants
pair testbench                   each copy decodes every vector; codeword 015 (``old_best``) catches
                                 the pair's competitor-update survivor; the twelve runs take 31 s
                                 of simulation against 78 s on an unloaded machine
pair scan shift                  ``make scan-shift-pair`` shifts through the pair's 16 chains end to
                                 end (section 3), in ``make checks`` and ``make signoff``
ECO route                        each detailed route of the ECO stage runs in a session of its own
                                 and sees the held wires in its reach as special wiring, and the
                                 trial switches are named for the faults they inject
                                 (``ECO_TRIAL_WEAKEN_DRIVERS``, ``ECO_TRIAL_HOLD_BUFFER``); R9's
                                 ECO stage repeats byte for byte (``runs/routing.rst``, section 22)
hold buffers and cells traced    R9's hold buffers by cause and its cells by unit, with the changes
                                 that would remove them (``runs/clock_tree.rst``, section 7;
                                 ``runs/placement.rst``, section 6)
CI                               ``make ci`` runs its parts in four lanes side by side (1,486 s
                                 and 1,813 s against 3,066 s, ``runs/runs.rst``, CI runs)
specification                    SRAM clock taps (section 10.4) and the clock gates' flavour
                                 (section 9.4) as the clock-tree stage builds them, and the modes'
                                 test controls (section 9.3)
interface                        the first result beat's latency, the edges that set the overrun,
                                 malformed and timeout events and that end a reset, failed raised
                                 only at the cap, and a beat with both marks while loading
test mode                        with ``test_mode`` at 1, RESULT and PERF follow the core's result
                                 registers at every ``axi_clk`` edge, so a core reset clears them,
                                 and a codeword decoded in test mode has no defined result,
                                 because four of the six lane gate groups change the decoded word
                                 when held open (*gldpc_dec Interface*, sections 4 and 6;
                                 *gldpc_dec Specification*, section 9.4); the ``reset_core`` run of
                                 both testbenches checks RESULT and PERF in test mode
                                 (``runs/function.rst``, section 5), and R12, R9 rebuilt again,
                                 signs off with it (``runs/routing.rst``, section 25)
===============================  ===================================================================

11. Release history
===================

The releases are given in this table, newest first. Each release commit's message begins with
the release's name.

=======  ========  ======  =================================================================
release  commit    layout  one-piece run of the release's build inputs
=======  ========  ======  =================================================================
1.1      2c6cccf   R9      R10, ``make signoff FLOW_THREADS=12`` from a clean clone of commit
                           8887b70: 304 minutes, status 0
1.0      eed0c98   R6      R8, ``make signoff FLOW_THREADS=8`` from a clean clone of commit
                           f824cef: 313 minutes, status 0
=======  ========  ======  =================================================================

11.1 Release 1.1
----------------

Release 1.1 hands over ``gldpc_dec`` as laid out in run R9, with the views that ``make views`` of
commit 8887b70 wrote from R9's final database (section 8.2). The flow stages are those that built
R9 (commit 879b2a3). R9 is ``make signoff FLOW_THREADS=12`` from a clean clone of commit 7776567,
restarted once at the ECO stage with commit 879b2a3, which fixed that stage. Stages 1 to 9 took 55
minutes and detailed routing 154 minutes (largest process 32.3 GB), and the restart took 76 minutes
and ended with status 0 (``runs/routing.rst``, section 19).

- Signed off: ``signoff run signoff/gldpc_dec.toml --release`` on R9 ends in ``SIGNOFF PASS`` (29
  checks, record 18 of 18 against R6's figures). Setup +5.4 ps on the known-risk path
  (``stream_offset[12]_reg`` to ``u_list_buffer.selected[6]_reg``, func SS), hold +3.8 ps at FF,
  worst slew 291.2 ps at SS, 256.7 ps at TT and 264.7 ps at FF, 84.7 mW, static drop 0.43%, 80,138
  cells, 0 router markers and 0 DRC errors (``runs/routing.rst``, sections 19 and 20).
- Not signed off by the command: ``gldpc_pair`` on R9's views (A9). Its ``--release`` run ends in
  ``SIGNOFF FAIL`` with 27 checks passed, failing only on the two ``tool:`` rows of section 9.1,
  which the release bars do not let stay open (``runs/pair.rst``, section 10).
- Own checks on R9, all started by the release run's recipe, pass: ``clock-targets`` (``clk``
  319.2 ps and 68.2 ps of skew at SS), ``slvt-share`` (2.5%), ``scan-order``, ``scan-shift``,
  ``flat-pair-timing`` (seam hold +105.9 ps at SS and +46.5 ps at FF), ``seam-timing``,
  ``check-liberty`` (within 0.8 ps at SS, TT and FF) and ``reset-x``.
- Repeat: R10, from a clean clone of commit 8887b70 (the release commit's build inputs but for the
  ``make signoff`` recipe, which since commit d37f7b6 also asks for the shift SDC), took 59 minutes
  for stages 1 to 9, 165 minutes for detailed routing (largest process 33.1 GB) and 304 minutes in
  all. Every stage database, the GDS and every view but the SPEF's ``*DATE`` line equal R9's
  byte for byte (section 8.3; ``runs/r9_r10_compare.txt``).
- Miss closed: the rebuild of commit 9ca01f8 (section 9.3).
- Left open: the pair's two ``tool:`` rows, the ECO stage's routed result of a repair that adds
  cells (trials E13 and E14, ``runs/routing.rst``, sections 19 and 21), the views' clock-to-output
  tables at the pair's sharper clock (section 4.3), the pair's four surviving mutants without a
  better test, and the checks of section 9.2.

The changes from release 1.0 to release 1.1 are given below.

Release 1.0 carried run R6's layout and views (commit 81f6a94). Release 1.1 carries run R9's
layout, built by the flow of commits 7776567 and 879b2a3, and views written by ``make views`` of
commit 8887b70 from R9's final database. The changes are listed in this table, with the commit that
made each.

===============================  ===================================================================
change                           effect
===============================  ===================================================================
mirroring in its own session     ``optimize_mirroring`` runs first in the global-route stage, on
(ab3e806)                        the clock-tree stage's saved database. R9's clock-tree and
                                 global-route databases equal those of a second build of the same
                                 inputs byte for byte (``runs/routing.rst``, section 19), and R10
                                 repeats R9 (section 8.3)
fanout limit and FF loads in     placement repair reads SS and FF and buffers every net to at most
placement repair (ab3e806)       32 loads. R9's worst extracted slew is 264.7 ps at FF, against
                                 0.338 ns in the build of section 9.3
estimate after the scan reorder  the clock-tree stage estimates parasitics again after the chains
(7776567)                        are reordered, since timing repair stopped on the rewired nets
slew and capacitance at          the ECO stage reads SS, TT and FF on the extracted database and
extraction (ab3e806, 879b2a3)    repairs slew and capacitance to 5% of each limit, reporting each
                                 corner before and after; it decides on a full timing update after
                                 its swaps and keeps the wires when repair changes no cell
early Liberty views (13aeee8     each corner has an early view beside the late one, written in the
to 8887b70)                      late view's session, with the earliest clock-to-output at every
                                 load of the table and min-analysis pin capacitances; ``make
                                 check-liberty`` gates the early arcs as the late ones (section 4.3)
clock-tree attributes            unchanged in form; traced and described in section 4.2 (they
                                 leave out the SDC's BUFx4 delay, 24.1 to 24.3 ps)
seam timing from both views      ``make seam-timing`` times the seam of ``gldpc_pair`` from the early
                                 and late views and from the late view alone, at SS and FF
                                 (``runs/pair.rst``, section 9)
``make signoff`` asks for every  the recipe of commit 8887b70 left out the shift SDC, which has its
view (d37f7b6)                   own session since that commit
tests                            every success is checked against all 256 subcodes in the model's
                                 tests and both testbenches, and ``+test=reset_event`` cuts each
                                 held core event with a core reset at both levels
RTL                              unchanged (frozen at commit fdedce8)
===============================  ===================================================================

The figures of the layout against release 1.0 are given in this table (block sign-off runs; the
clock figures from ``make clock-targets``).

==========================  ==================  ==================
item                        R6 (release 1.0)    R9 (release 1.1)
==========================  ==================  ==================
setup, func SS              +9.8 ps             +5.4 ps
hold, FF                    +4.5 ps             +3.8 ps
worst slew (limit 320 ps)   not recorded        291.2 ps (SS)
``clk`` insertion, SS       313.6 ps            319.2 ps
``clk`` skew, SS            63.1 ps             68.2 ps
power (workload)            84.6 mW             84.7 mW
static drop                 0.42%               0.43%
placed cells                79,785              80,138
cell area                   12,401.5 um2        12,431.8 um2
SLVT share                  2.4%                2.5%
router markers, DRC         0, 0                0, 0
==========================  ==================  ==================

The scripts of the floorplan, the pins, the macros and the grid, the constraints and the RTL are
those of release 1.0 (``git diff 81f6a94`` shows only the fanout procedure added to
``flow/common.tcl``), so the die and the pin placement follow the same inputs. R6's view files are
not on the machine that built R9, so the two LEFs were not compared file to file. R6's worst signal
slew was not recorded in these records.

11.2 Release 1.0
----------------

Release 1.0 handed over ``gldpc_dec`` as laid out in run R6. Its flow, constraints, RTL and scripts
are those of commit 81f6a94, which built R6, and are unchanged in the release commit.

- Signed off: ``gldpc_dec`` on R6. The recording run ends in ``SIGNOFF PASS`` (28 checks), and
  ``signoff run signoff/gldpc_dec.toml --release`` ends in ``SIGNOFF PASS`` (29 checks, record 18
  of 18), run twice (``runs/routing.rst``, section 12).
- Not signed off by the command: ``gldpc_pair`` (A6, two copies of R6), whose ``--release`` run
  fails only on the two ``tool:`` rows (``runs/pair.rst``, section 7).
- One-piece runs: R8 (313 minutes, status 0) signed off the block on its own rebuild (setup
  +3.7 ps, hold +3.3 ps, record 18 of 18), with its pair (A8) open only on the same two rows
  (``runs/routing.rst``, section 17). The earlier R7, from a clean clone of commit 7e55e4a, signed
  off the block (setup +0.4 ps) but ended with status 1, since two own checks could not start for a
  make prerequisite that commit a70794a adds (section 15). R7 and R8 mirrored a few cells
  differently from R6 at the clock-tree stage, so they gave an equivalent layout but not R6's
  checksums. Mirroring in a session of its own (commit ab3e806) fixed that, and R10 repeats R9.
- After the release, the ECO stage's reroute was rewritten to route only the changed nets in a
  window (commits 7cc1df1 and 01e189e). It routed one trial hold buffer on copies of R6 (E11, E12)
  to 0 markers, and the block's sign-off run on each ends in ``SIGNOFF PASS``
  (``runs/routing.rst``, section 18).
- Miss: a rebuild of commit 9ca01f8 did not sign off the block (section 9.3), so release 1.0's
  figures held for R6's database only. Release 1.1 closes it.
