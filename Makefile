# gdc build: synthesis, floorplan, placement, clock trees, routing and views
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

# The layout tools give the same result again only at the same thread count,
# so the flow's count is fixed and not taken from THREADS.
FLOW_THREADS := 4

RTL_FILES ?= rtl/gdc_pkg.sv $(filter-out rtl/gdc_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# A grade of the block names its own constraints, synthesis script, layout
# settings and the layout scripts of its own that each stage adds; the
# defaults are those of release 1.0.
FUNC_SDC ?= constraints/func.sdc
LAYOUT_SDC ?= constraints/layout.sdc
GDC_SYNTH_SCRIPT ?= tools/synth.tcl
FLOW_CONFIG ?= flow/config.mk
FLOW_CONFIG_FILES ?= flow/config.mk
FLOORPLAN_EXTRA ?=
PLACE_EXTRA ?=
CTS_EXTRA ?=
GRT_EXTRA ?=
ECO_EXTRA ?=
SIGNOFF_CONFIG ?= signoff/gdc.toml
PICTURE ?= doc/layout.png

include tools/tools.mk
include tb/unit/units.mk

hash_files = $(shell { echo $(1); cat $(2); } | sha256sum | cut -c1-16)

SYNTH_INPUTS := $(RTL_FILES) $(FUNC_SDC) $(GDC_SYNTH_SCRIPT) tools/unit_counts.py
SYNTH_KEY := $(call hash_files,$(RTL_FILES),$(SYNTH_INPUTS))
OUTLINE_FRAME ?= flow/outline.mk
FLOORPLAN_INPUTS := $(FLOW_CONFIG_FILES) $(OUTLINE_FRAME) flow/size_core.py flow/pins_from_table.tcl flow/pin_table.tcl flow/macros.tcl flow/pdn.tcl \
  flow/scan_swap.tcl flow/rc.tcl tools/tools.mk $(FLOORPLAN_EXTRA)
FLOORPLAN_KEY := $(call hash_files,$(SYNTH_KEY),$(FLOORPLAN_INPUTS))
PLACE_INPUTS := flow/scan_first.tcl flow/pin_room.tcl flow/scan_stitch.tcl flow/pin_room_release.tcl flow/report_place.tcl flow/spares.tcl $(PLACE_EXTRA)
PLACE_KEY := $(call hash_files,$(FLOORPLAN_KEY),$(PLACE_INPUTS))
CTS_INPUTS := flow/cts.tcl $(LAYOUT_SDC) $(CTS_EXTRA)
CTS_KEY := $(call hash_files,$(PLACE_KEY),$(CTS_INPUTS))
GRT_KEY := $(call hash_files,$(CTS_KEY),flow/pin_access.tcl flow/port_buffers.tcl $(GRT_EXTRA))
ROUTE_KEY := $(call hash_files,$(GRT_KEY),$(FLOW_CONFIG_FILES))
FINAL_KEY := $(call hash_files,$(ROUTE_KEY),flow/rc.tcl)
ECO_KEY := $(call hash_files,$(FINAL_KEY),flow/eco.tcl $(ECO_EXTRA))

STAMPS := $(BUILD_DIR)/stamps
SYNTH_DIR := $(BUILD_DIR)/synth
NETLIST := $(SYNTH_DIR)/gdc.v
OUTLINE := $(BUILD_DIR)/floorplan/outline.mk
ORFS_WORK := $(BUILD_DIR)/orfs
RESULTS := $(ORFS_WORK)/results/asap7/gdc/base
PLACED_DEF := $(BUILD_DIR)/place/gdc_placed.def

DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *DFFHQx4* *DFFLQx4*
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/$(FLOW_CONFIG) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(FLOW_THREADS) \
  GDC_ROOT=$(ROOT) GDC_NETLIST=$(NETLIST) GDC_OUTLINE=$(OUTLINE) \
  DONT_USE_CELLS='$(DONT_USE)' $(ORFS_TOOLS)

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
	$(SYNTH_CMD) $(SYNTH_DIR) $(FUNC_SDC) 0 $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	python3 tools/unit_counts.py $(NETLIST) $(SYNTH_DIR)/cell_usage.rpt -o $(SYNTH_DIR)/unit_counts.txt
	cat $(SYNTH_DIR)/unit_counts.txt
	touch $@

# The same netlist again, with the inner stages that guide the equivalence check
synth-stages:
	rm -rf $(BUILD_DIR)/equivalence/synth
	mkdir -p $(BUILD_DIR)/equivalence/synth
	$(SYNTH_CMD) $(BUILD_DIR)/equivalence/synth $(FUNC_SDC) 1 $(RTL_FILES) \
	  > $(BUILD_DIR)/equivalence/synth/synth.log 2>&1

# Outline, memories, pins, taps, supply grid and scan flops
$(STAMPS)/floorplan.$(FLOORPLAN_KEY): $(STAMPS)/synth.$(SYNTH_KEY)
	rm -f $(STAMPS)/floorplan.* $(STAMPS)/place.*
	rm -rf $(ORFS_WORK) $(BUILD_DIR)/floorplan
	mkdir -p $(BUILD_DIR)/floorplan
	python3 flow/size_core.py $(NETLIST) $(LEFS) --frozen $(OUTLINE_FRAME) -o $(OUTLINE) | tee $(BUILD_DIR)/floorplan/outline.txt
	$(ORFS_MAKE) floorplan
	touch $@

# Global placement, scan stitching, repair and detailed placement, then the checks
$(STAMPS)/place.$(PLACE_KEY): $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
	rm -f $(STAMPS)/place.*
	rm -rf $(BUILD_DIR)/place
	rm -f $(RESULTS)/3_*
	mkdir -p $(BUILD_DIR)/place
	$(ORFS_MAKE) place
	cd $(BUILD_DIR)/place && GDC_ROOT=$(ROOT) GDC_FUNC_SDC=$(ROOT)/$(FUNC_SDC) GDC_RESULTS=$(RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_CMD) $(ROOT)/flow/report_place.tcl > report_place.log 2>&1 || { tail -30 report_place.log; exit 1; }
	cat $(BUILD_DIR)/place/timing.rpt | head -20
	touch $@

FLOORPLAN_CHECK_ARGS ?=

check-floorplan: place
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config $(FLOW_CONFIG) --outline $(OUTLINE) $(FLOORPLAN_CHECK_ARGS)

equivalence: place synth-stages
	$(EQUIV_CMD) $(BUILD_DIR)/equivalence/proof $(BUILD_DIR)/place/gdc_placed.v \
	  $(BUILD_DIR)/equivalence/synth/stages $(RTL_FILES)

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/gdc_placed.def --out $(BUILD)/signoff-early

clean:
	rm -rf $(BUILD_DIR)

# Layout stages after placement
# Each runs one or more steps of the flow scripts on the database of the stage
# before it, then reports timing at both corners in its own folder.
STAGE_REPORT = cd $(BUILD_DIR)/$(1) && GDC_ROOT=$(ROOT) GDC_RESULTS=$(RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
  GDC_STAGE=$(2) GDC_WIRES=$(3) $(PNR_CMD) $(ROOT)/flow/report_stage.tcl > report.log 2>&1 \
  || { tail -30 report.log; exit 1; }; sed -n 1,4p timing.rpt

.PHONY: cts
cts: $(STAMPS)/cts.$(CTS_KEY)

# Clock trees, then timing repair against the budgets of the built tree
$(STAMPS)/cts.$(CTS_KEY): $(STAMPS)/place.$(PLACE_KEY)
	rm -f $(STAMPS)/cts.* $(STAMPS)/grt.* $(STAMPS)/route.* $(STAMPS)/final.* $(STAMPS)/eco.* $(STAMPS)/views.*
	rm -rf $(BUILD_DIR)/cts
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	mkdir -p $(BUILD_DIR)/cts
	$(ORFS_MAKE) do-cts
	$(call STAGE_REPORT,cts,4_cts,placement)
	touch $@

.PHONY: grt route final
grt: $(STAMPS)/grt.$(GRT_KEY)
route: $(STAMPS)/route.$(ROUTE_KEY)
final: $(STAMPS)/final.$(FINAL_KEY)

# Global route with repair on its wires; judged for overflow and slack
$(STAMPS)/grt.$(GRT_KEY): $(STAMPS)/cts.$(CTS_KEY)
	rm -f $(STAMPS)/grt.* $(STAMPS)/route.* $(STAMPS)/final.* $(STAMPS)/eco.* $(STAMPS)/views.*
	rm -rf $(BUILD_DIR)/grt
	rm -f $(RESULTS)/5_* $(RESULTS)/6_* $(RESULTS)/route.guide
	mkdir -p $(BUILD_DIR)/grt
	$(ORFS_MAKE) do-5_1_grt
	grep -h -A12 'GRT-0096' $(ORFS_WORK)/logs/asap7/gdc/base/5_1_grt.log > $(BUILD_DIR)/grt/overflow.txt
	cat $(BUILD_DIR)/grt/overflow.txt
	$(call STAGE_REPORT,grt,5_1_grt,global_routing)
	touch $@

# Detailed route and filler cells
$(STAMPS)/route.$(ROUTE_KEY): $(STAMPS)/grt.$(GRT_KEY)
	rm -f $(STAMPS)/route.* $(STAMPS)/final.* $(STAMPS)/eco.* $(STAMPS)/views.*
	rm -rf $(BUILD_DIR)/route
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	mkdir -p $(BUILD_DIR)/route
	$(ORFS_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call STAGE_REPORT,route,5_route,extracted)
	touch $@

# Final database, netlist, parasitics and GDS, in the places sign-off reads
$(STAMPS)/final.$(FINAL_KEY): $(STAMPS)/route.$(ROUTE_KEY)
	rm -f $(STAMPS)/final.* $(STAMPS)/eco.* $(STAMPS)/views.*
	rm -rf $(BUILD_DIR)/final
	rm -f $(RESULTS)/6_*
	mkdir -p $(BUILD_DIR)/final
	$(ORFS_MAKE) do-finish
	$(ORFS_MAKE) do-gds
	cp $(RESULTS)/6_final.def $(BUILD_DIR)/final/gdc.def
	cp $(RESULTS)/6_final.gds $(BUILD_DIR)/final/gdc.gds
	cp $(RESULTS)/6_final.odb $(BUILD_DIR)/final/gdc.odb
	cp $(RESULTS)/6_final.v $(BUILD_DIR)/final/gdc.v
	cp $(RESULTS)/6_final.spef $(BUILD_DIR)/final/gdc.spef
	cp $(RESULTS)/6_final.sdc $(BUILD_DIR)/final/gdc.sdc
	touch $@

# Small layout picture for the documents
.PHONY: picture density-picture
PICTURE_SCRIPT ?= flow/layout_image.tcl

picture: final
	PLATFORM_DIR=$(PLATFORM_DIR) GDC_DEF=$(BUILD_DIR)/final/gdc.def GDC_IMAGE=$(ROOT)/$(PICTURE) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(PICTURE_SCRIPT) > $(BUILD_DIR)/final/image.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/final/image.log; exit 1; }

# Placement density of the placed design, with its table by window
DENSITY_PICTURE ?= $(BUILD_DIR)/place/density.png

density-picture: place
	PLATFORM_DIR=$(PLATFORM_DIR) GDC_DEF=$(PLACED_DEF) GDC_IMAGE=$(abspath $(DENSITY_PICTURE)) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/density_image.tcl > $(BUILD_DIR)/place/density.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/place/density.log; exit 1; }
	grep -v '^\[' $(BUILD_DIR)/place/density.log | tail -12

