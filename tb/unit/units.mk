# Unit bench regression

BUILD_DIR ?= $(abspath build/gdc)
PYTHON ?= python3
UNIT_TIMEOUT ?= 300

ifndef SIM_RUN
include tools/tools.mk
endif

# Keep the including Makefile's default goal
UNIT_SAVED_GOAL := $(.DEFAULT_GOAL)

UNIT_BUILD = $(BUILD_DIR)/unit
UNIT_VECTORS = $(UNIT_BUILD)/vectors
UNIT_LOGS = $(UNIT_BUILD)/runs
UNIT_PASS_LINE = (^|_tb )PASS|_tb: 1 passed, 0 failed$$

# Vectors
unit_generate = mkdir -p $(UNIT_VECTORS) && echo "vectors $(1)" \
  && $(PYTHON) tb/unit/$(2) > $(UNIT_VECTORS)/$(1).log 2>&1 \
  || { cat $(UNIT_VECTORS)/$(1).log; exit 1; }

.PHONY: unit-vectors unit-vectors.eval unit-vectors.front unit-vectors.east \
  unit-vectors.cache unit-vectors.fill

unit-vectors: unit-vectors.eval unit-vectors.front unit-vectors.east unit-vectors.cache unit-vectors.fill

unit-vectors.eval:
	@$(call unit_generate,eval,proj_eval_vectors.py $(UNIT_VECTORS)/eval.txt 1)

unit-vectors.front:
	@$(call unit_generate,front,front_vectors.py $(UNIT_VECTORS)/front.memh)
	@$(call unit_generate,front_model,front_vectors.py $(UNIT_VECTORS)/front_model.memh --model-only)

unit-vectors.east:
	@rm -rf $(UNIT_VECTORS)/east
	@$(call unit_generate,east,east_vectors.py $(UNIT_VECTORS)/east)

unit-vectors.cache:
	@rm -rf $(UNIT_VECTORS)/cache4 $(UNIT_VECTORS)/cache2
	@$(call unit_generate,cache4,cache_vectors.py --lanes 4 --seed 1 --out $(UNIT_VECTORS)/cache4)
	@$(call unit_generate,cache2,cache_vectors.py --lanes 2 --seed 1 --out $(UNIT_VECTORS)/cache2)

unit-vectors.fill:
	@rm -rf $(UNIT_VECTORS)/fill3 $(UNIT_VECTORS)/fill8
	@$(call unit_generate,fill3,west_fill_gen.py --seed 3 --out $(UNIT_VECTORS)/fill3)
	@$(call unit_generate,fill8,west_fill_gen.py --seed 8 --out $(UNIT_VECTORS)/fill8)

# One run: name, then the simulator's arguments. A run passes only when the
# simulator exits 0 and the bench printed its own pass line, so a bench that
# stops early without an error still fails.
unit_check = mkdir -p $(UNIT_LOGS) && rm -f $(UNIT_LOGS)/$(1).result; \
  if timeout $(UNIT_TIMEOUT) $(SIM_RUN) $(2) > $(UNIT_LOGS)/$(1).log 2>&1 \
    && grep -Eq '$(UNIT_PASS_LINE)' $(UNIT_LOGS)/$(1).log; then \
    echo passed > $(UNIT_LOGS)/$(1).result; echo "pass  $(1)"; \
  else \
    echo failed > $(UNIT_LOGS)/$(1).result; echo "FAIL  $(1), see $(UNIT_LOGS)/$(1).log"; \
    tail -n 4 $(UNIT_LOGS)/$(1).log; \
  fi

# unit_run name, vectors, file list, top, seed, plusargs, parameters
define unit_run
UNIT_RUNS += $(1)
.PHONY: unit-run.$(1)
unit-run.$(1): $(if $(2),unit-vectors.$(2))
	@$$(call unit_check,$(1),$$(call sim_args,tb/unit/$(3).f,$(4),$(5),$(7)) $(6))
endef

# Projection evaluator, with stalls and gaps drawn for each configuration
$(eval $(call unit_run,eval.1,eval,proj_eval,tb,1,+vectors=$$(UNIT_VECTORS)/eval.txt))
$(eval $(call unit_run,eval.2,eval,proj_eval,tb,2,+vectors=$$(UNIT_VECTORS)/eval.txt))

