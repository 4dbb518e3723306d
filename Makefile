# ==============================================================================
# Makefile
# Build, test and sign-off targets of the decoder macro
# ==============================================================================

PYTHON      ?= python3
SIGNOFF     ?= signoff
LIST_SIZE   ?= 5
VERIFY_DIR  := build/verify

include flow/flow.mk
include flow/views.mk
include flow/pair.mk
include scripts/checks.mk

# ------------------------------------------------------------------------------
# Reference model and vectors
# ------------------------------------------------------------------------------

.PHONY: vectors model-test schedule-report

vectors:
	$(PYTHON) model/gldpc_vectors.py --out tests/cases --list-size $(LIST_SIZE)

model-test:
	$(PYTHON) -m pytest -q tests/model

schedule-report:
	$(PYTHON) model/gldpc_schedule.py --report > runs/schedule_report.txt

# ------------------------------------------------------------------------------
# Benches and function checks
# ------------------------------------------------------------------------------

.PHONY: bench bench-dec bench-pair function function-dec function-pair reset-x internal-checks invariant-checks

bench: bench-dec bench-pair

# Cores of a sign-off call, set by make ci; empty leaves the command's default
cores = $(if $(CORES_$(1)),-j $(CORES_$(1)))

bench-dec:
	$(SIGNOFF) run signoff/gldpc_dec.toml --only lock,design,bench $(call cores,$@) --out $(VERIFY_DIR)/bench_dec

bench-pair:
	$(SIGNOFF) run signoff/gldpc_pair.toml --only lock,design,bench $(call cores,$@) --out $(VERIFY_DIR)/bench_pair

function: function-dec function-pair

function-dec:
	$(SIGNOFF) run signoff/gldpc_dec.toml --only coverage,mutants $(call cores,$@) --out $(VERIFY_DIR)/function_dec

function-pair:
	$(SIGNOFF) run signoff/gldpc_pair.toml --only coverage,mutants $(call cores,$@) --out $(VERIFY_DIR)/function_pair

