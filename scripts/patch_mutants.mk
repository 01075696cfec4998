# Mutants of an RTL patch against the bench
#   make patch-mutants PATCH=rtl.patch PATCHED_RTL=folder PATCH_MUTANTS_DESIGN=design.json

include tools/sim_options.mk

PATCH ?=
PATCHED_RTL ?= rtl
PATCH_MUTANTS_DESIGN ?= design.json
PATCH_MUTANTS_WORK ?= $(BUILD_DIR)/patch_mutants
PATCH_MUTANTS_JOBS ?= 3

# Runs that read STATUS around truncated frames, resets and CTRL writes, in
# the order they are tried on each mutant
PATCH_MUTANTS_RUNS ?= overflow8 reset_lengths apb core_reset

# Unit benches that may stand among the runs, as name:list:top[:plusarg...]
PATCH_MUTANTS_UNITS ?=

# Simulator options of every run, such as a two-state start
PATCH_MUTANTS_SIM_OPTIONS ?=

PATCH_MUTANTS_MODELS = sim/cells/ICGx1_ASAP7_75t_L.sv $(sort $(wildcard macros/*.v))

.PHONY: patch-mutants patch-mutants-eco1 patch-mutants-g1200lp
patch-mutants:
	@test -n "$(PATCH)" || { echo "patch-mutants: give PATCH, a unified diff of the RTL"; exit 1; }
	python3 scripts/patch_mutants.py $(PATCH) $(PATCHED_RTL) --design $(PATCH_MUTANTS_DESIGN) \
	  --simulator '$(SIM_RUN) $(call sim_args,{files},{top},1) $(PATCH_MUTANTS_SIM_OPTIONS)' --models $(PATCH_MUTANTS_MODELS) \
	  --runs $(PATCH_MUTANTS_RUNS) $(foreach unit,$(PATCH_MUTANTS_UNITS),--unit $(subst :, ,$(unit))) \
	  --jobs $(PATCH_MUTANTS_JOBS) --work $(PATCH_MUTANTS_WORK)

# ECO 1: the patch's RTL lines against the patched bench
patch-mutants-eco1: eco1-src
	$(MAKE) --no-print-directory patch-mutants PATCH=eco/eco1_rtl.patch PATCHED_RTL=$(ECO1_SRC)/rtl \
	  PATCH_MUTANTS_DESIGN=eco/design.json PATCH_MUTANTS_WORK=$(ECO1_DIR)/patch_mutants \
	  PATCH_MUTANTS_JOBS=$(THREADS)

# Release 2.1: the gated clocks against frames that fill and read the line
# cache, then against the unit benches of the two patched modules. A gate left
# open changes no data, so only the clock checks of the line-cache memory's
# bench and of the evaluator's gate bench see it.
# The frames' checker lets an unknown pixel pass, so the two patched modules
# run in two states from a random start. That holds for their unit benches
# too, which compare every read and response and pass the same way.
G1200LP_MUTANT_RUNS = workload backpressure minify rot90 cache_ram eval eval_gates
# The evaluator's vectors are drawn into the release's own folder, because
# the unit benches in CI rewrite the shared ones while this target runs.
G1200LP_MUTANT_VECTORS = $(abspath $(G1200LP_BUILD))/unit
G1200LP_MUTANT_UNITS = cache_ram:tb/unit/cache_ram.f:cache_ram_tb \
  eval:tb/unit/proj_eval.f:tb:+vectors=$(G1200LP_MUTANT_VECTORS)/vectors/eval.txt \
  eval_gates:$(UNIT_LOGS)/eval_gates.f:proj_eval_gates_tb:+vectors=$(G1200LP_MUTANT_VECTORS)/vectors/eval.txt
G1200LP_MUTANT_TWO_STATE = proj_eval cache_ram

patch-mutants-g1200lp: g1200lp-src unit-eval-gates-list
	$(MAKE) --no-print-directory unit-vectors.eval UNIT_BUILD=$(G1200LP_MUTANT_VECTORS)
	$(MAKE) --no-print-directory patch-mutants PATCH=eco/gdc_1200_lp_rtl.patch PATCHED_RTL=$(G1200LP_SRC)/rtl \
	  PATCH_MUTANTS_DESIGN=eco/gdc_1200_lp.json PATCH_MUTANTS_WORK=$(abspath $(G1200LP_BUILD))/patch_mutants \
	  PATCH_MUTANTS_RUNS='$(G1200LP_MUTANT_RUNS)' PATCH_MUTANTS_UNITS='$(G1200LP_MUTANT_UNITS)' \
	  PATCH_MUTANTS_SIM_OPTIONS='$(call sim_two_state,1,$(G1200LP_MUTANT_TWO_STATE))' \
	  PATCH_MUTANTS_JOBS=$(THREADS)
