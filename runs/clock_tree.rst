=====================
Clock-Tree Records
=====================

The trials below ran ``flow/8_cts.tcl`` on copies of the placed database of run P4, stopped before
timing repair (``CTS_TRIAL=1``), and read the arrivals that the stage reports at SS and FF with
placement parasitics. Arrivals are late-derated (OCV 5%) latest rising arrivals at register and
SRAM clock pins of ``clk``, in ps. T1 is the first trial of ``runs/placement.rst``.

1. Where the insertion delay went
=================================

In T1 the clock port drove two trees through a 55 ps port net: a macro tree for the 96 clock gates
and a register tree for the 7,218 ungated flops. The tree builder balanced them by putting two
delay buffers in front of the register tree, so every ungated flop saw the port, two balancing
stages and eight tree levels::

     2   25.8  107.2   55.2   55.2 ^ clk (in)
     1    7.2   21.2   47.8  103.1 ^ delaybuf_21_clk/Y (BUFx12_ASAP7_75t_L)
     1    1.2   10.8   30.7  133.7 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
    ...
    14    8.7   18.9   41.8  405.8 ^ clkbuf_leaf_456_clk_regs/Y (BUFx12_ASAP7_75t_L)

2. Trials
=========

The following table lists each trial and its spread of arrivals.

===== ============================================================== ============== ===============
trial change                                                         clk SS         clk FF
===== ============================================================== ============== ===============
T1    stock tree, LVT BUFx12                                         270.2 - 435.0  155.7 - 257.4
T2    gates moved onto register-tree nets, delay buffers removed,    347.2 - 521.4  198.9 - 355.1
      LVT
T3    as T2 with SLVT BUFx12                                         301.9 - 496.0  --
T4    stock tree, SLVT BUFx12, root buffers under the ports          290.3 - 387.8  183.5 - 268.5
T5    as T3, up to three added sinks a net within 40 um              291.6 - 462.4  174.4 - 289.7
T6    as T3, up to two added sinks a net within 25 um                290.3 - 433.4  175.0 - 274.5
T7    as T4, one SRAM a net, gates late by over 25 ps one buffer up  290.3 - 375.6  183.5 - 239.5
T8    as T7, clusters of 30 sinks within 50 um, BUFx12 to BUFx24     301.8 - 398.8  201.7 - 265.1
===== ============================================================== ============== ===============

Moving the clock gates onto upper register-tree nets (T2, T3, T5, T6) loaded those nets with long
wires and slowed every flop below them, so it was dropped. SLVT tree buffers took about 50 ps off
the register tree, and moving the root buffers under the ports took the port net from 55 to 26 ps.
In T4 the latest flops sat below ``clknet_6_48__f_clk_regs`` (114 fF, 111 ps slew), which then
carried three SRAM clock pins. With one SRAM a net and the latest gates one buffer up, T7 became the
stage's setting. Larger clusters (T8) added a tree level's worth of delay.

3. C2: clock tree of the routed run
===================================

``make flow-cts`` on the placement with the edge pins kept clear of the straps, with timing repair:

====================== ===================================
item                   result
====================== ===================================
``clk`` at SS          281.7 - 359.9 ps, mean 321.0 ps
``clk`` at FF          187.1 - 230.8 ps, mean 208.6 ps
``axi_clk`` at SS      334.6 - 340.3 ps (7 delay buffers)
``axi_clk`` at FF      194.9 - 197.3 ps
setup, hold            met in mode ``flow``, hold +7.2 ps
cells                  70,797 placed, 73,968 after the trees, 84,479 after hold repair
====================== ===================================

Hold repair added 10,504 buffers. The worst hold endpoints before repair were scan inputs in lanes 8
and 9 (-40 ps at SS, the chains join flops of different gated branches) and SRAM write inputs
(-54 ps at FF, the SRAM's hold time). Insertion delay and skew against the statement of work's
targets are judged by ``make clock-targets`` on the routed block, without OCV derates.

4. L1 and L2: late clock gates moved more than one buffer up
============================================================

On R2 the routed ``clk`` insertion at SS was 350.9 ps against 350 (``make clock-targets``). The
latest sink sits behind ``u_lane[14].u_gate_write``, whose registers arrived 48.2 ps after the
mean at the clock-tree stage; the flow's late-gate rule (``GATE_LATE_PS``) moved that gate one
buffer up, which left it behind three of the tree builder's delay buffers. Two trials of the clock
tree stage on R2's detailed placement (4 threads, a scratch copy of ``flow/8_cts.tcl`` in which a
late gate climbs up to three buffers while it stays later than the limit, the delay of each
buffer passed taken off):

