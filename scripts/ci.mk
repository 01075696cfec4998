# Continuous integration: the README's test command is `make ci`

CI_OUT = $(BUILD_DIR)/ci
CI_SIGNOFF_OUT = $(BUILD_DIR)/signoff-ci
CI_FUNCTION_THREADS ?= $(THREADS)
CI_LAYOUT_THREADS ?= 4
CI_LAYOUT_STEPS = model-tests unit-benches place check-floorplan equivalence early \
  gx5-place gx5-check-floorplan gx5-equivalence gx5-early
CI_FUNCTION_STEPS = function-signoff function-signoff-eco1 patch-mutants-eco1 pending-row-fault \
  unit-cache-ram unit-cache-ram-fault function-signoff-g1200 function-signoff-g1200lp \
  unit-eval-gates unit-eval-gates-fault patch-mutants-g1200lp function-signoff-gx4 gx4-unit \
  gx4-survivors function-signoff-gx5 patch-mutants-gx5 gx5-survivors bench-unknown-fault sequence-figures
CI_STEP_COUNT = $(words $(CI_FUNCTION_STEPS) $(CI_LAYOUT_STEPS))

# Each step runs even when an earlier one failed, and the summary counts them.
# A step that signoff/pending lists under its own name is judged against its
# row, whatever its exit status. It is an open item, and does not stop the
# landing, only when its result is exactly what the row states. Any other
# result fails, a pass included, because the row would then be untrue.
ci_step = start=$$(date +%s); status=0; \
  $(MAKE) --no-print-directory $(1) THREADS=$(2) > $(CI_OUT)/$(1).log 2>&1 || status=$$?; \
  if ! grep -q "^$(1)[[:space:]]" signoff/pending; then \
    if [ $$status -eq 0 ]; then \
      echo "pass  $(1) ($$(( $$(date +%s) - start )) s)"; echo pass > $(CI_OUT)/$(1).result; \
    else \
      echo "FAIL  $(1)"; tail -25 $(CI_OUT)/$(1).log; echo fail > $(CI_OUT)/$(1).result; \
    fi; \
  elif python3 scripts/pending_row.py check $(1) $(CI_OUT)/$(1).log --status $$status > $(CI_OUT)/$(1).row 2>&1; then \
    echo "OPEN  $(1) (as its row in signoff/pending states)"; cat $(CI_OUT)/$(1).row; echo open > $(CI_OUT)/$(1).result; \
  else \
    echo "FAIL  $(1) (not as its row in signoff/pending states)"; tail -25 $(CI_OUT)/$(1).log; \
    cat $(CI_OUT)/$(1).row; echo fail > $(CI_OUT)/$(1).result; \
  fi

.PHONY: ci model-tests function-signoff function-signoff-eco1 function-signoff-g1200 function-signoff-g1200lp