# The same picture of release 1.1, with the spares that ECO 1 uses
.PHONY: picture-eco1
picture-eco1: eco1
	PLATFORM_DIR=$(PLATFORM_DIR) GDC_DEF=$(ECO1_FINAL)/gdc.def GDC_IMAGE=$(ROOT)/doc/layout_1_1.png \
	  GDC_USED_SPARES="ECO 1 spares" QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/layout_image.tcl \
	  > $(ECO1_FINAL)/image.log 2>&1 || { tail -20 $(ECO1_FINAL)/image.log; exit 1; }

# Timing ECO on the routed database
# Where extracted timing misses a margin, the ECO repairs it, routes the
# touched nets and streams a new GDS into the final folder, which sign-off
# reads. The database before it is kept in the ECO folder. Routing takes up
# to 7 ps of the fast corner's hold slack at the memory inputs, so every end
# is brought back to 8 ps.
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN ?= 8
ECO_RESULTS := $(ORFS_WORK)/results/asap7/gdc/eco

.PHONY: eco
eco: $(STAMPS)/eco.$(ECO_KEY)

$(STAMPS)/eco.$(ECO_KEY): $(STAMPS)/final.$(FINAL_KEY)
	rm -f $(STAMPS)/eco.* $(STAMPS)/views.*
	rm -rf $(BUILD_DIR)/eco $(ECO_RESULTS)
	mkdir -p $(BUILD_DIR)/eco/before $(ECO_RESULTS) $(ORFS_WORK)/logs/asap7/gdc/eco $(ORFS_WORK)/reports/asap7/gdc/eco
	cp $(BUILD_DIR)/final/gdc.* $(BUILD_DIR)/eco/before/
	cd $(BUILD_DIR)/eco && GDC_ROOT=$(ROOT) PLATFORM_DIR=$(PLATFORM_DIR) GDC_FINAL=$(BUILD_DIR)/final GDC_ECO=$(BUILD_DIR)/eco \
	  GDC_SETUP_MARGIN=$(ECO_SETUP_MARGIN) GDC_HOLD_MARGIN=$(ECO_HOLD_MARGIN) DONT_USE_CELLS='$(DONT_USE)' \
	  MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
	  $(PNR_CMD) $(ROOT)/flow/eco.tcl > eco.log 2>&1 || { tail -30 eco.log; exit 1; }
	grep '^eco:' $(BUILD_DIR)/eco/eco.log
	if [ -f $(BUILD_DIR)/eco/gdc.def ]; then \
	  cp $(BUILD_DIR)/eco/gdc.def $(ECO_RESULTS)/6_final.def; \
	  $(ORFS_MAKE) FLOW_VARIANT=eco do-gds; \
	  cp $(BUILD_DIR)/eco/gdc.def $(BUILD_DIR)/eco/gdc.odb $(BUILD_DIR)/eco/gdc.v $(BUILD_DIR)/eco/gdc.spef $(BUILD_DIR)/final/; \
	  cp $(ECO_RESULTS)/6_final.gds $(BUILD_DIR)/final/gdc.gds; \
	fi
	touch $@

