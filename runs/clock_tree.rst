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
R2    stock tree, gates moved one buffer up or delayed, SRAMs 20 ps      302.4 / 333.3 /     196.3 / 214.2 /
      ahead                                                              377.5               241.6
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
mixed                          --           --                                                   3,140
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
mixed                          --           --                                                   1,026
============================== ===== ========= ====================== ====================== =========

(a) repaired to their own 5 ps margin. The clock-tree stage's hold buffers fell from 13,319 to
5,908 and its cell count after repair from 87,403 to 79,136. The scan classes took 664 buffers
against R2's 6,863. SRAM inputs still took 1,107: the lead that skew allows leaves them about 30
ps short at FF. Other register inputs took 3,109 against 2,384 (worst -36.2 ps at FF before
repair against -19.6 ps); the cause was not traced.

7. R9: hold buffers traced to their causes
==========================================

The released layout R9 has 6,536 hold buffers, 5,875 from the clock-tree stage and 661 from global
routing, all ``BUFx2_ASAP7_75t_R``. They take 476.5 um2 (3.8% of the 12,431.8 um2 of cells) and
0.689 mW, which is 0.8% of R9's 84.7 mW and 2.3% of the 30.6 mW outside the SRAMs (per-instance
power of R9's block sign-off run, workload activity, TT). This section traces them to their causes
as the input of power and area recovery. Nothing in the flow or the RTL was changed.

What was run, on copies of R9's databases, at 2 threads:

- The clock-tree stage on R9's ``7_dplace.odb`` with ``CTS_TRIAL=1``, which stops before timing
  repair (25 minutes). Its clock report and its hold table match R9's own (``reports/
  8_cts_clocks_tree.txt``, and the table "Before hold repair" of ``reports/8_cts_hold.txt``:
  "register, other" -39.2 ps at SS and -36.2 ps at FF with 2,034 endpoints under 15 ps, SRAM
  data -29.3 ps at FF with 801). This database is R9's tree as the hold repair found it.
