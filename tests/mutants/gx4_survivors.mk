# Release 4.0's mutant survivors against the unit benches

ifndef SIM_RUN
include tools/tools.mk
endif

GX4_SURVIVORS_SAVED_GOAL := $(.DEFAULT_GOAL)

GX4_SURVIVORS ?= $(abspath build/gx4_survivors)
GX4_SURVIVORS_SRC ?= $(abspath build/gdc_1200_x4/src)
GX4_SURVIVORS_ROOT := $(abspath .)
GX4_SURVIVORS_TIMEOUT ?= 300
GX4_SURVIVORS_COPIES = $(GX4_SURVIVORS)/copies
GX4_SURVIVORS_LISTS = $(GX4_SURVIVORS)/lists
GX4_SURVIVORS_VECTORS = $(GX4_SURVIVORS)/unit/vectors
GX4_SURVIVORS_LOGS = $(GX4_SURVIVORS)/runs

# Survivors: number, patch, runs aimed at it
GX4_SURVIVORS_MUTANTS := 30 31 95
GX4_SURVIVORS_PATCH.30 := tests/mutants/gx4_30_hit_r.patch
GX4_SURVIVORS_PATCH.31 := tests/mutants/gx4_31_same.patch
GX4_SURVIVORS_PATCH.95 := tests/mutants/gx4_95_fine_gate.patch
GX4_SURVIVORS_CACHE_RUNS := cache4 cache4.unstalled cache4.stalled
GX4_SURVIVORS_FRONT_RUNS := front_gates.1 front_gates.2 front_real_gates.1
GX4_SURVIVORS_RUNS.30 := $(GX4_SURVIVORS_CACHE_RUNS)
GX4_SURVIVORS_RUNS.31 := $(GX4_SURVIVORS_CACHE_RUNS)
GX4_SURVIVORS_RUNS.95 := $(GX4_SURVIVORS_FRONT_RUNS)
GX4_SURVIVORS_ALL_RUNS := $(GX4_SURVIVORS_CACHE_RUNS) $(GX4_SURVIVORS_FRONT_RUNS)

GX4_SURVIVORS_INPUTS := $(addprefix $(GX4_SURVIVORS_SRC)/rtl/,cache_window.sv line_cache.sv leaf_queue.sv) \
  $(addprefix $(GX4_SURVIVORS_SRC)/tb/unit/,cache.f cache_tb.sv cache_vectors.py front.f front_real.f front_tb.sv front_vectors.py) \
  tb/unit/units.mk tb/unit/leaf_queue_gates.sv $(foreach mutant,$(GX4_SURVIVORS_MUTANTS),$(GX4_SURVIVORS_PATCH.$(mutant)))

# Runs: the cache runs as in the unit regression, the front runs with the
# leaf queue's gate check bound in
GX4_SURVIVORS_STALLED := +skid_pct=45 +fill_pct=30 +bubble_pct=30 +write_pct=40
gx4_survivors_args.cache4 = $(call sim_args,tb/unit/cache.f,cache_tb,1,LANES=4) +vectors=$(GX4_SURVIVORS_VECTORS)/cache4
gx4_survivors_args.cache4.unstalled = $(call sim_args,tb/unit/cache.f,cache_tb,2,LANES=4) \
  +vectors=$(GX4_SURVIVORS_VECTORS)/cache4 +skid_pct=0 +fill_pct=0 +bubble_pct=0
gx4_survivors_args.cache4.stalled = $(call sim_args,tb/unit/cache.f,cache_tb,3,LANES=4) \
  +vectors=$(GX4_SURVIVORS_VECTORS)/cache4 $(GX4_SURVIVORS_STALLED)
gx4_survivors_args.front_gates.1 = $(call sim_args,$(GX4_SURVIVORS_LISTS)/front_gates.f,front_tb,1) \
  +vectors=$(GX4_SURVIVORS_VECTORS)/front.memh
gx4_survivors_args.front_gates.2 = $(call sim_args,$(GX4_SURVIVORS_LISTS)/front_gates.f,front_tb,2) \
  +vectors=$(GX4_SURVIVORS_VECTORS)/front.memh