# Four-state reset run in Icarus: no control output may stay unknown
reset-x:
	mkdir -p $(VERIFY_DIR)/reset_x
	iverilog -g2012 -s gldpc_reset_x_tb -o $(VERIFY_DIR)/reset_x/gldpc_reset_x_tb \
	  rtl/*.sv models/*.sv tb/cells/ICGx1_ASAP7_75t_R.sv tb/gldpc_reset_x_tb.sv \
	  2> $(VERIFY_DIR)/reset_x/compile.log
	vvp -n $(VERIFY_DIR)/reset_x/gldpc_reset_x_tb +period_ns=0.9433 > $(VERIFY_DIR)/reset_x/run.log
	grep -qx 'BENCH PASS' $(VERIFY_DIR)/reset_x/run.log && \
	  ! grep -q 'BENCH FAIL' $(VERIFY_DIR)/reset_x/run.log || \
	  { tail -n 20 $(VERIFY_DIR)/reset_x/run.log; exit 1; }
	@echo "reset-x: BENCH PASS"

# Own Verilator benches of the RTL: $(1) names the folder and the lines of
# the summary, $(2) the bench, $(3) the build jobs
define rtl_check
	mkdir -p $(VERIFY_DIR)/$(1)
	verilator --binary --timing -j $(3) -Wno-fatal -Wno-lint -Wno-style --top-module $(2) \
	  --Mdir $(VERIFY_DIR)/$(1)/obj -o $(2) \
	  rtl/*.sv models/*.sv tb/cells/ICGx1_ASAP7_75t_R.sv tb/$(2).sv \
	  > $(VERIFY_DIR)/$(1)/compile.log 2>&1 || { tail -n 20 $(VERIFY_DIR)/$(1)/compile.log; exit 1; }
	$(VERIFY_DIR)/$(1)/obj/$(2) +period_ns=0.9433 > $(VERIFY_DIR)/$(1)/run.log
	grep -qx 'BENCH PASS' $(VERIFY_DIR)/$(1)/run.log && \
	  ! grep -q 'BENCH FAIL' $(VERIFY_DIR)/$(1)/run.log || \
	  { tail -n 20 $(VERIFY_DIR)/$(1)/run.log; exit 1; }
	@grep '^$(1):' $(VERIFY_DIR)/$(1)/run.log
endef

# Properties inside both copies that no port shows: no gated clock pulses
# outside its enable or reset, nor while an instance is idle, and the core
# event pipeline is clear after the first edge of a core reset
INTERNAL_JOBS ?= 4

internal-checks:
	$(call rtl_check,internal,gldpc_internal_tb,$(INTERNAL_JOBS))

# Invariants on the nets of gldpc_dec over every vector: prior and posterior
# range, metrics and competitors, forwards against their writes, no stalled
# read of position 127, prior bank pairs and their write-back reads
INVARIANT_JOBS ?= 3

invariant-checks:
	$(call rtl_check,invariant,gldpc_invariant_tb,$(INVARIANT_JOBS))

# ------------------------------------------------------------------------------
# Test command and continuous integration
# ------------------------------------------------------------------------------

.PHONY: test ci ci-libs ci-lane-short

test: model-test bench reset-x internal-checks invariant-checks function

# make ci runs its parts in four lanes side by side: the flow through global
# placement (FLOW_THREADS, 8), the pair's and the block's coverage and
# mutants, and the short parts one after another. Each part's seconds and
# status go to build/ci/times.txt. The lanes' cores add up to 16 while the
# short lane runs and to 15 after it, on the machine's 15. The flow lane
# bounds the run. The Liberty copies that several parts read are made first,
# so no two parts write them at once.
CI_BUILD       := build/ci
CI_SHORT_PARTS := model-test reset-x internal-checks invariant-checks bench-dec bench-pair signoff-early-pair
CI_LANES       := ci-part-flow-ci ci-part-function-pair ci-part-function-dec ci-lane-short
CI_CORES       := CORES_function-pair=4 CORES_function-dec=3 CORES_bench-pair=1 CORES_bench-dec=1 \
                  INTERNAL_JOBS=1 INVARIANT_JOBS=1

ci-libs: $(SS_LIBS) $(TT_LIBS) $(FF_LIBS)

ci:
	@mkdir -p $(CI_BUILD) && rm -f $(CI_BUILD)/times.txt $(CI_BUILD)/make.* $(CI_BUILD)/*.log; \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-libs > $(CI_BUILD)/libs.log 2>&1 || { cat $(CI_BUILD)/libs.log; exit 1; }; \
	{ $(MAKE) --no-print-directory -k -j$(words $(CI_LANES)) --output-sync=target $(CI_LANES) 2>&1; \
	  echo $$? > $(CI_BUILD)/make.status; } | tee $(CI_BUILD)/make.log; \
	status=$$(cat $(CI_BUILD)/make.status); \
	echo "ci $$(( $$(date +%s) - start )) s, status $$status" >> $(CI_BUILD)/times.txt; \
	cat $(CI_BUILD)/times.txt; \
	exit $$status

ci-lane-short:
	@$(MAKE) --no-print-directory -k -j1 $(addprefix ci-part-,$(CI_SHORT_PARTS))

ci-part-%:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(CI_CORES) $* > $(CI_BUILD)/$*.log 2>&1; status=$$?; \
	echo "$* $$(( $$(date +%s) - start )) s, status $$status" >> $(CI_BUILD)/times.txt; \
	if [ $$status = 0 ]; then tail -n 12 $(CI_BUILD)/$*.log; else tail -n 80 $(CI_BUILD)/$*.log; fi; \
	exit $$status

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Every level from its sources to GDS, then the sign-off command on each and
# the project's own checks, in one make with up to SIGNOFF_JOBS recipes at a
# time: the pair's layout, the views, the checks, the four-state reset run and
# the internal and invariant checks go beside the block's sign-off run, and the pair's
# sign-off run follows the block's, since it reads the block's run. A failing
# level or check does not stop the others; the failures, the runtime and the
# status go to build/signoff/summary.txt, and make's own lines to
# build/signoff/make.log.
SIGNOFF_BUILD := build/signoff
SIGNOFF_JOBS  ?= 4

# Extra options of the sign-off command for each level, such as --record or
# --release for a release run
SIGNOFF_DEC_ARGS  ?=
SIGNOFF_PAIR_ARGS ?=

# Set by make signoff: the pair's run waits for the block's, which then
# records its failure instead of stopping the pair's run
ifeq ($(SIGNOFF_ONE_PIECE),1)
signoff-pair: signoff-dec
SIGNOFF_DEC_STATUS := || echo "signoff-dec: FAIL" >> $(SIGNOFF_BUILD)/summary.txt
endif

.PHONY: signoff signoff-dec signoff-pair

signoff-dec: flow-final
	$(SIGNOFF) run signoff/gldpc_dec.toml $(SIGNOFF_DEC_ARGS) --out $(SIGNOFF_BUILD)/gldpc_dec $(SIGNOFF_DEC_STATUS)

signoff-pair: pair-final
	$(SIGNOFF) run signoff/gldpc_pair.toml $(SIGNOFF_PAIR_ARGS) --out $(SIGNOFF_BUILD)/gldpc_pair

signoff:
	@mkdir -p $(SIGNOFF_BUILD) && rm -f $(SIGNOFF_BUILD)/summary.txt $(SIGNOFF_BUILD)/make.*
	@start=$$(date +%s); \
	{ $(MAKE) -k -j$(SIGNOFF_JOBS) --output-sync=target SIGNOFF_ONE_PIECE=1 \
	    signoff-dec signoff-pair views checks reset-x internal-checks invariant-checks 2>&1; echo $$? > $(SIGNOFF_BUILD)/make.status; } \
	  | tee $(SIGNOFF_BUILD)/make.log; \
	grep -E '\*\*\* \[|not remade because of errors' $(SIGNOFF_BUILD)/make.log >> $(SIGNOFF_BUILD)/summary.txt; \
	status=0; [ "$$(cat $(SIGNOFF_BUILD)/make.status)" = 0 ] && [ ! -s $(SIGNOFF_BUILD)/summary.txt ] || status=1; \
	echo "make signoff: $$(( ($$(date +%s) - start) / 60 )) minutes, status $$status" | tee -a $(SIGNOFF_BUILD)/summary.txt; \
	exit $$status
