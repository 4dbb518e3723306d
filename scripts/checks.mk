# ==============================================================================
# checks.mk
# Project checks of targets that sign-off does not measure
# ==============================================================================

# Included by the top Makefile after flow/flow.mk. Each check writes its
# report under build/checks/NAME/ and fails when a target is missed or when it
# cannot run. Before the routed databases exist, point the inputs elsewhere:
#   make checks CHECK_BLOCK_ODB=build/cts_trial/8_cts.odb CHECK_EXTRACTION=placement \
#     CHECK_BLOCK_NETLIST=build/checks/views/gldpc_dec.v \
#     CHECK_PAIR_NETLIST=build/flow/gldpc_pair/synth.v CHECK_PAIR_SPEF=none

PYTHON              ?= python3
STA                 ?= sta
CHECKS_BUILD        := build/checks
CHECKS_THREADS      := 2

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# CHECK_EXTRACTION is extract for a routed database and placement for a
# placed one, whose parasitics are then estimated
CHECK_BLOCK_ODB     ?= $(FLOW_BUILD)/final.odb
CHECK_BLOCK_NETLIST ?= $(FLOW_BUILD)/final.v
CHECK_EXTRACTION    ?= extract
CHECK_PAIR_ODB      ?= $(PAIR_BUILD)/final.odb
CHECK_PAIR_NETLIST  ?= $(CHECKS_BUILD)/views/gldpc_pair.v
CHECK_PAIR_SPEF     ?= $(CHECKS_BUILD)/views/gldpc_pair.spef

# The hand-off SPEF serves when it exists; otherwise the block is extracted here.
# The outputs are removed before each write: the SPEF may be a link to the
# hand-off SPEF, which an open for writing would empty.
VIEWS_SPEF          := build/views/gldpc_dec.spef
CHECK_BLOCK_SPEF    ?= $(CHECKS_BUILD)/views/gldpc_dec.spef
BLOCK_EXTRACTION    := $(if $(and $(wildcard $(VIEWS_SPEF)),$(filter extract,$(CHECK_EXTRACTION))),none,$(CHECK_EXTRACTION))

SRAM_MODELS         := $(foreach macro,$(MACROS),models/$(macro).sv)
CELL_MODELS         := tb/cells/ICGx1_ASAP7_75t_R.sv tb/cells/ICGx1_ASAP7_75t_SL.sv

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

