# ==============================================================================
# views.mk
# Make rules of the block's hand-off views
# ==============================================================================

# Included by the top Makefile after flow/flow.mk. Before routing, the views
# can be tried on a copy of a placed database:
#   make views VIEWS_ODB=... VIEWS_DIR=... VIEWS_PARASITICS=placement

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

VIEWS_DIR         ?= build/views
VIEWS_ODB         ?= $(FLOW_BUILD)/final.odb
VIEWS_PARASITICS  ?= extracted
VIEWS_THREADS     ?= 4
VIEWS_LOGS        := $(VIEWS_DIR)/logs
VIEWS_REPORTS     := $(VIEWS_DIR)/reports
RTL_TOP           ?= rtl/$(DESIGN).sv

VIEW_CORNERS      := SS TT FF
VIEW_FILES        := $(addprefix $(VIEWS_DIR)/$(DESIGN),.lef .v .spef .sdc _shift.sdc)
VIEW_LIBS         := $(foreach corner,ss tt ff,$(VIEWS_DIR)/$(DESIGN)_$(corner).lib \
                       $(VIEWS_DIR)/$(DESIGN)_$(corner)_early.lib)
FLAT_DONE         := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/flat_$(corner).done)
FLAT_ARCS         := $(foreach corner,ss tt ff,$(VIEWS_REPORTS)/liberty_$(corner)_flat.tsv)

export VIEWS_DIR VIEWS_ODB VIEWS_PARASITICS RTL_TOP

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------

STA ?= sta

# Each view is written in a session of its own, at mode func except for the
# shift SDC. A timing model must see one corner alone, or it takes the slow
# clock-to-output. The session of a corner writes its late and early view.
run_views = FLOW_THREADS=$(VIEWS_THREADS) SIGNOFF_MODE=func VIEW=$(1) \
              $(OPENROAD) -no_init -no_splash -exit flow/views.tcl \
              > $(VIEWS_LOGS)/$(1).log 2>&1 || \
              { tail -20 $(VIEWS_LOGS)/$(1).log; exit 1; }; \
            ! grep -E '$(FATAL_MESSAGES)' $(VIEWS_LOGS)/$(1).log || \
              { echo "views $(1): fatal message in $(VIEWS_LOGS)/$(1).log"; exit 1; }

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

define views_hash
$(VIEWS_DIR)/$(1).hash: $(2) FORCE
	@mkdir -p $(VIEWS_LOGS) $(VIEWS_REPORTS)
	@{ printf '%s\n' '$(3)'; sha256sum $(4); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

VIEW_VARS   := $(DESIGN) $(PLATFORM_DIR) $(VIEWS_PARASITICS)
VIEW_INPUTS := flow/common.tcl flow/views.tcl $(SDC_FILE) $(RTL_TOP) $(VIEWS_ODB)

$(eval $(call views_hash,design,$(VIEWS_ODB),$(VIEW_VARS),\
  $(VIEW_INPUTS) $(PLATFORM_DIR)/rcx_patterns.rules))

$(foreach corner,$(VIEW_CORNERS),$(eval $(call views_hash,$(corner),\
  $(VIEWS_DIR)/design.done $($(corner)_LIBS),$(VIEW_VARS) $($(corner)_LIBS) $(MACRO_LIBS),\
  $(VIEW_INPUTS) $(VIEWS_DIR)/$(DESIGN).spef)))

$(eval $(call views_hash,shift,\
  $(VIEWS_DIR)/design.done $(SS_LIBS),$(VIEW_VARS) $(SS_LIBS) $(MACRO_LIBS),\
  $(VIEW_INPUTS) $(VIEWS_DIR)/$(DESIGN).spef))

$(foreach corner,$(VIEW_CORNERS),$(eval $(call views_hash,flat_$(corner),\
  $(VIEWS_DIR)/design.done $($(corner)_LIBS),$(DESIGN) $($(corner)_LIBS) $(MACRO_LIBS),\
  scripts/liberty_check.tcl $(addprefix $(VIEWS_DIR)/$(DESIGN),.v .spef .sdc))))

$(eval $(call views_hash,check,$(FLAT_DONE) $(VIEW_LIBS),$(DESIGN),\
  scripts/liberty_check.tcl $(VIEW_LIBS) $(FLAT_ARCS)))

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

$(VIEWS_DIR)/%.done: $(VIEWS_DIR)/%.hash
	$(call run_views,$*)
	touch $@

$(VIEW_FILES): $(VIEWS_DIR)/design.done
$(VIEWS_DIR)/$(DESIGN)_shift.sdc: $(VIEWS_DIR)/shift.done
$(VIEWS_DIR)/$(DESIGN)_ss.lib $(VIEWS_DIR)/$(DESIGN)_ss_early.lib: $(VIEWS_DIR)/SS.done
$(VIEWS_DIR)/$(DESIGN)_tt.lib $(VIEWS_DIR)/$(DESIGN)_tt_early.lib: $(VIEWS_DIR)/TT.done
$(VIEWS_DIR)/$(DESIGN)_ff.lib $(VIEWS_DIR)/$(DESIGN)_ff_early.lib: $(VIEWS_DIR)/FF.done

# ------------------------------------------------------------------------------
# Liberty against extracted timing
# ------------------------------------------------------------------------------

# The flat block with its parasitics and the timing model are timed in
# sessions of their own at every corner. The model's session compares the two
# and fails on a difference; every corner is reported before the target fails.
liberty_session = CHECK_CORNER=$(1) CHECK_SIDE=$(2) CHECK_LIBS="$($(1)_LIBS) $(MACRO_LIBS)" \
                    $(STA) -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/liberty_check.tcl \
                    > $(VIEWS_LOGS)/liberty_$(1)_$(2).log 2>&1 || \
                    { tail -20 $(VIEWS_LOGS)/liberty_$(1)_$(2).log; false; }

$(FLAT_DONE): $(VIEWS_DIR)/flat_%.done: $(VIEWS_DIR)/flat_%.hash
	$(call liberty_session,$*,flat)
	touch $@

$(VIEWS_DIR)/check.done: $(VIEWS_DIR)/check.hash
	status=0; \
	$(foreach corner,$(VIEW_CORNERS),$(call liberty_session,$(corner),view) || status=1;) \
	cat $(foreach corner,ss tt ff,$(VIEWS_REPORTS)/liberty_check_$(corner).txt); \
	exit $$status
	touch $@

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: views check-liberty views-clean

views: $(VIEW_FILES) $(VIEW_LIBS)

check-liberty: $(VIEWS_DIR)/check.done

views-clean:
	rm -rf $(VIEWS_DIR)

# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------

# The views do not record the run and commit that made them, so both are given:
#   make manifest VIEW_RUN=R3 VIEW_COMMIT=9a803c3
# The target has no prerequisites, because it records the views as they are
# and must never rebuild them.
VIEW_RUN    ?=
VIEW_COMMIT ?=
VIEW_GDS    ?= $(FLOW_BUILD)/final.gds

.PHONY: manifest

manifest:
	$(if $(VIEW_RUN),,$(error manifest: set VIEW_RUN to the run that made the views))
	$(if $(VIEW_COMMIT),,$(error manifest: set VIEW_COMMIT to the commit of that run's flow))
	$(PYTHON) scripts/view_manifest.py $(VIEWS_DIR) --gds $(VIEW_GDS) \
	  --run $(VIEW_RUN) --commit $(VIEW_COMMIT) --doc doc/integration.rst
