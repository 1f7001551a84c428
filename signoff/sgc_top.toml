# =============================================================================
# sgc_top.toml : sign-off of the engine top
# =============================================================================

include = "signoff/sgc_top.limits.toml"
design  = "designs/sgc_top.json"

# The top's decks and gate-level runs read all five partitions' layouts and
# netlists, so every tool gets three times its stock time.
patience = 3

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
# Register file
# -----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the register file answers OKAY (0) or SLVERR (2) only, so the low bit of each response is always zero"

[[allow]]
what   = "unread_input"
names  = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "every register is a 32-bit word, and an access selects it by bits 11 to 2 of the byte address"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "static"
from   = ["u_ctrl.cpl_data"]
to     = ["u_west_ports.u_cpl_reg.out_data", "u_west_ports.u_cpl_reg.skid_data"]
reason = "a completion's bits 63 to 21 are reserved as zero and bit 19, the top bit of a status code (0 to 6), is never set, so the control partition ties them low and its timing view gives them no clock arc"

[[crossing]]
scheme = "static"
from   = ["u_ctrl.lane_abort_entry"]
to     = ["u_lane*.ctl_abort_entry"]
reason = "the top bit of each lane's abort index is tied low inside the control partition at 8 hazard entries, so its timing view gives it no clock arc"

