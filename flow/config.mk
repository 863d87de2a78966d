# kulan_ddrc on ORFS, ihp-sg13g2

export FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME = kulan_ddrc
export DESIGN_NICKNAME = kulan_ddrc
export PLATFORM = ihp-sg13g2
export NUM_CORES = 4

# Sources and views
VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export VERILOG_FILES
export SDC_FILE = $(PROJECT_DIR)/constraints/kulan_ddrc.sdc

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast

# The constraints' flow variant: no forwarded clocks, scan_enable free
export FLOW_TIMING = 1

# Synthesis
# Units keep their names, so that the floorplan can size its bands by unit area.
# Small modules such as the wrappers are flattened into their parents.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7272
export REMOVE_ABC_BUFFERS = 1

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MACRO_PLACE_HALO = 10 10
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl
# The flow's wire estimate reads 30% below the extracted load of long nets, and
# nets that cross a macro row detour by up to a millimetre
export CAP_MARGIN = 30
export SLEW_MARGIN = 30

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/clock_spine.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SETUP_SLACK_MARGIN = 0.2
export HOLD_SLACK_MARGIN = 0.1

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# Detailed route and finish
include $(FLOW_DIR)/finish.mk
