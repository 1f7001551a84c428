# =============================================================================
# config.mk : control partition flow settings
# =============================================================================

export DESIGN_NAME       = sgc_ctrl
export DESIGN_NICKNAME   = sgc_ctrl

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# -----------------------------------------------------------------------------
# Sources, constraints and macros
# -----------------------------------------------------------------------------
export VERILOG_FILES     = $(RTL_COMMON) $(sort $(wildcard $(RTL_DIR)/ctrl/*.sv))
export SDC_FILE          = $(PROJECT_ROOT)/constraints/sgc_ctrl_func.sdc
export ADDITIONAL_LEFS   = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                           $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS   = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                           $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# Arrays stay flops of their own words (flow/sgc_ctrl/synth.tcl), which then
# sources the common script.
export SGC_SYNTH_SCRIPT  = $(PROJECT_ROOT)/flow/scripts/synth.tcl
export SYNTH_SCRIPT      = $(PROJECT_ROOT)/flow/sgc_ctrl/synth.tcl

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The planned outline comes from flow/floorplan/sgc_ctrl.mk. Until it exists
# the core is sized from the specification's starting utilization.
ifeq ($(DIE_AREA),)
export CORE_UTILIZATION  = 54
export CORE_ASPECT_RATIO = 0.8
export CORE_MARGIN       = 1
endif

# -----------------------------------------------------------------------------
# Placement and routing
# -----------------------------------------------------------------------------
export MAX_ROUTING_LAYER = M6

# Hold inside a block reads a few ps worse in flat timing and after
# extraction than on the flow's estimates (ctrl-r1: -17 ps at FF in sign-off).
export HOLD_SLACK_MARGIN = 20

# Setup is repaired with 50 ps in hand before routing. In run ctrl-r9 the
# repair after global routing ended at +0.2 ps and the extraction of the
# detailed route read -86.1 ps, the hazard tracker's paths (in_line_q and
# front_dst_last_q into entry_hit_q and held_hit_q) having the most wire; the
# repair stage after routing then changed 1,194 cells, and its route moved
# every path again. The repair stage keeps its own 10 ps.
export SETUP_SLACK_MARGIN = 50
# Hold is repaired once more after global routing with 20 ps kept for setup:
# with the setup margin of 50 the flow's repair refused the hold buffers of
# the control-link inputs (-29.3 ps at global route, -15.8 ps at sign-off,
# ctrl-r10).
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/grt_hold.tcl
export SGC_HOLD_SETUP_MARGIN = 20
# With 45 ps of setup kept for the delay cell (run ctrl-r11) 32 registers got
# one, and sign-off still read hold -13.2 ps at FF on 66 control-link inputs,
# whose setup slack at global route was 35 to 45 ps. The cell takes about
# 35 ps at SS, so 30 ps kept leaves those registers' setup a few ps short at
# worst, where hold missed by up to 13 ps.
export SGC_HOLD_SETUP_KEEP   = 30

# 6 threads, pinned so that a run repeats exactly. Control is built beside
# the lane (8 threads), and the two fit the machine's 15 cores together.
export NUM_CORES         = 6

# The routed hazard tracker's broadcast nets kept 117 pins over the 320 ps
# slew limit at SS with the shared margin of 20% (ctrl-r2, ctrl-r3), against
# 834 with none (ctrl-r1): repair here keeps 40% of the limit in hand.
export SLEW_MARGIN       = 40
# (40 since ctrl-r11: with 30 its routed layout read 10 pins at up to 330.9
# ps against 320 at sign-off.)

export FASTROUTE_TCL        = $(PROJECT_ROOT)/flow/scripts/fastroute.tcl
export SGC_LAYER_ADJUSTMENT = 0.15

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The tree builder's own clustering, without its non-default rule. The rule
# (double spacing on about 119 inner nets) gave ctrl-r8 50.8 ps of clock slew
# at TT (limit 60), but doubled the detailed route's time (ctrl-r12, ctrl-r14:
# about 30 min a pass, 10,745 markers after pass 2), and it stopped ctrl-r9's
# repair at global route with GRT-0183. Without it routed leaves read 112 to
# 153 ps (ctrl-r9, ctrl-r10), and 221 ps with leaves of at most 20 sinks
# within 35 um (ctrl-r11): the worst leaves ran 99 to 131 of their 125 to
# 145 um on M2 and M3, the signal layers that the global router gives every
# leaf. The leaves are now routed again on M4 to M6 at the end of the
# global-route stage (flow/scripts/leaf_layers.tcl), which is the cause that
# ctrl-r15 tests against ctrl-r10.
# The flags repeat the flow's own, since CTS_ARGS replaces them.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -apply_ndr none