- ``scripts/hold_paths.tcl`` on that database with placement parasitics. It takes the worst FF
  hold path of every endpoint of the classes "register, other" and "SRAM" under the 15 ps margin,
  and groups the endpoints by launching and capturing clock gate (SRAMs by macro and by the tree
  net that the macro's clock buffer taps). The script sets the environment as
  ``scripts/hold_table.tcl`` does (``HOLD_ODB``, ``HOLD_PARASITICS``, ``HOLD_CLASSES``,
  ``HOLD_REPORT``) and is run as ``openroad -threads 2 -exit scripts/hold_paths.tcl``.
- The same script on R9's ``final.odb`` with the views' SPEF and all buffers in place
  (``HOLD_BEFORE`` naming the dumps of the run above). It follows every hold buffer to the
  endpoints it serves, as ``flow/hold_classes.tcl`` does, and shares it equally among the groups
  of those endpoints that were under the margin before repair. The class table of
  ``flow/hold_classes.tcl`` counts a buffer that also reaches, for example, a scan input as mixed,
  so it shows only 1,120 buffers at the SRAMs; shared this way they are 1,961.
- The same script on ``final.odb`` with placement parasitics, with and without the hold buffers
  (``HOLD_REMOVE=1`` takes them out), for the change of each endpoint from placement to
  extraction and for the setup cost of the buffers.

7.1 Buffers by cause
--------------------

The hold buffers by cause are given in the following table. Endpoints and worst slack are those
before repair at FF (placement parasitics), the buffers those of the final database.

=================================================  =========  =========  ========  =========
cause                                              endpoints  worst FF   buffers   power
                                                   under 15   (ps)                 (mW)
=================================================  =========  =========  ========  =========
lane copies, list registers to evaluation capture  755        -12.8      1,274     0.030
lane copies, prefetch to active old list           798        -8.9       881       0.002
other lane and register copies                     259        -6.9       326       0.011
chain inputs to the first chain registers          220        -36.2      819       0.306
SRAM inputs, clock tapped from the gate tree       566        -30.7      1,482     0.236
(``u_prior1``, ``u_post2``, ``u_list``,
``u_sign0``, ``u_prior0``)
SRAM inputs, clock tapped from the register tree   298        -9.8       479       0.053
(``u_post3``, ``u_sign1``, ``u_post1``,
``u_post0``)
scan classes (section 6)                           --         --         802       0.040
no endpoint under the margin at the clock-tree     --         --         473       0.011
stage (444 of them added at global routing)
total                                                                    6,536     0.689
=================================================  =========  =========  ========  =========

All three causes come from one property of the clock. The stage builds two trees from the ``clk``
port: the register tree for the ungated registers (root ``delaybuf_18_clk``, H-tree of
``clkbuf_*_clk_regs``) and the gate tree for the 96 clock gates (root ``clkbuf_0_clk``), which
the tree builder balances against it. The two trees share only the port, so a path from one tree
to the other gets no reconvergence credit and carries the 5% derate of both insertion delays,
about 19 ps at FF. Each gate is balanced against the mean register arrival within -15 to +25 ps
(``GATE_EARLY_PS``, ``GATE_LATE_PS``), not against the registers it exchanges data with. A
register-to-register copy has 37 to 54 ps of data path at FF, against 8 ps of uncertainty, about
5 ps of hold time and the 15 ps margin, so these few picoseconds decide.

The arrivals of the largest groups, before repair, are split in the next table into nominal skew
and derate. Launch and capture are the early and late derated arrivals at the clock pins of the
launching and capturing registers, in ps at FF (means over the group). The nominal values divide
them by 0.95 and 1.05, and the nominal skew is the capture less the launch, positive when the
capturing register is later. The credit is the clock reconvergence pessimism removed.

=========================  ======  =======  =========  =======  =======  ======  ==========
group                      launch  capture  nominal    derate   credit   data    mean slack
                                            skew                                 (ps)
=========================  ======  =======  =========  =======  =======  ======  ==========
list to capture            179.5   214.1    +15.0      19.6     0.0      54.3    +6.7
prefetch to active         183.9   209.1    +5.6       19.6     9.1      36.9    +8.1
chain input to first       180.9   218.4    +17.6      19.9     0.0      16.4    -36.2 (a)
register (a)
``u_prior1`` inputs        176.4   194.7    -0.3       18.6     0.0      64.5    -11.8
(gate-tree tap)
``u_post1`` inputs         172.1   180.6    -9.2       17.7     13.5     60.5    +7.5
(register-tree tap)
=========================  ======  =======  =========  =======  =======  ======  ==========

(a) The example path of section 7.3, launched from the register that the port budget counts from.

7.2 Lane copies
---------------

A lane copies its listed entries from one phase's registers to the next (``runs/placement.rst``,
section 6). Two copies take 2,155 buffers. The ungated list registers load the evaluation capture
through the insertion select (two cells), and the prefetch copy loads the active old list through
one inverter. Before repair, the list registers' leaf arrives 15.0 ps before the capture gate's
registers, nominally, and the copy crosses from the register tree to the gate tree, so it gets no
credit for the 19.6 ps of derate. The prefetch and active gates share the gate tree down to
``clkbuf_1_*_0_clk`` (9.1 ps credit), and in the worst path the active gate sits behind one delay
buffer more than the prefetch gate. The repaired path of the worst list copy (R9's final database,
extracted, FF)::

    170.5 ^ u_lane[14].list_hard[0]_reg/CLK (SDFHx1_ASAP7_75t_L)
    203.0 ^ u_lane[14].list_hard[0]_reg/QN (SDFHx1_ASAP7_75t_L)
    216.6 ^ hold12984/Y (BUFx2_ASAP7_75t_R)
    229.1 ^ hold8228/Y (BUFx2_ASAP7_75t_R)
    235.7 v _107650_/Y (AOI21x1_ASAP7_75t_L)
    248.0 v hold8229/Y (BUFx2_ASAP7_75t_R)
    ...
    163.3 ^ u_lane[14].u_gate_capture.u_icg/GCLK (ICGx1_ASAP7_75t_SL)
    204.5 ^ u_lane[14].capture_hard[0]_reg/CLK (SDFHx1_ASAP7_75t_L)
      0.0       clock reconvergence pessimism
     30.4   slack (MET)

