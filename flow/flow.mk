# ==============================================================================
# flow.mk
# Make rules of the implementation flow
# ==============================================================================

# Included by the top Makefile, or run alone from the project's root:
#   make -f flow/flow.mk flow-place

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

DESIGN        ?= gldpc_dec
RTL_FILES     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(DESIGN).json"))["files"]))')
SDC_FILE      ?= constraints/gldpc_dec.sdc
FLOW_BUILD    ?= build/flow/$(DESIGN)
FLOW_THREADS  ?= 8
CHECK_ODB     ?= $(FLOW_BUILD)/5_gplace.odb
CHECK_REPORT  ?= $(FLOW_BUILD)/reports/check_floorplan.txt

# ------------------------------------------------------------------------------
# Platform
# ------------------------------------------------------------------------------

PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
NLDM_DIR      := $(PLATFORM_DIR)/lib/NLDM
LIB_BUILD     := build/flow/lib

# LVT comes first, so it gives the flops, taps and tie cells
VT_TAGS       := L R SL
CELL_GROUPS   := AO INVBUF OA SIMPLE SEQ
MACROS        := fakeram_256x128 fakeram7_64x256 fakeram_256x64

corner_libs    = $(foreach vt,$(VT_TAGS),$(foreach group,$(CELL_GROUPS),\
                   $(patsubst %.gz,%,$(notdir $(wildcard $(NLDM_DIR)/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_2*)))))

SS_LIBS       := $(addprefix $(LIB_BUILD)/,$(call corner_libs,SS))

# The kit's two SIMPLE RVT views at FF are the same file, so one is read
FF_LIBS       := $(filter-out %_250407.lib,$(addprefix $(LIB_BUILD)/,$(call corner_libs,FF)))
TT_LIBS       := $(addprefix $(LIB_BUILD)/,$(call corner_libs,TT))

MACRO_LIBS    := $(foreach macro,$(MACROS),$(NLDM_DIR)/$(macro).lib)
TECH_LEF      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS     := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS    := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# ------------------------------------------------------------------------------
# Stage settings
# ------------------------------------------------------------------------------

# Synthesis
SYNTH_DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
ABC_PERIOD_PS        ?= 800
TIE_HIGH             := TIEHIx1_ASAP7_75t_L H
TIE_LOW              := TIELOx1_ASAP7_75t_L L

# Floorplan
CORE_UTILIZATION     ?= 0.54
CORE_ASPECT          ?= 1.6
MAX_ROUTING_LAYER    := M7
MIN_ROUTING_LAYER    := M2
MIN_CLOCK_LAYER      := M4
TAP_CELL             := TAPCELL_ASAP7_75t_L
MACRO_HALO           ?= 2.0
# Gap between two SRAMs of one column: the lowest read-data pin of the upper
# one met the lower one's edge at 0 (run R1, two M4 markers); 20 M4 pitches
STACK_GAP_UM         ?= 0.96

# M5 straps: width, spacing, pitch and offset in um. At a 5.4 um pitch the
# rail segments in the SRAM channels were fed from one strap 4.5 um away and
# dropped 1.04% (run R1); at 2.7 no cell is more than 2.7 um from one
PDN_M5               := 0.120 0.072 2.7 0.300
# Straps that reach the edges: width, spacing, pitch and offset in um
PDN_M6               := 0.288 0.096 5.4 0.513
PDN_M7               := 0.544 4.856 10.8 2.700

# Placement
PLACE_DENSITY        ?= 0.62
SLVT_LIMIT_PCT       := 32