# The function checks take the longest, so they run beside the layout steps.
# The recipes run under -e and pipefail, so a count of zero must not end the
# summary: grep -c exits 1 when it finds nothing.
# The 2.0 and 2.1 checks share one group, which stays shorter than the layout
# chain. Releases 4.0 and 5.0 have a function group each, and 5.0's layout
# steps have taken the place of 4.0's. The 5.0 function group makes the
# release's patched copy before the layout chain reaches it.
ci:
	@rm -rf $(CI_OUT)
	@mkdir -p $(CI_OUT)
	@{ $(call ci_step,function-signoff,$(CI_FUNCTION_THREADS)); } > $(CI_OUT)/function-signoff.out 2>&1 & \
	{ $(call ci_step,function-signoff-eco1,$(CI_FUNCTION_THREADS)); \
	  $(call ci_step,patch-mutants-eco1,$(CI_FUNCTION_THREADS)); \
	  $(call ci_step,pending-row-fault,$(CI_FUNCTION_THREADS)); } > $(CI_OUT)/function-eco1.out 2>&1 & \
	{ $(call ci_step,unit-cache-ram,$(CI_FUNCTION_THREADS)); \
	  $(call ci_step,unit-cache-ram-fault,$(CI_FUNCTION_THREADS)); \
	  $(call ci_step,function-signoff-g1200,$(CI_FUNCTION_THREADS)); \
	  $(call ci_step,function-signoff-g1200lp,$(CI_FUNCTION_THREADS)); \
	  $(call ci_step,unit-eval-gates,$(CI_FUNCTION_THREADS)); \
	  $(call ci_step,unit-eval-gates-fault,$(CI_FUNCTION_THREADS)); \
	  $(call ci_step,patch-mutants-g1200lp,$(CI_FUNCTION_THREADS)); } > $(CI_OUT)/function-g1200.out 2>&1 & \
	{ $(call ci_step,function-signoff-gx4,$(CI_FUNCTION_THREADS)); \
	  $(call ci_step,gx4-unit,$(CI_FUNCTION_THREADS)); \
	  $(call ci_step,gx4-survivors,$(CI_FUNCTION_THREADS)); } > $(CI_OUT)/function-gx4.out 2>&1 & \
	{ $(call ci_step,function-signoff-gx5,$(CI_FUNCTION_THREADS)); \
	  $(call ci_step,patch-mutants-gx5,$(CI_FUNCTION_THREADS)); \
	  $(call ci_step,gx5-survivors,$(CI_FUNCTION_THREADS)); \
	  $(call ci_step,bench-unknown-fault,$(CI_FUNCTION_THREADS)); \
	  $(call ci_step,sequence-figures,$(CI_FUNCTION_THREADS)); } > $(CI_OUT)/function-gx5.out 2>&1 & \
	$(foreach step,$(CI_LAYOUT_STEPS),$(call ci_step,$(step),$(CI_LAYOUT_THREADS));) \
	wait; \
	cat $(CI_OUT)/function-signoff.out $(CI_OUT)/function-eco1.out $(CI_OUT)/function-g1200.out \
	  $(CI_OUT)/function-gx4.out $(CI_OUT)/function-gx5.out
	@passed=$$(cat $(CI_OUT)/*.result | grep -cx pass || true); \
	failed=$$(cat $(CI_OUT)/*.result | grep -cx fail || true); \
	open=$$(cat $(CI_OUT)/*.result | grep -cx open || true); \
	echo "open items, listed in signoff/pending: $$open"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$((passed + open)) -eq $(CI_STEP_COUNT)

model-tests:
	python3 model/test_model.py

# The comparison of a listed step with its row, on a real ECO 1 draw and on
# copies of it changed by tests/faults/mutant_draw.py. The draw with every
# label moved by four lines must pass, since a patch's context can move them.
# Every other copy must fail for its own reason.
PENDING_ROW_DIR = $(BUILD_DIR)/pending_row_fault
PENDING_ROW_CHECK = python3 scripts/pending_row.py check patch-mutants-eco1 --status 2 --pending tests/faults/mutant_draw_pending

.PHONY: pending-row-fault
pending-row-fault:
	rm -rf $(PENDING_ROW_DIR)
	mkdir -p $(PENDING_ROW_DIR)
	for fault in moved survivor killed renamed undecided unmutated crash; do \
	  python3 tests/faults/mutant_draw.py $$fault tests/faults/mutant_draw_eco1.txt $(PENDING_ROW_DIR)/$$fault.log; \
	done
	$(PENDING_ROW_CHECK) tests/faults/mutant_draw_eco1.txt
	$(PENDING_ROW_CHECK) $(PENDING_ROW_DIR)/moved.log
	@failed=""; \
	for pair in survivor:'mutant 79 (rtl/apb_regs.sv overflow_seen: next state stuck at 1) survives and is not listed' \
	            killed:'listed mutant 38 (rtl/apb_regs.sv clear_seen: ~bad_access_q stuck at 1) is killed' \
	            renamed:'mutant 38 is now' \
	            undecided:'1 of the 79 mutants could not be judged' \
	            unmutated:'does not pass on the patched RTL' \
	            crash:'ends with '"'"'OSError' \
	            missing:'cannot read the result'; do \
	  fault=$${pair%%:*}; reason=$${pair#*:}; \
	  if line=$$($(PENDING_ROW_CHECK) $(PENDING_ROW_DIR)/$$fault.log); then line="passed: $$line"; fi; \
	  echo "$$fault: $$line"; \
	  case "$$line" in passed:*) failed="$$failed $$fault";; *"$$reason"*) ;; *) failed="$$failed $$fault";; esac; \
	done; \
	test -z "$$failed" || { echo "not caught:$$failed"; exit 1; }; \
	echo "the comparison passed the draw as listed and with its labels moved, and failed every other copy"

# The sign-off command's function groups that need only the sources
function-signoff:
	signoff run signoff/gdc.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_SIGNOFF_OUT)

# The same function checks of release 1.1, on the patched RTL and testbench
function-signoff-eco1: eco1-src
	signoff run signoff/gdc_eco1.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(CI_SIGNOFF_OUT)-eco1

# The same function checks of release 2.0, with the bench at 833 ps
function-signoff-g1200: g1200-src
	signoff run signoff/gdc_1200.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(CI_SIGNOFF_OUT)-g1200

# The same function checks of release 2.1, on its patched RTL
function-signoff-g1200lp: g1200lp-src
	signoff run signoff/gdc_1200_lp.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(CI_SIGNOFF_OUT)-g1200lp

# The same function checks of release 4.0, at four lanes
function-signoff-gx4: gx4-src
	signoff run signoff/gdc_1200_x4.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(CI_SIGNOFF_OUT)-gx4

# The same function checks of release 5.0, with the sequence run and the
# queue runs
function-signoff-gx5: gx5-src
	signoff run signoff/gdc_1200_x4_irq.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(CI_SIGNOFF_OUT)-gx5

# The whole sign-off from a clean checkout: layout to GDS, hand-off views, the
# project's own checks on the final database, then the sign-off command, for
# release 1.0, for ECO 1 (release 1.1) on its database, for the 1.2 GHz
# grade (release 2.0), its power recovery (release 2.1), its area derivative
# (release 3.0), its four-lane part (release 4.0) and that part with the
# interrupt (release 5.0).
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the
# figures, and SIGNOFF_ARGS=--release then holds a release to that record.
SIGNOFF_ARGS ?=
ECO1_CHECK_VARS = CHECKS_AFTER=eco1 CHECKS_DIR=$(ECO1_DIR)/checks FINAL_DEF=$(ECO1_FINAL)/gdc.def \
  FINAL_NETLIST=$(ECO1_FINAL)/gdc.v FINAL_SPEF=$(ECO1_FINAL)/gdc.spef SYNTH_NETLIST=$(ECO1_DIR)/synth/gdc.v \
  LATENCY_DESIGN=eco/design.json

.PHONY: signoff signoff-eco1 signoff-g1200 signoff-g1200lp signoff-gsmall signoff-gx4 signoff-gx5
signoff: final views
	$(MAKE) --no-print-directory own-checks CHECKS_AFTER=final
	signoff run signoff/gdc.toml -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory signoff-eco1
	$(MAKE) --no-print-directory signoff-g1200
	$(MAKE) --no-print-directory signoff-g1200lp
	$(MAKE) --no-print-directory signoff-gsmall
	$(MAKE) --no-print-directory signoff-gx4
	$(MAKE) --no-print-directory signoff-gx5

signoff-eco1: eco1-views eco1-synth eco1-src
	$(MAKE) --no-print-directory own-checks $(ECO1_CHECK_VARS)
	signoff run signoff/gdc_eco1.toml -j $(THREADS) $(SIGNOFF_ARGS)

signoff-g1200: g1200-eco g1200-views g1200-lef-same
	$(MAKE) --no-print-directory g1200-own-checks CHECKS_AFTER=eco
	signoff run signoff/gdc_1200.toml -j $(THREADS) $(SIGNOFF_ARGS)

signoff-g1200lp: g1200lp-eco g1200lp-views g1200lp-lef-same
	$(MAKE) --no-print-directory g1200lp-own-checks CHECKS_AFTER=eco
	signoff run signoff/gdc_1200_lp.toml -j $(THREADS) $(SIGNOFF_ARGS)

signoff-gsmall: gsmall-eco gsmall-views gsmall-pin-order gsmall-pin-order-fault
	$(MAKE) --no-print-directory gsmall-own-checks CHECKS_AFTER=eco
	signoff run signoff/gdc_1200_small.toml -j $(THREADS) $(SIGNOFF_ARGS)

signoff-gx4: gx4-eco gx4-views gx4-lef-same
	$(MAKE) --no-print-directory gx4-own-checks CHECKS_AFTER=eco
	signoff run signoff/gdc_1200_x4.toml -j $(THREADS) $(SIGNOFF_ARGS)

signoff-gx5: gx5-eco gx5-views gx5-lef-same gx5-lef-same-fault
	$(MAKE) --no-print-directory gx5-own-checks CHECKS_AFTER=eco
	signoff run signoff/gdc_1200_x4_irq.toml -j $(THREADS) $(SIGNOFF_ARGS)