define check_hash
$(CHECKS_BUILD)/$(1).hash: FORCE
	@mkdir -p $$(@D)
	@{ printf '%s\n' '$(2)'; sha256sum $(3); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# The databases are prerequisites of the stamps, so that a make with several
# jobs builds them first
$(CHECKS_BUILD)/views/gldpc_dec.hash: $(CHECK_BLOCK_ODB)
$(CHECKS_BUILD)/views/gldpc_pair.hash: $(CHECK_PAIR_ODB)

$(eval $(call check_hash,views/gldpc_dec,$(BLOCK_EXTRACTION),\
  scripts/write_flat_views.tcl $(CHECK_BLOCK_ODB) $(wildcard $(VIEWS_SPEF))))
$(eval $(call check_hash,views/gldpc_pair,extract,\
  scripts/write_flat_views.tcl $(CHECK_PAIR_ODB)))

# ------------------------------------------------------------------------------
# Views for the checks
# ------------------------------------------------------------------------------

$(CHECKS_BUILD)/views/gldpc_dec.v $(CHECKS_BUILD)/views/gldpc_dec.spef &: \
    $(CHECKS_BUILD)/views/gldpc_dec.hash $(SS_LIBS)
	rm -f $(CHECKS_BUILD)/views/gldpc_dec.v $(CHECKS_BUILD)/views/gldpc_dec.spef
	CHECK_ODB=$(CHECK_BLOCK_ODB) CHECK_EXTRACTION=$(BLOCK_EXTRACTION) \
	  CHECK_NETLIST=$(CHECKS_BUILD)/views/gldpc_dec.v CHECK_SPEF=$(CHECKS_BUILD)/views/gldpc_dec.spef \
	  $(OPENROAD) -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/write_flat_views.tcl \
	  > $(CHECKS_BUILD)/views/gldpc_dec.log 2>&1 || { tail -20 $(CHECKS_BUILD)/views/gldpc_dec.log; exit 1; }
	$(if $(filter none,$(BLOCK_EXTRACTION)),ln -sf $(abspath $(VIEWS_SPEF)) $(CHECKS_BUILD)/views/gldpc_dec.spef)

$(CHECKS_BUILD)/views/gldpc_pair.v $(CHECKS_BUILD)/views/gldpc_pair.spef &: \
    $(CHECKS_BUILD)/views/gldpc_pair.hash $(SS_LIBS)
	rm -f $(CHECKS_BUILD)/views/gldpc_pair.v $(CHECKS_BUILD)/views/gldpc_pair.spef
	CHECK_ODB=$(CHECK_PAIR_ODB) CHECK_EXTRACTION=extract \
	  CHECK_NETLIST=$(CHECKS_BUILD)/views/gldpc_pair.v CHECK_SPEF=$(CHECKS_BUILD)/views/gldpc_pair.spef \
	  $(OPENROAD) -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/write_flat_views.tcl \
	  > $(CHECKS_BUILD)/views/gldpc_pair.log 2>&1 || { tail -20 $(CHECKS_BUILD)/views/gldpc_pair.log; exit 1; }

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

.PHONY: checks scan-shift scan-shift-pair scan-order clock-targets slvt-share flat-pair-timing seam-timing
.PHONY: scan-enable-timing

checks: scan-shift scan-order clock-targets slvt-share check-liberty \
        scan-shift-pair flat-pair-timing seam-timing scan-enable-timing

scan-shift: $(CHECK_BLOCK_NETLIST) $(SS_LIBS)
	$(PYTHON) scripts/scan_shift.py --netlist $(CHECK_BLOCK_NETLIST) --liberty $(SS_LIBS) \
	  --models $(SRAM_MODELS) $(CELL_MODELS) --bench scripts/scan_shift_tb.sv \
	  --out $(CHECKS_BUILD)/scan-shift --threads $(CHECKS_THREADS)

# The pair's chains end to end: the pair's final netlist with the block's in
# both copies. The chain report of the clock-tree stage, which restitches the
# chains last, is not a prerequisite, since it comes with the block's netlist.
SCAN_PAIR_NETLIST   ?= $(PAIR_BUILD)/final.v
SCAN_STITCH_REPORT  ?= $(FLOW_BUILD)/reports/8_cts_scan_chains.txt

$(PAIR_BUILD)/final.v: $(PAIR_BUILD)/pair_6_final.done ;

scan-shift-pair: $(CHECK_BLOCK_NETLIST) $(SCAN_PAIR_NETLIST) $(SS_LIBS)
	$(PYTHON) scripts/scan_shift.py --netlist $(CHECK_BLOCK_NETLIST) --pair $(SCAN_PAIR_NETLIST) \
	  --stitch $(SCAN_STITCH_REPORT) --liberty $(SS_LIBS) \
	  --models $(SRAM_MODELS) $(CELL_MODELS) --bench scripts/scan_shift_pair_tb.sv \
	  --out $(CHECKS_BUILD)/scan-shift-pair --threads $(CHECKS_THREADS)

# Parasitics of the block's database checks
BLOCK_PARASITICS = $(if $(filter placement,$(CHECK_EXTRACTION)),placement,$(CHECK_BLOCK_SPEF))

# One corner a session. The targets are judged at SS and FF; TT is reported
# for the chip's clock balancing and fails only when it cannot run.
clock-targets: $(CHECK_BLOCK_ODB) $(filter-out placement,$(BLOCK_PARASITICS)) $(SS_LIBS) $(TT_LIBS) $(FF_LIBS)
	mkdir -p $(CHECKS_BUILD)/clock-targets
	@status=0; for corner in SS TT FF; do \
	  rm -f $(CHECKS_BUILD)/clock-targets/$$corner.txt; \
	  CHECK_ODB=$(CHECK_BLOCK_ODB) CHECK_CORNER=$$corner CHECK_PARASITICS=$(BLOCK_PARASITICS) \
	    CHECK_REPORT=$(CHECKS_BUILD)/clock-targets/$$corner.txt \
	    $(OPENROAD) -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/clock_targets.tcl \
	    > $(CHECKS_BUILD)/clock-targets/$$corner.log 2>&1 || status=1; \
	  grep -q 'CLOCK TARGETS PASS' $(CHECKS_BUILD)/clock-targets/$$corner.txt 2>/dev/null || status=1; \
	done; \
	cat $(foreach corner,SS TT FF,$(CHECKS_BUILD)/clock-targets/$(corner).txt) \
	  > $(CHECKS_BUILD)/clock-targets/report.txt 2>/dev/null || status=1; \
	cat $(CHECKS_BUILD)/clock-targets/report.txt; \
	if [ $$status -ne 0 ]; then tail -n 5 $(CHECKS_BUILD)/clock-targets/*.log; fi; \
	exit $$status

# The floorplan and scan check on the final database, with the chains'
# grouping by clock gate and leaf net
scan-order: $(CHECK_BLOCK_ODB)
	mkdir -p $(CHECKS_BUILD)/scan-order
	rm -f $(CHECKS_BUILD)/scan-order/report.txt
	CHECK_ODB=$(CHECK_BLOCK_ODB) CHECK_SCAN_GROUPS=1 CHECK_REPORT=$(CHECKS_BUILD)/scan-order/report.txt \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > $(CHECKS_BUILD)/scan-order/run.log 2>&1 || { tail -60 $(CHECKS_BUILD)/scan-order/run.log; exit 1; }
	cat $(CHECKS_BUILD)/scan-order/report.txt

slvt-share: $(CHECK_BLOCK_ODB)
	mkdir -p $(CHECKS_BUILD)/slvt-share
	rm -f $(CHECKS_BUILD)/slvt-share/report.txt
	CHECK_ODB=$(CHECK_BLOCK_ODB) CHECK_REPORT=$(CHECKS_BUILD)/slvt-share/report.txt \
	  $(OPENROAD) -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/slvt_share.tcl \
	  > $(CHECKS_BUILD)/slvt-share/run.log 2>&1 || { tail -20 $(CHECKS_BUILD)/slvt-share/run.log; exit 1; }
	cat $(CHECKS_BUILD)/slvt-share/report.txt

# Modes func and shift, each at SS and FF in a session of its own
FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF

flat-pair-timing: $(CHECK_BLOCK_NETLIST) $(CHECK_BLOCK_SPEF) \
    $(filter-out none,$(CHECK_PAIR_NETLIST) $(CHECK_PAIR_SPEF)) $(SS_LIBS) $(FF_LIBS)
	mkdir -p $(CHECKS_BUILD)/flat-pair-timing
	@status=0; for session in $(FLAT_SESSIONS); do \
	  rm -f $(CHECKS_BUILD)/flat-pair-timing/$$session.txt; \
	  PAIR_MODE=$${session%_*} PAIR_CORNER=$${session#*_} PAIR_SDC=$(PAIR_SDC) \
	    BLOCK_NETLIST=$(CHECK_BLOCK_NETLIST) BLOCK_SPEF=$(CHECK_BLOCK_SPEF) \
	    TOP_NETLIST=$(CHECK_PAIR_NETLIST) TOP_SPEF=$(CHECK_PAIR_SPEF) \
	    CHECK_REPORT=$(CHECKS_BUILD)/flat-pair-timing/$$session.txt \
	    $(STA) -no_init -no_splash -exit scripts/flat_pair_timing.tcl \
	    > $(CHECKS_BUILD)/flat-pair-timing/$$session.log 2>&1 || status=1; \
	  grep -q 'FLAT PAIR TIMING PASS' $(CHECKS_BUILD)/flat-pair-timing/$$session.txt 2>/dev/null || status=1; \
	done; \
	cat $(foreach session,$(FLAT_SESSIONS),$(CHECKS_BUILD)/flat-pair-timing/$(session).txt) \
	  > $(CHECKS_BUILD)/flat-pair-timing/report.txt 2>/dev/null || status=1; \
	cat $(CHECKS_BUILD)/flat-pair-timing/report.txt; \
	if [ $$status -ne 0 ]; then tail -n 5 $(CHECKS_BUILD)/flat-pair-timing/*.log; fi; \
	exit $$status

# Mode shift: scan_en to the SE pin of every scan flop, and the capture paths
# through the D inputs. The block is read from its database, at SS and FF
# each in a session of its own, and then the flat pair. CHECK_CLOCK_TREE=0
# times a database from before the clock tree with ideal clocks.
SCAN_ENABLE_SESSIONS := block_SS block_FF pair_SS pair_FF
SCAN_ENABLE_BUILD    := $(CHECKS_BUILD)/scan-enable-timing
CHECK_CLOCK_TREE     ?= 1

scan-enable-timing: $(CHECK_BLOCK_ODB) $(filter-out placement,$(BLOCK_PARASITICS)) $(CHECK_BLOCK_NETLIST) \
    $(filter-out none,$(CHECK_BLOCK_SPEF) $(CHECK_PAIR_NETLIST) $(CHECK_PAIR_SPEF)) $(SS_LIBS) $(FF_LIBS)
	mkdir -p $(SCAN_ENABLE_BUILD)
	@status=0; rm -f $(SCAN_ENABLE_BUILD)/times.txt; \
	for session in $(SCAN_ENABLE_SESSIONS); do \
	  rm -f $(SCAN_ENABLE_BUILD)/$$session.txt; \
	  start=$$(date +%s); \
	  case $$session in \
	  block_*) \
	    CHECK_ODB=$(CHECK_BLOCK_ODB) CHECK_CORNER=$${session#*_} CHECK_PARASITICS=$(BLOCK_PARASITICS) \
	      CHECK_CLOCK_TREE=$(CHECK_CLOCK_TREE) CHECK_REPORT=$(SCAN_ENABLE_BUILD)/$$session.txt \
	      $(OPENROAD) -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/scan_enable_timing.tcl \
	      > $(SCAN_ENABLE_BUILD)/$$session.log 2>&1 || status=1 ;; \
	  pair_*) \
	    PAIR_CORNER=$${session#*_} PAIR_SDC=$(PAIR_SDC) CHECK_CLOCK_TREE=$(CHECK_CLOCK_TREE) \
	      BLOCK_NETLIST=$(CHECK_BLOCK_NETLIST) BLOCK_SPEF=$(CHECK_BLOCK_SPEF) \
	      TOP_NETLIST=$(CHECK_PAIR_NETLIST) TOP_SPEF=$(CHECK_PAIR_SPEF) \
	      CHECK_REPORT=$(SCAN_ENABLE_BUILD)/$$session.txt \
	      $(STA) -no_init -no_splash -exit scripts/scan_enable_pair.tcl \
	      > $(SCAN_ENABLE_BUILD)/$$session.log 2>&1 || status=1 ;; \
	  esac; \
	  echo "$$session $$(( $$(date +%s) - start )) s" >> $(SCAN_ENABLE_BUILD)/times.txt; \
	  grep -q 'SCAN ENABLE TIMING PASS' $(SCAN_ENABLE_BUILD)/$$session.txt 2>/dev/null || status=1; \
	done; \
	cat $(foreach session,$(SCAN_ENABLE_SESSIONS),$(SCAN_ENABLE_BUILD)/$(session).txt) \
	  > $(SCAN_ENABLE_BUILD)/report.txt 2>/dev/null || status=1; \
	grep -E '^(PASS|FAIL|SCAN|mode|farthest)' $(SCAN_ENABLE_BUILD)/report.txt || status=1; \
	cat $(SCAN_ENABLE_BUILD)/times.txt; \
	if [ $$status -ne 0 ]; then tail -n 5 $(SCAN_ENABLE_BUILD)/*.log; fi; \
	exit $$status

# The seam from the block's views: early and late as the level above reads
# them, and late alone as the pair's sign-off run does
SEAM_SESSIONS := $(foreach views,early late,$(addprefix $(views)_,$(FLAT_SESSIONS)))

seam-timing: $(BLOCK_LIBS) $(BLOCK_EARLY_LIBS) \
    $(filter-out none,$(CHECK_PAIR_NETLIST) $(CHECK_PAIR_SPEF)) $(SS_LIBS) $(FF_LIBS)
	mkdir -p $(CHECKS_BUILD)/seam-timing
	@status=0; for session in $(SEAM_SESSIONS); do \
	  rm -f $(CHECKS_BUILD)/seam-timing/$$session.txt; \
	  corner=$${session##*_}; rest=$${session%_*}; \
	  SEAM_VIEWS=$${rest%%_*} SEAM_MODE=$${rest#*_} SEAM_CORNER=$$corner \
	    BLOCK_LIBS="$(BLOCK_LIBS)" BLOCK_EARLY_LIBS="$(BLOCK_EARLY_LIBS)" PAIR_SDC=$(PAIR_SDC) \
	    TOP_NETLIST=$(CHECK_PAIR_NETLIST) TOP_SPEF=$(CHECK_PAIR_SPEF) \
	    CHECK_REPORT=$(CHECKS_BUILD)/seam-timing/$$session.txt \
	    $(STA) -no_init -no_splash -exit scripts/seam_timing.tcl \
	    > $(CHECKS_BUILD)/seam-timing/$$session.log 2>&1 || status=1; \
	  grep -q 'SEAM TIMING PASS' $(CHECKS_BUILD)/seam-timing/$$session.txt 2>/dev/null || status=1; \
	done; \
	cat $(foreach session,$(SEAM_SESSIONS),$(CHECKS_BUILD)/seam-timing/$(session).txt) \
	  > $(CHECKS_BUILD)/seam-timing/report.txt 2>/dev/null || status=1; \
	cat $(CHECKS_BUILD)/seam-timing/report.txt; \
	if [ $$status -ne 0 ]; then tail -n 5 $(CHECKS_BUILD)/seam-timing/*.log; fi; \
	exit $$status

# ------------------------------------------------------------------------------
# Cells by unit
# ------------------------------------------------------------------------------

# Synthesis with the hierarchy kept, against the flat synthesis of the flow
# (its own build unless UNIT_CELLS_FLAT names another stat report)
UNIT_CELLS_BUILD    ?= build/unit_cells
UNIT_CELLS_FLAT     ?= $(REPORT_DIR)/synth_stat.txt

.PHONY: unit-cells

unit-cells: $(SS_LIBS) $(if $(filter $(REPORT_DIR)/synth_stat.txt,$(UNIT_CELLS_FLAT)),$(FLOW_BUILD)/1_synth.done)
	mkdir -p $(UNIT_CELLS_BUILD)
	rm -f $(UNIT_CELLS_BUILD)/unit_cells.txt
	UNIT_CELLS_DIR=$(UNIT_CELLS_BUILD) UNIT_CELLS_FLAT=$(UNIT_CELLS_FLAT) \
	  $(YOSYS) -q -l $(UNIT_CELLS_BUILD)/unit_cells.log -c scripts/unit_cells.tcl || \
	  { tail -20 $(UNIT_CELLS_BUILD)/unit_cells.log; exit 1; }
	cat $(UNIT_CELLS_BUILD)/unit_cells.txt
