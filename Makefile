# gdc build: synthesis, floorplan and placement
#
# Each stage is keyed by a hash of the contents of its inputs and of the key of
# the stage before it, so a stage is redone when an input changes and never
# because of a file date.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

ROOT := $(abspath .)
BUILD ?= build/gdc
BUILD_DIR := $(abspath $(BUILD))
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS ?= 8

RTL_FILES ?= rtl/gdc_pkg.sv $(filter-out rtl/gdc_pkg.sv,$(sort $(wildcard rtl/*.sv)))

include tools/tools.mk

hash_files = $(shell { echo $(1); cat $(2); } | sha256sum | cut -c1-16)

SYNTH_INPUTS := $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/unit_counts.py
SYNTH_KEY := $(call hash_files,$(RTL_FILES),$(SYNTH_INPUTS))
FLOORPLAN_INPUTS := flow/config.mk flow/size_core.py flow/pins.tcl flow/macros.tcl flow/pdn.tcl \
  flow/scan_swap.tcl tools/tools.mk
FLOORPLAN_KEY := $(call hash_files,$(SYNTH_KEY),$(FLOORPLAN_INPUTS))
PLACE_INPUTS := flow/pin_room.tcl flow/scan_stitch.tcl flow/pin_room_release.tcl flow/report_place.tcl
PLACE_KEY := $(call hash_files,$(FLOORPLAN_KEY),$(PLACE_INPUTS))

STAMPS := $(BUILD_DIR)/stamps
SYNTH_DIR := $(BUILD_DIR)/synth
NETLIST := $(SYNTH_DIR)/gdc.v
OUTLINE := $(BUILD_DIR)/floorplan/outline.mk
ORFS_WORK := $(BUILD_DIR)/orfs
RESULTS := $(ORFS_WORK)/results/asap7/gdc/base
PLACED_DEF := $(BUILD_DIR)/place/gdc_placed.def

ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) \
  GDC_ROOT=$(ROOT) GDC_NETLIST=$(NETLIST) GDC_OUTLINE=$(OUTLINE) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *DFFHQx4* *DFFLQx4*' $(ORFS_TOOLS)

LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

.PHONY: synth synth-stages floorplan place check-floorplan equivalence early clean

synth: $(STAMPS)/synth.$(SYNTH_KEY)
floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
place: $(STAMPS)/place.$(PLACE_KEY)

# Synthesis, with the cell count by unit and the threshold voltage mix
$(STAMPS)/synth.$(SYNTH_KEY):
	rm -rf $(SYNTH_DIR) $(STAMPS)/synth.*
	mkdir -p $(SYNTH_DIR) $(STAMPS)
	$(SYNTH_CMD) $(SYNTH_DIR) constraints/func.sdc 0 $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	python3 tools/unit_counts.py $(NETLIST) $(SYNTH_DIR)/cell_usage.rpt -o $(SYNTH_DIR)/unit_counts.txt
	cat $(SYNTH_DIR)/unit_counts.txt
	touch $@

# The same netlist again, with the inner stages that guide the equivalence check
synth-stages:
	rm -rf $(BUILD_DIR)/equivalence/synth
	mkdir -p $(BUILD_DIR)/equivalence/synth
	$(SYNTH_CMD) $(BUILD_DIR)/equivalence/synth constraints/func.sdc 1 $(RTL_FILES) \
	  > $(BUILD_DIR)/equivalence/synth/synth.log 2>&1

# Outline, memories, pins, taps, supply grid and scan flops
$(STAMPS)/floorplan.$(FLOORPLAN_KEY): $(STAMPS)/synth.$(SYNTH_KEY)
	rm -f $(STAMPS)/floorplan.* $(STAMPS)/place.*
	rm -rf $(ORFS_WORK) $(BUILD_DIR)/floorplan
	mkdir -p $(BUILD_DIR)/floorplan
	python3 flow/size_core.py $(NETLIST) $(LEFS) -o $(OUTLINE) | tee $(BUILD_DIR)/floorplan/outline.txt
	$(ORFS_MAKE) floorplan
	touch $@

# Global placement, scan stitching, repair and detailed placement, then the checks
$(STAMPS)/place.$(PLACE_KEY): $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
	rm -f $(STAMPS)/place.*
	rm -rf $(BUILD_DIR)/place
	rm -f $(RESULTS)/3_*
	mkdir -p $(BUILD_DIR)/place
	$(ORFS_MAKE) place
	cd $(BUILD_DIR)/place && GDC_ROOT=$(ROOT) GDC_RESULTS=$(RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_CMD) $(ROOT)/flow/report_place.tcl > report_place.log 2>&1 || { tail -30 report_place.log; exit 1; }
	cat $(BUILD_DIR)/place/timing.rpt | head -20
	touch $@

check-floorplan: place
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk --outline $(OUTLINE)

equivalence: place synth-stages
	$(EQUIV_CMD) $(BUILD_DIR)/equivalence/proof $(BUILD_DIR)/place/gdc_placed.v \
	  $(BUILD_DIR)/equivalence/synth/stages $(RTL_FILES)

early: place
	signoff run signoff/gdc.toml --early $(BUILD)/place/gdc_placed.def

clean:
	rm -rf $(BUILD_DIR)