gx4_survivors_args.front_real_gates.1 = $(call sim_args,$(GX4_SURVIVORS_LISTS)/front_real_gates.f,front_tb,1) \
  +vectors=$(GX4_SURVIVORS_VECTORS)/front_model.memh

# Pass and fail lines of each bench. A front run passes only when the gate
# check printed its count, so a list that lost the check cannot pass.
GX4_SURVIVORS_PASS.cache = ^cache_tb: 1 passed, 0 failed$$
GX4_SURVIVORS_FAIL.cache = ^cache_tb: 0 passed, 1 failed$$
GX4_SURVIVORS_PASS.front = ^leaf_queue_gates: [1-9][0-9]* gated edges outside reset, 0 in stalled cycles$$
GX4_SURVIVORS_FAIL.front = leaf_queue_gates: (record )?gate of slot [0-9]+ (point [0-9]+ )?rose in a stalled cycle
gx4_survivors_bench = $(if $(filter cache%,$(1)),cache,front)

.PHONY: gx4-survivors gx4-survivors-copies gx4-survivors-vectors

gx4-survivors-copies:
	@for file in $(GX4_SURVIVORS_INPUTS); do \
	  test -f $$file || { echo "FAIL  gx4-survivors: no $$file (run make gx4-src first for the patched copy)"; exit 1; }; \
	done
	@rm -rf $(GX4_SURVIVORS_COPIES) $(GX4_SURVIVORS_LISTS) $(GX4_SURVIVORS_LOGS)
	@mkdir -p $(GX4_SURVIVORS_COPIES) $(GX4_SURVIVORS_LISTS) $(GX4_SURVIVORS_LOGS)
	@for copy in base $(GX4_SURVIVORS_MUTANTS); do \
	  mkdir -p $(GX4_SURVIVORS_COPIES)/$$copy && cp -r $(GX4_SURVIVORS_SRC)/rtl $(GX4_SURVIVORS_SRC)/tb $(GX4_SURVIVORS_COPIES)/$$copy/ || exit 1; \
	  for folder in sim macros model tools; do ln -sfn $(GX4_SURVIVORS_ROOT)/$$folder $(GX4_SURVIVORS_COPIES)/$$copy/$$folder || exit 1; done; \
	done
	@$(foreach mutant,$(GX4_SURVIVORS_MUTANTS),\
	  patch -p1 -s -d $(GX4_SURVIVORS_COPIES)/$(mutant) --no-backup-if-mismatch < $(GX4_SURVIVORS_PATCH.$(mutant)) \
	    || { echo "FAIL  gx4-survivors: $(GX4_SURVIVORS_PATCH.$(mutant)) does not apply to $(GX4_SURVIVORS_SRC)/rtl"; exit 1; }; \
	  ! diff -rq $(GX4_SURVIVORS_COPIES)/base/rtl $(GX4_SURVIVORS_COPIES)/$(mutant)/rtl > /dev/null \
	    || { echo "FAIL  gx4-survivors: $(GX4_SURVIVORS_PATCH.$(mutant)) changed nothing"; exit 1; };)
	@for list in front front_real; do \
	  { cat $(GX4_SURVIVORS_SRC)/tb/unit/$$list.f && echo $(GX4_SURVIVORS_ROOT)/tb/unit/leaf_queue_gates.sv; } \
	    > $(GX4_SURVIVORS_LISTS)/$${list}_gates.f || exit 1; \
	done
	@echo "copies base $(GX4_SURVIVORS_MUTANTS) in $(GX4_SURVIVORS_COPIES)"

# The vectors are drawn once, in the unmutated copy, for every copy
gx4-survivors-vectors: gx4-survivors-copies
	@$(MAKE) --no-print-directory -C $(GX4_SURVIVORS_COPIES)/base -f $(GX4_SURVIVORS_ROOT)/tb/unit/units.mk \
	  BUILD_DIR=$(GX4_SURVIVORS) unit-vectors.cache unit-vectors.front