# Hand-off views: GDS, abstract, Liberty per corner, netlist, parasitics and constraints
.PHONY: views
views: $(STAMPS)/views.$(ECO_KEY)

$(STAMPS)/views.$(ECO_KEY): $(STAMPS)/eco.$(ECO_KEY) flow/views.tcl
	rm -rf $(BUILD_DIR)/final/views
	mkdir -p $(BUILD_DIR)/final/views
	for corner in abstract SS TT FF; do \
	  GDC_ROOT=$(ROOT) PLATFORM_DIR=$(PLATFORM_DIR) GDC_FINAL=$(BUILD_DIR)/final GDC_CORNER=$$corner \
	    $(PNR_CMD) flow/views.tcl > $(BUILD_DIR)/final/views/$$corner.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/final/views/$$corner.log; exit 1; }; \
	done
	cp $(BUILD_DIR)/final/gdc.gds $(BUILD_DIR)/final/gdc.v $(BUILD_DIR)/final/gdc.spef $(BUILD_DIR)/final/gdc.sdc \
	  $(BUILD_DIR)/final/views/
	touch $@

# Release 1.1: ECO 1 on the routed 1.0 database
# The patches in eco/ are applied to a copy of the RTL and the testbench, and
# the copy is synthesized for the sign-off's equivalence check. The layout
# change is flow/eco1.tcl, wired by hand onto the spare cells of the 1.0
# database, which stays as it is in the final folder.
ECO1_DIR := $(BUILD_DIR)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := eco/eco1_rtl.patch $(wildcard eco/eco1_tb.patch)
ECO1_RTL_FILES := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_SRC_KEY := $(call hash_files,eco1,$(RTL_FILES) $(shell find tb -type f | sort) $(ECO1_PATCHES))
ECO1_SYNTH_KEY := $(call hash_files,$(ECO1_SRC_KEY),constraints/func.sdc tools/synth.tcl)
ECO1_LAYOUT_INPUTS := flow/eco1.tcl flow/eco1_splice.py flow/eco1_finish.tcl
ECO1_KEY := $(call hash_files,$(ECO_KEY),$(ECO1_LAYOUT_INPUTS))
ECO1_RESULTS := $(ORFS_WORK)/results/asap7/gdc/eco1
ECO1_FINAL := $(ECO1_DIR)/final

.PHONY: eco1-src eco1-synth eco1 eco1-views eco1-equivalence
eco1-src: $(STAMPS)/eco1-src.$(ECO1_SRC_KEY)
eco1-synth: $(STAMPS)/eco1-synth.$(ECO1_SYNTH_KEY)
eco1: $(STAMPS)/eco1.$(ECO1_KEY)
eco1-views: $(STAMPS)/eco1-views.$(ECO1_KEY)

$(STAMPS)/eco1-src.$(ECO1_SRC_KEY):
	rm -rf $(ECO1_SRC) $(STAMPS)/eco1-src.*
	mkdir -p $(ECO1_SRC) $(STAMPS)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC) --no-backup-if-mismatch < $$patch; done
	touch $@