# -----------------------------------------------------------------------------
# Power feed
# -----------------------------------------------------------------------------
# Each rail is fed over the footprints of 16 um bumps on a 50 um pitch. The
# points lie on the top grid's M9 straps and are written by 'make bumps' from
# the top's final database.
[power]
# bump feed points, written by flow/scripts/bump_sources.tcl
sources.VDD = [
  ["M9", 29.396, 25.000],
  ["M9", 19.316, 25.000],
  ["M9", 79.796, 25.000],
  ["M9", 69.716, 25.000],
  ["M9", 130.196, 25.000],
  ["M9", 120.116, 25.000],
  ["M9", 180.596, 25.000],
  ["M9", 170.516, 25.000],
  ["M9", 230.996, 25.000],
  ["M9", 220.916, 25.000],
  ["M9", 281.396, 25.000],
  ["M9", 271.316, 25.000],
  ["M9", 331.796, 25.000],
  ["M9", 321.716, 25.000],
  ["M9", 382.196, 25.000],
  ["M9", 372.116, 25.000],
  ["M9", 432.398, 25.000],
  ["M9", 422.516, 25.000],
  ["M9", 482.598, 25.000],
  ["M9", 472.916, 25.000],
  ["M9", 532.798, 25.000],
  ["M9", 523.316, 25.000],
  ["M9", 582.998, 25.000],
  ["M9", 573.716, 25.000],
  ["M9", 29.396, 75.000],
  ["M9", 19.316, 75.000],
  ["M9", 79.796, 75.000],
  ["M9", 69.716, 75.000],
  ["M9", 130.196, 75.000],
  ["M9", 120.116, 75.000],
  ["M9", 180.596, 75.000],
  ["M9", 170.516, 75.000],
  ["M9", 230.996, 75.000],
  ["M9", 220.916, 75.000],
  ["M9", 281.396, 75.000],
  ["M9", 271.316, 75.000],
  ["M9", 331.796, 75.000],
  ["M9", 321.716, 75.000],
  ["M9", 382.196, 75.000],
  ["M9", 372.116, 75.000],
  ["M9", 432.398, 75.000],
  ["M9", 422.516, 75.000],
  ["M9", 482.598, 75.000],
  ["M9", 472.916, 75.000],
  ["M9", 532.798, 75.000],
  ["M9", 523.316, 75.000],
  ["M9", 582.998, 75.000],
  ["M9", 573.716, 75.000],
  ["M9", 29.396, 125.000],
  ["M9", 19.316, 125.000],
  ["M9", 79.796, 125.000],
  ["M9", 69.716, 125.000],
  ["M9", 130.196, 125.000],
  ["M9", 120.116, 125.000],
  ["M9", 180.596, 125.000],
  ["M9", 170.516, 125.000],
  ["M9", 230.996, 125.000],
  ["M9", 220.916, 125.000],
  ["M9", 281.396, 125.000],
  ["M9", 271.316, 125.000],
  ["M9", 331.796, 125.000],
  ["M9", 321.716, 125.000],
  ["M9", 382.196, 125.000],
  ["M9", 372.116, 125.000],
  ["M9", 432.398, 125.000],
  ["M9", 422.516, 125.000],
  ["M9", 482.598, 125.000],
  ["M9", 472.916, 125.000],
  ["M9", 532.798, 125.000],
  ["M9", 523.316, 125.000],
  ["M9", 582.998, 125.000],
  ["M9", 573.716, 125.000],
  ["M9", 29.396, 175.000],
  ["M9", 19.316, 175.000],
  ["M9", 79.796, 175.000],
  ["M9", 69.716, 175.000],
  ["M9", 130.196, 175.000],
  ["M9", 120.116, 175.000],
  ["M9", 180.596, 175.000],
  ["M9", 170.516, 175.000],
  ["M9", 230.996, 175.000],
  ["M9", 220.916, 175.000],
  ["M9", 281.396, 175.000],
  ["M9", 271.316, 175.000],
  ["M9", 331.796, 175.000],
  ["M9", 321.716, 175.000],
  ["M9", 382.196, 175.000],
  ["M9", 372.116, 175.000],
  ["M9", 432.398, 175.000],
  ["M9", 422.516, 175.000],
  ["M9", 482.598, 175.000],
  ["M9", 472.916, 175.000],
  ["M9", 532.798, 175.000],
  ["M9", 523.316, 175.000],
  ["M9", 582.998, 175.000],
  ["M9", 573.716, 175.000],
]
sources.VSS = [
  ["M9", 54.596, 50.000],
  ["M9", 44.516, 50.000],
  ["M9", 104.996, 50.000],
  ["M9", 94.916, 50.000],
  ["M9", 155.396, 50.000],
  ["M9", 145.316, 50.000],
  ["M9", 205.796, 50.000],
  ["M9", 195.716, 50.000],
  ["M9", 256.196, 50.000],
  ["M9", 246.116, 50.000],
  ["M9", 306.596, 50.000],
  ["M9", 296.516, 50.000],
  ["M9", 356.996, 50.000],
  ["M9", 346.916, 50.000],
  ["M9", 407.298, 50.000],
  ["M9", 397.316, 50.000],
  ["M9", 457.498, 50.000],
  ["M9", 447.716, 50.000],
  ["M9", 507.698, 50.000],
  ["M9", 498.116, 50.000],
  ["M9", 557.898, 50.000],
  ["M9", 548.516, 50.000],
  ["M9", 598.916, 50.000],
  ["M9", 54.596, 100.000],
  ["M9", 44.516, 100.000],
  ["M9", 104.996, 100.000],
  ["M9", 94.916, 100.000],
  ["M9", 155.396, 100.000],
  ["M9", 145.316, 100.000],
  ["M9", 205.796, 100.000],
  ["M9", 195.716, 100.000],
  ["M9", 256.196, 100.000],
  ["M9", 246.116, 100.000],
  ["M9", 306.596, 100.000],
  ["M9", 296.516, 100.000],
  ["M9", 356.996, 100.000],
  ["M9", 346.916, 100.000],
  ["M9", 407.298, 100.000],
  ["M9", 397.316, 100.000],
  ["M9", 457.498, 100.000],
  ["M9", 447.716, 100.000],
  ["M9", 507.698, 100.000],
  ["M9", 498.116, 100.000],
  ["M9", 557.898, 100.000],
  ["M9", 548.516, 100.000],
  ["M9", 598.916, 100.000],
  ["M9", 54.596, 150.000],
  ["M9", 44.516, 150.000],
  ["M9", 104.996, 150.000],
  ["M9", 94.916, 150.000],
  ["M9", 155.396, 150.000],
  ["M9", 145.316, 150.000],
  ["M9", 205.796, 150.000],
  ["M9", 195.716, 150.000],
  ["M9", 256.196, 150.000],
  ["M9", 246.116, 150.000],
  ["M9", 306.596, 150.000],
  ["M9", 296.516, 150.000],
  ["M9", 356.996, 150.000],
  ["M9", 346.916, 150.000],
  ["M9", 407.298, 150.000],
  ["M9", 397.316, 150.000],
  ["M9", 457.498, 150.000],
  ["M9", 447.716, 150.000],
  ["M9", 507.698, 150.000],
  ["M9", 498.116, 150.000],
  ["M9", 557.898, 150.000],
  ["M9", 548.516, 150.000],
  ["M9", 598.916, 150.000],
]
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