===== ======================================= ================================ =============
run   rule                                    ``clk`` at SS, estimated         gates moved
===== ======================================= ================================ =============
R2    one buffer, gates over 25 ps late       302.4 - 377.5 ps, mean 333.3 ps  --
L1    up to three buffers, over 25 ps late    302.4 - 377.5 ps, mean 333.3 ps  as R2
L2    up to three buffers, over 10 ps late    302.4 - 380.7 ps, mean 332.6 ps  26
===== ======================================= ================================ =============

L1 changed nothing: after one buffer every late gate was under 25 ps. In L2 ``u_gate_write`` of
lane 14 climbed two buffers, but the latest sink moved to ``u_lane[10].capture_post_clean_reg`` and
rose by 3.2 ps, since each moved gate loads the net above it. Moving gates does not lower the
latest arrival here; the tree builder's latency balancing (19 delay buffers on ``clk``) is the next
place to look. The script change was not kept.

The miss was then closed on the routed database instead: the ECO stage gives the nearest cell on
the latest sink's clock path a faster flavour while the latest sink is over 348 ps. On R2 one clock
gate went from RVT to SLVT, and ``make clock-targets`` read 345.6 ps and 65.3 ps of skew at SS,
223.6 ps and 41.4 ps at FF (run R3, ``runs/routing.rst``, section 5).

5. R4: the clock tree redesigned from its cause
===============================================

R2's tree (section 4) took its insertion delay from the tree builder's latency balancing: the
register tree was a binary H-tree of seven levels below its root, each BUFx12 about 30 ps at SS,
and two delay buffers (65 ps) ahead of it padded every ungated register to the latest gated
branch. Each gated branch runs from the port through a three-level gate tree, the clock gate (RVT,
about 33 ps) and two levels of its own. Trials on R2's detailed placement (4 or 3 threads,
``CTS_TRIAL=1``, arrivals with placement parasitics and 5% OCV as in section 2; earliest, mean
and latest rising arrival at register and SRAM clock pins of ``clk``, in ps):

===== ================================================================== =================== ===================
run   change                                                             ``clk`` at SS       ``clk`` at FF
===== ================================================================== =================== ===================
R2    stock tree, gates moved one buffer up or delayed, SRAMs 20 ps ahead 302.4 / 333.3 /     196.3 / 214.2 /
                                                                         377.5               241.6
K1    ``-delay_buffer_derate 0``                                         no effect, still 19 stopped
                                                                         delay buffers
K2    tree builder's delay buffers removed, gates moved up in 3 passes   291.3 / 496.0 /     --
                                                                         882.9
K4    delay buffers removed, gates moved once, SRAMs 100 ps ahead        195.9 / 303.8 /     116.8 / 184.5 /
      behind buffers of their own                                        351.6               229.7
K5    delay buffers removed, each gate fed by a buffer of its own from   300.1 / 373.1 /     186.0 / 232.6 /
      the register tree                                                  501.4               319.2
K6    delay buffers removed, register root delayed to the median gate    313.7 / 354.6 /     195.6 / 224.5 /
                                                                         393.5               249.2
K7    stock balancing, gate clusters of 4 within 40 um                   316.0 / 352.3 /     200.6 / 226.8 /
                                                                         399.1               256.2
K8    as K7, register clusters of 30 within 25 um                        288.8 / 339.5 /     181.6 / 219.0 /
                                                                         363.1               241.1
K9    SLVT clock gates, delay buffers removed, register root delayed,    280.7 / 332.4 /     167.9 / 211.0 /
      register clusters of 30                                            366.5               243.8
K10   SLVT clock gates, stock balancing, register clusters of 30,        278.9 / 321.0 /     177.6 / 208.5 /
      SRAMs 50 ps ahead behind buffers of their own                      363.7               238.5
R4    as K10, early gates get only the delay buffers that fit under      278.9 / 318.5 /     177.6 / 207.1 /
      their earliness, chains reordered                                  346.7               236.6
===== ================================================================== =================== ===================

What each trial showed:

- The tree builder ignores ``-delay_buffer_derate 0`` in this build (K1).
- Gates moved up the gate tree load the nets above them with long wires, and in K2 every pass moved
  them again until 92 gates hung on the gate tree's root net. The buffers that a move leaves
  driving nothing also stay as loads on their input net until they are removed. The stage now
  removes them and moves a gate at most twice, and only the few still late after one move take the
  second.