# Clock tree
CTS_BUFFER           ?= BUFx12_ASAP7_75t_SL
CTS_DELAY_BUFFER     := BUFx4_ASAP7_75t_L
CTS_CLUSTER_SIZE     ?= 30
CTS_CLUSTER_DIAMETER ?= 25
CTS_GATE_CLUSTER_SIZE     ?=
CTS_GATE_CLUSTER_DIAMETER ?=
CTS_REMOVE_DELAYS    ?= 0
CTS_GATE_FLAVOUR     ?= SL
# Gates fed by buffers of their own from the register tree (1), or on the
# tree builder's gate tree with the register tree delayed to match (0)
CTS_GATE_TAPS        ?= 0
GATE_BUFFER_PS       ?= 30
GATE_REACH_UM        ?= 40
GATE_TAPS_PER_NET    ?= 2
# Chains reordered once the leaf nets are known, one clock group at a time
SCAN_RESTITCH        ?= 1
# Early gates get delay buffers in up to three passes
CTS_BALANCE_PASSES   ?= 3
CTS_DELAY_STEP_PS    ?= 25
CTS_REACH_UM         ?= 25
SRAM_LEAD_PS         ?= 50
SRAM_BUFFER_PS       ?= 30
SRAM_REACH_UM        ?= 60
CTS_ADDED_SINKS      ?= 1
# A leaf buffer farther than this from one of its registers moves to their centre
CTS_LEAF_REACH_UM    ?= 40
GATE_LATE_PS         ?= 25
GATE_EARLY_PS        ?= 15
SETUP_MARGIN_PS      ?= 10
# Fanout limit of every net that placement and global-route repair buffer, so
# that a net to many loads gets a buffer tree planned from its loads' places
# (one BUFx10 to 86 loads broke the slew limit at FF in a build of 9ca01f8)
MAX_FANOUT           ?= 32
# Hold margin on top of the SDC's 8 ps, from the change of each near-critical
# endpoint's hold slack between global route and extraction: in runs R1 and
# R2 all but 0.1% of them lost at most 15.0 ps at FF, the worst 24.7 ps
# (scan inputs behind long port nets); the ECO stage takes that tail. Scan
# hops within one leaf net lost at most 8.8 ps (1% over 3.1 ps).
HOLD_MARGIN_PS       ?= 15
HOLD_MARGIN_LEAF_SCAN_PS ?= 5

# Routing
GRT_ADJUSTMENTS      ?= M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25

# ECO on the routed database: hold by flavour swaps, which keep every wire,
# and a reroute only for misses that swaps leave or nets at router markers.
# Flat timing of the pair reads hold inside a block 4 to 6 ps worse than alone.
ECO_REPAIR           ?= 1
ECO_HOLD_MARGIN_PS   ?= 8
# Fault injection for trials on a routed database that needs no repair, never
# set in a build: 1 inserts one hold buffer ahead of the worst hold endpoint,
# which the stage then places and routes
ECO_TRIAL_HOLD_BUFFER ?= 0
# Insertion-delay limit of the statement of work, and the ECO's margin under it
CLOCK_INSERTION_PS   := 350
ECO_CLOCK_MARGIN_PS  ?= 2
# Slew and capacitance on the extracted database at SS, TT and FF: a pin
# within this share of its limit sends the ECO stage to repair_design
ECO_ELECTRICAL_MARGIN_PCT ?= 5
# Fault injection for trials, never set in a build: 1 weakens the drivers of
# the most loaded buffered nets until a pin breaks the slew limit, which the
# stage's slew repair must then mend and route
ECO_TRIAL_WEAKEN_DRIVERS ?= 0
# Route sessions run again after the router stops on a pin without an access
# point
ECO_ACCESS_RETRIES   ?= 4

# Fill, largest first, in every flavour, since each row segment takes the
# implant of its neighbours
FILL_MASTERS         := DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
FILL_CELLS           := $(foreach vt,$(VT_TAGS),$(addsuffix _ASAP7_75t_$(vt),$(FILL_MASTERS)))
CELL_GDS             := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY      := fakeram.*

export DESIGN RTL_FILES SDC_FILE FLOW_THREADS PLATFORM_DIR CHECK_ODB CHECK_REPORT
export TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS SS_LIBS MACROS
export SYNTH_DONT_USE ABC_PERIOD_PS TIE_HIGH TIE_LOW
export CORE_UTILIZATION CORE_ASPECT MAX_ROUTING_LAYER MIN_ROUTING_LAYER MIN_CLOCK_LAYER
export PDN_M5 PDN_M6 PDN_M7 STACK_GAP_UM TAP_CELL MACRO_HALO PLACE_DENSITY SLVT_LIMIT_PCT
export GRT_ADJUSTMENTS ECO_ACCESS_RETRIES ECO_REPAIR ECO_HOLD_MARGIN_PS ECO_TRIAL_HOLD_BUFFER CLOCK_INSERTION_PS ECO_CLOCK_MARGIN_PS FILL_CELLS
export FF_LIBS TT_LIBS MAX_FANOUT ECO_ELECTRICAL_MARGIN_PCT ECO_TRIAL_WEAKEN_DRIVERS SCAN_RESTITCH CTS_BUFFER CTS_DELAY_BUFFER CTS_GATE_TAPS GATE_BUFFER_PS GATE_REACH_UM GATE_TAPS_PER_NET CTS_BALANCE_PASSES CTS_DELAY_STEP_PS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_GATE_CLUSTER_SIZE CTS_GATE_CLUSTER_DIAMETER CTS_REMOVE_DELAYS CTS_GATE_FLAVOUR CTS_REACH_UM SRAM_LEAD_PS SRAM_BUFFER_PS SRAM_REACH_UM CTS_ADDED_SINKS CTS_LEAF_REACH_UM GATE_LATE_PS GATE_EARLY_PS SETUP_MARGIN_PS HOLD_MARGIN_PS HOLD_MARGIN_LEAF_SCAN_PS
export RESULT_DIR := $(FLOW_BUILD)
export REPORT_DIR := $(FLOW_BUILD)/reports
export SYNTH_LIBS := $(SS_LIBS)
export SYNTH_FLOP_LIB := $(filter %SEQ_LVT_SS_nldm_220123.lib,$(SS_LIBS))

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------

