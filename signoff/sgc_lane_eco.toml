# =============================================================================
# sgc_lane_eco.toml : sign-off of the copy lane, ECO revision
# =============================================================================

include = "signoff/sgc_lane.limits.toml"
design  = "designs/sgc_lane_eco.json"

[vars]
# Instances of the base lane, the placed_cells figure of its sign-off run
# (run lane-r16; -D base_cells=N to override).
base_cells = "44736"

[files]
synth = "build/sgc_lane/results/asap7/sgc_lane/eco/1_2_yosys.v"
odb   = "build/sgc_lane/results/asap7/sgc_lane/eco/6_final.odb"
gds   = "build/sgc_lane/results/asap7/sgc_lane/eco/6_final.gds"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["build/eco/tree/models/fakeregfile_128x64.sv"]

# memories of the rest of the engine, which the top-level bench simulates
[[macro]]
name  = "fakeram7_64x256"
model = ["build/eco/tree/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["build/eco/tree/models/fakeram_256x64.sv"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["build/eco/tree/constraints/sgc_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco/tree/constraints/sgc_lane_shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# The ECO keeps the base lane's pins and budgets, derived in the functional SDC.
# Hold is split at the pin as well (the specification's partition port
# budgets): an input may change from 20 ps after the mean arrival, and an
# output changes no earlier than 20 ps after it (minimum output delay -20 ps,
# tighter than the 0 that the entries allow). The reset input takes the
# same split, from the top's reset register; scan_en and the scan ports keep
# a minimum input delay of 0. In shift the split is 0.2% of the period.
[[timing.port]]
name      = ["rsp0_*", "rsp1_*", "ack0_*", "ack1_*", "rdq_ready", "wr0_ready", "wr1_ready"]
modes     = ["func"]
input_ns  = [0.020, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = ["rdq_*", "wr0_*", "wr1_*"]
modes     = ["func"]
input_ns  = [0.020, 0.450]
output_ns = [0.0, 0.650]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "scan_en"
modes     = ["func"]
input_ns  = [0.0, 0.763]
output_ns = [0.0, 0.763]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.020, 0.763]
output_ns = [0.0, 0.763]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name       = ["scan_en", "scan_in*"]
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 5.0

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.2, 30.0]
output_pct = [0.0, 30.0]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 5.0

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the clock gates' test enables join scan_en after the floorplan, the chains are stitched after placement, and the ECO stitches its new flops into the existing chains"

# -----------------------------------------------------------------------------
# Frozen base layout
# -----------------------------------------------------------------------------
# The removed gates are named as the base synthesis gave them, so the list
# must follow that synthesis if it is run again. Three more that the
# netlists give as dead (u_rdgen/_4635_, u_rdgen/_4660_, u_wrgen/_5690_) are
# already gone from the base layout.
[frozen]
start  = "build/sgc_lane/results/asap7/sgc_lane/base/6_final.odb"
keep   = ["clock_tree", "pins", "outline", "placement"]
except = ["u_wrgen/poisoned*",
          "u_rdgen/_4632_", "u_rdgen/_4633_", "u_rdgen/_4634_", "u_rdgen/_4657_", "u_rdgen/_4659_",
          "u_stage/_3780_",
          "u_wrgen/_5683_", "u_wrgen/_5685_", "u_wrgen/_5686_", "u_wrgen/_5688_", "u_wrgen/_5689_",
          "u_wrgen/_7568_",
          "u_stage/place5107", "u_stage/place5108"]
reason = "the poisoned-data flags u_wrgen/poisoned, one flop for each element context, are the only new registers and join existing clock leaves as new sinks, and the other entries are the base gates that drove the staging write enable, the poison abort and the end status, which the ECO sweeps once its own logic drives those pins, with the two buffers that the base flow's repair put on those gates' nets (named by the base runs lane-r14 and lane-r15), which drive only swept gates and go with them"

# At most 1.5% of the base lane's instances added or moved.
[[goal]]
figure = "eco_changed_pct"
value  = "(cells_added + cells_moved) * 100 / $base_cells"
max    = 1.5