Most of these endpoints fail only the flow's margin. Of the 755 list copies, 100 are under 0 ps
and 256 under 5 ps before repair; of the 798 prefetch copies, 63 and 170. From placement to
extraction, with the buffers in place, the list copies lost at most 6.8 ps at FF (median a gain of
4.8 ps) and the prefetch copies at most 10.8 ps, against the 15 ps the margin allows for every
class (section 6). Note that two of the three buffers above sit on the list register's output,
which also feeds the list insertion: 1,396 hold buffers serve a list register input, so they lie
on the known-risk loop. With placement parasitics, the worst setup at SS at the capture pins is
65.9 ps with the buffers and 68.1 ps without, and 80.2 ps either way at the ungated lane registers
that the buffers serve (mostly the list registers), so they cost the loop about 2 ps today. With
the extracted parasitics the same figures are 33.0 and 52.8 ps.

7.3 Chain inputs
----------------

The chain inputs take 819 buffers, 3.7 for each of their 220 endpoints, because their hold is the
worst of the block (-36.2 ps at FF before repair, the figure that section 6 could not trace). The
SDC gives the chain inputs a minimum input delay of 0 from the register nearest the mean clock
arrival, which here is a register on the gate tree. The first chain registers sit on the register
tree, so the path gets no credit, and on a late leaf. Before repair::

    180.9 ^ u_lane[2].result_location[2]_reg/CLK (SDFHx1_ASAP7_75t_L)
    180.9 v input external delay
    185.4 v data_in_data[45] (in)
    197.2 v input6432/Y (BUFx2_ASAP7_75t_L)
    ...
    211.9 ^ clkbuf_leaf_75_clk_regs/Y (BUFx12_ASAP7_75t_SL)
    218.4 ^ u_chain_data.tap_beat[45]_reg/CLK (SDFHx1_ASAP7_75t_L)
      0.0   clock reconvergence pessimism
      7.1   library hold time
    -36.2   slack (VIOLATED)

A minimum input delay of 0 assumes that the west neighbour's chain-output register launches at
the mean arrival with no clock-to-output delay and no wire. The chain toggles on every beat, so
these buffers draw 0.306 mW, almost half of the hold buffers' power.

7.4 SRAM inputs
---------------

The stage hangs each SRAM's clock buffer on the tree net whose arrival lies nearest the mean
register arrival less 50 ps and less the buffer, within 60 um. Five of the nine nets it found are
on the gate tree, so the SRAM and the registers that drive its inputs (bank write data and
address, the prior, sign and list buffers' write registers) share nothing but the port. The lead
is also set against the mean of all registers, while the registers that drive the SRAMs sit on
early leaves, about 8 to 20 ps before the mean at FF. So the SRAM clock pins arrive between 0.9 ps
after and 11.8 ps before their own input registers, nominally, against 50 ps of hold time. The
worst path before repair::

    171.7 ^ prior_wdata[147]_reg/CLK (SDFHx1_ASAP7_75t_L)
    224.1 v u_prior1.u_mem/wd_in[147] (fakeram7_64x256)
    ...
    167.5 ^ clkdelay_gate_24/Y (BUFx4_ASAP7_75t_L)
    190.1 ^ clkbuf_sram_6/Y (BUFx12_ASAP7_75t_SL)
    195.4 ^ u_prior1.u_mem/clk (fakeram7_64x256)
      0.0   clock reconvergence pessimism
     50.0   library hold time
    -29.2   slack (VIOLATED)

The four register-tree taps get 11 to 17 ps of credit, and their inputs need 479 buffers against
1,482 at the five gate-tree taps. ``u_prior1`` alone takes 686 buffers for its 258 inputs. Note
that the stage's comment and the specification (section 10.4) put the SRAM clocks on the register
tree, the specification 20 ps ahead of the mean, while the stage takes its candidates from every
net below the clock port and leads by 50 ps. The specification now describes the stage.

7.5 Changes for power and area recovery
---------------------------------------

The changes that would remove the buffers are given in the following table. The savings are
estimates: each group's buffers are scaled by the hold shortfall that remains (the sum over its
endpoints of the margin less the slack before repair), and area and power by the buffers' own
figures above. None was run.

=========================  ===============================  ==========  ===============================
cause                      change                           saves       risk
                                                            (estimate)