YOSYS         ?= yosys
OPENROAD      ?= openroad
FLOW_LOGS     := $(FLOW_BUILD)/logs

# Warnings that stop a stage: a constraint or object that matches nothing,
# an unconstrained endpoint, or a supply pin left open
FATAL_MESSAGES := WARNING STA-[0-9]+\] .* not found|PSM-0069|FLW-

# The stages time the flow mode of the SDC, in which scan_en and test_mode are
# free, so that repair buffers the scan enable and sees the shift paths
run_openroad = SIGNOFF_MODE=flow $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/$(1).tcl \
                 > $(FLOW_LOGS)/$(1).log 2>&1 || \
                 { tail -20 $(FLOW_LOGS)/$(1).log; exit 1; }; \
               ! grep -E '$(FATAL_MESSAGES)' $(FLOW_LOGS)/$(1).log || \
                 { echo "$(1): fatal message in $(FLOW_LOGS)/$(1).log"; exit 1; }

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage's .hash holds the digest of its inputs and is rewritten only when
# that digest changes, so make reruns a stage on content, not on dates.
define content_hash
$(FLOW_BUILD)/$(1).hash: $(2) FORCE | $(FLOW_BUILD)/reports $(FLOW_LOGS)
	@{ printf '%s\n' '$(3)'; sha256sum $(4); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

STAGE_VARS := $(DESIGN) $(PLATFORM_DIR) $(VT_TAGS) $(FLOW_THREADS)

$(eval $(call content_hash,1_synth,$(SS_LIBS),$(STAGE_VARS) $(SYNTH_DONT_USE) $(ABC_PERIOD_PS),\
  flow/1_synth.tcl $(RTL_FILES)))
$(eval $(call content_hash,2_floorplan,$(FLOW_BUILD)/1_synth.done,$(STAGE_VARS) $(CORE_UTILIZATION) $(CORE_ASPECT) $(MACRO_HALO) $(STACK_GAP_UM) $(PDN_M6) $(PDN_M7),\
  flow/common.tcl flow/2_floorplan.tcl flow/macros.tcl flow/pins.tcl $(SDC_FILE) $(FLOW_BUILD)/synth.v))
$(eval $(call content_hash,3_pdn,$(FLOW_BUILD)/2_floorplan.done,$(STAGE_VARS) $(PDN_M5) $(PDN_M6) $(PDN_M7),\
  flow/common.tcl flow/3_pdn.tcl $(FLOW_BUILD)/2_floorplan.odb))
$(eval $(call content_hash,4_scan,$(FLOW_BUILD)/3_pdn.done,$(STAGE_VARS),\
  flow/common.tcl flow/4_scan.tcl $(FLOW_BUILD)/3_pdn.odb))
$(eval $(call content_hash,5_gplace,$(FLOW_BUILD)/4_scan.done,$(STAGE_VARS) $(PLACE_DENSITY),\
  flow/common.tcl flow/5_gplace.tcl flow/stitch.tcl $(SDC_FILE) $(FLOW_BUILD)/4_scan.odb))
$(eval $(call content_hash,6_resize,$(FLOW_BUILD)/5_gplace.done $(FF_LIBS),$(STAGE_VARS) $(MAX_FANOUT),\
  flow/common.tcl flow/6_resize.tcl $(SDC_FILE) $(FLOW_BUILD)/5_gplace.odb))
$(eval $(call content_hash,7_dplace,$(FLOW_BUILD)/6_resize.done,$(STAGE_VARS),\
  flow/common.tcl flow/7_dplace.tcl $(SDC_FILE) $(FLOW_BUILD)/6_resize.odb))
$(eval $(call content_hash,8_cts,$(FLOW_BUILD)/7_dplace.done $(FF_LIBS),$(STAGE_VARS) $(SCAN_RESTITCH) $(CTS_GATE_TAPS) $(GATE_BUFFER_PS) $(GATE_REACH_UM) $(GATE_TAPS_PER_NET) $(CTS_BALANCE_PASSES) $(CTS_DELAY_STEP_PS) $(CTS_BUFFER) $(CTS_DELAY_BUFFER) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_GATE_CLUSTER_SIZE) $(CTS_GATE_CLUSTER_DIAMETER) $(CTS_REMOVE_DELAYS) $(CTS_GATE_FLAVOUR) $(CTS_REACH_UM) $(SRAM_LEAD_PS) $(SRAM_BUFFER_PS) $(SRAM_REACH_UM) $(CTS_ADDED_SINKS) $(CTS_LEAF_REACH_UM) $(GATE_LATE_PS) $(GATE_EARLY_PS) $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) $(HOLD_MARGIN_LEAF_SCAN_PS),\
  flow/common.tcl flow/clock_tree.tcl flow/restitch.tcl flow/hold_classes.tcl flow/8_cts.tcl $(SDC_FILE) $(FLOW_BUILD)/7_dplace.odb))