# Front end with the stand-in evaluator, then with the real one
$(eval $(call unit_run,front.1,front,front,front_tb,1,+vectors=$$(UNIT_VECTORS)/front.memh))
$(eval $(call unit_run,front.2,front,front,front_tb,2,+vectors=$$(UNIT_VECTORS)/front.memh))
$(eval $(call unit_run,front_real.1,front,front_real,front_tb,1,+vectors=$$(UNIT_VECTORS)/front_model.memh))

# East: every case at both lane counts, unstalled with the first group's
# latency checked, then with random stalls, then with a reset in the middle
UNIT_EAST_CASES := plain minify border steep turned reversed
UNIT_EAST_LATENCY.4 := 7
UNIT_EAST_LATENCY.2 := 8
UNIT_EAST_STALLS := +ready_pct=55 +conflict_pct=35 +fill_delay=60 +record_delay=80

$(foreach lanes,4 2,$(foreach case,$(UNIT_EAST_CASES),$(eval $(call unit_run,east$(lanes).$(case),east,east,east_tb,41,\
  +vectors=$$(UNIT_VECTORS)/east/$(case) +expect_latency=$(UNIT_EAST_LATENCY.$(lanes)),LANES=$(lanes)))))
$(foreach lanes,4 2,$(foreach case,$(UNIT_EAST_CASES),$(eval $(call unit_run,east$(lanes).$(case).stalled,east,east,east_tb,42,\
  +vectors=$$(UNIT_VECTORS)/east/$(case) $(UNIT_EAST_STALLS),LANES=$(lanes)))))
$(foreach lanes,4 2,$(eval $(call unit_run,east$(lanes).reset,east,east,east_tb,44,\
  +vectors=$$(UNIT_VECTORS)/east/minify +ready_pct=50 +conflict_pct=20 +fill_delay=30 +reset_at=400,LANES=$(lanes))))

# Line cache: default stalls, none, and heavy stalls with sparse writes
$(foreach lanes,4 2,$(eval $(call unit_run,cache$(lanes),cache,cache,cache_tb,1,\
  +vectors=$$(UNIT_VECTORS)/cache$(lanes),LANES=$(lanes))))
$(foreach lanes,4 2,$(eval $(call unit_run,cache$(lanes).unstalled,cache,cache,cache_tb,2,\
  +vectors=$$(UNIT_VECTORS)/cache$(lanes) +skid_pct=0 +fill_pct=0 +bubble_pct=0,LANES=$(lanes))))
$(foreach lanes,4 2,$(eval $(call unit_run,cache$(lanes).stalled,cache,cache,cache_tb,3,\
  +vectors=$$(UNIT_VECTORS)/cache$(lanes) +skid_pct=45 +fill_pct=30 +bubble_pct=30 +write_pct=40,LANES=$(lanes))))

# West: footprint, APB registers and crossing, fill, macro wrappers
$(eval $(call unit_run,footprint.1,,west_footprint,tb,1,))
$(eval $(call unit_run,footprint.5,,west_footprint,tb,5,))
$(eval $(call unit_run,apb_cdc.1,,west_apb_cdc,tb,1,))
$(eval $(call unit_run,apb_cdc.11,,west_apb_cdc,tb,11,))
$(eval $(call unit_run,fill.3,fill,west_fill,tb,3,+data=$$(UNIT_VECTORS)/fill3))
$(eval $(call unit_run,fill.8,fill,west_fill,tb,8,+data=$$(UNIT_VECTORS)/fill8))
$(eval $(call unit_run,wrappers.2,,west_wrappers,tb,2,))

# Line-cache memory wrapper
# The bench runs on the RTL folder given as UNIT_CACHE_RAM_RTL, by default
# release 2.1's patched copy. The fault case runs it on rtl/, whose wrapper
# clocks the macro's write port on every cycle, and passes only when the bench
# fails on the write clock check.
UNIT_CACHE_RAM_RTL ?= build/gdc_1200_lp/src/rtl
UNIT_CACHE_RAM_FAULT_RTL ?= rtl
UNIT_CACHE_RAM_SEED ?= 1
UNIT_CACHE_RAM_FAULT = write clock rose in a cycle without wen or scan_en

