# ==============================================================================
# pair.mk
# Make rules of the two-instance top's layout
# ==============================================================================

# Included by the top Makefile after flow/flow.mk, whose platform lists,
# tools, content stamps and netlist rule ($(PAIR_BUILD)/synth.v) it uses

# ------------------------------------------------------------------------------
# Design and block views
# ------------------------------------------------------------------------------

PAIR_SDC          := constraints/gldpc_pair.sdc
PAIR_LOGS         := $(PAIR_BUILD)/logs
PAIR_REPORTS      := $(PAIR_BUILD)/reports
PAIR_THREADS      ?= 4

# Hand-off views of the block; any other set can be given on the command line.
# The layout reads the late views, and the seam's timing reads both.
BLOCK_LEF         ?= build/views/gldpc_dec.lef
BLOCK_LIBS        ?= build/views/gldpc_dec_ss.lib build/views/gldpc_dec_tt.lib build/views/gldpc_dec_ff.lib
BLOCK_EARLY_LIBS  ?= $(patsubst %.lib,%_early.lib,$(BLOCK_LIBS))
BLOCK_GDS         ?= build/flow/gldpc_dec/final.gds

# ------------------------------------------------------------------------------
# Stage settings
# ------------------------------------------------------------------------------

# Floorplan
PAIR_EDGE_WIDTH   := 17.280
PAIR_NORTH_HEIGHT := 10.800
PAIR_MACRO_HALO   := 2.0

# Power: straps as width, spacing, pitch and offset in um
PAIR_M8           := 0.800 0.520 2.64 2.340
PAIR_M9           := 2.000 1.240 6.48 2.340
PAIR_BUMP_PITCH   := 30.0
PAIR_PAD_SIZE     := 16.0
PAIR_FEED_STEP    := 4.0
PAIR_BLOCK_MW     ?= 100.0

# Ports and clock split
PAIR_PORT_BUFFER       := BUFx4_ASAP7_75t_L
PAIR_CLOCK_BUFFER      := BUFx12_ASAP7_75t_L
PAIR_AXI_BRANCH_BUFFER := BUFx6f_ASAP7_75t_L

export BLOCK_LEF BLOCK_LIBS
export PAIR_EDGE_WIDTH PAIR_NORTH_HEIGHT PAIR_MACRO_HALO
export PAIR_M8 PAIR_M9 PAIR_BUMP_PITCH PAIR_PAD_SIZE PAIR_FEED_STEP PAIR_BLOCK_MW
export PAIR_PORT_BUFFER PAIR_CLOCK_BUFFER PAIR_AXI_BRANCH_BUFFER

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------

PAIR_ENV := DESIGN=gldpc_pair RESULT_DIR=$(PAIR_BUILD) REPORT_DIR=$(PAIR_REPORTS) \
            SDC_FILE=$(PAIR_SDC) FLOW_THREADS=$(PAIR_THREADS) SIGNOFF_MODE=flow

run_pair = $(PAIR_ENV) $(OPENROAD) -no_init -no_splash -threads $(PAIR_THREADS) -exit flow/$(1).tcl \
             > $(PAIR_LOGS)/$(1).log 2>&1 || \
             { tail -20 $(PAIR_LOGS)/$(1).log; exit 1; }; \
           ! grep -E '$(FATAL_MESSAGES)' $(PAIR_LOGS)/$(1).log || \
             { echo "$(1): fatal message in $(PAIR_LOGS)/$(1).log"; exit 1; }

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

