# Mutants of an RTL patch against the bench
#   make patch-mutants PATCH=rtl.patch PATCHED_RTL=folder PATCH_MUTANTS_DESIGN=design.json

PATCH ?=
PATCHED_RTL ?= rtl
PATCH_MUTANTS_DESIGN ?= design.json
PATCH_MUTANTS_WORK ?= $(BUILD_DIR)/patch_mutants
PATCH_MUTANTS_JOBS ?= 3

# Runs that read STATUS around truncated frames, resets and CTRL writes, in
# the order they are tried on each mutant
PATCH_MUTANTS_RUNS ?= overflow8 reset_lengths apb core_reset

PATCH_MUTANTS_MODELS = sim/cells/ICGx1_ASAP7_75t_L.sv $(sort $(wildcard macros/*.v))

.PHONY: patch-mutants patch-mutants-eco1
patch-mutants:
	@test -n "$(PATCH)" || { echo "patch-mutants: give PATCH, a unified diff of the RTL"; exit 1; }
	python3 scripts/patch_mutants.py $(PATCH) $(PATCHED_RTL) --design $(PATCH_MUTANTS_DESIGN) \
	  --simulator '$(SIM_RUN) $(call sim_args,{files},{top},1)' --models $(PATCH_MUTANTS_MODELS) \
	  --runs $(PATCH_MUTANTS_RUNS) --jobs $(PATCH_MUTANTS_JOBS) --work $(PATCH_MUTANTS_WORK)

# ECO 1: the patch's RTL lines against the patched bench
patch-mutants-eco1: eco1-src
	$(MAKE) --no-print-directory patch-mutants PATCH=eco/eco1_rtl.patch PATCHED_RTL=$(ECO1_SRC)/rtl \
	  PATCH_MUTANTS_DESIGN=eco/design.json PATCH_MUTANTS_WORK=$(ECO1_DIR)/patch_mutants \
	  PATCH_MUTANTS_JOBS=$(THREADS)