$(STAMPS)/eco1-synth.$(ECO1_SYNTH_KEY): $(STAMPS)/eco1-src.$(ECO1_SRC_KEY)
	rm -rf $(ECO1_DIR)/synth $(STAMPS)/eco1-synth.*
	mkdir -p $(ECO1_DIR)/synth
	$(SYNTH_CMD) $(ECO1_DIR)/synth constraints/func.sdc 0 $(ECO1_RTL_FILES) > $(ECO1_DIR)/synth/synth.log 2>&1 \
	  || { tail -20 $(ECO1_DIR)/synth/synth.log; exit 1; }
	touch $@

# Patch, route the touched nets in a scratch copy, splice, extract and stream
$(STAMPS)/eco1.$(ECO1_KEY): $(STAMPS)/eco.$(ECO_KEY)
	rm -rf $(ECO1_DIR)/layout $(ECO1_FINAL) $(ECO1_RESULTS) $(STAMPS)/eco1.* $(STAMPS)/eco1-views.*
	mkdir -p $(ECO1_DIR)/layout $(ECO1_FINAL) $(ECO1_RESULTS) $(ORFS_WORK)/logs/asap7/gdc/eco1 $(ORFS_WORK)/reports/asap7/gdc/eco1
	cd $(ECO1_DIR)/layout && PLATFORM_DIR=$(PLATFORM_DIR) GDC_ECO1=$(ECO1_DIR)/layout GDC_START=$(BUILD_DIR)/final/gdc.odb \
	  $(PNR_CMD) -threads $(FLOW_THREADS) $(ROOT)/flow/eco1.tcl > eco1.log 2>&1 || { grep -v DRT-9828 eco1.log | tail -30; exit 1; }
	grep '^eco1:' $(ECO1_DIR)/layout/eco1.log
	python3 flow/eco1_splice.py --patched $(ECO1_DIR)/layout/patched.def --routed $(ECO1_DIR)/layout/scratch_routed.def \
	  --start $(BUILD_DIR)/final/gdc.def --touched $(ECO1_DIR)/layout/touched_nets.txt -o $(ECO1_DIR)/layout/gdc.def \
	  | tee $(ECO1_DIR)/layout/splice.txt
	cd $(ECO1_DIR)/layout && PLATFORM_DIR=$(PLATFORM_DIR) GDC_ECO1=$(ECO1_DIR)/layout GDC_ROOT=$(ROOT) \
	  GDC_SDC=$(BUILD_DIR)/final/gdc.sdc $(PNR_CMD) -threads $(FLOW_THREADS) $(ROOT)/flow/eco1_finish.tcl > finish.log 2>&1 \
	  || { tail -30 finish.log; exit 1; }
	grep '^eco1:' $(ECO1_DIR)/layout/finish.log
	grep -q '^eco1: wiring faults 0$$' $(ECO1_DIR)/layout/finish.log
	cp $(ECO1_DIR)/layout/gdc.def $(ECO1_RESULTS)/6_final.def
	$(ORFS_MAKE) FLOW_VARIANT=eco1 do-gds
	cp $(ECO1_DIR)/layout/gdc.def $(ECO1_DIR)/layout/gdc.odb $(ECO1_DIR)/layout/gdc.v $(ECO1_DIR)/layout/gdc.spef $(ECO1_FINAL)/
	cp $(BUILD_DIR)/final/gdc.sdc $(ECO1_FINAL)/gdc.sdc
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_FINAL)/gdc.gds
	touch $@

# Hand-off views of release 1.1; the abstract must equal release 1.0's
ifndef GRADE
views: eco1-views
endif

$(STAMPS)/eco1-views.$(ECO1_KEY): $(STAMPS)/eco1.$(ECO1_KEY) $(STAMPS)/views.$(ECO_KEY) flow/views.tcl
	rm -rf $(ECO1_FINAL)/views
	mkdir -p $(ECO1_FINAL)/views
	for corner in abstract SS TT FF; do \
	  GDC_ROOT=$(ROOT) PLATFORM_DIR=$(PLATFORM_DIR) GDC_FINAL=$(ECO1_FINAL) GDC_CORNER=$$corner \
	    $(PNR_CMD) flow/views.tcl > $(ECO1_FINAL)/views/$$corner.log 2>&1 \
	    || { tail -20 $(ECO1_FINAL)/views/$$corner.log; exit 1; }; \
	done
	python3 scripts/lef_same.py $(BUILD_DIR)/final/views/gdc.lef $(ECO1_FINAL)/views/gdc.lef
	cp $(ECO1_FINAL)/gdc.gds $(ECO1_FINAL)/gdc.v $(ECO1_FINAL)/gdc.spef $(ECO1_FINAL)/gdc.sdc $(ECO1_FINAL)/views/
	touch $@

# The abstract comparison, once on an abstract with one pin shape moved
.PHONY: eco1-check-faults
eco1-check-faults: eco1-views
	mkdir -p $(ECO1_DIR)/faults
	python3 tests/faults/lef_pin_moved.py $(ECO1_FINAL)/views/gdc.lef $(ECO1_DIR)/faults/pin_moved.lef
	! python3 scripts/lef_same.py $(BUILD_DIR)/final/views/gdc.lef $(ECO1_DIR)/faults/pin_moved.lef
	@echo "the abstract comparison failed on its broken input"

# The routed 1.1 netlist against the patched RTL
# The two spare flops keep their names in the database. In a copy of the
# netlist they take the names of the RTL registers that they carry, so that
# the proof pairs them as it pairs every other register.
ECO1_REGISTERS = spare_g11_flop:u_apb_regs.overflow_seen spare_g13_flop:u_apb_regs.idle_last
ECO1_PROOF_NETLIST ?= $(ECO1_FINAL)/gdc.v