- Feeding each gate from the register tree (K5) loaded its upper nets, as T2 and T3 had, and made
  the registers below them late.
- Without the tree builder's balancing, the register tree is early against the gated branches
  (K4, K6, K9), and delaying it costs as much as the tree builder's padding.
- The latency itself came down only where its parts became faster or fewer. Clusters of 30
  registers within 25 um (K8) leave 259 leaf clusters in place of 635, so the H-tree above them has
  one level less. SLVT clock gates (K10) take about 10 ps off every gated branch, and with it off
  the padding that the tree builder gives the register tree.
- The first R4 clock-tree run had two gates 22.5 and 26.8 ps late, each delayed by two buffers
  where it had been 30 ps early. The delay count now rounds down (25 ps a buffer), and the latest
  arrival went from 363.7 to 346.7 ps.

SRAM clock pins now hang behind a BUFx12 of their own (9 cells), tapped from the register-tree
net whose arrival meets the mean register arrival less 50 ps and less the buffer. The lead is
limited by skew, since the SRAM clock pins are sinks of ``make clock-targets``: with the latest
register about 30 ps after the mean, a lead of 50 ps keeps the SRAMs inside the 80 ps window. K4
shows what a larger lead would give: at 100 ps the SRAM inputs' hold before repair rose from
-35.8 to +2.0 ps at FF (112 pins under the 15 ps margin, against 942), but the SRAM pins arrived
about 150 ps before the latest register. The SRAMs' setup and read paths had over 470 ps of slack
in R2 (``u_prior0.u_mem/wd_in[216]`` +506.1 ps, ``u_post1.u_mem/rd_out[7]`` to ``bank_data[135]``
+473.2 ps at SS), so the lead costs them nothing that matters.

Routed figures of R4 are in ``runs/routing.rst``, section 6.

6. Hold buffers by the endpoint they serve
==========================================

``flow/hold_classes.tcl`` sorts every hold endpoint by class (scan input launched below another
clock gate, below the same gate on another leaf net or on the same leaf net, scan input of a
chain's first flop, scan enable, SRAM data, address and enable, other register and clock-gate
inputs, output ports) and follows each hold buffer (``hold*``) forward, through buffers and
through the logic that it was placed ahead of, to the endpoints that it serves. A buffer whose
endpoints fall in more than one class counts as mixed. The mode follows from the pins: SI pins are
read only in shift, the other classes are functional. The clock-tree and global-route stages
write the table before and after hold repair (``reports/8_cts_hold.txt``,
``reports/9_groute_hold.txt``); ``scripts/hold_table.tcl`` writes it for any saved database.

