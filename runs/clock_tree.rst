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
