# =============================================================================
# sgc_ctrl.toml : sign-off of the control partition
# =============================================================================

include = "signoff/sgc_ctrl.limits.toml"
design  = "designs/sgc_ctrl.json"

[files]
synth = "build/sgc_ctrl/results/asap7/sgc_ctrl/base/1_2_yosys.v"
odb   = "build/sgc_ctrl/results/asap7/sgc_ctrl/base/6_final.odb"
gds   = "build/sgc_ctrl/results/asap7/sgc_ctrl/base/6_final.gds"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# memories of the rest of the engine, which the top-level bench simulates
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sgc_ctrl_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sgc_ctrl_shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Every partition port has a register next to its pin, which keeps 150 ps of
# the cycle. The top takes the other 763 ps (the derivation stands in the
# functional SDC), and in shift 30% of the period on each side. The ports that
# face the top's west strip give the top 450 ps on inputs and 650 ps on outputs.
[[timing.port]]
name      = ["desc_*", "cpl_*", "ord_*", "tab_*", "status_*", "evt_*"]
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.650]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# The scan ports carry the chain between two partitions through the top in
# functional mode too: each partition keeps 263 ps, and the top 387 ps for
# the wire between (derivation in the functional SDC).
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.763]
output_ns = [0.0, 0.763]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 30.0]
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
reason = "scan flops and the clock gates' test enables join scan_en after the floorplan, and the chains are stitched after placement"

# -----------------------------------------------------------------------------
# Constant outputs
# -----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["cpl_data[19]", "cpl_data[21]", "cpl_data[22]", "cpl_data[23]", "cpl_data[24]", "cpl_data[25]",
          "cpl_data[26]", "cpl_data[27]", "cpl_data[28]", "cpl_data[29]", "cpl_data[30]", "cpl_data[31]",
          "cpl_data[32]", "cpl_data[33]", "cpl_data[34]", "cpl_data[35]", "cpl_data[36]", "cpl_data[37]",
          "cpl_data[38]", "cpl_data[39]", "cpl_data[40]", "cpl_data[41]", "cpl_data[42]", "cpl_data[43]",
          "cpl_data[44]", "cpl_data[45]", "cpl_data[46]", "cpl_data[47]", "cpl_data[48]", "cpl_data[49]",
          "cpl_data[50]", "cpl_data[51]", "cpl_data[52]", "cpl_data[53]", "cpl_data[54]", "cpl_data[55]",
          "cpl_data[56]", "cpl_data[57]", "cpl_data[58]", "cpl_data[59]", "cpl_data[60]", "cpl_data[61]",
          "cpl_data[62]", "cpl_data[63]"]
reason = "a completion's bits 63 to 21 are reserved as zero, and bit 19 is the top bit of a status code, whose codes run from 0 to 6"

[[allow]]
what   = "constant_output"
names  = ["lane_abort_entry[3]", "lane_abort_entry[7]", "lane_abort_entry[11]", "lane_abort_entry[15]"]
reason = "each lane's abort index is four bits wide for up to 16 hazard entries, and with the 8 entries of this build its top bit is always zero"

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
