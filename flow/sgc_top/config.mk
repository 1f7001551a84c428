# =============================================================================
# config.mk : engine top flow settings
# =============================================================================

export DESIGN_NAME       = sgc_top
export DESIGN_NICKNAME   = sgc_top

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# 12 threads, pinned so that a run repeats exactly; the top runs alone.
export NUM_CORES         = 12

# -----------------------------------------------------------------------------
# Sources, constraints and hardened blocks
# -----------------------------------------------------------------------------
export VERILOG_FILES     = $(RTL_COMMON) \
                           $(sort $(wildcard $(RTL_DIR)/ctrl/*.sv)) \
                           $(sort $(wildcard $(RTL_DIR)/lane/*.sv)) \
                           $(sort $(wildcard $(RTL_DIR)/top/*.sv))
export SDC_FILE          = $(PROJECT_ROOT)/constraints/sgc_top_func.sdc

# The memory wrappers are parsed along with the partitions' RTL, so the
# memories' Liberty is read although the top instantiates none of them.
export ADDITIONAL_LIBS   = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                           $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                           $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The partitions are black boxes here. Their views are written from their
# own databases by 'make abstract-sgc_lane' and 'make abstract-sgc_ctrl'.
export SYNTH_BLACKBOXES  = sgc_lane sgc_ctrl
# The ECO top names the ECO lane's LEF in SGC_LANE_LEF. ADDITIONAL_LEFS must
# not be given on the command line, since the platform appends the other
# threshold voltages' cell LEFs to it.
BLOCKS_DIR               = $(PROJECT_ROOT)/build
SGC_LANE_LEF            ?= $(BLOCKS_DIR)/sgc_lane/abstract/sgc_lane.lef
export ADDITIONAL_LEFS   = $(SGC_LANE_LEF) \
                           $(BLOCKS_DIR)/sgc_ctrl/abstract/sgc_ctrl.lef
BLOCK_SLOW_LIBS          = $(BLOCKS_DIR)/sgc_lane/abstract/sgc_lane_slow.lib \
                           $(BLOCKS_DIR)/sgc_ctrl/abstract/sgc_ctrl_slow.lib
BLOCK_FAST_LIBS          = $(BLOCKS_DIR)/sgc_lane/abstract/sgc_lane_fast.lib \
                           $(BLOCKS_DIR)/sgc_ctrl/abstract/sgc_ctrl_fast.lib
BLOCK_TYPICAL_LIBS       = $(BLOCKS_DIR)/sgc_lane/abstract/sgc_lane_typical.lib \
                           $(BLOCKS_DIR)/sgc_ctrl/abstract/sgc_ctrl_typical.lib

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The die, the partitions' places and the strips come from flow/floorplan.

# -----------------------------------------------------------------------------
# Placement and routing
# -----------------------------------------------------------------------------
export MAX_ROUTING_LAYER = M7
export HOLD_SLACK_MARGIN = 5

# Global routing keeps a fifth of each layer in reserve. With the platform's
# quarter the trial top-t4 (views of the partitions' trees, 5124991) ended
# with 644 overflows on M4 and M6 in the switch's strip under the lanes; with
# a fifth it routed without overflow at 23.0% use.
export FASTROUTE_TCL        = $(PROJECT_ROOT)/flow/scripts/fastroute.tcl
export SGC_LAYER_ADJUSTMENT = 0.20

# Clock leaves on the clock layers (M4 to M7) as at the partitions: in trial
# top-t5, 478 leaf nets had 14,060 of their 17,973 um of guides on M2 and M3.
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/leaf_layers.tcl

# Clock tree
# The partitions' clock pins lie up to 560 um from the clock pin, so the tree
# builder buffers its wires every 60 um (a lane pin saw 318 ps of slew
# without). The registers behind the divider's clock gate are balanced with
# the other taps after the tree (flow/sgc_top/post_cts.tcl), so the shared
# script's own balancing of that branch (SGC_DIVIDED_GATE_PIN) is not used.
export CTS_BUF_DISTANCE     = 60

# The tree builder is told to ignore the partitions' insertion delays, which
# it otherwise matched with chains of delay buffers at the root, so that the
# top's registers reached 640 to 780 ps. Without them the balancing after the
# tree (below) sets every tap to the latest partition, 675 ps in run top-t2
# against 764 ps in top-t1, and the derated part of each path between levels
# shrinks with it. CTS_ARGS replaces the flow's own arguments.
export CTS_ARGS             = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 60 \
                              -buf_list $(CTS_BUF_LIST) -no_insertion_delay

# After the tree, every top register leaf and partition clock pin is delayed
# to one arrival, the partitions' inside counted from their views
# (flow/sgc_top/clock_balance.tcl), and then the shared repair runs.
export POST_CTS_TCL         = $(PROJECT_ROOT)/flow/sgc_top/post_cts.tcl
export SGC_ROOT_DIR         = $(PROJECT_ROOT)
export SGC_PARTITION_VIEWS  = $(BLOCKS_DIR)

# The routability estimate counts the area over the partitions as blocked and
# drove global placement of the strips to diverge (GPL-0305). Without it the
# strips placed in a minute with no global-route overflow.
export GPL_ROUTABILITY_DRIVEN = 0

# Chains are stitched as at the partitions, and the lockup latches then move
# to the ungated clock (flow/sgc_top/scan_stitch.tcl).
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_ROOT)/flow/sgc_top/scan_stitch.tcl

# -----------------------------------------------------------------------------
# Final report
# -----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis of the final report on the top's straps.
ifneq ($(wildcard $(PDN_DIR)/sgc_top_layer_rc.tcl),)
export PRE_FINAL_REPORT_TCL = $(PDN_DIR)/sgc_top_layer_rc.tcl
endif