$(eval $(call content_hash,9_groute,$(FLOW_BUILD)/8_cts.done,$(STAGE_VARS) $(MAX_FANOUT) $(GRT_ADJUSTMENTS) $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) $(HOLD_MARGIN_LEAF_SCAN_PS),\
  flow/common.tcl flow/reports.tcl flow/hold_classes.tcl flow/9_groute.tcl $(SDC_FILE) $(FLOW_BUILD)/8_cts.odb))
$(eval $(call content_hash,10_droute,$(FLOW_BUILD)/9_groute.done,$(STAGE_VARS),\
  flow/common.tcl flow/10_droute.tcl $(FLOW_BUILD)/9_groute.odb))
$(eval $(call content_hash,11_eco,$(FLOW_BUILD)/10_droute.done $(TT_LIBS),$(STAGE_VARS) $(ECO_ELECTRICAL_MARGIN_PCT) $(ECO_TRIAL_WEAKEN_DRIVERS) $(ECO_ACCESS_RETRIES) $(ECO_REPAIR) $(ECO_HOLD_MARGIN_PS) $(ECO_TRIAL_HOLD_BUFFER) $(CLOCK_INSERTION_PS) $(ECO_CLOCK_MARGIN_PS),\
  flow/common.tcl flow/reports.tcl flow/extract.tcl flow/11_eco.tcl flow/11_eco_route.tcl $(SDC_FILE) $(FLOW_BUILD)/10_droute.odb))
$(eval $(call content_hash,12_final,$(FLOW_BUILD)/11_eco.done,$(STAGE_VARS) $(FILL_CELLS),\
  flow/common.tcl flow/reports.tcl flow/12_final.tcl $(SDC_FILE) $(FLOW_BUILD)/11_eco.odb))
$(eval $(call content_hash,gds,$(FLOW_BUILD)/12_final.done,$(CELL_GDS) $(GDS_ALLOW_EMPTY),\
  flow/gds.py $(FLOW_BUILD)/final.def))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(FLOW_BUILD)/1_synth.done: $(FLOW_BUILD)/1_synth.hash
	$(YOSYS) -q -l $(FLOW_LOGS)/1_synth.log -c flow/1_synth.tcl
	cat $(REPORT_DIR)/synth_cells.txt
	touch $@

# The ECO reads parasitics extracted in a session of their own. A repair that
# needs a route leaves 11_eco_unrouted.odb, and each route runs in a new
# session: one that stops on DRT-1231 ends with status 3 after listing the
# pin's net, which the next one clears.
$(FLOW_BUILD)/11_eco.done: $(FLOW_BUILD)/11_eco.hash
	EXTRACT_STAGE=10_droute $(call run_openroad,extract)
	rm -f $(FLOW_BUILD)/11_eco_unrouted.odb $(FLOW_BUILD)/11_eco_cleared.txt
	$(call run_openroad,11_eco)
	@attempt=1; \
	while [ -f $(FLOW_BUILD)/11_eco_unrouted.odb ]; do \
	  echo "11_eco: route attempt $$attempt"; \
	  status=0; \
	  ECO_ROUTE_ATTEMPT=$$attempt $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) \
	    -exit flow/11_eco_route.tcl > $(FLOW_LOGS)/11_eco_route_$$attempt.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    rm $(FLOW_BUILD)/11_eco_unrouted.odb; \
	  elif [ $$status -ne 3 ] || [ $$attempt -gt $(ECO_ACCESS_RETRIES) ]; then \
	    tail -20 $(FLOW_LOGS)/11_eco_route_$$attempt.log; exit 1; \
	  fi; \
	  attempt=$$((attempt + 1)); \
	done
	touch $@