define pair_hash
$(PAIR_BUILD)/$(1).hash: $(2) FORCE | $(PAIR_REPORTS) $(PAIR_LOGS)
	@{ printf '%s\n' '$(3)'; sha256sum $(4); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

PAIR_VARS   := $(PLATFORM_DIR) $(VT_TAGS) $(PAIR_THREADS)
PAIR_SHARED := flow/common.tcl flow/pair_common.tcl $(PAIR_SDC) $(BLOCK_LEF) $(BLOCK_LIBS)

$(eval $(call pair_hash,pair_1_floorplan,$(PAIR_BUILD)/synth.v $(BLOCK_LEF) $(BLOCK_LIBS),\
  $(PAIR_VARS) $(PAIR_EDGE_WIDTH) $(PAIR_NORTH_HEIGHT) $(PAIR_MACRO_HALO),\
  $(PAIR_SHARED) flow/pair_1_floorplan.tcl $(PAIR_BUILD)/synth.v))
$(eval $(call pair_hash,pair_2_pdn,$(PAIR_BUILD)/pair_1_floorplan.done,\
  $(PAIR_VARS) $(PAIR_M8) $(PAIR_M9) $(PAIR_BUMP_PITCH) $(PAIR_PAD_SIZE) $(PAIR_FEED_STEP) $(PAIR_BLOCK_MW),\
  $(PAIR_SHARED) flow/pair_2_pdn.tcl $(PAIR_BUILD)/pair_1_floorplan.odb))
$(eval $(call pair_hash,pair_3_place,$(PAIR_BUILD)/pair_2_pdn.done $(SS_LIBS) $(FF_LIBS),\
  $(PAIR_VARS) $(PAIR_PORT_BUFFER) $(PAIR_CLOCK_BUFFER) $(PAIR_AXI_BRANCH_BUFFER) $(SETUP_MARGIN_PS),\
  $(PAIR_SHARED) flow/pair_3_place.tcl $(PAIR_BUILD)/pair_2_pdn.odb))
$(eval $(call pair_hash,pair_5_route,$(PAIR_BUILD)/pair_3_place.done,$(PAIR_VARS),\
  $(PAIR_SHARED) flow/pair_5_route.tcl $(PAIR_BUILD)/pair_3_place.odb))
$(eval $(call pair_hash,pair_6_final,$(PAIR_BUILD)/pair_5_route.done,$(PAIR_VARS),\
  $(PAIR_SHARED) flow/pair_6_final.tcl $(PAIR_BUILD)/pair_5_route.odb))
$(eval $(call pair_hash,pair_gds,$(PAIR_BUILD)/pair_6_final.done $(BLOCK_GDS),$(PAIR_VARS) $(BLOCK_GDS),\
  flow/pair_gds.py $(PAIR_BUILD)/final.def $(BLOCK_LEF) $(BLOCK_GDS)))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(PAIR_BUILD)/pair_%.done: $(PAIR_BUILD)/pair_%.hash
	$(call run_pair,pair_$*)
	touch $@

# An empty BLOCK_GDS leaves the copies as references to an empty cell, for
# work on the top before the block is streamed
$(PAIR_BUILD)/final.gds: $(PAIR_BUILD)/pair_gds.hash
	klayout -zz -r flow/pair_gds.py \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd layout_def=$(PAIR_BUILD)/final.def \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(BLOCK_LEF)" \
	  -rd cell_gds="$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)" \
	  -rd block_gds="$(BLOCK_GDS)" \
	  -rd top=gldpc_pair -rd out=$@ \
	  > $(PAIR_LOGS)/pair_gds.log 2>&1 || { tail -20 $(PAIR_LOGS)/pair_gds.log; exit 1; }
	grep -E '^(error|warning)' $(PAIR_LOGS)/pair_gds.log || true

$(PAIR_REPORTS) $(PAIR_LOGS):
	mkdir -p $@

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: pair-floorplan pair-pdn pair-place pair-route pair-final pair-clean

pair-floorplan: $(PAIR_BUILD)/pair_1_floorplan.done
pair-pdn:       $(PAIR_BUILD)/pair_2_pdn.done
pair-place:     $(PAIR_BUILD)/pair_3_place.done
pair-route:     $(PAIR_BUILD)/pair_5_route.done
pair-final:     $(PAIR_BUILD)/pair_6_final.done $(PAIR_BUILD)/final.gds

$(PAIR_BUILD)/final.odb: $(PAIR_BUILD)/pair_6_final.done ;

pair-clean:
	rm -rf $(PAIR_LOGS) $(PAIR_REPORTS) $(PAIR_BUILD)/pair_* $(PAIR_BUILD)/final.*

# Picture of the pair's GDS with both copies
.PHONY: pair-image
pair-image: $(PAIR_BUILD)/final.gds flow/gds_image.py
	klayout -zz -rd gds=$(PAIR_BUILD)/final.gds -rd out=$(PAIR_BUILD)/reports/final.png -r flow/gds_image.py
