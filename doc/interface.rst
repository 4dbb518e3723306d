======================
gldpc_dec Interface
======================

1. Overview
===========

An instance of ``gldpc_dec`` takes codewords of channel LLRs from a west-to-east LLR chain and
returns decoded words on a west-to-east data chain. Every beat carries a tag with its flash channel.
An instance takes the LLR beats of the four channels whose upper two bits equal its ``instance_id``
and passes every other beat on unchanged. It decodes one codeword at a time. An AXI4-Lite slave in
the ``axi_clk`` domain sets the iteration cap and reports status. ``gldpc_pair`` joins two copies at
the seam (section 9). Clock periods, reset lengths and port budgets are given in *gldpc_dec
Specification*, sections 9 and 11.

2. Ports of gldpc_dec
=====================

The ports are given in this table. Chain ports are timed on ``clk``, AXI4-Lite and status ports on
``axi_clk``.

==========================  =====  =====  =========  =================================================
port                        dir    width  clock      function
==========================  =====  =====  =========  =================================================
``clk``                     in     1                 core clock
``axi_clk``                 in     1                 AXI clock, ``clk`` divided by 2, edges aligned
``rst_n``                   in     1                 core reset, active low, asynchronous
``axi_rst_n``               in     1                 AXI reset, active low, asynchronous
``instance_id``             in     2      clk        instance number, static, tied by the integrator
``llr_in_valid``            in     1      clk        LLR beat valid
``llr_in_tag``              in     6      clk        LLR beat tag (section 3.1)
``llr_in_data``             in     128    clk        LLR beat data
``llr_out_valid``           out    1      clk        LLR beat valid, to the east partner
``llr_out_tag``             out    6      clk        LLR beat tag
``llr_out_data``            out    128    clk        LLR beat data
``data_in_valid``           in     1      clk        result beat valid, from the west partner
``data_in_tag``             in     7      clk        result beat tag (section 3.1)
``data_in_data``            in     64     clk        result beat data
``data_out_valid``          out    1      clk        result beat valid
``data_out_tag``            out    7      clk        result beat tag
``data_out_data``           out    64     clk        result beat data
``s_axil_awvalid``          in     1      axi_clk    write address valid
``s_axil_awready``          out    1      axi_clk    write address ready
``s_axil_awaddr``           in     12     axi_clk    write byte address
``s_axil_wvalid``           in     1      axi_clk    write data valid
``s_axil_wready``           out    1      axi_clk    write data ready
``s_axil_wdata``            in     32     axi_clk    write data
``s_axil_wstrb``            in     4      axi_clk    write byte strobes
``s_axil_bvalid``           out    1      axi_clk    write response valid
``s_axil_bready``           in     1      axi_clk    write response ready
``s_axil_bresp``            out    2      axi_clk    write response, always OKAY
``s_axil_arvalid``          in     1      axi_clk    read address valid
``s_axil_arready``          out    1      axi_clk    read address ready
``s_axil_araddr``           in     12     axi_clk    read byte address
``s_axil_rvalid``           out    1      axi_clk    read data valid
``s_axil_rready``           in     1      axi_clk    read data ready
``s_axil_rdata``            out    32     axi_clk    read data
``s_axil_rresp``            out    2      axi_clk    read response, always OKAY
``status_irq``              out    1      axi_clk    interrupt, registered
``status_busy``             out    1      axi_clk    instance busy, registered (section 5)
``scan_en``                 in     1                 scan enable, 0 in func mode
``test_mode``               in     1                 test mode, 0 in func mode
``scan_in``                 in     16                scan chain inputs
``scan_out``                out    16                scan chain outputs, 0 before scan insertion
==========================  =====  =====  =========  =================================================

When a valid is 0, the tag and data beside it carry no meaning and are not reset.

3. Chains
=========

3.1 Beat formats
----------------

The tag fields are given in this table.

=========  ==========  ===========  ============  ============
chain      bit 6       bit 5        bit 4         bits 3:0
=========  ==========  ===========  ============  ============
LLR                    last         first         channel
data       fail        last         first         channel
=========  ==========  ===========  ============  ============

