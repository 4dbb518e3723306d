==========================
gldpc_dec Design Review
==========================

1. Findings
===========

The design was reviewed twice before its RTL, each time by working concrete cases through it and
recomputing its budgets. Rows 1 to 13 come from the review of the first plan and rows 14 to 19 from
the review of the revised design. Each row gives the failing case, its severity, the fix or the
reason for none, and the run that covers it. Sections cited are those of *gldpc_dec Specification*
(Spec) and *gldpc_dec Interface* (Interface). Bench runs are those of the ``gldpc_dec`` testbench
unless named otherwise. None of the covering runs exists yet, so every one is marked planned.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The write-back of layer L lasts until 156 cycles after its last read, while layer L+2 starts
       reading 129 cycles after it. A column written late in L and read early in L+2 is read before
       it is written, and a check against L+1 alone misses it.
     - serious
     - Each read is compared with the write-backs of both earlier layers in flight (Spec 2.3, 3.1).
     - Schedule simulation, stalls and forwards against the layer two back. Bench
       ``+test=workload``, bit exact against the model. Planned.
   * - 2
     - With banks unrelated to the processing order, one read in four meets a write in its bank.
       That gives about 512 stalls and 2,560 cycles an iteration.
     - serious
     - The bank of position q is q mod 4 in every layer, and the order keeps stalls at or below 64
       an iteration (Spec 2.3, 11.3).
     - Schedule simulation. ``FIGURE iteration_cycles`` of ``+test=workload``. Planned.
   * - 3
     - The instance number held in an AXI register returns to one value on an AXI reset, and a
       first beat that the instance never takes cannot set it. Channels 4 to 15 then pass every
       copy undecoded.
     - serious
     - Static pins ``instance_id``, tied by the integrator (Interface 2).
     - ``gldpc_pair`` bench ``+test=resets``, both copies decoding their own channels across an
       AXI reset. Planned.
   * - 4
     - A busy flag rebuilt from events stays 1 after a core reset in mid-decode, and shows 0 while
       the core is still busy after an AXI reset.
     - serious
     - ``status_busy`` samples a core-domain busy level every ``axi_clk`` cycle (Interface 5).
     - ``+test=resets``, each reset alone in mid-decode, with an access in the first cycle after
       it. Planned.
   * - 5
     - LLR beats for a busy instance are written into the banks that it is decoding, corrupting the
       codeword and colliding on single-port banks.
     - serious
     - A codeword starts only on a first mark while idle, and other beats are dropped with the
       overrun event (Interface 3.3).
     - ``+test=chain``, a second codeword in mid-decode, the first result still matching the model.
       Planned.
   * - 6
     - A codeword with an early or missing last mark decodes the previous codeword's posteriors and
       returns them under the new channel.
     - serious
     - Exactly 512 beats are accepted, anything else ends undecoded with fail-marked zero results
       (Interface 3.3).
     - ``+test=malformed``, short codeword, missing last mark, missing first mark. Planned.
   * - 7
     - A gated register with a synchronous reset gets no clock edge in reset and stays random or
       unknown.
     - serious
     - Every clock gate passes the clock while its domain is in reset (Spec 9.2, 9.4).
     - Four-state reset simulation (Icarus). Gate-level bench runs from random starts. Planned.
   * - 8
     - A bit located outside the list has no magnitude in the lane, so RTL and model cannot agree on
       its metric.
     - moderate
     - It counts at the largest listed magnitude (Spec 4.2).
     - Model test of an unlisted located bit. ``+test=workload``. Planned.
   * - 9
     - The kit's SRAM models OR a write into the old word, and one has no body, so no simulation
       through them is bit exact.
     - moderate
     - Own overwriting models of the three macro types (Spec 7).
     - Every bench run on RTL and on netlists, whose posterior words are overwritten twice an
       iteration. Planned.
   * - 10
     - The span of the iteration figure was undefined, and the codeword time left out the drain of
       the last write-back.
     - moderate
     - An iteration runs from one layer 0 first read to the next, and the codeword time includes
       the drain (Spec 8, Interface 4).
     - ``FIGURE iteration_cycles`` of ``+test=workload``. Planned.
   * - 11
     - Counting 48,400 cells at 0.114 um2 leaves out the larger scan flops, so the outline started
       at 58% utilization, not 54%.
     - moderate
     - Cells taken at about 0.14 um2, sized again after the first synthesis (Spec 10.1).
     - Floorplan check script, utilization of the first floorplan. Planned.
   * - 12
     - The placed count left out about 10,000 hold, shift and clock-tree buffers, so LIST_SIZE = 6
       lands near 58,000 placed cells.
     - moderate
     - Buffers added to the estimate, and LIST_SIZE set on the placed count (Spec 11.4).
     - Run record of the trial synthesis and placement. Planned.
   * - 13
     - The 1,042 pins of the prior stack and the 267 of ``u_post0`` share one channel of 642 to 963
       vertical tracks.
     - moderate
     - The prior stack gets its own channel of about 22 um, and the banks pair across 12 um
       channels (Spec 10.2).
     - Run record with the global-route congestion of the first placed floorplan. Planned.
   * - 14
     - The extrinsic counted the bit's own prior twice. With a zero syndrome and positions 1, 2, 4
       and 7 at magnitudes 1, 1, 1 and 12, bit 7 got extrinsic 11 and posterior 23 instead of 2
       and 14.
     - serious
     - The own prior is removed, and the sign may oppose the decision (Spec 4.3).
     - Model test of that example. ``+test=workload``, bit exact. Planned.
   * - 15
     - Stopping on the lanes' prior syndromes can deliver a non-codeword, because later layers flip
       bits that an earlier layer has checked.
     - serious
     - Success needs a clean check iteration with writes off (Spec 5). Tracking sign changes
       instead would need a history of every bit, for which the prior buffer has no room.
     - Model test that every success satisfies all 256 subcodes. ``+test=workload``, RESULT and
       decoded words against the model. Planned.
   * - 16
     - An asynchronous reset assertion changes the core reset net inside the setup window of
       control flops, and ``status_busy`` at the AXI side.
     - serious
     - Both edges pass a plain two-flop synchronizer, and the minimum lengths include it
       (Spec 9.2).
     - ``+test=resets`` at the minimum lengths, alone and together, in each cycle of a crossing.
       Sign-off crossing check. Planned.
   * - 17
     - An instance hangs when the rest of a codeword never arrives.
     - serious
     - A gap of 1,024 cycles ends the codeword undecoded (Interface 3.3).
     - ``+test=malformed``, gaps of 1,023 and 1,024 cycles. Planned.
   * - 18
     - The block may use the whole port budget and leave nothing for the port buffers of
       ``gldpc_pair``.
     - serious
     - The block's SDC tightens each chain and AXI4-Lite budget by 40 ps (Spec 11.2).
     - Sign-off timing of ``gldpc_dec`` and ``gldpc_pair`` at SS and FF. Flat timing script of
       ``gldpc_pair``. Planned.
   * - 19
     - ``status_busy`` rises too late to keep a second codeword from the same instance, and an AXI
       reset cleared the sampled busy.
     - serious
     - The controller reserves an instance (Interface 8), and ``status_busy`` resets to 1
       (Interface 5).
     - ``+test=chain``, a second codeword sent before ``status_busy`` rises. ``+test=resets``,
       ``status_busy`` through an AXI reset. Planned.