eco1-equivalence: eco1 eco1-src
	rm -rf $(ECO1_DIR)/equivalence
	mkdir -p $(ECO1_DIR)/equivalence/synth
	$(SYNTH_CMD) $(ECO1_DIR)/equivalence/synth constraints/func.sdc 1 $(ECO1_RTL_FILES) \
	  > $(ECO1_DIR)/equivalence/synth/synth.log 2>&1
	sed $(foreach pair,$(ECO1_REGISTERS),-e 's/\b$(word 1,$(subst :, ,$(pair)))\b/\\$(word 2,$(subst :, ,$(pair)))$$_DFF_P_ /') \
	  $(ECO1_PROOF_NETLIST) > $(ECO1_DIR)/equivalence/gdc_named.v
	$(EQUIV_CMD) $(ECO1_DIR)/equivalence/proof $(ECO1_DIR)/equivalence/gdc_named.v \
	  $(ECO1_DIR)/equivalence/synth/stages $(ECO1_RTL_FILES)

# Release 2.0: gdc_1200, the 1.2 GHz grade
# The release 1.1 function (the patches in eco/ on a copy of rtl/ and tb/),
# laid out anew at 833 ps in the outline, pins, memories and supply grid of
# release 1.0. The grade's stages are the targets above, run in their own
# build folder with the grade's constraints, synthesis and layout settings: make
# g1200-place, g1200-final, g1200-eco and so on.
ifndef GRADE
G1200_BUILD ?= build/gdc_1200
G1200_SRC := $(abspath $(G1200_BUILD))/src
G1200_PATCHES := eco/eco1_rtl.patch $(wildcard eco/gdc_1200_rtl.patch) eco/eco1_tb.patch
G1200_RTL_FILES := $(addprefix $(G1200_BUILD)/src/,$(RTL_FILES))
G1200_SRC_KEY := $(call hash_files,gdc_1200,$(RTL_FILES) $(shell find tb -type f | sort) $(G1200_PATCHES))
G1200_STAMPS := $(abspath $(G1200_BUILD))/stamps
G1200_FLOORPLAN_EXTRA := $(filter-out flow/gdc_1200/config.mk,$(wildcard flow/gdc_1200/floorplan_*))
G1200_PLACE_EXTRA := $(wildcard flow/gdc_1200/place_*)
G1200_CTS_EXTRA := $(wildcard flow/gdc_1200/cts_*)
G1200_GRT_EXTRA := $(wildcard flow/gdc_1200/grt_*)
G1200_ECO_EXTRA := $(wildcard flow/gdc_1200/eco_*)
G1200_VARS = GRADE=gdc_1200 BUILD=$(G1200_BUILD) RTL_FILES='$(G1200_RTL_FILES)' \
  FUNC_SDC=constraints/gdc_1200/func.sdc LAYOUT_SDC=constraints/gdc_1200/layout.sdc \
  GDC_SYNTH_SCRIPT='tools/synth.tcl tools/synth_1200.tcl' SYNTH_CMD='$(SYNTH_EXE) tools/synth_1200.tcl' \
  FLOW_CONFIG=flow/gdc_1200/config.mk FLOW_CONFIG_FILES='flow/config.mk flow/gdc_1200/config.mk' \
  FLOORPLAN_EXTRA='$(G1200_FLOORPLAN_EXTRA)' PLACE_EXTRA='$(G1200_PLACE_EXTRA)' CTS_EXTRA='$(G1200_CTS_EXTRA)' \
  GRT_EXTRA='$(G1200_GRT_EXTRA)' ECO_EXTRA='$(G1200_ECO_EXTRA)' SIGNOFF_CONFIG=signoff/gdc_1200.toml \
  LATENCY_DESIGN=eco/gdc_1200.json PICTURE=doc/layout_2_0.png \
  SCAN_ON_CHAIN='u_apb_regs.overflow_seen u_apb_regs.idle_last' SCAN_FAULT_NETLIST=$(ECO1_FINAL)/gdc.v

G1200_TARGETS := synth synth-stages floorplan place check-floorplan equivalence early cts grt route final eco \
  views picture density-picture own-checks check-faults
.PHONY: g1200-src $(addprefix g1200-,$(G1200_TARGETS)) g1200-lef-same

g1200-src: $(G1200_STAMPS)/src.$(G1200_SRC_KEY)

$(G1200_STAMPS)/src.$(G1200_SRC_KEY):
	rm -rf $(G1200_SRC) $(G1200_STAMPS)/src.*
	mkdir -p $(G1200_SRC) $(G1200_STAMPS)
	cp -r rtl tb $(G1200_SRC)/
	for patch in $(G1200_PATCHES); do patch -p1 -s -d $(G1200_SRC) --no-backup-if-mismatch < $$patch; done
	touch $@

$(addprefix g1200-,$(G1200_TARGETS)): g1200-%: g1200-src
	$(MAKE) --no-print-directory $* $(G1200_VARS)

# The routed 1.0 database timed against the grade's constraints, by class
.PHONY: g1200-classes-1-0
g1200-classes-1-0: eco
	mkdir -p $(abspath $(G1200_BUILD))/classes_1_0
	cd $(abspath $(G1200_BUILD))/classes_1_0 && GDC_ROOT=$(ROOT) PLATFORM_DIR=$(PLATFORM_DIR) \
	  GDC_LAYOUT=$(BUILD_DIR)/final/gdc.odb GDC_SPEF=$(BUILD_DIR)/final/gdc.spef \
	  GDC_SDC_FILE=$(ROOT)/constraints/gdc_1200/func.sdc GDC_SLACK_MAX=0 GDC_PATHS_OUT=paths.tsv \
	  $(PNR_CMD) -threads $(FLOW_THREADS) $(ROOT)/scripts/timing_classes.tcl > timing_classes.log 2>&1 \
	  || { tail -20 timing_classes.log; exit 1; }
	python3 scripts/timing_classes.py $(abspath $(G1200_BUILD))/classes_1_0/paths.tsv | tee $(abspath $(G1200_BUILD))/classes_1_0/classes.txt