# cache_ram_list name, RTL folder
cache_ram_list = mkdir -p $(UNIT_LOGS) && sed 's|^rtl/|$(2)/|' tb/unit/cache_ram.f > $(UNIT_LOGS)/$(1).f
cache_ram_summary = grep -h '^cache_ram_tb: [0-9]' $(UNIT_LOGS)/$(1).log || true

.PHONY: unit-cache-ram unit-cache-ram-fault

unit-cache-ram: $(if $(filter build/gdc_1200_lp/src/rtl,$(UNIT_CACHE_RAM_RTL)),g1200lp-src)
	@test -f $(UNIT_CACHE_RAM_RTL)/cache_ram.sv || { echo "FAIL  cache_ram: no $(UNIT_CACHE_RAM_RTL)/cache_ram.sv"; exit 1; }
	@$(call cache_ram_list,cache_ram,$(UNIT_CACHE_RAM_RTL))
	@$(call unit_check,cache_ram,$(call sim_args,$(UNIT_LOGS)/cache_ram.f,cache_ram_tb,$(UNIT_CACHE_RAM_SEED)))
	@$(call cache_ram_summary,cache_ram)
	@test "$$(cat $(UNIT_LOGS)/cache_ram.result)" = passed

unit-cache-ram-fault:
	@test -f $(UNIT_CACHE_RAM_FAULT_RTL)/cache_ram.sv || { echo "FAIL  cache_ram_fault: no $(UNIT_CACHE_RAM_FAULT_RTL)/cache_ram.sv"; exit 1; }
	@$(call cache_ram_list,cache_ram_fault,$(UNIT_CACHE_RAM_FAULT_RTL))
	@log=$(UNIT_LOGS)/cache_ram_fault.log; status=0; \
	timeout $(UNIT_TIMEOUT) $(SIM_RUN) $(call sim_args,$(UNIT_LOGS)/cache_ram_fault.f,cache_ram_tb,$(UNIT_CACHE_RAM_SEED)) \
	  > $$log 2>&1 || status=$$?; \
	$(call cache_ram_summary,cache_ram_fault); \
	if [ $$status -eq 1 ] && grep -q '$(UNIT_CACHE_RAM_FAULT)' $$log && grep -q '^cache_ram_tb: 0 passed, 1 failed' $$log; then \
	  echo "pass  cache_ram_fault: $(UNIT_CACHE_RAM_FAULT_RTL)/cache_ram.sv fails on '$(UNIT_CACHE_RAM_FAULT)'"; \
	else \
	  echo "FAIL  cache_ram_fault: exit $$status, expected the bench to fail on '$(UNIT_CACHE_RAM_FAULT)', see $$log"; \
	  tail -n 4 $$log; exit 1; \
	fi

# Evaluator's gated clocks and operands
# The bench runs the evaluator of the RTL folder given as UNIT_EVAL_GATES_RTL,
# by default release 2.1's patched copy, beside rtl/proj_eval.sv renamed to
# proj_eval_reference. Only release 2.1 has the operand registers, so the list
# of that run defines EVAL_OPERAND_REGISTERS for the bench to probe them. The
# fault case runs the bench on rtl/, whose evaluator clocks its data path in
# every unstalled cycle, and passes only when the bench fails on the data
# clock check.
UNIT_EVAL_GATES_RTL ?= build/gdc_1200_lp/src/rtl
UNIT_EVAL_GATES_FAULT_RTL ?= rtl
UNIT_EVAL_GATES_SEED ?= 1
UNIT_EVAL_GATES_REFERENCE = $(UNIT_BUILD)/proj_eval_reference.sv
UNIT_EVAL_GATES_FAULT = gclk_data (u_mul_rotate.clk) rose in a cycle where its enable was not due
UNIT_EVAL_GATES_ARGS = +vectors=$(UNIT_VECTORS)/eval.txt