A codeword is 512 LLR beats of one channel, with the first mark on beat 0 and the last mark on beat
511. In beat n, ``data[4j+3:4j]`` is the 4-bit two's complement LLR of bit 32n + j, for j = 0 to
31. Beat n thus carries columns 2n (bits 63:0) and 2n + 1 (bits 127:64). A positive LLR means bit 0.

A decoded word is 256 result beats. In beat k, ``data[j]`` is decoded bit 64k + j. The tag holds
the codeword's channel, the first mark on beat 0, the last mark on beat 255, and the fail mark on
every beat when decoding failed or the codeword was not decoded. The data of a codeword that was not
decoded is 0.

3.2 Pass-through
----------------

Each chain has three register stages. A beat sampled at the west port in cycle c is at the east port
in cycle c + 3, unless the instance takes it. On the LLR chain the instance takes every beat with
``channel[3:2]`` equal to ``instance_id``, whether it accepts or drops the beat, so such a beat
never appears at ``llr_out``. On the data chain nothing is taken. The instance loads a result beat
into the last stage only in a cycle in which no beat from the west occupies that slot, so beats
from the west are never delayed and a result beat waits for an empty slot.

3.3 Codeword acceptance
-----------------------

The outcome of every beat that the instance takes is given in this table, by the state of the
instance. Events are the EVENTS bits of section 4.

=================  ======================================================  ==========================================  ==========
state              beat                                                    outcome                                     event
=================  ======================================================  ==========================================  ==========
idle               first mark                                              starts a codeword as beat 0, latches        none
                                                                           the channel and CONTROL.iter_max
idle               no first mark                                           dropped, the instance stays idle            malformed
loading            latched channel, no first mark                          accepted as the next beat                   none
loading            other channel, or a first mark with or without the      dropped, loading goes on                    overrun
                   last mark
loading            accepted beat 511 with the last mark                    codeword complete, decoding starts          none
loading            last mark on accepted beat n < 511 (also beat 0 when    codeword ends undecoded                     malformed
                   it carries both marks), or beat 511 without it
decoding or        any                                                     dropped                                     overrun
unloading
=================  ======================================================  ==========================================  ==========

A gap of 1,024 consecutive ``clk`` cycles without an accepted beat while loading ends the codeword
undecoded with the timeout event. A beat sampled at ``llr_in`` after a gap of 1,023 empty cycles is
still accepted. Dropped beats do not restart the count.

A codeword that ends undecoded is unloaded at once as 256 result beats of zeros with the fail mark.
With the data chain free, the first result beat is loaded 167 cycles plus the iteration spans of
*gldpc_dec Specification*, section 3.2, after the edge that samples beat 511, also after a final
check iteration, and 8 cycles after the edge that ends an undecoded codeword. A result beat is then
loaded into every empty slot.
Every codeword ends when its last result beat is loaded into the data chain, and the instance is
then idle again. A first beat sampled at ``llr_in`` at the end of the cycle in which that last result
beat is at ``data_out``, or later, starts the next codeword. A beat for the instance sampled earlier
is dropped with the overrun event.

4. Registers
============

The register file lies in the ``axi_clk`` domain. Registers sit at word-aligned byte addresses, and
address bits 1:0 are ignored, so each register answers at all four byte addresses of its word. The
registers are given in this table.

======  ==========  ======  =========================================================  ===============
offset  name        access  fields                                                     reset value
======  ==========  ======  =========================================================  ===============
0x000   ID          RO      [31:0] 0x474C_4450                                          0x474C_4450
0x004   CONTROL     RW      [5:0] iter_max (byte 0), [8] irq_enable (byte 1)           iter_max 16,
                                                                                       irq_enable 0
0x008   STATUS      RO      [0] busy, equal to ``status_busy``, [1] result_valid, set  busy 1,
                            when a codeword ends and cleared only by an AXI reset      result_valid 0
0x00C   EVENTS      RW1C    [0] done, [1] overrun, [2] malformed, [3] timeout,         0
                            [4] failed, a bit clears when 1 is written to it with
                            ``wstrb[0]`` = 1
0x010   COUNT       RO      [15:0] codewords ended, [31:16] codewords decoded with     0
                            success, both wrapping
0x014   RESULT      RO      last codeword: [5:0] iterations run, [8] success,          0
                            [9] undecoded, [19:16] channel
0x018   PERF_ITER   RO      [11:0] longest iteration of the last codeword, in ``clk``  0
                            cycles
0x01C   PERF_TURN   RO      [5:0] longest turnaround of the last codeword, in ``clk``  0
                            cycles, [31:16] stall cycles of the last codeword
======  ==========  ======  =========================================================  ===============

Unlisted bits read 0. Other addresses read 0 and ignore writes. A write to a read-only register is
ignored. Every response is OKAY. ``wstrb`` is honoured per byte, so a CONTROL write changes
iter_max only with ``wstrb[0]`` and irq_enable only with ``wstrb[1]``.

An iteration of PERF_ITER runs from its layer 0 first read to the next iteration's layer 0 first
read, and the last iteration of a codeword runs to one cycle after its layer 15 last read. PERF_ITER
holds the longest of all iterations run, so a codeword that stops after one iteration reports 2,107. The
turnaround of PERF_TURN runs from the read cycle of a layer's position 127 to the write cycle of its
position 0. The stall cycles sum the hazard and bank stalls of every iteration run, check iterations
included (*gldpc_dec Specification*, section 3).

A codeword ends when its last result beat is loaded into the data chain. This holds for a codeword
decoded with success, one stopped at the cap, and one that ended undecoded. The core then sends a
done event, and the ``axi_clk`` edge that samples it sets EVENTS.done and STATUS.result_valid, steps
COUNT and loads RESULT, PERF_ITER and PERF_TURN, all together. That edge is the first ``axi_clk``
edge at least two ``clk`` edges after the last result beat was loaded. RESULT and PERF are copies
held in the register file, which a core reset does not change and an AXI reset clears to 0.
With ``test_mode`` at 1 their clock gate is open, so they load the core's result registers at every
``axi_clk`` edge out of AXI reset. A core reset then clears them as well, and after a reset of both
domains they read 0 while no codeword has been sent. Test mode serves scan test, and a codeword
decoded in it has no defined decoded word, success bit, iteration count or PERF values (*gldpc_dec
Specification*, section 9.4).

Every codeword that ends raises done and steps COUNT[15:0]. A success also steps COUNT[31:16], and
only a codeword that reaches the cap without success raises failed, with done. A codeword that ended
undecoded reports success 0, undecoded 1 and 0 iterations, and its PERF_ITER and PERF_TURN read 0.
The overrun, malformed and timeout events only set sticky bits, so two of one kind closer than two
``clk`` cycles merge into one. Each is set at the first ``axi_clk`` edge at least three ``clk``
edges after the edge that samples its beat, or for timeout the 1,024th edge after the last accepted
beat.

``status_irq`` is a register that equals irq_enable AND EVENTS.done. It changes at the same
``axi_clk`` edge as the EVENTS or CONTROL bit that it follows.

4.1 AXI4-Lite transfers
-----------------------

Each ready and valid output is its handshake register, gated off while the synchronized
``axi_clk`` reset is active (section 6), so in func mode no output follows an input within a cycle.
In the first cycle of a reset the outputs drop before the registers behind them clear, so no
transfer is taken in reset. With ``test_mode`` at 1 the reset comes straight from ``axi_rst_n``,
which then gates the five outputs within the cycle. A write takes the address and the data
together. ``s_axil_awready`` and ``s_axil_wready`` are 1 together, for one
cycle, after an ``axi_clk`` edge at which ``s_axil_awvalid`` and ``s_axil_wvalid`` are both 1 and
no write response is pending or the pending one completes. The write handshake takes place at the
next edge, and the register changes at that edge. ``s_axil_bvalid`` is 1 from that edge until
``s_axil_bready`` is seen. A write address or write data alone is never accepted.

A read works the same way. ``s_axil_arready`` is 1 for one cycle after an edge at which
``s_axil_arvalid`` is 1 and no read response is pending or the pending one completes. The read data
is taken at the handshake edge, from the values held before any write of that edge, and
``s_axil_rvalid`` is 1 from that edge until ``s_axil_rready`` is seen. One read is open at a time.

A request first sampled at edge n, with no response pending, therefore completes its handshake at
edge n + 1, and its response is valid from edge n + 1. With ``s_axil_bready`` and ``s_axil_rready``
held at 1, the slave takes one write and one read every two ``axi_clk`` cycles. A master keeps each
valid at 1 until its handshake, as AXI4-Lite requires, and must accept any response latency.

5. Busy status
==============

The core keeps a busy level that is 1 while the core is in reset, loading, decoding or unloading.
``status_busy`` is an ``axi_clk`` register that samples this level at every ``axi_clk`` edge. Its
timing at the ports is given in this table.

=====================================  ===============================================================
event                                  ``status_busy``
=====================================  ===============================================================
first beat of a codeword sampled at    1 from the third ``axi_clk`` edge after that ``clk`` edge at
``llr_in`` at a ``clk`` edge           the latest
last result beat loaded into the       1 at least until the beat has been at ``data_out`` for one
data chain at a ``clk`` edge           ``clk`` cycle, 0 from the third ``axi_clk`` edge after that
                                       ``clk`` edge at the latest, unless a new codeword has started
``rst_n`` falls                        1 from the third ``axi_clk`` edge after the fall at the latest
``rst_n`` rises                        0 from the third ``axi_clk`` edge after the core's reset ends
                                       at the latest
AXI reset                              1 while the AXI domain is in reset, then the core's level
                                       from the edge at which the AXI reset ends
=====================================  ===============================================================

``status_busy`` rises only after the first beat has reached the instance, so it cannot alone keep a
second codeword away. The controller reserves instances as section 8 requires.

6. Resets at the ports
======================

Each reset port is sampled by a two-flop synchronizer in its own domain. With the port changing
outside the setup window of the next rising edge of its clock (edge 1), the domain acts as follows.
A change inside that window can move every step by one cycle.

- After the port falls, the domain works as usual at edges 1 and 2 and is in reset from edge 3 on.
  Every chain beat still in the instance at edge 3 is lost. In the AXI domain the ready and
  response outputs fall in the cycle before edge 3, as soon as the synchronized reset is asserted
  after edge 2. A request first sampled at edge 2 therefore gets no ready, and no handshake falls on
  edge 3. A response not taken by edge 2 is withdrawn in that cycle and never completes, like every
  transfer open at the reset. ``status_irq`` and ``status_busy`` take their reset levels at edge 3.
- After the port rises, the domain is still in reset at edge 2, and edge 3 is its first edge out
  of reset, the edge at which the reset ends. A chain beat sampled at edge 3 is taken or passed on. An AXI request that is valid at
  edge 3 gets its ready in the following cycle and completes its handshake at edge 4. The AXI ready
  outputs thus stay 0 for three ``axi_clk`` cycles after ``axi_rst_n`` rises, or four when the rise
  falls inside the setup window.

No port accepts a transfer while the logic behind it is in reset. The effect of each reset on the
other ports is given in this table.

=======================  =======================================  ========================================
port group               core reset alone                         AXI reset alone
=======================  =======================================  ========================================
LLR and data chains      nothing taken or passed on, every beat   unaffected
                         in flight lost, ``*_out_valid`` 0
AXI4-Lite                unaffected, STATUS.busy reads 1          ready and response valids 0, a transfer
                                                                  open at the reset gets no response
``status_busy``          1 (section 5)                            1
``status_irq``           unaffected                               0
registers                values, counters, sticky bits, RESULT    reset values, RESULT and PERF read 0
                         and PERF kept, no event of the aborted
                         codeword
=======================  =======================================  ========================================

The table holds in func mode. With ``test_mode`` at 1 a core reset also clears RESULT, PERF_ITER
and PERF_TURN (section 4).

7. Requests that meet
=====================

The outcome wherever two requests can meet on one address or resource is given in this table.

==================================================  ==================================================================
case                                                outcome
==================================================  ==================================================================
LLR beat for a busy instance                        taken off the chain and dropped with overrun (section 3.3), the
                                                    current codeword is not affected
malformed codeword                                  ends undecoded or is dropped as in section 3.3
gap in a codeword                                   timeout as in section 3.3
LLR beats of different instances                    interleave freely, each instance sees only its own
result beats of two instances on the data chain     the western instance's beats pass first, the order between
                                                    codewords is free, the beats of one codeword keep their order
AXI read and write accepted in one cycle            the read returns the value before the write, a read accepted
                                                    later returns the written value
EVENTS write of 1 and an event on the same bit      the bit stays 1, the event wins
at one ``axi_clk`` edge
CONTROL write and a first beat                      the codeword uses the iter_max value held in the ``clk`` cycle
                                                    after its first beat is sampled at ``llr_in``, a write that lands
                                                    at the end of that cycle or later does not affect it
first beat of a new codeword and the last result    the new codeword starts when its first beat is sampled at the end
beat of the previous one                            of the cycle in which the last result beat is at ``data_out``, or
                                                    later, and is dropped with overrun when sampled earlier
read of RESULT, PERF or COUNT as a codeword ends    all fields come from the same codeword, either the previous one
                                                    or the new one, RESULT, PERF, COUNT and EVENTS.done change at
                                                    the same ``axi_clk`` edge
core event during an AXI reset                      lost, with no sticky bit, counter step or RESULT and PERF update,
                                                    an event sampled at or after the edge at which the AXI reset ends
                                                    is recorded
core event cut short by a core reset                recorded once or not at all
AXI access during a core reset                      completes normally
chain beat during a core reset                      lost (section 6)
AXI access during an AXI reset                      not accepted, a request first sampled at edge 2 after the fall
                                                    gets no ready (section 6)
first cycle after either reset                      a chain beat sampled there is taken or passed on, an AXI request
                                                    sampled there completes its handshake at the next edge
                                                    (section 6)
==================================================  ==================================================================

8. Controller rules
===================

The controller that drives the LLR chain must keep these rules.

- A codeword of channel ch goes to the instance numbered ch[3:2], as 512 beats of channel ch with the
  first mark on beat 0 and the last on beat 511.
- The controller reserves an instance from the first beat that it sends until the last result beat
  of that codeword comes back on the data chain, or until a core reset of any copy that the
  codeword's beats pass. It starts a codeword only for an instance that is not reserved and whose
  ``status_busy`` is 0.
- After its own reset, or an AXI reset of the instance, the controller reserves nothing and waits
  for ``status_busy`` at 0. ``status_busy`` reads 1 until the AXI reset has ended.
- Accepted beats of one codeword stay closer than the gap limit of section 3.3.
- A codeword whose 256 result beats do not all come back, because of a core reset, is discarded.

9. gldpc_pair
=============

``gldpc_pair`` holds ``u_dec0`` at the west and ``u_dec1`` abutted to its east, with
``instance_id`` tied to 0 and 1. Each chain output of ``u_dec0`` drives the matching input of
``u_dec1`` directly. Beats of channels 0 to 3 are taken by ``u_dec0`` and of channels 4 to 7 by
``u_dec1``. Beats of channels 8 to 15 pass both copies in 6 cycles. The ports are given in this
table.

=================================================  ========================================================
port                                               connection
=================================================  ========================================================
``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``     both copies
``llr_in_*``, ``data_in_*``                        ``u_dec0``
``llr_out_*``, ``data_out_*``                      ``u_dec1``
``s0_axil_*``, ``status0_irq``, ``status0_busy``   the AXI4-Lite and status ports of ``u_dec0``
``s1_axil_*``, ``status1_irq``, ``status1_busy``   the AXI4-Lite and status ports of ``u_dec1``
``scan_en``, ``test_mode``                         both copies
``scan_in[15:0]``                                  ``scan_in`` of ``u_dec0``
``scan_out[15:0]``                                 ``scan_out`` of ``u_dec1``, whose ``scan_in`` is the
                                                   ``scan_out`` of ``u_dec0``
=================================================  ========================================================

Every port keeps the width, direction and clock of its counterpart in section 2. ``gldpc_pair`` has
no registers of its own. Each of ``s0_axil_*`` and ``s1_axil_*`` reaches the register map of
section 4 in its own copy.

Both copies share ``rst_n`` and ``axi_rst_n``. A core reset at the pair resets both cores, and an
AXI reset resets the register files of both copies while both cores keep decoding. The pair has no
AXI reset of one copy alone. Each copy's own reset behaviour is that of section 6.
