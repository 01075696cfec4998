# Release 5.0: gdc_1200_x4_irq, the four-lane part with the interrupt
# Release 4.0's function (its patches) with the interrupt and START queue
# patch after them once it exists (eco/gdc_1200_x4_irq_rtl.patch), laid out
# at 833 ps in 4.0's outline and pins, with the irq pin on the south edge and
# the settings of flow/gdc_1200_x4_irq/. Its stages are the targets of the
# main Makefile in their own build folder: make gx5-place, gx5-eco and so on.
# A layout trial takes its own folder and settings file, for example
#   make gx5-grt GX5_BUILD=build/gx5-b GX5_FLOW_CONFIG=flow/gdc_1200_x4_irq/lanes_whole.mk
ifndef GRADE
GX5_BUILD ?= build/gdc_1200_x4_irq
GX5_SRC := $(abspath $(GX5_BUILD))/src
GX5_PATCHES := eco/eco1_rtl.patch eco/gdc_1200_lp_rtl.patch eco/gdc_1200_x4_rtl.patch \
  $(wildcard eco/gdc_1200_x4_irq_rtl.patch) eco/eco1_tb.patch
GX5_RTL_FILES := $(addprefix $(GX5_BUILD)/src/,$(RTL_FILES))
GX5_SRC_KEY := $(call hash_files,gdc_1200_x4_irq,$(RTL_FILES) $(sort $(wildcard tb/*.sv tb/*.svh)) $(GX5_PATCHES))
GX5_STAMPS := $(abspath $(GX5_BUILD))/stamps
GX5_SYNTH_SCRIPT := $(or $(wildcard tools/synth_1200_x4_irq.tcl),$(GX4_SYNTH_SCRIPT))

GX5_FLOW_CONFIG ?= flow/gdc_1200_x4_irq/config.mk
GX5_FLOW_FILES := $(GX4_FLOW_FILES) $(sort flow/gdc_1200_x4_irq/config.mk $(GX5_FLOW_CONFIG))
GX5_EXTRA = $(filter-out %/config.mk %.png,$(wildcard flow/gdc_1200_x4/$(1)_* flow/gdc_1200_x4_irq/$(1)_*))
GX5_UTILIZATION := $(GX4_UTILIZATION)
GX5_PLACED := $(GX4_PLACED)

GX5_VARS = GRADE=gdc_1200_x4_irq BUILD=$(GX5_BUILD) RTL_FILES='$(GX5_RTL_FILES)' \
  FUNC_SDC=constraints/gdc_1200_x4_irq/func.sdc LAYOUT_SDC=constraints/gdc_1200_x4_irq/layout.sdc \
  GDC_SYNTH_SCRIPT='tools/synth.tcl tools/synth_1200.tcl $(GX5_SYNTH_SCRIPT)' \
  SYNTH_CMD='$(SYNTH_EXE) $(GX5_SYNTH_SCRIPT)' \
  FLOW_CONFIG=$(GX5_FLOW_CONFIG) FLOW_CONFIG_FILES='$(GX5_FLOW_FILES)' \
  FLOORPLAN_EXTRA='flow/pin_table.tcl flow/gdc_1200_small/floorplan_port_region.tcl \
    $(call GX5_EXTRA,floorplan)' \
  PLACE_EXTRA='$(call GX5_EXTRA,place)' CTS_EXTRA='$(call GX5_EXTRA,cts)' \
  GRT_EXTRA='$(call GX5_EXTRA,grt)' ECO_EXTRA='$(call GX5_EXTRA,eco)' \
  SIGNOFF_CONFIG=signoff/gdc_1200_x4_irq.toml LATENCY_DESIGN=eco/gdc_1200_x4_irq.json PICTURE=doc/layout_5_0.png \
  PICTURE_SCRIPT=flow/gdc_1200_x4_irq/unit_image.tcl DENSITY_PICTURE=doc/density_5_0.png \
  STALL_WRITE_GATES=8 UTILIZATION_BAND='$(GX5_UTILIZATION)' LATENCY_EXPECT=8 \
  LATENCY_FAULT_DESIGN=eco/gdc_1200_lp.json \
  FLOORPLAN_CHECK_ARGS='--start-band $(GX5_UTILIZATION) --placed-band $(GX5_PLACED) --spare-grid 9 6 \
    --pin-order $(GX5_PIN_TABLE) --pin-frame flow/outline.mk' \
  SCAN_ON_CHAIN='u_apb_regs.overflow_seen u_apb_regs.irq u_apb_regs.irq_status[0] u_apb_regs.irq_status[1] u_apb_regs.irq_status[2] u_apb_regs.irq_enable[0] u_apb_regs.irq_enable[1] u_apb_regs.irq_enable[2] u_cdc.status_start_queued u_cdc.ended u_cdc.end_toggle u_cdc.truncated_toggle u_cdc.end_last u_cdc.truncated_last u_cdc.start_pending_last u_cdc.u_sync_end.meta u_cdc.u_sync_end.q u_cdc.u_sync_truncated.meta u_cdc.u_sync_truncated.q' \
  SCAN_FAULT_NETLIST=$(ECO1_FINAL)/gdc.v

.PHONY: gx5-src $(addprefix gx5-,$(G1200_TARGETS)) gx5-lef-same gx5-unit gx5-stall-report gx5-unit-picture \
  gx5-pin-table

gx5-src: $(GX5_STAMPS)/src.$(GX5_SRC_KEY)

$(GX5_STAMPS)/src.$(GX5_SRC_KEY):
	rm -rf $(GX5_SRC) $(GX5_STAMPS)/src.*
	mkdir -p $(GX5_SRC) $(GX5_STAMPS)
	cp -r rtl tb $(GX5_SRC)/
	for patch in $(GX5_PATCHES); do patch -p1 -s -d $(GX5_SRC) --no-backup-if-mismatch < $$patch; done
	touch $@

$(addprefix gx5-,$(G1200_TARGETS)): gx5-%: gx5-src
	$(MAKE) --no-print-directory $* $(GX5_VARS)

gx5-check-faults: eco1 g1200lp-src

# The stall and broadcast report on the placed design, at both corners
gx5-stall-report: gx5-place
	$(MAKE) --no-print-directory stall-report $(GX5_VARS) CHECKS_AFTER= THREADS=$(FLOW_THREADS) \
	  LAYOUT_DEF=$(abspath $(GX5_BUILD))/place/gdc_placed.def LAYOUT_WIRES=placement FINAL_SPEF= \
	  CHECKS_DIR=$(abspath $(GX5_BUILD))/checks/place

# The pin order that the floorplan check holds: 1.0's table, and irq where
# the netlist has the port
GX5_PIN_TABLE = $(abspath $(GX5_BUILD))/synth/pin_table.tcl

gx5-pin-table: gx5-synth
	mkdir -p $(dir $(GX5_PIN_TABLE))
	{ cat flow/pin_table.tcl; \
	  if grep -q '^ *output irq;' $(abspath $(GX5_BUILD))/synth/gdc.v; then \
	    grep '^place_pin' flow/gdc_1200_x4_irq/floorplan_pin_irq.tcl; fi; } > $(GX5_PIN_TABLE)
	echo "pin table: $$(grep -c '^place_pin' $(GX5_PIN_TABLE)) pins"

gx5-check-floorplan gx5-check-faults: gx5-pin-table

# The unit picture of the placed design, for layout trials before routing
gx5-unit-picture: gx5-place
	PLATFORM_DIR=$(PLATFORM_DIR) GDC_DEF=$(abspath $(GX5_BUILD))/place/gdc_placed.def \
	  GDC_IMAGE=$(abspath $(GX5_BUILD))/place/units.png GDC_TITLE="$(notdir $(GX5_BUILD)), placed" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/gdc_1200_x4_irq/unit_image.tcl \
	  > $(abspath $(GX5_BUILD))/place/units.log 2>&1 || { tail -20 $(abspath $(GX5_BUILD))/place/units.log; exit 1; }
	grep '^Group\|^irq' $(abspath $(GX5_BUILD))/place/units.log

# The four-lane unit runs of 4.0 on the release's patched RTL
GX5_UNIT_RUNS = $(GX4_UNIT_RUNS)

gx5-unit: gx5-src
	for folder in sim macros model tools; do ln -sfn $(ROOT)/$$folder $(GX5_SRC)/$$folder; done
	$(MAKE) --no-print-directory -C $(GX5_SRC) -f $(ROOT)/tb/unit/units.mk BUILD_DIR=$(abspath $(GX5_BUILD)) \
	  $(addprefix unit-run.,$(GX5_UNIT_RUNS))
	failed=0; for run in $(GX5_UNIT_RUNS); do \
	  test "$$(cat $(abspath $(GX5_BUILD))/unit/runs/$$run.result 2>/dev/null)" = passed || { echo "failed: $$run"; failed=1; }; \
	done; echo "$(words $(GX5_UNIT_RUNS)) four-lane unit runs on $(GX5_SRC)/rtl"; test $$failed -eq 0

# The part takes 4.0's slot with one pin more, so its abstract must equal
# 1.0's with irq added.
views: gx5-lef-same

gx5-lef-same: $(STAMPS)/views.$(ECO_KEY) gx5-views
	python3 scripts/lef_same.py $(BUILD_DIR)/final/views/gdc.lef $(abspath $(GX5_BUILD))/final/views/gdc.lef --added irq

# The same comparison, once on a copy of 5.0's abstract with a pin moved by a
# track and once on 4.0's, which has no irq: both must fail.
.PHONY: gx5-lef-same-fault
gx5-lef-same-fault: $(STAMPS)/views.$(ECO_KEY) gx5-views gx4-views
	mkdir -p $(abspath $(GX5_BUILD))/checks/faults
	python3 tests/faults/lef_pin_moved.py $(abspath $(GX5_BUILD))/final/views/gdc.lef \
	  $(abspath $(GX5_BUILD))/checks/faults/pin_moved.lef
	! python3 scripts/lef_same.py $(BUILD_DIR)/final/views/gdc.lef $(abspath $(GX5_BUILD))/checks/faults/pin_moved.lef \
	  --added irq
	! python3 scripts/lef_same.py $(BUILD_DIR)/final/views/gdc.lef $(abspath $(GX4_BUILD))/final/views/gdc.lef --added irq
	@echo "the abstract comparison failed on a pin moved and on an abstract without irq"

# The patch's own mutants against the runs that exercise the queue, the
# interrupt, STATUS and the resets, in the order they are tried
GX5_MUTANT_RUNS = queue queue_resets apb overflow8 reset_lengths core_reset,apb_reset,apb_reset_access sequence

.PHONY: patch-mutants-gx5 gx5-survivors
patch-mutants-gx5: gx5-src
	$(MAKE) --no-print-directory patch-mutants PATCH=eco/gdc_1200_x4_irq_rtl.patch PATCHED_RTL=$(GX5_SRC)/rtl \
	  PATCH_MUTANTS_DESIGN=eco/gdc_1200_x4_irq.json PATCH_MUTANTS_WORK=$(abspath $(GX5_BUILD))/patch_mutants \
	  PATCH_MUTANTS_RUNS='$(GX5_MUTANT_RUNS)' PATCH_MUTANTS_JOBS=$(THREADS)

# 4.0's three survivors stand in 5.0's draw too, in modules that the patch
# leaves alone, so the same unit runs are aimed at them in 5.0's copy.
gx5-survivors: gx5-src
	$(MAKE) --no-print-directory gx4-survivors GX4_SURVIVORS_SRC=$(GX5_SRC) GX4_SURVIVORS=$(abspath build/gx5_survivors)

# The sequence figures run on the patched copy
sequence-figures: gx5-src
endif
