# =============================================================================
# common.mk : flow settings shared by every level
# =============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export PLATFORM          = asap7
export WORK_HOME         = $(PROJECT_ROOT)/build/$(DESIGN_NAME)
export NUM_CORES         = 6
export TMPDIR            = /tmp

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------
# LVT first gives LVT flops and clock buffers. Synthesis maps to LVT and RVT
# only, and SLVT is left to timing repair (flow/scripts/synth.tcl). RVT must
# stay loaded for the clock gate wrapper's ICGx4_ASAP7_75t_R, and LVT for the
# SDC's port driver.
export ASAP7_USE_VT      = LVT RVT SLVT
export CORNER            = WC
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(BLOCK_SLOW_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(BLOCK_FAST_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(BLOCK_TYPICAL_LIBS)
export GDS_ALLOW_EMPTY   = fake.*

# Yosys maps plain flops to DFFHQx4 (DFFLQx4 on the falling edge), which has
# no scan twin. The platform assigns this list outright, so it is overridden.
# The platform's weak cells (*xp*) stay out, except the HB delay cells, which
# give hold repair on the scan paths more delay for their area.
WEAK_CELLS               = A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
                           N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7*
override export DONT_USE_CELLS = *x1p*_ASAP7* $(WEAK_CELLS) SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
RTL_DIR                 := $(PROJECT_ROOT)/rtl
RTL_COMMON               = $(RTL_DIR)/common/sgc_pkg.sv \
                           $(filter-out %/sgc_pkg.sv,$(sort $(wildcard $(RTL_DIR)/common/*.sv)))

export SYNTH_HDL_FRONTEND      = slang
# The hazard tracker's compare loops unroll past the front end's default
# limit of 4,000 iterations.
export SYNTH_SLANG_ARGS        = --threads 4 --unroll-limit=65536
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export SYNTH_SCRIPT            = $(PROJECT_ROOT)/flow/scripts/synth.tcl
export SGC_CLOCK_GATE          = ICGx4_ASAP7_75t_$(PRIMARY_VT_TAG)
export SGC_CLOCK_GATE_FLOPS    = 16

# -----------------------------------------------------------------------------
# Floorplan, macros, pins and power grid
# -----------------------------------------------------------------------------
FLOORPLAN_DIR           := $(PROJECT_ROOT)/flow/floorplan
PDN_DIR                 := $(PROJECT_ROOT)/flow/pdn

-include $(FLOORPLAN_DIR)/$(DESIGN_NAME).mk

ifneq ($(wildcard $(FLOORPLAN_DIR)/$(DESIGN_NAME)_macros.tcl),)
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/$(DESIGN_NAME)_macros.tcl
endif
ifneq ($(wildcard $(FLOORPLAN_DIR)/$(DESIGN_NAME)_pins.tcl),)
export IO_CONSTRAINTS      = $(FLOORPLAN_DIR)/$(DESIGN_NAME)_pins.tcl
endif
ifneq ($(wildcard $(PDN_DIR)/$(DESIGN_NAME).tcl),)
export PDN_TCL             = $(PDN_DIR)/$(DESIGN_NAME).tcl
endif

export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# Chains are stitched on global placement, so that repair and legalization
# see their wires.
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL   = $(PROJECT_ROOT)/flow/scripts/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_ROOT)/flow/scripts/global_connect.tcl

# -----------------------------------------------------------------------------
# Timing estimates
# -----------------------------------------------------------------------------
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/scripts/set_rc.tcl

# Repair keeps a fifth of the slew and capacitance limits in hand. The limits
# held at placement on estimated wires, but in run ctrl-r1 the routed wires of
# the hazard tracker's broadcast nets left 834 pins over the 320 ps slew limit
# at SS, and the extra slew cost 97 ps of setup after extraction.
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 20

# The functional SDCs leave scan_en free where this is set, so that shift
# paths get hold repair too.
export SGC_SCAN_EN_FREE      = 1
export SGC_FLOW_SDC          = $(SDC_FILE)

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Port budgets count from the mean arrival of the built tree, so timing is
# repaired only after the constraints are read again in POST_CTS_TCL.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/scripts/pre_cts.tcl
export SGC_MEMORY_MASTERS     = fakeram7_64x256 fakeram_256x64 fakeregfile_128x64
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/scripts/post_cts.tcl
# The tree is built of SLVT buffers: against LVT they took 13% off the
# insertion delay (about 300 to 260 ps at 52,000 cells), and with it the
# derated part of every path between levels, for a few dozen cells.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL
