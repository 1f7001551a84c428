# =============================================================================
# Makefile : flow, views, sign-off and tests of Weywot-SGC
# =============================================================================

FLOW_HOME      ?= /opt/orfs/flow
LEVELS         := sgc_lane sgc_ctrl sgc_top
PARTITIONS     := sgc_lane sgc_ctrl
# The partitions' views come from their routed databases. A top that starts
# early can take them from placement (ABSTRACT_STAGE=3_place) or the tree
# (4_cts); a target run with another stage than the last rewrites the views.
ABSTRACT_STAGE ?= 6_final

.DEFAULT_GOAL  := all
.PHONY: all signoff model test ci

all: $(addprefix final-,$(LEVELS)) $(addprefix abstract-,$(LEVELS))

# -----------------------------------------------------------------------------
# Stage runner
# -----------------------------------------------------------------------------
# A stage runs again when the content of one of its inputs changed, never for
# a date. Each stamp sits beside the stage's results and chains the stamp of
# the stage before, so a change reaches every later stage.
# The flow's goals of one call run one after another (-j1), whatever jobs
# this make was given: do-gds reads the 6_final.def that do-finish writes,
# and the flow's Makefile does not say so.
stage    = flow/scripts/stage.py
orfs     = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk
results  = build/$(1)/results/asap7/$(1)/base
stamp    = $(call results,$(1))/$(2).sha256
inputs   = $(foreach file,$(1),--input $(file))

