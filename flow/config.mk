export DESIGN_NAME = karpathos_corr
export PLATFORM = ihp-sg13g2

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist

export NUM_CORES = 8

# SOURCES AND VIEWS
DESIGN_FILES := $(shell $(or $(PYTHON_EXE),python3) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json 2>/dev/null)
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export SDC_FILE = $(FLOW_DIR)/flow.sdc
export FLOW_SDC_FILE = $(FLOW_DIR)/flow.sdc

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast

# WIRE ESTIMATES
# Per-layer and per-net figures fitted to the extraction of a routed run (runs/rc-fit.rst), with the
# capacitance scaled for each corner as sign-off scales its extraction.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc_estimates.tcl

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 6666.7
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# The outline, macro rows and pins are derived in the hooks from the synthesized netlist.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/core_size.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

export TARGET_UTILIZATION = 0.53
export CORE_ASPECT = 1.6
# Release 1.0's core, kept from release 1.1 on so that the block's footprint stays as integrated
export CORE_OUTLINE = 2081.28 1304.10
export CORE_MARGIN = 10
export CHANNEL_HEIGHT = 150
# About 215 nets a channel join the middle band to a channel east of the front end, and a 40 um gap
# carries about 100 of them, so the rest went round the west end of the array. A 100 um gap cut the
# nets routed over 1.5 mm from 111 to 55 and the global-route slack from -1.30 to -0.50 ns.
export COLUMN_GAP = 100
export MACRO_HALO = 10
export MACRO_PIN_HALO = 5

# PLACEMENT
export PLACE_DENSITY = 0.55
# Placement estimates still read long nets about 30% short of their extraction (runs/rc-fit.rst).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supplies.tcl
export SCAN_CHAINS_CORE = 8
export SCAN_CHAINS_RING = 3
export SCAN_CHAINS_READ = 1

# CLOCK TREE
# Leaves drive at most 8 sinks, the kit's fanout limit. Buffers every 200 um and clusters of at most
# 100 um gave 0.35 ns less insertion than 100 um and no diameter limit. A tree of sg13g2_buf_8 takes
# 14.4 mW against 22.7 mW for sg13g2_buf_16 (default activity, placement estimates); sg13g2_buf_4 takes
# 10.2 mW but brings clk_core insertion to 2.4 ns before routing, too close to the 2.7 ns limit.
export CTS_BUF_LIST = sg13g2_buf_8
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUF_DISTANCE = 200
# No dummy loads: the tree builder adds them to even out its branches, and at full load they took 0.2 mW of
# route-12 and 0.3 mW more at the tree step of the release 2.2 trials (run record power-3), with the same
# insertion and skew. The arguments are the flow's own with that one added.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -buf_list $(CTS_BUF_LIST) -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
# At 6.6667 ns the trial layout (run record trial-2.0) reached global route 0.13 ns short on a lane product
# and on the dropped-word count, where repair had stopped at zero slack after the tree. Repair aims
# 0.1 ns past zero so that global routing starts with margin.
export SETUP_SLACK_MARGIN = 0.1

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_drt.tcl

# TIMING ECO
# The ECO is a stage of its own on the routed database (make eco, flow/eco.tcl), with the filler cells
# after it (flow/fillcell.tcl), so that make final alone rebuilds the database before it.

# FINISHING
# Decap cells break M1.b beside some cells, so the rows get plain fill only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/spare_count.tcl
