PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_DIR := $(PROJECT_DIR)/flow
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# DESIGN
export DESIGN_NAME = fdms
export DESIGN_NICKNAME = fdms
export PLATFORM = ihp-sg13g2
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# MEMORIES
MACRO_MASTERS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(MACRO_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(MACRO_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(MACRO_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach m,$(MACRO_MASTERS),$(SRAM_DIR)/gds/$(m).gds)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

# FLOORPLAN
# The outline comes from flow/floorplan.py, which writes DIE_AREA and CORE_AREA.
include $(PLAN_DIR)/floorplan.mk
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 1
# Keep-outs are placement blockages from flow/macros.tcl, so the placer adds no halo of its own.
export MACRO_PLACE_HALO = 0 0

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
ifneq ($(SPARE_OUTPUT_GROUPS)$(SCAN_INPUT_FLOPS),)
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_end.tcl
endif
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export PLACE_DENSITY = 0.62
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# Leaves of eight at most keep to the library's fanout limit. Timing repair waits for the
# hook, which first reads the flow's constraints against the built tree.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 160
# Hold repair keeps 0.1 ns in hand, which hold into the SRAMs needs once the routes are extracted.
export HOLD_SLACK_MARGIN = 0.1
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_TIMING_SDC = $(PROJECT_DIR)/constraints/flow.sdc
export TEST_MODE_SDC_FILES = $(PROJECT_DIR)/constraints/shift.sdc $(PROJECT_DIR)/constraints/capture.sdc
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

# DETAILED ROUTE
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