# The scan check's fault case is the 1.1 netlist, where the ECO 1 flops are spares off the chains.
g1200-check-faults: eco1

# Hand-off views of release 2.0; the grade drops into the place of 1.0, so
# its abstract must equal 1.0's pin by pin.
views: g1200-lef-same

g1200-lef-same: $(STAMPS)/views.$(ECO_KEY) g1200-views
	python3 scripts/lef_same.py $(BUILD_DIR)/final/views/gdc.lef $(abspath $(G1200_BUILD))/final/views/gdc.lef
endif

# Release 2.1: gdc_1200_lp, the power recovery of the 1.2 GHz grade
# Release 2.0's function with one patch of its own (eco/gdc_1200_lp_rtl.patch,
# after ECO 1's), laid out at 833 ps in the outline, pins, memories and grid
# of release 2.0, with the power settings of flow/gdc_1200_lp/. Its stages are
# the targets above in their own build folder: make g1200lp-place and so on.
ifndef GRADE
G1200LP_BUILD ?= build/gdc_1200_lp
G1200LP_SRC := $(abspath $(G1200LP_BUILD))/src
G1200LP_PATCHES := eco/eco1_rtl.patch eco/gdc_1200_lp_rtl.patch eco/eco1_tb.patch
G1200LP_RTL_FILES := $(addprefix $(G1200LP_BUILD)/src/,$(RTL_FILES))
G1200LP_SRC_KEY := $(call hash_files,gdc_1200_lp,$(RTL_FILES) $(sort $(wildcard tb/*.sv tb/*.svh)) $(G1200LP_PATCHES))
G1200LP_STAMPS := $(abspath $(G1200LP_BUILD))/stamps
G1200LP_SYNTH_SCRIPT := $(wildcard tools/synth_1200_lp.tcl)
G1200LP_FLOW_FILES := flow/config.mk flow/gdc_1200/config.mk flow/gdc_1200_lp/config.mk
G1200LP_EXTRA = $(filter-out %/config.mk,$(wildcard flow/gdc_1200/$(1)_* flow/gdc_1200_lp/$(1)_*))
G1200LP_VARS = GRADE=gdc_1200_lp BUILD=$(G1200LP_BUILD) RTL_FILES='$(G1200LP_RTL_FILES)' \
  FUNC_SDC=constraints/gdc_1200/func.sdc LAYOUT_SDC=constraints/gdc_1200/layout.sdc \
  GDC_SYNTH_SCRIPT='tools/synth.tcl tools/synth_1200.tcl $(G1200LP_SYNTH_SCRIPT)' \
  SYNTH_CMD='$(SYNTH_EXE) $(or $(G1200LP_SYNTH_SCRIPT),tools/synth_1200.tcl)' \
  FLOW_CONFIG=flow/gdc_1200_lp/config.mk FLOW_CONFIG_FILES='$(G1200LP_FLOW_FILES)' \
  FLOORPLAN_EXTRA='$(call G1200LP_EXTRA,floorplan)' PLACE_EXTRA='$(call G1200LP_EXTRA,place)' \
  CTS_EXTRA='$(call G1200LP_EXTRA,cts)' GRT_EXTRA='$(call G1200LP_EXTRA,grt)' ECO_EXTRA='$(call G1200LP_EXTRA,eco)' \
  SIGNOFF_CONFIG=signoff/gdc_1200_lp.toml LATENCY_DESIGN=eco/gdc_1200_lp.json PICTURE=doc/layout_2_1.png STALL_WRITE_GATES=8 \
  SCAN_ON_CHAIN='u_apb_regs.overflow_seen u_apb_regs.idle_last' SCAN_FAULT_NETLIST=$(ECO1_FINAL)/gdc.v

.PHONY: g1200lp-src $(addprefix g1200lp-,$(G1200_TARGETS)) g1200lp-lef-same

g1200lp-src: $(G1200LP_STAMPS)/src.$(G1200LP_SRC_KEY)

$(G1200LP_STAMPS)/src.$(G1200LP_SRC_KEY):
	rm -rf $(G1200LP_SRC) $(G1200LP_STAMPS)/src.*
	mkdir -p $(G1200LP_SRC) $(G1200LP_STAMPS)
	cp -r rtl tb $(G1200LP_SRC)/
	for patch in $(G1200LP_PATCHES); do patch -p1 -s -d $(G1200LP_SRC) --no-backup-if-mismatch < $$patch; done
	touch $@

$(addprefix g1200lp-,$(G1200_TARGETS)): g1200lp-%: g1200lp-src
	$(MAKE) --no-print-directory $* $(G1200LP_VARS)

g1200lp-check-faults: eco1

# The release drops into the place of 1.0 and 2.0: its abstract must equal 1.0's.
views: g1200lp-lef-same

g1200lp-lef-same: $(STAMPS)/views.$(ECO_KEY) g1200lp-views
	python3 scripts/lef_same.py $(BUILD_DIR)/final/views/gdc.lef $(abspath $(G1200LP_BUILD))/final/views/gdc.lef
endif

# Release 3.0: gdc_1200_small, the area derivative of the 1.2 GHz grade
# Release 2.1's function (its patches, no RTL change of its own) laid out at
# 833 ps in the smaller outline of flow/gdc_1200_small/outline.mk, with 2.1's
# pins on the same edges in the same order. Its stages are the targets above
# in their own build folder: make gsmall-place, gsmall-eco and so on.
ifndef GRADE
GSMALL_BUILD ?= build/gdc_1200_small
GSMALL_SRC := $(abspath $(GSMALL_BUILD))/src
GSMALL_PATCHES := eco/eco1_rtl.patch eco/gdc_1200_lp_rtl.patch $(wildcard eco/gdc_1200_small_rtl.patch) eco/eco1_tb.patch
GSMALL_RTL_FILES := $(addprefix $(GSMALL_BUILD)/src/,$(RTL_FILES))
GSMALL_SRC_KEY := $(call hash_files,gdc_1200_small,$(RTL_FILES) $(sort $(wildcard tb/*.sv tb/*.svh)) $(GSMALL_PATCHES))
GSMALL_STAMPS := $(abspath $(GSMALL_BUILD))/stamps
GSMALL_SYNTH_SCRIPT := $(or $(wildcard tools/synth_1200_small.tcl),tools/synth_1200.tcl)
GSMALL_FLOW_FILES := flow/config.mk flow/gdc_1200/config.mk flow/gdc_1200_lp/config.mk flow/gdc_1200_small/config.mk
GSMALL_EXTRA = $(filter-out %/config.mk %/outline.mk,$(wildcard flow/gdc_1200_small/$(1)_*))
GSMALL_UTILIZATION := 59.0 64.0
GSMALL_PLACED := 62.0 72.0
GSMALL_VARS = GRADE=gdc_1200_small BUILD=$(GSMALL_BUILD) RTL_FILES='$(GSMALL_RTL_FILES)' \
  FUNC_SDC=constraints/gdc_1200/func.sdc LAYOUT_SDC=constraints/gdc_1200/layout.sdc \
  GDC_SYNTH_SCRIPT='tools/synth.tcl tools/synth_1200.tcl $(GSMALL_SYNTH_SCRIPT)' \
  SYNTH_CMD='$(SYNTH_EXE) $(GSMALL_SYNTH_SCRIPT)' \
  FLOW_CONFIG=flow/gdc_1200_small/config.mk FLOW_CONFIG_FILES='$(GSMALL_FLOW_FILES)' \
  OUTLINE_FRAME=flow/gdc_1200_small/outline.mk \
  FLOORPLAN_EXTRA='flow/outline.mk flow/pin_table.tcl $(call GSMALL_EXTRA,floorplan)' \
  PLACE_EXTRA='$(call GSMALL_EXTRA,place)' CTS_EXTRA='$(call GSMALL_EXTRA,cts)' \
  GRT_EXTRA='$(call GSMALL_EXTRA,grt)' ECO_EXTRA='$(call GSMALL_EXTRA,eco)' \
  SIGNOFF_CONFIG=signoff/gdc_1200_small.toml LATENCY_DESIGN=eco/gdc_1200_small.json PICTURE=doc/layout_3_0.png \
  PICTURE_SCRIPT=flow/unit_image.tcl DENSITY_PICTURE=doc/density_3_0.png \
  STALL_WRITE_GATES=8 UTILIZATION_BAND='$(GSMALL_UTILIZATION)' \
  FLOORPLAN_CHECK_ARGS='--start-band $(GSMALL_UTILIZATION) --placed-band $(GSMALL_PLACED) \
    --pin-order flow/pin_table.tcl --pin-frame flow/outline.mk' \
  SCAN_ON_CHAIN='u_apb_regs.overflow_seen u_apb_regs.idle_last' SCAN_FAULT_NETLIST=$(ECO1_FINAL)/gdc.v

.PHONY: gsmall-src $(addprefix gsmall-,$(G1200_TARGETS)) gsmall-pin-order

gsmall-src: $(GSMALL_STAMPS)/src.$(GSMALL_SRC_KEY)

$(GSMALL_STAMPS)/src.$(GSMALL_SRC_KEY):
	rm -rf $(GSMALL_SRC) $(GSMALL_STAMPS)/src.*
	mkdir -p $(GSMALL_SRC) $(GSMALL_STAMPS)
	cp -r rtl tb $(GSMALL_SRC)/
	for patch in $(GSMALL_PATCHES); do patch -p1 -s -d $(GSMALL_SRC) --no-backup-if-mismatch < $$patch; done
	touch $@

$(addprefix gsmall-,$(G1200_TARGETS)): gsmall-%: gsmall-src
	$(MAKE) --no-print-directory $* $(GSMALL_VARS)

gsmall-check-faults: eco1

# The release takes a new place on the SoC: its abstract keeps 1.0's pins,
# edges and order, at new positions.
views: gsmall-pin-order

gsmall-pin-order: $(STAMPS)/views.$(ECO_KEY) gsmall-views
	python3 scripts/lef_pin_order.py $(BUILD_DIR)/final/views/gdc.lef $(abspath $(GSMALL_BUILD))/final/views/gdc.lef

# The abstract comparison, once on an abstract with two pins swapped
.PHONY: gsmall-pin-order-fault
gsmall-pin-order-fault: $(STAMPS)/views.$(ECO_KEY) gsmall-views
	mkdir -p $(abspath $(GSMALL_BUILD))/checks/faults
	python3 tests/faults/lef_pin_swap.py $(abspath $(GSMALL_BUILD))/final/views/gdc.lef \
	  $(abspath $(GSMALL_BUILD))/checks/faults/pin_swap.lef
	! python3 scripts/lef_pin_order.py $(BUILD_DIR)/final/views/gdc.lef $(abspath $(GSMALL_BUILD))/checks/faults/pin_swap.lef
	@echo "the abstract comparison failed on its broken input"
endif

# Release 4.0: gdc_1200_x4, the four-lane part of the 1.2 GHz grade
# Release 2.1's function (its patches) with one patch of its own that sets
# LANES = 4 (eco/gdc_1200_x4_rtl.patch), laid out at 833 ps in 2.1's outline
# and pins with its own memory arrangement, grid and port region from
# flow/gdc_1200_x4/. Its stages are the targets above in their own build
# folder: make gx4-place, gx4-eco and so on.
ifndef GRADE
GX4_BUILD ?= build/gdc_1200_x4
GX4_SRC := $(abspath $(GX4_BUILD))/src
GX4_PATCHES := eco/eco1_rtl.patch eco/gdc_1200_lp_rtl.patch eco/gdc_1200_x4_rtl.patch eco/eco1_tb.patch
GX4_RTL_FILES := $(addprefix $(GX4_BUILD)/src/,$(RTL_FILES))
GX4_SRC_KEY := $(call hash_files,gdc_1200_x4,$(RTL_FILES) $(sort $(wildcard tb/*.sv tb/*.svh)) $(GX4_PATCHES))
GX4_STAMPS := $(abspath $(GX4_BUILD))/stamps
GX4_SYNTH_SCRIPT := $(or $(wildcard tools/synth_1200_x4.tcl),tools/synth_1200.tcl)
GX4_FLOW_FILES := flow/config.mk flow/gdc_1200/config.mk flow/gdc_1200_lp/config.mk flow/gdc_1200_x4/config.mk
GX4_EXTRA = $(filter-out %/config.mk,$(wildcard flow/gdc_1200_x4/$(1)_*))
GX4_UTILIZATION := 59.0 63.5
GX4_PLACED := 66.0 71.5
GX4_VARS = GRADE=gdc_1200_x4 BUILD=$(GX4_BUILD) RTL_FILES='$(GX4_RTL_FILES)' \
  FUNC_SDC=constraints/gdc_1200/func.sdc LAYOUT_SDC=constraints/gdc_1200/layout.sdc \
  GDC_SYNTH_SCRIPT='tools/synth.tcl tools/synth_1200.tcl $(GX4_SYNTH_SCRIPT)' \
  SYNTH_CMD='$(SYNTH_EXE) $(GX4_SYNTH_SCRIPT)' \
  FLOW_CONFIG=flow/gdc_1200_x4/config.mk FLOW_CONFIG_FILES='$(GX4_FLOW_FILES)' \
  FLOORPLAN_EXTRA='flow/gdc_1200_small/floorplan_port_region.tcl $(call GX4_EXTRA,floorplan)' \
  PLACE_EXTRA='$(call GX4_EXTRA,place)' CTS_EXTRA='$(call GX4_EXTRA,cts)' \
  GRT_EXTRA='$(call GX4_EXTRA,grt)' ECO_EXTRA='$(call GX4_EXTRA,eco)' \
  SIGNOFF_CONFIG=signoff/gdc_1200_x4.toml LATENCY_DESIGN=eco/gdc_1200_x4.json PICTURE=doc/layout_4_0.png \
  PICTURE_SCRIPT=flow/unit_image.tcl DENSITY_PICTURE=doc/density_4_0.png \
  STALL_WRITE_GATES=8 UTILIZATION_BAND='$(GX4_UTILIZATION)' LATENCY_EXPECT=8 \
  LATENCY_FAULT_DESIGN=eco/gdc_1200_lp.json \
  FLOORPLAN_CHECK_ARGS='--start-band $(GX4_UTILIZATION) --placed-band $(GX4_PLACED) --spare-grid 9 6 \
    --pin-order flow/pin_table.tcl --pin-frame flow/outline.mk' \
  SCAN_ON_CHAIN='u_apb_regs.overflow_seen u_apb_regs.idle_last' SCAN_FAULT_NETLIST=$(ECO1_FINAL)/gdc.v

.PHONY: gx4-src $(addprefix gx4-,$(G1200_TARGETS)) gx4-lef-same gx4-unit

gx4-src: $(GX4_STAMPS)/src.$(GX4_SRC_KEY)

$(GX4_STAMPS)/src.$(GX4_SRC_KEY):
	rm -rf $(GX4_SRC) $(GX4_STAMPS)/src.*
	mkdir -p $(GX4_SRC) $(GX4_STAMPS)
	cp -r rtl tb $(GX4_SRC)/
	for patch in $(GX4_PATCHES); do patch -p1 -s -d $(GX4_SRC) --no-backup-if-mismatch < $$patch; done
	touch $@

$(addprefix gx4-,$(G1200_TARGETS)): gx4-%: gx4-src
	$(MAKE) --no-print-directory $* $(GX4_VARS)

# The latency check's fault case is 2.1's two-lane RTL, whose 9 cycles are
# not the four-lane part's 8.
gx4-check-faults: eco1 g1200lp-src

# The four-lane runs of the east and line cache unit benches, on the
# release's patched RTL: the lists of tb/unit are read from inside the
# patched copy, with the models and tools of the checkout beside them.
GX4_UNIT_RUNS = $(filter east4.% cache4 cache4.%,$(UNIT_RUNS))

# The survivors of the sign-off's mutant check on 4.0, against the unit benches
gx4-survivors: gx4-src

gx4-unit: gx4-src
	for folder in sim macros model tools; do ln -sfn $(ROOT)/$$folder $(GX4_SRC)/$$folder; done
	$(MAKE) --no-print-directory -C $(GX4_SRC) -f $(ROOT)/tb/unit/units.mk BUILD_DIR=$(abspath $(GX4_BUILD)) \
	  $(addprefix unit-run.,$(GX4_UNIT_RUNS))
	failed=0; for run in $(GX4_UNIT_RUNS); do \
	  test "$$(cat $(abspath $(GX4_BUILD))/unit/runs/$$run.result 2>/dev/null)" = passed || { echo "failed: $$run"; failed=1; }; \
	done; echo "$(words $(GX4_UNIT_RUNS)) four-lane unit runs on $(GX4_SRC)/rtl"; test $$failed -eq 0

# The part drops into the slot of 2.1: its abstract must equal 1.0's pin by pin.
views: gx4-lef-same

gx4-lef-same: $(STAMPS)/views.$(ECO_KEY) gx4-views
	python3 scripts/lef_same.py $(BUILD_DIR)/final/views/gdc.lef $(abspath $(GX4_BUILD))/final/views/gdc.lef
endif

# Unit benches, the project's own checks and continuous integration
include scripts/checks.mk
include scripts/patch_mutants.mk
include scripts/bench_checks.mk
include scripts/gx5.mk
include tests/mutants/gx4_survivors.mk
include scripts/ci.mk
