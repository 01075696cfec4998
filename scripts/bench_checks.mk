# Testbench checks that the sign-off command does not make

BENCH_DIR ?= build/bench
BENCH_JOBS ?= 4
BENCH_MODELS = sim/cells/ICGx1_ASAP7_75t_L.sv $(sort $(wildcard macros/*.v))

# One level's bench as the sign-off builds it, each run timed
#   make bench-check BENCH_DESIGN=eco/gdc_1200_x4.json
# BENCH_SRC takes the RTL and bench from another copy (a folder with rtl/ and
# tb/), and BENCH_PLUSARGS replaces the design's list of runs, one run a word
# with its plusargs joined by commas (+test=sequence,+driver=poll).
BENCH_DESIGN ?= design.json
BENCH_SRC ?=
BENCH_PLUSARGS ?=
BENCH_NAME ?= $(basename $(notdir $(BENCH_DESIGN)))
BENCH_OUT = $(abspath $(BENCH_DIR))/$(BENCH_NAME)
BENCH_VERILATOR ?= verilator
BENCH_VERILATOR_OPTIONS = --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --top-module gdc_tb -o bench --x-initial unique \
  --x-assign unique --output-groups 4 --output-split-cfuncs 1000

# Design file fields: the RTL and bench files (moved to BENCH_SRC when set),
# the first clock's period, the bench's runs
design_query = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); src = sys.argv[3]; \
  move = lambda p: src + p[p.index("rtl/"):] if src and "rtl/" in p else src + p[p.index("tb/"):] if src and "tb/" in p else p; \
  q = sys.argv[2]; \
  print("\n".join(move(p) for p in d["files"] + d["bench"]["files"]) if q == "files" else \
        d["clocks"][0]["period_ns"] if q == "period" else \
        " ".join("-D" + name for name in d["bench"].get("defines", [])) if q == "defines" else \
        " ".join(a.replace(" ", ",") for a in d["bench"]["plusargs"]))' $(BENCH_DESIGN) $(1) '$(if $(BENCH_SRC),$(BENCH_SRC)/)'

.PHONY: bench-build bench-runs bench-check

bench-check: bench-build
	$(MAKE) --no-print-directory bench-runs

bench-build:
	rm -rf $(BENCH_OUT)
	mkdir -p $(BENCH_OUT)
	$(call design_query,files) > $(BENCH_OUT)/files.f
	$(BENCH_VERILATOR) $(BENCH_VERILATOR_OPTIONS) --Mdir $(BENCH_OUT)/obj \
	  $(addprefix -I,$(sort $(dir $(shell $(call design_query,files))))) $(shell $(call design_query,defines)) \
	  $(BENCH_MODELS) -f $(BENCH_OUT)/files.f > $(BENCH_OUT)/build.log 2>&1 || { tail -30 $(BENCH_OUT)/build.log; exit 1; }
	$(MAKE) -s -C $(BENCH_OUT)/obj -f Vgdc_tb.mk -j $(BENCH_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(BENCH_OUT)/compile.log 2>&1 || { tail -30 $(BENCH_OUT)/compile.log; exit 1; }

# Every run from the repository root, with the first clock's period last. A
# run passes when its last line is BENCH PASS and nothing failed before it.
bench-runs:
	@period=$$($(call design_query,period)); failed=0; total=0; \
	for run in $(or $(BENCH_PLUSARGS),$$($(call design_query,runs))); do \
	  log=$(BENCH_OUT)/run.$$run.log; \
	  start=$$(date +%s.%N); \
	  timeout 120 $(BENCH_OUT)/obj/bench +verilator+seed+1 $$(echo $$run | sed 's/,+/ +/g') +period_ns=$$period > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); total=$$(echo "$$total + $$seconds" | bc); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  if ! grep -v -e '^- ' -e '^SIGNOFF' -e '^$$' $$log | tail -1 | grep -qx 'BENCH PASS' || grep -q 'BENCH FAIL' $$log; then \
	    failed=$$((failed + 1)); verdict="$${verdict:-no verdict}"; fi; \
	  printf '%-28s %6.2f s  %s\n' "$${run#+}" $$seconds "$$verdict"; \
	  grep '^FIGURE' $$log | sed 's/^/    /' || true; \
	done; \
	printf 'all runs %.2f s, %d failed\n' $$total $$failed; \
	test $$failed -eq 0

# Four-state runs of the bench in the simulator, from a design's file list
BENCH_SIM_TIMEOUT ?= 1800
bench_sim_list = { echo $(addprefix -I,$(sort $(dir $(shell $(call design_query,files))))); \
  echo $(BENCH_MODELS); $(call design_query,files); } > $(1)

# The output compare against unknown groups. Release 2.1 with the write gate
# of every line cache memory clocked by 0 never writes the cache, so every
# pixel is unknown in a four-state run, and the workload must fail at its
# first group. The same run on the unchanged RTL must pass.
#   make bench-unknown-fault
# UNKNOWN_FAULT_TB runs another copy of the bench against both.
UNKNOWN_FAULT_DIR = $(abspath $(BENCH_DIR))/unknown_fault
UNKNOWN_FAULT_TB ?= $(G1200LP_SRC)/tb

.PHONY: bench-unknown-fault

bench-unknown-fault: g1200lp-src
	rm -rf $(UNKNOWN_FAULT_DIR)
	mkdir -p $(UNKNOWN_FAULT_DIR)/clean $(UNKNOWN_FAULT_DIR)/fault
	cp -r $(G1200LP_SRC)/rtl $(UNKNOWN_FAULT_DIR)/clean/
	cp -r $(UNKNOWN_FAULT_TB) $(UNKNOWN_FAULT_DIR)/clean/tb
	cp -r $(UNKNOWN_FAULT_DIR)/clean/rtl $(UNKNOWN_FAULT_DIR)/clean/tb $(UNKNOWN_FAULT_DIR)/fault/
	sed -i '/u_gate_write (/,/);/ s/\.clk(clk)/.clk(1'"'"'b0)/' $(UNKNOWN_FAULT_DIR)/fault/rtl/cache_ram.sv
	test "$$(diff $(UNKNOWN_FAULT_DIR)/clean/rtl/cache_ram.sv $(UNKNOWN_FAULT_DIR)/fault/rtl/cache_ram.sv | grep -c '^>')" = 1
	for copy in clean fault; do \
	  $(MAKE) --no-print-directory unknown-fault-run UNKNOWN_FAULT_COPY=$$copy \
	    BENCH_DESIGN=eco/gdc_1200_lp.json BENCH_SRC=$(UNKNOWN_FAULT_DIR)/$$copy; \
	done
	grep -v -e '^- ' -e '^$$' $(UNKNOWN_FAULT_DIR)/clean/run.log | tail -1 | grep -qx 'BENCH PASS' \
	  || { echo "the workload fails on the unchanged RTL:"; tail -5 $(UNKNOWN_FAULT_DIR)/clean/run.log; exit 1; }
	grep -q '^BENCH FAIL workload: group 0 is ' $(UNKNOWN_FAULT_DIR)/fault/run.log \
	  || { echo "the workload does not fail at group 0 with the cache never written:"; \
	       tail -5 $(UNKNOWN_FAULT_DIR)/fault/run.log; exit 1; }
	@grep -h '^BENCH' $(UNKNOWN_FAULT_DIR)/clean/run.log $(UNKNOWN_FAULT_DIR)/fault/run.log
	@echo "unchanged RTL passes, the cache never written fails at group 0"

unknown-fault-run:
	$(call bench_sim_list,$(UNKNOWN_FAULT_DIR)/$(UNKNOWN_FAULT_COPY)/files.f)
	timeout $(BENCH_SIM_TIMEOUT) $(SIM_RUN) $(call sim_args,$(UNKNOWN_FAULT_DIR)/$(UNKNOWN_FAULT_COPY)/files.f,gdc_tb,1) \
	  +test=workload +period_ns=$$($(call design_query,period)) > $(UNKNOWN_FAULT_DIR)/$(UNKNOWN_FAULT_COPY)/run.log 2>&1 || true

# The sequence run under each driver model, four-state, with its figure. The
# design is release 5.0's, whose bench is built with GDC_IRQ_PORT. The
# default driver, queue, is the sign-off's run; the others are only here.
#   make sequence-figures
# On an older part: SEQUENCE_DESIGN=eco/gdc_1200_x4.json SEQUENCE_DRIVERS=poll SEQUENCE_DEFINES=
SEQUENCE_DESIGN ?= eco/gdc_1200_x4_irq.json
SEQUENCE_DRIVERS ?= queue frame_end slow
SEQUENCE_DEFINES ?= GDC_IRQ_PORT
SEQUENCE_DIR = $(abspath $(BENCH_DIR))/sequence

.PHONY: sequence-figures

sequence-figures: BENCH_DESIGN = $(SEQUENCE_DESIGN)
sequence-figures: BENCH_SRC =
sequence-figures:
	rm -rf $(SEQUENCE_DIR)
	mkdir -p $(SEQUENCE_DIR)
	$(call bench_sim_list,$(SEQUENCE_DIR)/files.f)
	echo $(addprefix -D,$(SEQUENCE_DEFINES)) >> $(SEQUENCE_DIR)/files.f
	@period=$$($(call design_query,period)); failed=0; \
	for driver in $(SEQUENCE_DRIVERS); do \
	  log=$(SEQUENCE_DIR)/$$driver.log; \
	  start=$$(date +%s); \
	  timeout $(BENCH_SIM_TIMEOUT) $(SIM_RUN) $(call sim_args,$(SEQUENCE_DIR)/files.f,gdc_tb,1) \
	    +test=sequence +driver=$$driver +period_ns=$$period > $$log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  if ! grep -v -e '^- ' -e '^$$' $$log | tail -1 | grep -qx 'BENCH PASS' || grep -q 'BENCH FAIL' $$log; then \
	    failed=$$((failed + 1)); verdict="$${verdict:-no verdict, see $$log}"; fi; \
	  echo "driver $$driver, $$(( $$(date +%s) - start )) s: $$verdict"; \
	  grep '^FIGURE' $$log | sed 's/^/    /' || true; \
	done; \
	test $$failed -eq 0

# The new checks each on a broken copy of release 4.0, where each must fail:
# the core reset's clear of OVERFLOW_SEEN one pclk edge late (core reset and
# a frame end), read data taken in the setup phase only (a read that waits
# out an APB reset), and the source answering every view from image 0 (the
# sequence run with the poll driver)
BENCH_FAULTS_DIR = $(abspath $(BENCH_DIR))/faults

.PHONY: bench-check-faults

bench-check-faults: gx4-src
	rm -rf $(BENCH_FAULTS_DIR)
	for fault in late_clear setup_read one_image; do \
	  mkdir -p $(BENCH_FAULTS_DIR)/$$fault && cp -r $(GX4_SRC)/rtl $(GX4_SRC)/tb $(BENCH_FAULTS_DIR)/$$fault/; \
	done
	sed -i -e 's/^  logic clear_seen;$$/&\n  logic core_reset_late;/' \
	  -e 's/^    overflow_seen <= ~status_core_reset & /    core_reset_late <= status_core_reset;\n    overflow_seen <= ~core_reset_late \& /' \
	  $(BENCH_FAULTS_DIR)/late_clear/rtl/apb_regs.sv
	sed -i 's/^    apb_prdata <= mapped ? read_value : 32.d0;/    if (apb_psel \& ~apb_penable) &/' \
	  $(BENCH_FAULTS_DIR)/setup_read/rtl/apb_regs.sv
	sed -i 's/accepted_image\[0\]);/0);/' $(BENCH_FAULTS_DIR)/one_image/tb/source_model.sv
	for fault in late_clear setup_read one_image; do \
	  test "$$(diff -r $(GX4_SRC) $(BENCH_FAULTS_DIR)/$$fault | grep -c '^>')" -ge 1 || exit 1; \
	done
	@failed=""; \
	for pair in late_clear:+test=reset_lengths:'one pclk cycle after the first read with CORE_RESET' \
	            setup_read:+test=reset_lengths:'a read set up at pclk edge' \
	            one_image:+test=sequence,+driver=poll:'sequence0: group 0 is'; do \
	  fault=$${pair%%:*}; rest=$${pair#*:}; run=$${rest%%:*}; reason=$${rest#*:}; \
	  $(MAKE) --no-print-directory bench-check BENCH_DESIGN=eco/gdc_1200_x4.json \
	    BENCH_SRC=$(BENCH_FAULTS_DIR)/$$fault BENCH_NAME=faults/$$fault/bench BENCH_PLUSARGS=$$run > /dev/null 2>&1 || true; \
	  line=$$(grep -h '^BENCH FAIL' $(BENCH_FAULTS_DIR)/$$fault/bench/run.$$run.log || true); \
	  echo "$$fault: $${line:-no BENCH FAIL}"; \
	  case "$$line" in *"$$reason"*) ;; *) failed="$$failed $$fault";; esac; \
	done; \
	test -z "$$failed" || { echo "not caught:$$failed"; exit 1; }; \
	echo "every new check failed on its broken copy"