$(FLOW_BUILD)/%.done: $(FLOW_BUILD)/%.hash
	$(call run_openroad,$*)
	touch $@

$(FLOW_BUILD)/gds.done: $(FLOW_BUILD)/gds.hash
	klayout -zz -rd def_file=$(FLOW_BUILD)/final.def -rd top=$(DESIGN) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd out=$(FLOW_BUILD)/final.gds -r flow/gds.py > $(FLOW_LOGS)/gds.log 2>&1 || \
	  { tail -20 $(FLOW_LOGS)/gds.log; exit 1; }
	touch $@

$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v: $(FLOW_BUILD)/12_final.done ;
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/gds.done ;

$(REPORT_DIR)/final.png: $(FLOW_BUILD)/12_final.done flow/image.py
	klayout -zz -rd layout=$(FLOW_BUILD)/final.def \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd out=$@ -r flow/image.py

$(REPORT_DIR)/placed.png: $(FLOW_BUILD)/7_dplace.done flow/image.py
	klayout -zz -rd layout=$(FLOW_BUILD)/7_dplace.def \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd out=$@ -r flow/image.py

$(LIB_BUILD)/%.lib: $(NLDM_DIR)/%.lib.gz | $(LIB_BUILD)
	zcat $< > $@

$(LIB_BUILD)/%.lib: $(NLDM_DIR)/%.lib | $(LIB_BUILD)
	cp $< $@

$(LIB_BUILD) $(FLOW_BUILD)/reports $(FLOW_LOGS):
	mkdir -p $@

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: flow-synth flow-floorplan flow-pdn flow-scan flow-gplace flow-resize flow-place flow-cts
.PHONY: flow-groute flow-droute flow-eco flow-final
.PHONY: check-floorplan signoff-early flow-ci flow-clean FORCE

flow-synth:     $(FLOW_BUILD)/1_synth.done
flow-floorplan: $(FLOW_BUILD)/2_floorplan.done
flow-pdn:       $(FLOW_BUILD)/3_pdn.done
flow-scan:      $(FLOW_BUILD)/4_scan.done
flow-gplace:    $(FLOW_BUILD)/5_gplace.done
flow-resize:    $(FLOW_BUILD)/6_resize.done
flow-place:     $(FLOW_BUILD)/7_dplace.done $(REPORT_DIR)/placed.png
flow-cts:       $(FLOW_BUILD)/8_cts.done
flow-groute:    $(FLOW_BUILD)/9_groute.done
flow-droute:    $(FLOW_BUILD)/10_droute.done
flow-eco:       $(FLOW_BUILD)/11_eco.done
flow-final:     $(FLOW_BUILD)/12_final.done $(FLOW_BUILD)/gds.done $(REPORT_DIR)/final.png

check-floorplan: $(FLOW_BUILD)/5_gplace.done
	$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > $(FLOW_LOGS)/check_floorplan.log 2>&1 || \
	  { tail -60 $(FLOW_LOGS)/check_floorplan.log; exit 1; }
	cat $(CHECK_REPORT)

signoff-early: $(FLOW_BUILD)/5_gplace.done
	signoff run signoff/$(DESIGN).toml --early $(FLOW_BUILD)/5_gplace.odb --out build/signoff_early

flow-ci: check-floorplan signoff-early

flow-clean:
	rm -rf $(FLOW_BUILD)

FORCE:

# ------------------------------------------------------------------------------
# Two-instance top, until its own layout exists
# ------------------------------------------------------------------------------

PAIR_BUILD     := build/flow/gldpc_pair
PAIR_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/gldpc_pair.json"))["files"]))')
export PAIR_BUILD PAIR_RTL_FILES


$(PAIR_BUILD)/synth.v: flow/pair_synth.tcl $(PAIR_RTL_FILES) $(SS_LIBS)
	mkdir -p $(PAIR_BUILD)
	$(YOSYS) -q -l $(PAIR_BUILD)/synth.log -c flow/pair_synth.tcl

.PHONY: pair-synth signoff-early-pair
pair-synth: $(PAIR_BUILD)/synth.v

signoff-early-pair: $(PAIR_BUILD)/synth.v
	signoff run signoff/gldpc_pair.toml --early $(PAIR_BUILD)/synth.v --out build/verify/early_pair
