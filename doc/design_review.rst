==========================
gldpc_dec Design Review
==========================

1. Findings
===========

The design was reviewed twice before its RTL, each time by working concrete cases through it and
recomputing its budgets. Rows 1 to 13 come from the review of the first plan and rows 14 to 19 from
the review of the revised design. Each row gives the failing case, its severity, the fix or the
reason for none, and the run that covers it. Sections cited are those of *gldpc_dec Specification*
(Spec) and *gldpc_dec Interface* (Interface). Bench runs are the ``+test`` runs of the ``gldpc_dec``
testbench unless the ``gldpc_pair`` testbench is named. Every bench run, the four-state reset run
(``make reset-x``) and the model's unit tests pass on the RTL at LIST_SIZE 5. Where nothing covers a
finding yet, the row says what is open.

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
     - Schedule report (``model/gldpc_schedule.py --report``), with stalls and forwards against
       the layer two back in every normal iteration. Model test ``test_schedule_steady_iteration``.
       ``+test=workload``, ``noise`` and ``special``, whose decoded words match the model bit for
       bit and whose stall figures equal the model's for every codeword.
   * - 2
     - With banks unrelated to the processing order, one read in four meets a write in its bank.
       That gives about 512 stalls and 2,560 cycles an iteration.
     - serious
     - The bank of position q is q mod 4 in every layer, and the order keeps stalls at or below 64
       an iteration (Spec 2.3, 11.3).
     - Schedule report, 64 stalls and 2,112 cycles a steady iteration. ``+test=workload``,
       ``FIGURE iteration_cycles`` 2,112. Every decoded codeword's stall figure equals the
       model's.
   * - 3
     - The instance number held in an AXI register returns to one value on an AXI reset, and a
       first beat that the instance never takes cannot set it. Channels 4 to 15 then pass every
       copy undecoded.
     - serious
     - Static pins ``instance_id``, tied by the integrator (Interface 2).
     - ``gldpc_pair`` bench ``+test=reset_axi``, an AXI reset of both copies while each decodes a
       codeword of its own channel, both results bit exact and recorded by both register files.
       The pair shares ``axi_rst_n``, so an AXI reset of one copy alone is run only on
       ``gldpc_dec`` (``+test=reset_axi``). ``gldpc_pair`` bench ``+test=workload``, each copy
       decoding its own channels while channels 8 to 15 pass both.
   * - 4
     - A busy flag rebuilt from events stays 1 after a core reset in mid-decode, and shows 0 while
       the core is still busy after an AXI reset.
     - serious
     - ``status_busy`` samples a core-domain busy level every ``axi_clk`` cycle (Interface 5).
     - ``+test=reset_core``, core resets alone in mid-load and mid-decode, with ``status_busy`` 1
       during the reset, a STATUS read during it, ``status_busy`` 0 by the third ``axi_clk`` edge
       after it and the next first beat in its first cycle after. ``+test=reset_axi``, AXI resets
       alone in mid-load and mid-decode, with ``status_busy`` 1 during the reset and in its first
       cycle after, STATUS.busy 1 after it while decoding, and held accesses completed after it.
       ``+test=reset_start_both``.
   * - 5
     - LLR beats for a busy instance are written into the banks that it is decoding, corrupting the
       codeword and colliding on single-port banks.
     - serious
     - A codeword starts only on a first mark while idle, and other beats are dropped with the
       overrun event (Interface 3.3).
     - ``+test=protocol``, beats of another channel and a second first mark while loading, a whole
       codeword while decoding and a beat while unloading. Each is dropped with overrun, and the
       codeword in progress still matches the model. The dropped codeword is then decoded over the
       memories of the one before.
   * - 6
     - A codeword with an early or missing last mark decodes the previous codeword's posteriors and
       returns them under the new channel.
     - serious
     - Exactly 512 beats are accepted, anything else ends undecoded with fail-marked zero results
       (Interface 3.3).
     - ``+test=protocol``, unmarked beats while idle, a short codeword, a single beat with both
       marks and a codeword without its last mark. Each raises malformed, and each started codeword
       returns 256 fail-marked zero beats.
   * - 7
     - A gated register with a synchronous reset gets no clock edge in reset and stays random or
       unknown.
     - serious
     - Every clock gate passes the clock while its domain is in reset (Spec 9.2, 9.4).
     - ``make reset-x``, the four-state run in Icarus with both resets at their minimum length from
       time 0 and no control output unknown once both domains are in reset. Its clock gates use a
       latch-and-gate model of the ICG cell, because the kit's model does not run in Icarus.
       ``+test=reset_axi``, the gated RESULT and PERF copies read 0 after an AXI reset that follows
       a decoded codeword. The sign-off check of gate-level runs passes every bench run on the
       synthesized and final netlists from three random start states and from all ones, first in
       the whole sign-off run of R1 and again in that of R6. ``make internal-checks`` monitors
       all 194 clock gates of ``gldpc_pair`` and the first edge of a core reset, and finds no
       gated pulse outside an enable or a reset and the core event pipeline clear (Spec 14.1).
   * - 8
     - A bit located outside the list has no magnitude in the lane, so RTL and model cannot agree on
       its metric.
     - moderate
     - It counts at the largest listed magnitude (Spec 4.2).
     - Model tests ``test_unlisted_location_metric`` and ``test_unlisted_location_write_back``.
       ``+test=special`` with the vector built for it, bit exact. Every other vector but the
       all-zero one also holds such decisions.
   * - 9
     - The kit's SRAM models OR a write into the old word, and one has no body, so no simulation
       through them is bit exact.
     - moderate
     - Own overwriting models of the three macro types (Spec 7).
     - Every bench run on the RTL uses the project's models, and each posterior word is written at
       loading and again in every normal iteration, so a merged write fails the bit-exact checks.
       The sign-off check of gate-level runs repeats every bench run on the synthesized and final
       netlists with the project's models as the macros' models, and passes from R1 on (R6
       included).
   * - 10
     - The span of the iteration figure was undefined, and the codeword time left out the drain of
       the last write-back.
     - moderate
     - An iteration runs from one layer 0 first read to the next, and the codeword time includes
       the drain (Spec 8, Interface 4).
     - ``+test=workload``, ``FIGURE iteration_cycles`` 2,112. Every decoded codeword's PERF_ITER
       equals the model's longest iteration, by the definition of Interface 4.
   * - 11
     - Counting 48,400 cells at 0.114 um2 leaves out the larger scan flops, so the outline started
       at 58% utilization, not 54%.
     - moderate
     - Cells taken at about 0.14 um2, sized again after the first synthesis (Spec 10.1).
     - Trial placement at LIST_SIZE 6, outline sized by the flow from the synthesized cells at 54%,
       55.8% after placement (Spec 10.1).
   * - 12
     - The placed count left out about 10,000 hold, shift and clock-tree buffers, so LIST_SIZE = 6
       lands near 58,000 placed cells.
     - moderate
     - Buffers added to the estimate, and LIST_SIZE set on the placed count (Spec 11.4).
     - Trial synthesis and placement at LIST_SIZE 6, 74,172 synthesized and 77,053 placed cells,
       above even the revised estimate. LIST_SIZE is set to 5, and the block stays above 50,000
       cells there (Spec 11.4). The final counts at LIST_SIZE 5 are in the runs table.
   * - 13
     - The 1,042 pins of the prior stack and the 267 of ``u_post0`` share one channel of 642 to 963
       vertical tracks.
     - moderate
     - The prior stack gets its own channel of about 22 um, and the banks pair across 12 um
       channels (Spec 10.2).
     - The trial placement at LIST_SIZE 6 used the band and channels of Spec 10.2. Global routing
       on M2 to M7 left no overflow in R1, the first routed run (21.05% usage), and in every
       routed run since, R6 included (20.75%, then 0 markers after detailed routing). R1's two
       router markers lay at the lowest read-data pins of two stacked SRAMs, and the stack gap of
       R2 removed them. The congestion was read from the global router's usage and overflow by
       layer, and no congestion picture was drawn.
   * - 14
     - The extrinsic counted the bit's own prior twice. With a zero syndrome and positions 1, 2, 4
       and 7 at magnitudes 1, 1, 1 and 12, bit 7 got extrinsic 11 and posterior 23 instead of 2
       and 14.
     - serious
     - The own prior is removed, and the sign may oppose the decision (Spec 4.3).
     - Model test ``test_second_review_case``. Every bench run, bit exact against the model.
   * - 15
     - Stopping on the lanes' prior syndromes can deliver a non-codeword, because later layers flip
       bits that an earlier layer has checked.
     - serious
     - Success needs a clean check iteration with writes off (Spec 5). Tracking sign changes
       instead would need a history of every bit, for which the prior buffer has no room.
     - Model tests ``test_clean_normal_iteration_is_not_success``, in which a clean normal
       iteration still flips bits and the check iteration after it fails, and
       ``test_cap_counts_check_iterations``. Every bench run checks RESULT and the decoded words
       against the model. Every model decode of the model tests that ends in success must satisfy
       all 256 subcodes, the committed vectors' decodes included
       (``test_vector_decodes_to_its_result``), and ``test_subcode_check_fails_on_a_corrupted_word``
       shows that check failing. In every run of both testbenches, each result reported without
       the fail mark is checked against all 256 subcodes, computed in the testbench from the
       construction of Spec 2 (Spec 14).
   * - 16
     - An asynchronous reset assertion changes the core reset net inside the setup window of
       control flops, and ``status_busy`` at the AXI side.
     - serious
     - Both edges pass a plain two-flop synchronizer, and the minimum lengths include it
       (Spec 9.2).
     - ``+test=reset_core``, ``reset_axi`` and ``reset_start_both`` at the minimum lengths, asserted and
       released in both ``clk`` cycles of an ``axi_clk`` cycle, alone and together, with the core
       released one cycle after the AXI domain and an AXI reset over the end of a codeword.
       ``make reset-x``. The sign-off crossing check passes in the whole sign-off runs of R1 and
       R6, with both resets verified as synchronized in mode func. In mode shift they bypass the
       synchronizers by design and are listed with a reason, not verified. ``+test=reset_event``
       of both testbenches asserts ``rst_n`` at its minimum length, in both ``clk`` cycles of an
       ``axi_clk`` cycle, over the malformed, overrun and timeout events and over the done and
       failed events of a codeword stopped at its cap. Each event is recorded once or not at all,
       and EVENTS, COUNT, RESULT, PERF, STATUS, ``status_irq`` and ``status_busy`` follow the
       Interface (Spec 14.1).
   * - 17
     - An instance hangs when the rest of a codeword never arrives.
     - serious
     - A gap of 1,024 cycles ends the codeword undecoded (Interface 3.3).
     - ``+test=protocol``, a gap of 1,023 empty cycles holding a dropped beat, after which the
       codeword still decodes, and a gap of 1,024 cycles, which ends the codeword with timeout and
       drops the beats after it.
   * - 18
     - The block may use the whole port budget and leave nothing for the port buffers of
       ``gldpc_pair``.
     - serious
     - The block's SDC tightens each chain and AXI4-Lite budget by 40 ps (Spec 11.2).
     - The block's SDC carries the allowance, and R6's whole sign-off run meets setup and hold
       under it in both modes at SS, TT and FF (worst +9.8 ps and +4.5 ps). The flat timing of
       ``gldpc_pair`` on R6's netlists and parasitics (A6, ``make flat-pair-timing``) meets the
       top's ports, port buffers included, with setup +133.7 ps at SS and hold +11.5 ps at FF,
       and the seam with +471.1 ps and +47.0 ps, in both modes. The pair's sign-off timing from
       R6's Liberty views (A6) meets the seam, setup +498.5 ps at SS and hold +73.8 ps at FF.
       Release 1.1 (R9, A9) meets the same: block setup +5.4 ps and hold +3.8 ps; flat top ports
       +131.8 ps and +13.0 ps, seam +481.0 ps and +46.5 ps; seam hold from the early and late
       views +128.9 ps at SS and +66.9 ps at FF.
       Open: that timing counts the pair's port budgets from its clock ports, since the sign-off
       command's mean clock arrival leaves the copies out, so the top's ports fail there (a
       fault of the command, row ``gldpc_pair:slack`` of the pending list). Flat pair timing
       stands in, at SS and FF only.
   * - 19
     - ``status_busy`` rises too late to keep a second codeword from the same instance, and an AXI
       reset cleared the sampled busy.
     - serious
     - The controller reserves an instance (Interface 8), and ``status_busy`` resets to 1
       (Interface 5).
     - ``+test=protocol``, a second first mark while loading, which is what a second codeword sent
       before ``status_busy`` rises meets, dropped with overrun. ``+test=reset_axi``,
       ``status_busy`` 1 through an AXI reset and in its first cycle after.