R2, from its own databases: before repair from its clock-tree stage rerun with ``CTS_TRIAL=1``
(4 threads; the stage is the same as R2's), after repair from R2's ``9_groute.odb`` with the global
route made again. Worst hold slack in ps over modes func and shift of the flow's SDC; "under"
counts endpoints under the 15 ps margin; 14,215 hold buffers in all, 13,319 of them from the
clock-tree stage:

============================== ===== ========= ====================== ====================== =========
class                          mode  endpoints before: SS / FF, under after: SS / FF, under  buffers
============================== ===== ========= ====================== ====================== =========
scan, across gates             shift     4,059 -47.6 / -42.8, 3,372   26.9 / 11.0, 119           5,037
scan, one gate, across leaves  shift     5,693 0.0 / -13.0, 1,917     37.6 / 13.4, 27            1,732
scan, one gate, one leaf       shift     5,721 38.2 / 12.9, 49        40.2 / 14.8, 3                73
scan, from port                shift        16 -2.0 / -14.6, 9        56.0 / 15.8, 0                21
scan enable                    both     15,586 13.2 / -4.6, 15        99.8 / 36.6, 0                 3
SRAM data                      func      1,280 3.2 / -32.6, 922       74.5 / 10.0, 31            1,598
SRAM address                   func         68 10.8 / -25.9, 63       74.2 / 14.8, 1               168
SRAM enable                    func         18 -2.9 / -37.8, 18       91.2 / 17.4, 0                59
register, other                func     15,590 -8.6 / -19.6, 1,871    20.1 / 9.6, 131            2,384
port                           func        266 63.6 / 29.9, 0         61.7 / 27.1, 0                 0
mixed                          --            --                                                  3,140
============================== ===== ========= ====================== ====================== =========

Two thirds of R2's hold buffers served scan inputs, most of them where a chain crossed from one
clock gate's registers to another's: the chains were stitched by placement alone, so 4,059 of
15,489 scan hops crossed between gates and 5,693 between leaf nets. A further 1,825 served SRAM
inputs, whose 50 ps hold time at every corner met a clock that arrived only 20 ps before the mean.

R4 reorders each chain once the trees are built (``flow/restitch.tcl``): a chain keeps its flops,
and so its domain and length, but takes the flops of one clock gate one after another, those of
one leaf net together within them, in the stitching's west-down, east-up order by group centre
and nearest neighbour within a leaf. ``make scan-order`` (the floorplan and scan check on the final
database, with chains followed through buffers) fails when a gate's or a leaf net's flops stand in
two runs of a chain: it failed on R3's chains (``not grouped: gate u_lane[4].u_gate_evaluate``)
and passed on trial K10.

The hold margin of the flow (``HOLD_MARGIN_PS``, 15 ps on top of the SDC's 8 ps) was sized from
the change of each near-critical endpoint's hold slack (under 40 ps at global route) from global
route to extraction, with ``scripts/hold_table.tcl`` on the databases and SPEF of R1 and R2:

=========== ========== ======= ======= ======= ======= ==========================================
run, corner endpoints  worst   0.1%    1%      median  worst endpoint
=========== ========== ======= ======= ======= ======= ==========================================
R1, SS           1,751 -21.3   -20.5   -19.0   -0.5    ``u_regs.held_iter[1]_reg/D``
R1, FF          23,402 -18.4   -15.0   -8.1    -0.5    ``u_chain_data.tap_beat[61]_reg/SI``
R2, SS             103 -19.0   -19.0   -16.8   -4.2    ``u_regs.events[1]_reg/D``
R2, FF          23,650 -24.7   -9.9    -6.4    -0.5    ``u_lane[10].rival[7]_reg/SI``
=========== ========== ======= ======= ======= ======= ==========================================

At FF, where hold binds, all but 0.1% of the near-critical endpoints lost at most 15.0 ps, so the
margin stays at 15 ps, and the ECO stage's flavour swaps take the tail (seven swaps in R2). Scan
hops within one leaf net moved far less (at most 8.8 ps in R1 and 7.5 ps in R2, 1% at 3.1 and
2.7 ps), so the flow repairs them to 5 ps (``HOLD_MARGIN_LEAF_SCAN_PS``): in the repair's session
they are first excluded from the 15 ps repair, then repaired to 5 ps. The exclusion lives only in
the session; the stage's own reports and every later timing use the SDC unchanged.

R4 at its clock-tree stage (placement parasitics; the global-route figures follow in
``runs/routing.rst``, section 6):

============================== ===== ========= ====================== ====================== =========
class                          mode  endpoints before: SS / FF, under after: SS / FF, under  buffers
============================== ===== ========= ====================== ====================== =========
scan, across gates             shift       336 -41.5 / -50.6, 315     25.5 / 15.1, 0               375
scan, one gate, across leaves  shift     1,245 -0.7 / -14.9, 777      36.2 / 15.0, 0               268
scan, one gate, one leaf       shift    13,892 33.2 / 8.6, 3,623      37.0 / 12.5, 632 (a)           0
scan, from port                shift        16 -37.7 / -34.0, 16      36.3 / 15.5, 0                21
scan enable                    both     15,586 -4.0 / -10.0, 2        55.6 / 17.5, 0                 2
SRAM data                      func      1,280 16.2 / -30.9, 965      74.7 / 15.0, 0               939
SRAM address                   func         68 18.9 / -26.5, 65       70.1 / 15.0, 0               122
SRAM enable                    func         18 10.0 / -33.4, 18       76.8 / 15.2, 0                46
register, other                func     15,590 -39.2 / -36.2, 2,660   18.2 / 15.0, 0             3,109
port                           func        266 75.6 / 33.6, 0         98.1 / 48.1, 0                 0
mixed                          --            --                                                  1,026
============================== ===== ========= ====================== ====================== =========

(a) repaired to their own 5 ps margin. The clock-tree stage's hold buffers fell from 13,319 to
5,908 and its cell count after repair from 87,403 to 79,136. The scan classes took 664 buffers
against R2's 6,863. SRAM inputs still took 1,107: the lead that skew allows leaves them about 30
ps short at FF. Other register inputs took 3,109 against 2,384 (worst -36.2 ps at FF before
repair against -19.6 ps); the cause was not traced.