rtl_sgc_lane   = $(wildcard rtl/common/*.sv rtl/lane/*.sv)
rtl_sgc_ctrl   = $(wildcard rtl/common/*.sv rtl/ctrl/*.sv)
rtl_sgc_top    = $(wildcard rtl/common/*.sv rtl/ctrl/*.sv rtl/lane/*.sv rtl/top/*.sv)

config   = flow/common.mk flow/$(1)/config.mk $(wildcard flow/floorplan/$(1).mk)
sdc      = $(wildcard constraints/$(1)_*.sdc)
# a level's own floorplan and grid scripts and those that the levels share
physical = $(filter-out $(foreach other,$(filter-out $(1),$(LEVELS)),flow/floorplan/$(other)% flow/pdn/$(other)%), \
             $(wildcard flow/floorplan/*.tcl flow/pdn/*.tcl))

# a level's own hook scripts
hooks    = $(wildcard flow/$(1)/*.tcl)

# the stage whose database gives the partitions' views
abstract_from = $(or $(filter place cts,$(patsubst 3_place,place,$(patsubst 4_cts,cts,$(ABSTRACT_STAGE)))),final)

blocks_sgc_lane =
blocks_sgc_ctrl =
blocks_sgc_top  = $(foreach block,$(PARTITIONS),$(call stamp,$(block),abstract))

# the partitions' layouts, merged into the top's GDS
gds_sgc_lane =
gds_sgc_ctrl =
gds_sgc_top  = $(foreach block,$(PARTITIONS),$(CURDIR)/$(call results,$(block))/6_final.gds)

# -----------------------------------------------------------------------------
# Flow stages of one level
# -----------------------------------------------------------------------------
# Repair on the extracted routed layout, both corners in one round, so that
# the layout is routed once. The top's round first balances its clock taps
# on the extraction (flow/sgc_top/route/route_balance.tcl) and routes only the
# nets that the round changed. Its sessions with both corners loaded give
# the divided clock the slow latency at the fast corner; the constraints
# then leave hold from clk_core to clk_axil and from axil_rst_n to
# sign-off, and the registers behind the divider are no taps there. Run
# top-r7 repaired in two one-corner rounds, each routing every signal net
# again; the slow round alone took 2 h 10 min. The top's round is its own
# script (flow/sgc_top/route/route_repair.tcl).
repair_rounds = slow+fast
repair_script = $(CURDIR)/flow/$(if $(filter sgc_top,$(1)),sgc_top/route,scripts)/route_repair.tcl

# The partitions skip that stage and finish the detailed route as it stands.
# On control (runs ctrl-r9 and ctrl-r10) its route of every signal net after
# the repair came out worse at sign-off than the layout before it (-51.4 ps
# setup and 2 slew pins before, -107.1 ps and 169 after, ctrl-r10), and on
# the lane its incremental form lost hold (-12.0 ps before, -137.0 ps after,
# lane-r6 and lane-r8; runs/full_reroute_pass.rst and route_repair_pass.rst).
# The partitions instead repair with margins before routing.
repair_after_route = $(if $(filter sgc_top,$(1)),yes)

# The partitions then swap cells on their last setup and slew misses to a
# faster threshold voltage of the same layout, on the extracted routed
# layout, which leaves every wire as routed (flow/scripts/route_vt.tcl).
# Setup is taken to 5 ps, the flow's extraction having equalled sign-off's
# (control: -47.4 ps in both, run ctrl-r15). A cell is swapped only with 15 ps
# of hold at its pins, since hold inside a block reads 4 to 6 ps worse in flat
# timing and the swap itself speeds the cell's earliest paths too.
vt_after_route = $(if $(filter sgc_top,$(1)),,yes)

# The top's global route and its repair run with the slow corner alone. In a
# session with both corners the divided clock takes the slow latency at the
# fast corner too: run top-r6's repair at global route read -170.1 ps of hold
# on 2,057 endpoints, where sessions of one corner on its tree database read
# -25.7 ps on 6 (FF) and setup -43.1 ps (SS). Hold at the fast corner is
# repaired after routing, in the round of that corner.
route_corners = $(if $(filter sgc_top,$(1)),CORNERS=slow SGC_ONE_CORNER=1)
vt_settings    = SGC_VT_SETUP_TARGET=5 SGC_VT_HOLD_GUARD=15
# The slew that the swaps leave (on nets driven by registers or SLVT cells)
# is then repaired on the nets that carry it alone, with every
# other cell and net held, and only the changed nets, and those around a pin
# that the router finds no access to, are routed again
# (flow/scripts/route_fix.tcl, then route_eco.tcl as in the repair rounds, up
# to five sessions); the swaps then run once more on that route's extraction.

# The last setup, hold and slew misses are then mended one cell each, and
# only the nets that the cells split are routed again
# (flow/scripts/route_close.tcl); where nothing misses, the stage keeps the
# layout. The partitions take it after the threshold-voltage swaps. The top
# takes its own form (flow/sgc_top/close/route_close.tcl) on the repair
# round's route and extraction: it shortens the registered reset's trunk
# into the switch and repairs slew and setup, delays clk_axil to clk_core's
# arrival, repairs hold at the AXI4-Lite outputs, from clk_core to clk_axil
# and in shift from the AXI4-Lite inputs, which the repair round does not
# see, and routes the changed nets again.
close_input  = $(if $(filter sgc_top,$(1)),5_4_route_slow+fast.odb,5_7_vt.odb)
close_spef   = $(if $(filter sgc_top,$(1)),5_4_route_slow+fast.after.spef,5_6_route.after.spef)
close_script = flow/$(if $(filter sgc_top,$(1)),sgc_top/close,scripts)/route_close.tcl
# the top's script runs four times, each writing 5_8_close.odb: with both
# corners, then with the slow corner alone for clk_axil and the AXI4-Lite
# hold paths, then with the fast corner alone for hold at FF, then with the
# fast corner alone in shift mode for the AXI4-Lite inputs and the global
# route of the changed nets
sgc_space    := $(subst ,, )
close_part   = $(if $(filter sgc_top,$(1)),SGC_CLOSE_PART=main$(sgc_space))
close_shift  = SGC_SHIFT_SDC=$(CURDIR)/constraints/sgc_top_shift.sdc SGC_SHIFT_SCAN_SDC=$(CURDIR)/signoff/sgc_top_shift_scan.sdc
close_second = $(if $(filter sgc_top,$(1)),$(foreach part,axil:slow fast:fast shift:fast,$(call orfs,$(1)) run \
  RUN_SCRIPT=$(CURDIR)/$(call close_script,$(1)) RUN_LOG_NAME_STEM=5_8_close_$(word 1,$(subst :, ,$(part))) \
  CORNERS=$(word 2,$(subst :, ,$(part))) SGC_ONE_CORNER=1 SGC_CLOSE_PART=$(word 1,$(subst :, ,$(part))) $(close_shift) \
  SGC_CLOSE_INPUT=5_8_close.odb SGC_CLOSE_OUTPUT=5_8_close.odb \
  SGC_CLOSE_SPEF=$(CURDIR)/build/$(1)/reports/asap7/$(1)/base/$(call close_spef,$(1)) || exit 1; ))

# The detailed route of the closure's changed nets, again after a stop on a
# pin without access (flow/scripts/route_eco.tcl).
close_route = pins=$(call results,$(1))/5_8_route.pins; rm -f $$$$pins; attempt=1; \
	      until $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_eco.tcl \
	        RUN_LOG_NAME_STEM=5_8_route.$$$$attempt CORNERS="slow fast" SGC_ROUTE_INPUT=5_8_close.odb \
	        SGC_ROUTE_OUTPUT=5_8_route.odb SGC_ROUTE_PINS=5_8_route.pins SGC_ROUTE_STEM=5_8_route; do \
	        listed=$$$$(cat $$$$pins 2>/dev/null | wc -l); \
	        test $$$$listed -ge $$$$attempt -a $$$$attempt -lt 6 || exit 1; attempt=$$$$((attempt + 1)); done;
# The top's also after a route that ends with markers: up to twice, the
# wires around the markers are destroyed (flow/sgc_top/close/route_markers.tcl)
# and the nets routed again in a new session.
close_route_top = pins=$(call results,$(1))/5_8_route.pins; rm -f $$$$pins; attempt=1; freed=0; \
	      route_input=5_8_close.odb; markers=$(call results,$(1))/5_8_route.odb.markers.odb; rm -f $$$$markers; \
	      until $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_eco.tcl \
	        RUN_LOG_NAME_STEM=5_8_route.$$$$attempt CORNERS="slow fast" SGC_ROUTE_INPUT=$$$$route_input \
	        SGC_ROUTE_OUTPUT=5_8_route.odb SGC_ROUTE_PINS=5_8_route.pins SGC_ROUTE_STEM=5_8_route; do \
	        listed=$$$$(cat $$$$pins 2>/dev/null | wc -l); \
	        if test $$$$listed -lt $$$$attempt -a -f $$$$markers -a $$$$freed -lt 2; then \
	          $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/sgc_top/close/route_markers.tcl \
	            RUN_LOG_NAME_STEM=5_8_markers.$$$$attempt SGC_MARKERS_INPUT=5_8_route.odb.markers.odb \
	            SGC_MARKERS_OUTPUT=5_8_markers.odb \
	            SGC_MARKERS_REPORT=$(CURDIR)/build/$(1)/reports/asap7/$(1)/base/5_8_route.drc.rpt || exit 1; \
	          rm -f $$$$markers; route_input=5_8_markers.odb; freed=$$$$((freed + 1)); \
	        else test $$$$listed -ge $$$$attempt -a $$$$attempt -lt 6 || exit 1; fi; \
	        attempt=$$$$((attempt + 1)); done;

define level_rules
.PHONY: netlist-$(1) synth-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) repair-$(1) close-$(1) final-$(1) abstract-$(1) signoff-$(1) clean-$(1)

netlist-$(1):
	$(stage) $(call stamp,$(1),netlist) \
	  $(call inputs,$(rtl_$(1)) $(call config,$(1)) $(call sdc,$(1)) flow/scripts/synth.tcl \
	    $(wildcard flow/$(1)/synth.tcl)) -- \
	  sh -c '$(call orfs,$(1)) clean_synth && $(call orfs,$(1)) $(CURDIR)/$(call results,$(1))/1_2_yosys.v'

synth-$(1): netlist-$(1) $(if $(blocks_$(1)),$(addprefix abstract-,$(PARTITIONS)))
	$(stage) $(call stamp,$(1),synth) \
	  $(call inputs,$(call stamp,$(1),netlist) $(blocks_$(1)) $(call config,$(1))) -- \
	  $(call orfs,$(1)) do-1_synth

floorplan-$(1): synth-$(1)
	$(stage) $(call stamp,$(1),floorplan) \
	  $(call inputs,$(call stamp,$(1),synth) $(call config,$(1)) $(call sdc,$(1)) $(call physical,$(1)) \
	    flow/scripts/scan_swap.tcl flow/scripts/set_rc.tcl) -- \
	  $(call orfs,$(1)) do-floorplan

place-$(1): floorplan-$(1)
	$(stage) $(call stamp,$(1),place) \
	  $(call inputs,$(call stamp,$(1),floorplan) $(call config,$(1)) flow/scripts/scan_stitch.tcl \
	    flow/scripts/global_connect.tcl flow/scripts/place_repair.tcl $(call hooks,$(1))) -- \
	  $(call orfs,$(1)) do-place

cts-$(1): place-$(1)
	$(stage) $(call stamp,$(1),cts) \
	  $(call inputs,$(call stamp,$(1),place) $(call config,$(1)) $(call sdc,$(1)) \
	    flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl $(if $(filter sgc_top,$(1)),$(call hooks,$(1)))) -- \
	  $(call orfs,$(1)) do-cts

route-$(1): cts-$(1)
	$(stage) $(call stamp,$(1),route) \
	  $(call inputs,$(call stamp,$(1),cts) $(call config,$(1)) flow/scripts/fastroute.tcl flow/scripts/grt_hold.tcl flow/scripts/leaf_layers.tcl \
	    $(call hooks,$(1))) -- \
	  $(call orfs,$(1)) do-route $(call route_corners,$(1))

repair-$(1): route-$(1)
	$(stage) $(call stamp,$(1),repair) \
	  $(call inputs,$(call stamp,$(1),route) $(call config,$(1)) $(call sdc,$(1)) flow/scripts/route_extract.tcl \
	    flow/scripts/route_repair.tcl flow/scripts/route_eco.tcl flow/scripts/route_vt.tcl flow/scripts/route_fix.tcl \
	    $(if $(filter sgc_top,$(1)),$(call hooks,$(1)) $(wildcard flow/$(1)/route/*.tcl))) -- \
	  sh -c 'input=5_3_fillcell.odb; for round in $(if $(call repair_after_route,$(1)),$(call repair_rounds,$(1))); do \
	    corners=$$$$(echo $$$$round | tr + " "); one=$$$$(test "$$$$corners" = "$$$$round" && echo SGC_ONE_CORNER=1); \
	    $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_extract.tcl RUN_LOG_NAME_STEM=5_4_extract_$$$$round \
	      CORNERS="$$$$corners" SGC_REPAIR_INPUT=$$$$input || exit 1; \
	    $(call orfs,$(1)) run RUN_SCRIPT=$(call repair_script,$(1)) RUN_LOG_NAME_STEM=5_4_repair_$$$$round \
	      CORNERS="$$$$corners" $$$$one SGC_REPAIR_INPUT=$$$$input SGC_REPAIR_OUTPUT=5_4_repair_$$$$round.odb || exit 1; \
	    pins=$(call results,$(1))/5_4_route_$$$$round.pins; rm -f $$$$pins; attempt=1; \
	    until $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_eco.tcl \
	      RUN_LOG_NAME_STEM=5_4_route_$$$$round.$$$$attempt CORNERS="$$$$corners" $$$$one \
	      SGC_ROUTE_INPUT=5_4_repair_$$$$round.odb SGC_ROUTE_OUTPUT=5_4_route_$$$$round.odb \
	      SGC_ROUTE_PINS=5_4_route_$$$$round.pins; do \
	      listed=$$$$(cat $$$$pins 2>/dev/null | wc -l); \
	      test $$$$listed -ge $$$$attempt -a $$$$attempt -lt 4 || exit 1; attempt=$$$$((attempt + 1)); done; \
	    input=5_4_route_$$$$round.odb; done; \
	    $(if $(call vt_after_route,$(1)), \
	    $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_extract.tcl RUN_LOG_NAME_STEM=5_5_extract_vt \
	      CORNERS="slow fast" SGC_REPAIR_INPUT=$$$$input || exit 1; \
	    $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_vt.tcl RUN_LOG_NAME_STEM=5_5_vt \
	      CORNERS="slow fast" $(vt_settings) SGC_VT_INPUT=$$$$input SGC_VT_OUTPUT=5_5_vt.odb \
	      SGC_VT_SPEF=$(CURDIR)/build/$(1)/reports/asap7/$(1)/base/5_4_extract_slow+fast.spef || exit 1; \
	    $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_fix.tcl RUN_LOG_NAME_STEM=5_6_fix \
	      CORNERS="slow fast" SGC_FIX_INPUT=5_5_vt.odb SGC_FIX_OUTPUT=5_6_fix.odb \
	      SGC_FIX_SPEF=$(CURDIR)/build/$(1)/reports/asap7/$(1)/base/5_4_extract_slow+fast.spef || exit 1; \
	    pins=$(call results,$(1))/5_6_route.pins; rm -f $$$$pins; attempt=1; \
	    until $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_eco.tcl \
	      RUN_LOG_NAME_STEM=5_6_route.$$$$attempt CORNERS="slow fast" SGC_ROUTE_INPUT=5_6_fix.odb \
	      SGC_ROUTE_OUTPUT=5_6_route.odb SGC_ROUTE_PINS=5_6_route.pins SGC_ROUTE_STEM=5_6_route; do \
	      listed=$$$$(cat $$$$pins 2>/dev/null | wc -l); \
	      test $$$$listed -ge $$$$attempt -a $$$$attempt -lt 6 || exit 1; attempt=$$$$((attempt + 1)); done; \
	    $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_vt.tcl RUN_LOG_NAME_STEM=5_7_vt \
	      CORNERS="slow fast" $(vt_settings) SGC_VT_INPUT=5_6_route.odb SGC_VT_OUTPUT=5_7_vt.odb \
	      SGC_VT_SPEF=$(CURDIR)/build/$(1)/reports/asap7/$(1)/base/5_6_route.after.spef || exit 1; \
	    input=5_7_vt.odb;) \
	    cp $(call results,$(1))/$$$$input $(call results,$(1))/5_route.odb'

close-$(1): repair-$(1)
	$(stage) $(call stamp,$(1),close) \
	  $(call inputs,$(call stamp,$(1),repair) $(call config,$(1)) $(call sdc,$(1)) $(call close_script,$(1)) \
	    flow/scripts/route_eco.tcl $(if $(filter sgc_top,$(1)),signoff/sgc_top_shift_scan.sdc flow/sgc_top/close/route_markers.tcl)) -- \
	  sh -c 'input=$(call close_input,$(1)); rm -f $(call results,$(1))/5_8_close.odb; \
	    $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/$(call close_script,$(1)) RUN_LOG_NAME_STEM=5_8_close \
	      CORNERS="slow fast" $(call close_part,$(1))SGC_CLOSE_INPUT=$$$$input SGC_CLOSE_OUTPUT=5_8_close.odb \
	      SGC_CLOSE_SPEF=$(CURDIR)/build/$(1)/reports/asap7/$(1)/base/$(call close_spef,$(1)) || exit 1; \
	    $(call close_second,$(1))if test -f $(call results,$(1))/5_8_close.odb; then \
	      $(if $(filter sgc_top,$(1)),$(call close_route_top,$(1)),$(call close_route,$(1))) \
	      input=5_8_route.odb; fi; \
	    cp $(call results,$(1))/$$$$input $(call results,$(1))/5_route.odb'

final-$(1): close-$(1)
	$(stage) $(call stamp,$(1),final) \
	  $(call inputs,$(call stamp,$(1),close) $(call config,$(1)) $(gds_$(1))) -- \
	  $(call orfs,$(1)) do-finish do-gds $(if $(gds_$(1)),ADDITIONAL_GDS="$(gds_$(1))")

# Timing views are written one corner a session.
abstract-$(1): $(abstract_from)-$(1)
	$(stage) $(call stamp,$(1),abstract) \
	  $(call inputs,$(call stamp,$(1),$(abstract_from)) \
	    $(call config,$(1)) flow/scripts/abstract.tcl) -- \
	  sh -c 'for corner in slow typical fast; do \
	    $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$$$corner \
	      CORNERS=$$$$corner SGC_ABSTRACT_CORNERS="slow typical fast" SGC_ABSTRACT_STAGE=$(ABSTRACT_STAGE) \
	      SGC_ABSTRACT_DIR=$(CURDIR)/build/$(1)/abstract || exit 1; done'

# The command's verdict and the project's own checks of the final database
# both decide, and both always run.
signoff-$(1): final-$(1)
	status=0; \
	signoff run signoff/$(1).toml || status=1; \
	scripts/level_checks.sh $(1) || status=1; \
	exit $$$$status

clean-$(1):
	rm -rf build/$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# -----------------------------------------------------------------------------
# Supply feed points of the top, from its final grid
# -----------------------------------------------------------------------------
.PHONY: bumps
signoff-sgc_top: bumps
signoff-eco: bumps

bumps: final-sgc_top
	for config in sgc_top sgc_top_eco; do \
	  SGC_BUMP_ODB=$(call results,sgc_top)/6_final.odb SGC_BUMP_LAYER=M9 SGC_BUMP_TOML=signoff/$$config.toml \
	    openroad -exit -no_init -threads 4 flow/scripts/bump_sources.tcl || exit 1; \
	done

# -----------------------------------------------------------------------------
# Sign-off of every level, partitions first
# -----------------------------------------------------------------------------
# The top is built and judged against views of the routed partitions here.
# The partitions are built side by side (8 and 6 threads, with detailed
# routing peaks of about 20 GB each), and each stage's wall time is appended
# to stage_times.txt in its results folder.
# A level's layout that can't be built ends the run there. Every level
# whose layout is built is judged, even when another is not signed off; the
# target then exits with 1.
signoff:
	$(MAKE) -j 2 ABSTRACT_STAGE=6_final final-sgc_lane final-sgc_ctrl
	status=0; \
	$(MAKE) -k -j 2 ABSTRACT_STAGE=6_final signoff-sgc_lane signoff-sgc_ctrl || status=1; \
	$(MAKE) ABSTRACT_STAGE=6_final final-sgc_top || exit 1; \
	$(MAKE) ABSTRACT_STAGE=6_final signoff-sgc_top || status=1; \
	$(MAKE) ABSTRACT_STAGE=6_final signoff-eco || status=1; \
	exit $$status

# The ECO revision: the command's verdict on the ECO lane and the ECO top,
# and the project's own checks on their netlists, with the ECO lanes in the
# top's flat timing.
.PHONY: signoff-eco
signoff-eco: eco-final-sgc_top abstract-eco-sgc_top
	status=0; \
	signoff run signoff/sgc_lane_eco.toml || status=1; \
	LEVEL_CHECKS_DIR=build/checks/sgc_lane_eco SGC_RESULTS_LANE=build/sgc_lane/results/asap7/sgc_lane/eco \
	  SGC_START_ODB=build/sgc_lane/results/asap7/sgc_lane/base/2_floorplan.odb \
	  scripts/level_checks.sh sgc_lane || status=1; \
	signoff run signoff/sgc_top_eco.toml || status=1; \
	LEVEL_CHECKS_DIR=build/checks/sgc_top_eco SGC_RESULTS_LANE=build/sgc_lane/results/asap7/sgc_lane/eco \
	  SGC_SIGNOFF_LANE=build/signoff/sgc_lane_eco SGC_SIGNOFF_TOP=build/signoff/sgc_top_eco \
	  scripts/level_checks.sh sgc_top || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# Each level of each revision gets its GDS, LEF, Liberty at SS, TT and FF,
# final netlist, SPEF and the SDC of each mode in build/handoff/REVISION/LEVEL/.
# Control is the same in both revisions.
.PHONY: handoff handoff-base handoff-eco abstract-eco-sgc_top

handoff: handoff-base handoff-eco

handoff-base: $(addprefix final-,$(LEVELS)) $(addprefix abstract-,$(LEVELS))
	for level in $(LEVELS); do scripts/handoff.sh base $$level || exit 1; done

handoff-eco: handoff-base eco-final-sgc_lane eco-final-sgc_top abstract-eco-sgc_top
	for level in $(LEVELS); do scripts/handoff.sh eco $$level || exit 1; done

# The ECO top's timing views: the base top's layout with the ECO lane's
# Liberty, one corner a session.
eco_lane_views = $(foreach corner,slow typical fast,build/sgc_lane/abstract_eco/sgc_lane_$(corner).lib)

abstract-eco-sgc_top: final-sgc_top eco-final-sgc_lane
	$(stage) build/sgc_top/abstract_eco.sha256 \
	  $(call inputs,$(call stamp,sgc_top,final) $(eco_lane_views) $(call config,sgc_top) flow/scripts/abstract.tcl) -- \
	  sh -c 'for corner in slow typical fast; do \
	    $(call orfs,sgc_top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_eco_$$corner \
	      CORNERS=$$corner SGC_ABSTRACT_CORNERS="slow typical fast" SGC_ABSTRACT_STAGE=6_final \
	      SGC_ABSTRACT_DIR=$(CURDIR)/build/sgc_top/abstract_eco \
	      BLOCK_SLOW_LIBS="$(CURDIR)/build/sgc_lane/abstract_eco/sgc_lane_slow.lib $(CURDIR)/build/sgc_ctrl/abstract/sgc_ctrl_slow.lib" \
	      BLOCK_TYPICAL_LIBS="$(CURDIR)/build/sgc_lane/abstract_eco/sgc_lane_typical.lib $(CURDIR)/build/sgc_ctrl/abstract/sgc_ctrl_typical.lib" \
	      BLOCK_FAST_LIBS="$(CURDIR)/build/sgc_lane/abstract_eco/sgc_lane_fast.lib $(CURDIR)/build/sgc_ctrl/abstract/sgc_ctrl_fast.lib" \
	      || exit 1; done'

# -----------------------------------------------------------------------------
# Models and tests
# -----------------------------------------------------------------------------
model:
	formal/murphi/run_models.sh

.PHONY: ci-bench ci-model ci-flow ci-faults
# The ECO revision's lane draws mutants of its own, and its top is judged on
# bench and coverage only, since its other logic is the base top's.
ci-bench: eco-tree
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants --out build/ci/$$level.bench || status=1; \
	done; \
	signoff run signoff/sgc_lane_eco.toml --only lock,design,bench,coverage,mutants --out build/ci/sgc_lane_eco.bench || status=1; \
	signoff run signoff/sgc_top_eco.toml --only lock,design,bench,coverage --out build/ci/sgc_top_eco.bench || status=1; \
	exit $$status

# the reference model's tests, and the check that the hand-off writes each
# mode's SDC from the files that the level's sign-off reads
ci-model:
	status=0; \
	python3 -m pytest -q tests || status=1; \
	python3 scripts/check_handoff_sdc.py || status=1; \
	exit $$status

ci-flow:
	scripts/ci_flow_lane.sh

ci-faults:
	scripts/ci_faults.sh

# Every part runs, the flow beside the benches, and the test fails if any
# part failed.
test:
	$(MAKE) -k -j 3 --output-sync=target ci-bench ci-model ci-flow ci-faults

ci: test

# -----------------------------------------------------------------------------
# ECO revision sources
# -----------------------------------------------------------------------------
# The ECO revision is built from a copy of the frozen sources with every patch
# in eco/ applied. The copy is made again when a patch or a source changes.
.PHONY: eco-tree

eco_patches = $(sort $(wildcard eco/*.patch))
eco_sources = $(shell find rtl tb models model tests constraints designs -name __pycache__ -prune -o -type f -print)

eco-tree:
	mkdir -p build/eco
	$(stage) build/eco/tree.sha256 \
	  $(call inputs,$(eco_patches) scripts/eco_tree.sh $(eco_sources)) -- \
	  scripts/eco_tree.sh build/eco/tree $(eco_patches)

# -----------------------------------------------------------------------------
# ECO stages of the lane and the top
# -----------------------------------------------------------------------------
# The ECO lane is the base's routed lane with the patch that eco_patch.py
# finds between the base and ECO syntheses. Its stamps sit in the eco
# variant's results folder. ECO_ALONE=1 takes the base results as they stand
# and asks make for no base stage.
.PHONY: eco-synth-sgc_lane eco-sgc_lane eco-final-sgc_lane eco-final-sgc_top

eco_orfs     = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/$(2) FLOW_VARIANT=eco
eco_results  = build/$(1)/results/asap7/$(1)/eco
eco_stamp    = $(call eco_results,$(1))/$(2).sha256
eco_after    = $(if $(ECO_ALONE),,$(1))
eco_config   = $(call config,sgc_lane) flow/sgc_lane/eco.mk
eco_liberty  = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2*.lib*) \
               $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
ECO_BASE_ODB ?= $(call results,sgc_lane)/6_final.odb

eco-synth-sgc_lane: eco-tree $(call eco_after,netlist-sgc_lane)
	$(stage) $(call eco_stamp,sgc_lane,synth) \
	  $(call inputs,build/eco/tree.sha256 $(call results,sgc_lane)/1_2_yosys.v $(eco_config) \
	    $(call sdc,sgc_lane) flow/scripts/synth.tcl flow/scripts/eco_patch.py) -- \
	  sh -c '$(call eco_orfs,sgc_lane,eco.mk) clean_synth && \
	    $(call eco_orfs,sgc_lane,eco.mk) $(CURDIR)/$(call eco_results,sgc_lane)/1_2_yosys.v && \
	    python3 flow/scripts/eco_patch.py --base $(call results,sgc_lane)/1_2_yosys.v \
	      --eco $(call eco_results,sgc_lane)/1_2_yosys.v --liberty $(eco_liberty) \
	      --output $(call eco_results,sgc_lane)/eco_patch.tcl'

# The ECO runs in three phases (flow/scripts/eco.tcl), each in a session of
# its own, with a detailed route after the edit and after the repair. A route
# stopped by DRT-1231 lists its pin and starts again in a new session from
# the phase's database on disk, at most four times, as in the repair stage.
eco_scripts = flow/scripts/eco.tcl flow/scripts/eco_edit.tcl flow/scripts/eco_repair.tcl \
              flow/scripts/eco_finish.tcl flow/scripts/route_eco.tcl

eco-sgc_lane: eco-synth-sgc_lane $(call eco_after,final-sgc_lane)
	$(stage) $(call eco_stamp,sgc_lane,eco) \
	  $(call inputs,$(call eco_stamp,sgc_lane,synth) $(ECO_BASE_ODB) $(dir $(ECO_BASE_ODB))scan_chains.txt \
	    $(eco_config) $(call sdc,sgc_lane) $(eco_scripts)) -- \
	  sh -c 'phase() { $(call eco_orfs,sgc_lane,eco.mk) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl \
	      RUN_LOG_NAME_STEM=6_eco_$$1 SGC_ECO_PHASE=$$1 SGC_ECO_BASE=$(abspath $(ECO_BASE_ODB)); }; \
	    route() { pins=$(call eco_results,sgc_lane)/$$3.pins; rm -f $$pins; attempt=1; \
	      until $(call eco_orfs,sgc_lane,eco.mk) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_eco.tcl \
	        RUN_LOG_NAME_STEM=$$3.$$attempt SGC_ROUTE_INPUT=$$1 SGC_ROUTE_OUTPUT=$$2 SGC_ROUTE_PINS=$$3.pins \
	        SGC_ROUTE_STEM=$$3; do \
	        listed=$$(cat $$pins 2>/dev/null | wc -l); \
	        test $$listed -ge $$attempt -a $$attempt -lt 4 || return 1; attempt=$$((attempt + 1)); done; }; \
	    phase edit && route 6_eco_edit.odb 6_eco_route.odb 6_eco_route && \
	    phase repair && route 6_eco_repair.odb 6_eco_repair_route.odb 6_eco_repair_route && \
	    phase finish'

# The ECO lane's GDS comes from the DEF that the ECO stage writes, and its
# views are written one corner a session, as for the base.
eco-final-sgc_lane: eco-sgc_lane
	$(stage) $(call eco_stamp,sgc_lane,final) \
	  $(call inputs,$(call eco_stamp,sgc_lane,eco) $(eco_config) flow/scripts/abstract.tcl) -- \
	  sh -c '$(call eco_orfs,sgc_lane,eco.mk) do-gds && \
	    for corner in slow typical fast; do \
	    $(call eco_orfs,sgc_lane,eco.mk) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	      CORNERS=$$corner SGC_ABSTRACT_CORNERS="slow typical fast" SGC_ABSTRACT_STAGE=6_final \
	      SGC_ABSTRACT_DIR=$(CURDIR)/build/sgc_lane/abstract_eco || exit 1; done'

# The ECO top is the base top's layout, merged with the ECO lane's GDS and
# the base control's.
eco_top_gds  = $(CURDIR)/$(call eco_results,sgc_lane)/6_final.gds $(CURDIR)/$(call results,sgc_ctrl)/6_final.gds
eco_top_lefs = $(CURDIR)/build/sgc_lane/abstract_eco/sgc_lane.lef $(CURDIR)/build/sgc_ctrl/abstract/sgc_ctrl.lef

eco-final-sgc_top: eco-final-sgc_lane $(call eco_after,final-sgc_top)
	$(stage) $(call eco_stamp,sgc_top,final) \
	  $(call inputs,$(call eco_stamp,sgc_lane,final) $(call stamp,sgc_top,final) $(call config,sgc_top) \
	    $(call results,sgc_top)/6_final.def $(eco_top_gds) $(eco_top_lefs)) -- \
	  sh -c 'mkdir -p $(call eco_results,sgc_top) build/sgc_top/logs/asap7/sgc_top/eco && \
	    cp $(call results,sgc_top)/6_final.def $(call eco_results,sgc_top)/6_final.def && \
	    $(call eco_orfs,sgc_top,config.mk) do-gds ADDITIONAL_GDS="$(eco_top_gds)" SGC_LANE_LEF=$(CURDIR)/build/sgc_lane/abstract_eco/sgc_lane.lef'