# eval_gates_list name, RTL folder, then the define of release 2.1, if any
eval_gates_list = mkdir -p $(UNIT_LOGS) && { $(if $(3),echo +define+$(3);) sed 's|^rtl/|$(2)/|' tb/unit/proj_eval_gates.f; \
  echo $(UNIT_EVAL_GATES_REFERENCE); } > $(UNIT_LOGS)/$(1).f
eval_gates_summary = grep -h '^proj_eval_gates_tb: [0-9]' $(UNIT_LOGS)/$(1).log || true

.PHONY: unit-eval-gates unit-eval-gates-fault unit-eval-gates-list

$(UNIT_EVAL_GATES_REFERENCE): rtl/proj_eval.sv
	@mkdir -p $(@D)
	@sed 's/^module proj_eval$$/module proj_eval_reference/' $< > $@.new
	@test "$$(grep -c '^module proj_eval_reference$$' $@.new)" = 1 \
	  || { echo "FAIL  eval_gates: no module line to rename in $<"; rm -f $@.new; exit 1; }
	@mv $@.new $@

unit-eval-gates-list: $(UNIT_EVAL_GATES_REFERENCE) $(if $(filter build/gdc_1200_lp/src/rtl,$(UNIT_EVAL_GATES_RTL)),g1200lp-src)
	@test -f $(UNIT_EVAL_GATES_RTL)/proj_eval.sv || { echo "FAIL  eval_gates: no $(UNIT_EVAL_GATES_RTL)/proj_eval.sv"; exit 1; }
	@$(call eval_gates_list,eval_gates,$(UNIT_EVAL_GATES_RTL),EVAL_OPERAND_REGISTERS)

unit-eval-gates: unit-eval-gates-list unit-vectors.eval
	@$(call unit_check,eval_gates,$(call sim_args,$(UNIT_LOGS)/eval_gates.f,proj_eval_gates_tb,$(UNIT_EVAL_GATES_SEED)) \
	  $(UNIT_EVAL_GATES_ARGS))
	@$(call eval_gates_summary,eval_gates)
	@test "$$(cat $(UNIT_LOGS)/eval_gates.result)" = passed

unit-eval-gates-fault: $(UNIT_EVAL_GATES_REFERENCE) unit-vectors.eval
	@test -f $(UNIT_EVAL_GATES_FAULT_RTL)/proj_eval.sv || { echo "FAIL  eval_gates_fault: no $(UNIT_EVAL_GATES_FAULT_RTL)/proj_eval.sv"; exit 1; }
	@$(call eval_gates_list,eval_gates_fault,$(UNIT_EVAL_GATES_FAULT_RTL),)
	@log=$(UNIT_LOGS)/eval_gates_fault.log; status=0; \
	timeout $(UNIT_TIMEOUT) $(SIM_RUN) $(call sim_args,$(UNIT_LOGS)/eval_gates_fault.f,proj_eval_gates_tb,$(UNIT_EVAL_GATES_SEED)) \
	  $(UNIT_EVAL_GATES_ARGS) > $$log 2>&1 || status=$$?; \
	$(call eval_gates_summary,eval_gates_fault); \
	if [ $$status -eq 1 ] && grep -qF '$(UNIT_EVAL_GATES_FAULT)' $$log && grep -q '^proj_eval_gates_tb: 0 passed, 1 failed' $$log; then \
	  echo "pass  eval_gates_fault: $(UNIT_EVAL_GATES_FAULT_RTL)/proj_eval.sv fails on '$(UNIT_EVAL_GATES_FAULT)'"; \
	else \
	  echo "FAIL  eval_gates_fault: exit $$status, expected the bench to fail on '$(UNIT_EVAL_GATES_FAULT)', see $$log"; \
	  tail -n 4 $$log; exit 1; \
	fi

# Summary, in the order of the runs
.PHONY: unit-benches
unit-benches: $(addprefix unit-run.,$(UNIT_RUNS))
	@passed=0; failed=0; \
	for run in $(UNIT_RUNS); do \
	  if [ "$$(cat $(UNIT_LOGS)/$$run.result 2>/dev/null)" = passed ]; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "failed: $$run"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.DEFAULT_GOAL := $(UNIT_SAVED_GOAL)
