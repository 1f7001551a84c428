# =============================================================================
# config.mk : copy lane partition flow settings
# =============================================================================

export DESIGN_NAME       = sgc_lane
export DESIGN_NICKNAME   = sgc_lane

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# The lane's detailed routing is the longest stage of the engine; it runs on
# 8 threads, pinned so that a run repeats exactly.
export NUM_CORES         = 8

# -----------------------------------------------------------------------------
# Sources, constraints and macros
# -----------------------------------------------------------------------------
export VERILOG_FILES     = $(RTL_COMMON) $(sort $(wildcard $(RTL_DIR)/lane/*.sv))
export SDC_FILE          = $(PROJECT_ROOT)/constraints/sgc_lane_func.sdc
export ADDITIONAL_LEFS   = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS   = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The planned outline comes from flow/floorplan/sgc_lane.mk. Until it exists
# the core is sized from the specification's starting utilization.
ifeq ($(DIE_AREA),)
export CORE_UTILIZATION  = 52
export CORE_ASPECT_RATIO = 1.25
export CORE_MARGIN       = 1
endif

# -----------------------------------------------------------------------------
# Placement and routing
# -----------------------------------------------------------------------------
export MAX_ROUTING_LAYER = M6

# Hold inside a block reads a few ps worse in flat timing and after
# extraction than on the flow's estimates.
export HOLD_SLACK_MARGIN = 20

# The lane's global route with the platform's quarter reserve kept restarting
# its repair loops over the south channel between the west memories and the
# centre (fabric side); the global router is given more of each layer, as for
# control, and the detailed router takes up the rest.
export FASTROUTE_TCL        = $(PROJECT_ROOT)/flow/scripts/fastroute.tcl
export SGC_LAYER_ADJUSTMENT = 0.15