# gx4_survivors_run copy, run
define gx4_survivors_run
.PHONY: gx4-survivors-run.$(1).$(2)
gx4-survivors-run.$(1).$(2): gx4-survivors-vectors
	@cd $(GX4_SURVIVORS_COPIES)/$(1) || exit 1; status=0; \
	timeout $(GX4_SURVIVORS_TIMEOUT) $(SIM_RUN) $$(gx4_survivors_args.$(2)) > $(GX4_SURVIVORS_LOGS)/$(1).$(2).log 2>&1 || status=$$$$?; \
	echo $$$$status > $(GX4_SURVIVORS_LOGS)/$(1).$(2).exit
GX4_SURVIVORS_RUN_TARGETS += gx4-survivors-run.$(1).$(2)
endef

$(foreach run,$(GX4_SURVIVORS_ALL_RUNS),$(eval $(call gx4_survivors_run,base,$(run))))
$(foreach mutant,$(GX4_SURVIVORS_MUTANTS),$(foreach run,$(GX4_SURVIVORS_RUNS.$(mutant)),\
  $(eval $(call gx4_survivors_run,$(mutant),$(run)))))

# Verdict of one run: copy, run. A run counts only with the bench's own pass
# or fail line, so a run that stopped early is neither a pass nor a kill.
gx4_survivors_verdict = log=$(GX4_SURVIVORS_LOGS)/$(1).$(2).log; status=$$(cat $(GX4_SURVIVORS_LOGS)/$(1).$(2).exit 2>/dev/null); \
  if [ "$$status" = 0 ] && grep -Eq '$(GX4_SURVIVORS_PASS.$(call gx4_survivors_bench,$(2)))' $$log \
    && { [ $(call gx4_survivors_bench,$(2)) = cache ] || grep -q '^front_tb: 1 passed, 0 failed$$' $$log; }; then \
    verdict=passed; \
  elif [ -n "$$status" ] && [ "$$status" != 0 ] && grep -Eq '$(GX4_SURVIVORS_FAIL.$(call gx4_survivors_bench,$(2)))' $$log; then \
    verdict=failed; \
  else \
    verdict='no pass or fail line'; \
  fi

# Every run must pass on the unmutated copy, and each survivor must fail at
# least one of the runs aimed at it.
gx4-survivors: $(GX4_SURVIVORS_RUN_TARGETS)
	@bad=0; \
	$(foreach run,$(GX4_SURVIVORS_ALL_RUNS),\
	  $(call gx4_survivors_verdict,base,$(run)); \
	  if [ "$$verdict" = passed ]; then echo "pass  unmutated  $(run)"; \
	  else echo "FAIL  unmutated  $(run): $$verdict, see $$log"; tail -n 4 $$log; bad=1; fi;) \
	$(foreach mutant,$(GX4_SURVIVORS_MUTANTS),\
	  killed=0; \
	  $(foreach run,$(GX4_SURVIVORS_RUNS.$(mutant)),\
	    $(call gx4_survivors_verdict,$(mutant),$(run)); \
	    case $$verdict in \
	      (failed) killed=$$((killed + 1)); echo "kill  mutant $(mutant)  $(run): $$(grep -m 1 -E 'ERROR|FATAL' $$log)";; \
	      (passed) echo "      mutant $(mutant)  $(run): passed";; \
	      (*) echo "FAIL  mutant $(mutant)  $(run): $$verdict, see $$log"; tail -n 4 $$log; bad=1;; \
	    esac;) \
	  if [ $$killed -eq 0 ]; then echo "FAIL  mutant $(mutant) ($(GX4_SURVIVORS_PATCH.$(mutant))) survived every run"; bad=1; \
	  else echo "pass  mutant $(mutant) killed by $$killed of $(words $(GX4_SURVIVORS_RUNS.$(mutant))) runs"; fi;) \
	test $$bad -eq 0

.DEFAULT_GOAL := $(GX4_SURVIVORS_SAVED_GOAL)
