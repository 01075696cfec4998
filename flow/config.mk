# gdc layout settings for the OpenROAD flow scripts

export DESIGN_NAME = gdc
export DESIGN_NICKNAME = gdc
export PLATFORM = asap7

# Inputs from the project's make
export SYNTH_NETLIST_FILES = $(GDC_NETLIST)
export VERILOG_FILES = $(GDC_NETLIST)
export SDC_FILE = $(GDC_ROOT)/constraints/func.sdc
export GDC_SDC = $(GDC_ROOT)/constraints/layout.sdc

# Slow corner, LVT first and SLVT where timing needs it
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# Setup is repaired at the slow corner and hold at the fast one, with the
# memories' single view in both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(GDC_ROOT)/flow/rc.tcl

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Floorplan: the pins of the first 1.0 layout, copied
include $(GDC_OUTLINE)
export FOOTPRINT_TCL = $(GDC_ROOT)/flow/pins_from_table.tcl
export MACRO_PLACEMENT_TCL = $(GDC_ROOT)/flow/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(GDC_ROOT)/flow/pdn.tcl
export POST_FLOORPLAN_TCL = $(GDC_ROOT)/flow/scan_swap.tcl

# Routing layers: M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(GDC_ROOT)/flow/scan_first.tcl
# Spare cells go in after global placement (flow/spares.tcl).
export POST_GLOBAL_PLACE_TCL = $(GDC_ROOT)/flow/spares.tcl
export PRE_DETAIL_PLACE_TCL = $(GDC_ROOT)/flow/pin_room_release.tcl

# Clock trees
# Port budgets follow the tree, so the constraints are read again before
# timing is repaired.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(GDC_ROOT)/flow/cts.tcl

# Timing repair
export HOLD_SLACK_MARGIN = 10

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(GDC_ROOT)/flow/pin_access.tcl
export POST_GLOBAL_ROUTE_TCL = $(GDC_ROOT)/flow/port_buffers.tcl
