# =============================================================================
# sgc_top.toml : sign-off of the engine top
# =============================================================================

include = "signoff/sgc_top.limits.toml"
design  = "designs/sgc_top.json"

[files]
synth = "build/sgc_top/results/asap7/sgc_top/base/1_2_yosys.v"
odb   = "build/sgc_top/results/asap7/sgc_top/base/6_final.odb"
gds   = "build/sgc_top/results/asap7/sgc_top/base/6_final.gds"

# -----------------------------------------------------------------------------
# Hardened partitions
# -----------------------------------------------------------------------------
[[macro]]
name = "sgc_lane"
lef  = "build/sgc_lane/abstract/sgc_lane.lef"
gds  = "build/sgc_lane/results/asap7/sgc_lane/base/6_final.gds"
lib  = { slow = "build/sgc_lane/abstract/sgc_lane_slow.lib", typical = "build/sgc_lane/abstract/sgc_lane_typical.lib", fast = "build/sgc_lane/abstract/sgc_lane_fast.lib" }

[[macro]]
name = "sgc_ctrl"
lef  = "build/sgc_ctrl/abstract/sgc_ctrl.lef"
gds  = "build/sgc_ctrl/results/asap7/sgc_ctrl/base/6_final.gds"
lib  = { slow = "build/sgc_ctrl/abstract/sgc_ctrl_slow.lib", typical = "build/sgc_ctrl/abstract/sgc_ctrl_typical.lib", fast = "build/sgc_ctrl/abstract/sgc_ctrl_fast.lib" }

# -----------------------------------------------------------------------------
# Memories inside the partitions
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sgc_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sgc_top_shift.sdc"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_43"]
reason = "lockup latch of the chain that passes from clk_core flops to clk_axil flops; it is open while clk_core is low, so the shift keeps half a cycle of hold across the two trees"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the clock gates' test enables join scan_en after the floorplan, and the chains are stitched after placement"

# -----------------------------------------------------------------------------
# Power feed
# -----------------------------------------------------------------------------
# Each rail is fed over the footprints of 16 um bumps on a 50 um pitch. The
# points lie on the top grid's M9 straps and are written by 'make bumps' from
# the top's final database.
[power]
# bump feed points, written by flow/scripts/bump_sources.tcl
# end of bump feed points

# -----------------------------------------------------------------------------
# Coverage exclusions
# -----------------------------------------------------------------------------
[[coverage.exclude]]
module = "sgc_cplseq"
text   = ["event_rank[k] = RANK_PDATA", "pick_status = ST_POISON_DATA"]
reason = "lane status 3 (poisoned data) is sent only by the lanes of the ECO revision, and the base-revision lanes simulated here report only statuses 0 to 2"

[[coverage.exclude]]
module = "sgc_hazard"
text   = ["if (leave[r] & older_q[r][s] & held_valid_q[s] & (held_line_q[s] == held_line_q[r]))"]
reason = "this branch only feeds the assertion no_same_line_pass and is taken only if a grant overtakes an older held request to its line, which the ordering rules forbid, and the bench checks every grant against that rule at the ports"

[[coverage.exclude]]
module = "sgc_regs"
text   = ["return sum[32] ? '1 : sum[31:0]"]
reason = "a counter saturates only after 2^32 counted events, hundreds of millions of core cycles at the highest event rate, which no bench run reaches, and a write can only clear a counter, never preset it"
