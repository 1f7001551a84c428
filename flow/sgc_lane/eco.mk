# =============================================================================
# eco.mk : poisoned-data ECO variant of the copy lane
# =============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export FLOW_VARIANT      = eco

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
# The patched copy of the RTL is made by 'make eco-tree'. Synthesis keeps the
# lane's own settings. The base's scan swap and stitching do not run again,
# because the ECO stage gives its new flops their scan cells and chain places.
SGC_ECO_TREE            ?= $(PROJECT_ROOT)/build/eco/tree
RTL_DIR                 := $(SGC_ECO_TREE)/rtl
export VERILOG_FILES     = $(RTL_COMMON) $(sort $(wildcard $(RTL_DIR)/lane/*.sv))

# -----------------------------------------------------------------------------
# ECO on the routed base
# -----------------------------------------------------------------------------
export SGC_ECO_BASE     ?= $(PROJECT_ROOT)/build/sgc_lane/results/asap7/sgc_lane/base/6_final.odb
export SGC_ECO_CHAINS   ?= $(dir $(SGC_ECO_BASE))scan_chains.txt
export SGC_ECO_PATCH     = $(RESULTS_DIR)/eco_patch.tcl
export SGC_ECO_LIMIT     = 1.5
