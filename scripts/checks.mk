# Checks that the sign-off command does not make

CHECKS_DIR ?= $(BUILD_DIR)/checks
CELL_MODELS := $(CHECKS_DIR)/models/cells.v
GATE_MODELS = $(CELL_MODELS) sim/cells/ICGx1_ASAP7_75t_L.sv $(sort $(wildcard macros/*.v))

include tools/checks_tools.mk

# Checks wait for the stages they read. CHECKS_AFTER= runs them on what is there.
CHECKS_AFTER ?= place

# Layout inputs: the routed database once it exists, else the placed design
FINAL_DEF ?= $(firstword $(wildcard $(BUILD_DIR)/final/gdc.def $(RESULTS)/6_final.def))
FINAL_NETLIST ?= $(firstword $(wildcard $(BUILD_DIR)/final/gdc.v $(RESULTS)/6_final.v))
FINAL_SPEF ?= $(firstword $(wildcard $(BUILD_DIR)/final/gdc.spef $(RESULTS)/6_final.spef))
PLACED_NETLIST ?= $(BUILD_DIR)/place/gdc_placed.v
SCAN_NETLIST ?= $(or $(FINAL_NETLIST),$(PLACED_NETLIST))
LAYOUT_DEF ?= $(or $(FINAL_DEF),$(PLACED_DEF))
LAYOUT_WIRES ?= $(if $(FINAL_DEF),$(if $(FINAL_SPEF),spef,extracted),placement)
SYNTH_NETLIST ?= $(NETLIST)

# The design whose RTL the latency check simulates
LATENCY_DESIGN ?= design.json

# Registers that must be on a scan chain, by RTL name (a grade names the ECO 1
# flops), and a netlist in which they are not, for check-faults
SCAN_ON_CHAIN ?=
SCAN_FAULT_NETLIST ?=

# Clock gates on the memories' write clocks that the stall report must find
STALL_WRITE_GATES ?=
stall_write_gates = $(if $(STALL_WRITE_GATES),--write-gates $(STALL_WRITE_GATES))

# Minimum reset lengths in ns
CORE_RESET_NS ?= 30
APB_RESET_NS ?= 10

.PHONY: own-checks scan-check reset-check utilization-check latency-check stall-report check-faults

own-checks:
	@failed=""; \
	for check in scan-check reset-check utilization-check latency-check stall-report; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks FAILED:$$failed"; exit 1; fi; \
	echo "own checks passed"

scan-check: $(CELL_MODELS) | $(CHECKS_AFTER)
	python3 scripts/scan_check.py --netlist $(SCAN_NETLIST) --models $(GATE_MODELS) \
	  --simulator '$(CHECK_SIM_GATES)' --work $(CHECKS_DIR)/scan $(if $(SCAN_ON_CHAIN),--on-chain $(SCAN_ON_CHAIN))

reset-check: $(CELL_MODELS) | $(CHECKS_AFTER)
	python3 scripts/reset_check.py --netlist $(SYNTH_NETLIST) --label synthesized --models $(GATE_MODELS) \
	  --simulator '$(CHECK_SIM_GATES)' --work $(CHECKS_DIR)/reset_synth \
	  --core-reset-ns $(CORE_RESET_NS) --apb-reset-ns $(APB_RESET_NS)
	python3 scripts/reset_check.py --netlist $(SCAN_NETLIST) --label layout --models $(GATE_MODELS) \
	  --simulator '$(CHECK_SIM_GATES)' --work $(CHECKS_DIR)/reset_layout \
	  --core-reset-ns $(CORE_RESET_NS) --apb-reset-ns $(APB_RESET_NS)

UTILIZATION_BAND ?=

utilization-check: | $(CHECKS_AFTER)
	python3 scripts/utilization_check.py --netlist $(SYNTH_NETLIST) --def $(LAYOUT_DEF) \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(LEFS) $(if $(UTILIZATION_BAND),--band $(UTILIZATION_BAND))

# The latency that the lane count gives, if the grade holds it exactly, and
# a design of another lane count for the fault case
LATENCY_EXPECT ?=
LATENCY_FAULT_DESIGN ?=

latency-check:
	python3 scripts/latency_check.py --design $(LATENCY_DESIGN) --root . \
	  --models sim/cells/ICGx1_ASAP7_75t_L.sv $(sort $(wildcard macros/*.v)) \
	  --simulator '$(CHECK_SIM_RTL)' --work $(CHECKS_DIR)/latency $(if $(LATENCY_EXPECT),--expect $(LATENCY_EXPECT))

stall-report: | $(CHECKS_AFTER)
	PLATFORM_DIR=$(PLATFORM_DIR) GDC_FUNC_SDC=$(ROOT)/$(FUNC_SDC) python3 scripts/stall_report.py --timer '$(CHECK_TIMER)' \
	  --script scripts/stall_report.tcl --platform $(PLATFORM_DIR) \
	  --layout $(LAYOUT_DEF) --wires $(LAYOUT_WIRES) $(if $(FINAL_SPEF),--spef $(FINAL_SPEF)) \
	  --work $(CHECKS_DIR)/stall --report $(CHECKS_DIR)/stall_report.txt $(stall_write_gates)

# Each check run once on a deliberately broken copy of its input, and expected to fail
FAULTS_DIR = $(CHECKS_DIR)/faults

check-faults: $(CELL_MODELS) | $(CHECKS_AFTER)
	mkdir -p $(FAULTS_DIR)
	python3 tests/faults/scan_chain_cut.py $(SCAN_NETLIST) $(FAULTS_DIR)/scan_chain_cut.v
	! python3 scripts/scan_check.py --netlist $(FAULTS_DIR)/scan_chain_cut.v --models $(GATE_MODELS) \
	  --simulator '$(CHECK_SIM_GATES)' --work $(FAULTS_DIR)/scan
	$(if $(SCAN_ON_CHAIN),! python3 scripts/scan_check.py --netlist $(SCAN_FAULT_NETLIST) --models $(GATE_MODELS) \
	  --simulator '$(CHECK_SIM_GATES)' --work $(FAULTS_DIR)/scan_off_chain --on-chain $(SCAN_ON_CHAIN))
	python3 tests/faults/reset_pin_cut.py $(SCAN_NETLIST) $(FAULTS_DIR)/reset_pin_cut.v
	! python3 scripts/reset_check.py --netlist $(FAULTS_DIR)/reset_pin_cut.v --label broken --models $(GATE_MODELS) \
	  --simulator '$(CHECK_SIM_GATES)' --work $(FAULTS_DIR)/reset \
	  --core-reset-ns $(CORE_RESET_NS) --apb-reset-ns $(APB_RESET_NS)
	python3 tests/faults/slvt_swap.py $(LAYOUT_DEF) $(FAULTS_DIR)/slvt_swap.def
	! python3 scripts/utilization_check.py --netlist $(SYNTH_NETLIST) --def $(FAULTS_DIR)/slvt_swap.def \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(LEFS) $(if $(UTILIZATION_BAND),--band $(UTILIZATION_BAND))
	python3 tests/faults/memory_enable_cut.py $(LAYOUT_DEF) $(FAULTS_DIR)/memory_enable_cut.def
	! PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/stall_report.py --timer '$(CHECK_TIMER)' \
	  --script scripts/stall_report.tcl --platform $(PLATFORM_DIR) \
	  --layout $(FAULTS_DIR)/memory_enable_cut.def --wires $(LAYOUT_WIRES) $(if $(FINAL_SPEF),--spef $(FINAL_SPEF)) \
	  --work $(FAULTS_DIR)/stall --report $(FAULTS_DIR)/stall_report.txt $(stall_write_gates)
	$(if $(STALL_WRITE_GATES),python3 tests/faults/write_gate_cut.py $(LAYOUT_DEF) $(FAULTS_DIR)/write_gate_cut.def)
	$(if $(STALL_WRITE_GATES),! PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/stall_report.py --timer '$(CHECK_TIMER)' \
	  --script scripts/stall_report.tcl --platform $(PLATFORM_DIR) \
	  --layout $(FAULTS_DIR)/write_gate_cut.def --wires $(LAYOUT_WIRES) $(if $(FINAL_SPEF),--spef $(FINAL_SPEF)) \
	  --work $(FAULTS_DIR)/stall_write --report $(FAULTS_DIR)/stall_write_report.txt $(stall_write_gates))
	! python3 scripts/latency_check.py --design design.json \
	  --models sim/cells/ICGx1_ASAP7_75t_L.sv $(sort $(wildcard macros/*.v)) \
	  --simulator 'python3 $(ROOT)/tests/faults/latency_over.py {files} {top}' --work $(FAULTS_DIR)/latency
	$(if $(LATENCY_FAULT_DESIGN),! python3 scripts/latency_check.py --design $(LATENCY_FAULT_DESIGN) --root . \
	  --models sim/cells/ICGx1_ASAP7_75t_L.sv $(sort $(wildcard macros/*.v)) \
	  --simulator '$(CHECK_SIM_RTL)' --work $(FAULTS_DIR)/latency_lanes --expect $(LATENCY_EXPECT))
	python3 tests/faults/spares_west_gone.py $(PLACED_DEF) $(FAULTS_DIR)/spares_west_gone.def
	! python3 scripts/check_floorplan.py --def $(FAULTS_DIR)/spares_west_gone.def --config $(FLOW_CONFIG) \
	  --outline $(OUTLINE) $(FLOORPLAN_CHECK_ARGS)
	$(if $(findstring --pin-order,$(FLOORPLAN_CHECK_ARGS)),python3 tests/faults/def_pin_swap.py $(PLACED_DEF) $(FAULTS_DIR)/def_pin_swap.def)
	$(if $(findstring --pin-order,$(FLOORPLAN_CHECK_ARGS)),! python3 scripts/check_floorplan.py --def $(FAULTS_DIR)/def_pin_swap.def \
	  --config $(FLOW_CONFIG) --outline $(OUTLINE) $(FLOORPLAN_CHECK_ARGS))
	@echo "every check failed on its broken input"