=========================  ===============================  ==========  ===============================
lane copies                repair each class to a margin    about       a class whose extraction moves
                           sized from its own placement-    1,350       more than measured here misses
                           to-extraction change, as the     buffers,    hold at sign-off, and the ECO
                           leaf scan hops are: 11 ps for    100 um2,    stage's swaps take only a few;
                           prefetch copies, 7 ps for list   0.02 mW     the change must be measured on
                           copies (shortfall 51% and 28%                another layout before it is
                           of today's)                                  trusted
lane copies                balance each gate against the    about       moving or delaying gates loads
                           registers that load it (capture  1,750       the nets above them (sections
                           no later than the list leaf,     buffers,    2, 4 and 5); the insertion
                           active no later than prefetch)   130 um2,    delay (319.2 ps of 350 at SS)
                           rather than the block mean,      0.03 mW     and skew (68.2 of 80 ps at SS)
                           which removes the nominal skew               must hold
                           (shortfall 37% and 5% of
                           today's)
chain inputs               budget the minimum input delay   about 580   the neighbour must guarantee
                           from the neighbour's chain-      buffers,    it: the chain outputs get the
                           output register, 30 ps at FF,    42 um2,     same figure as a minimum output
                           with a written reason (R9's      0.22 mW     delay, and the seam's hold in
                           outputs meet a minimum output                the flat pair timing (+46.5 ps
                           delay of 0 with 46.7 ps to                   worst at FF in R9) falls by
                           spare at FF)                                 about that much
SRAM inputs                tap every SRAM clock from the    about       setup into those registers
                           register tree, and put the       1,950       (worst 117.0 ps at SS, the
                           registers that drive its inputs  buffers,    prior buffer's write data);
                           on leaves about 30 ps later at   140 um2,    they must not become the
                           FF, so that the SRAM leads its   0.29 mW     latest sinks (insertion delay);
                           own input registers                          moving the SRAM pins earlier
                                                                        instead would break the skew
                                                                        limit, since they are already
                                                                        the earliest sinks
every cause                allow the kit's hold cells       up to two   weak outputs (slew at SS), and
                           (``HB2xp67`` to ``HB4xp67``,     thirds of   the known-risk loop if placed
                           excluded today with every        the cells   on it; the flow's don't-use
                           ``*xp*`` cell) in hold repair:   left and    list must allow them in hold
                           ``HB4xp67_ASAP7_75t_R`` gives    half their  repair only
                           about 39.5 ps at FF for 0.102    area where
                           um2, ``BUFx2_ASAP7_75t_R``       a path
                           about 13 ps for 0.073 um2        needs
                                                            30 ps or
                                                            more
=========================  ===============================  ==========  ===============================

For the SRAMs, a shift of 20 ps at FF leaves 412 of the 864 endpoints under the margin and 30 ps
leaves 181, all at gate-tree taps; with register-tree taps as well (11 ps of credit or more), 20
would remain. The setup figures are from the final database with the views' SPEF in the flow's
mode: the capturing SRAM pins have at least 472 ps and the registers that drive them at least
117.0 ps at SS. The chain inputs' shortfall falls to 29% with 30 ps of budget. The first change of
each cause would leave about 2,650 of today's 6,536 buffers, the 802 scan buffers and the 473
without a cause included, which is about 3,900 cells, 280 um2 and 0.5 mW fewer. Hold cells could
then replace part of what is left.

Not run: any of these changes, and corners other than SS and FF. The groups were formed at the
clock-tree stage with placement parasitics, so a buffer that global routing added for an endpoint
that met the margin there counts as "no endpoint under the margin". Of those 473, 444 are not in
R9's ``8_cts.odb`` (compared by instance name), so they were added at global routing, and the
other 217 buffers of global routing are counted in the groups. The placement-to-extraction changes are from one layout (R9) and
its own buffers, and the savings scale each group's buffers by its remaining shortfall rather
than repairing it. ``scripts/hold_table.tcl`` reads the constraints before the parasitics, so the
port budgets count from a register chosen without them; a first version of ``hold_paths.tcl``
that did the same read -27.8 ps at SS for "register, other" against the stage's -39.2 ps on the
same database. ``hold_table.tcl`` was not changed or rerun here.
