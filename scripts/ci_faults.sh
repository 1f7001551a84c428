#!/usr/bin/env bash
# =============================================================================
# ci_faults.sh : every own check seen to fail on a bad input
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<'EOF'
usage: scripts/ci_faults.sh [--placed]

Without options each own check runs on small inputs written here, once clean
and once for each planted fault, and needs no flow database. --placed plants
layout and constraint faults in a copy of the lane that scripts/ci_flow_lane.sh
placed, for the CI flow checks and scripts/check_floorplan.py.
EOF
}

root=$PWD
flow_home=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME=$flow_home
ci_dir=${CI_DIR:-$root/build/ci}
missed=0

case ${1:-} in
  "")       mode=small ;;
  --placed) mode=placed ;;
  -h|--help) usage; exit 0 ;;
  *)        usage; echo "FAULTS FAIL: unknown argument $1"; exit 2 ;;
esac

# -----------------------------------------------------------------------------
# Faults in the placed lane
# -----------------------------------------------------------------------------
if [[ $mode == placed ]]; then
  fault_dir=$ci_dir/faults
  placed=$ci_dir/sgc_lane/results/asap7/sgc_lane/base/3_3_place_gp.odb
  rm -rf "$fault_dir"
  mkdir -p "$fault_dir"

  if [[ ! -f $placed ]]; then
    echo "FAULTS FAIL: $placed is missing, run scripts/ci_flow_lane.sh first"
    exit 1
  fi

  checks() {
    make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$root/flow/sgc_lane/config.mk" \
      WORK_HOME="$fault_dir/work" NUM_CORES=4 run RUN_SCRIPT="$root/scripts/ci_flow_checks.tcl" \
      RUN_LOG_NAME_STEM=checks CI_MODE=func CI_ODB="$1" CI_SDC="$2"
  }

  # The clean inputs come first. A fault counts as caught only by a failure
  # line that the clean run does not print, so a failure that the clean
  # database already has hides no planted one.
  clean_log=$fault_dir/clean.log
  checks "$placed" "$root/constraints/sgc_lane_func.sdc" > "$clean_log" 2>&1 || true
  if grep -q "^CHECK FAIL" "$clean_log"; then
    echo "CLEAN: fails already on"
    grep "^CHECK FAIL" "$clean_log" | head -5
  else
    echo "CLEAN: passed"
  fi

  sdc_warnings() {
    sed -n '/^CI SDC BEGIN/,/^CI SDC END/p' "$1" | grep -E "\[WARNING STA-|^Warning" || true
  }

  expect() {
    local name=$1 pattern=$2 odb=$3 sdc=$4
    local log=$fault_dir/$name.log
    local status=0 new
    checks "$odb" "$sdc" > "$log" 2>&1 || status=$?
    if [[ $pattern == sdc-warning ]]; then
      new=$(sdc_warnings "$log" | grep -vxF -f <(sdc_warnings "$clean_log"; echo "CI SDC END") || true)
    else
      new=$(grep -E "$pattern" "$log" | grep -vxF -f <(grep "^CHECK FAIL" "$clean_log"; echo "CI SDC END") || true)
    fi
    if [[ -n $new ]]; then
      echo "FAULT $name: caught (exit $status)"
      echo "$new" | head -3
    else
      echo "FAULT $name: MISSED (exit $status)"
      missed=1
    fi
  }

  # a constraint that names a missing port
  # deliberate test fault
  cp constraints/sgc_lane_func.sdc "$fault_dir/missing_port.sdc"
  echo 'set_input_delay -clock clk_core -max 100 [get_ports no_such_port]' >> "$fault_dir/missing_port.sdc"
  expect missing_port sdc-warning "$placed" "$fault_dir/missing_port.sdc"

  # an unconstrained endpoint: the fabric outputs lose their output delays
  # deliberate test fault
  grep -v 'set_output_delay.*\$fabric_outputs' constraints/sgc_lane_func.sdc > "$fault_dir/unconstrained.sdc"
  expect unconstrained "^CHECK FAIL constrained" "$placed" "$fault_dir/unconstrained.sdc"

  # illegal macros: an overlap and pins off the track grid
  FAULT=macro FAULT_IN=$placed FAULT_OUT=$fault_dir/macro.odb \
    openroad -exit -no_init -threads 4 scripts/ci_faults.tcl > "$fault_dir/plant_macro.log" 2>&1
  expect macro "^CHECK FAIL macro: .*(overlaps|off the)" "$fault_dir/macro.odb" "$root/constraints/sgc_lane_func.sdc"

  # an unconnected supply pin
  FAULT=supply FAULT_IN=$placed FAULT_OUT=$fault_dir/supply.odb \
    openroad -exit -no_init -threads 4 scripts/ci_faults.tcl > "$fault_dir/plant_supply.log" 2>&1
  expect supply "^CHECK FAIL supply: .* is unconnected" "$fault_dir/supply.odb" "$root/constraints/sgc_lane_func.sdc"

  # floorplan and scan targets, each check against its own planted fault
  floorplan_log=$fault_dir/floorplan.log
  status=0
  python3 scripts/check_floorplan.py sgc_lane --odb "$placed" --chains "$(dirname "$placed")/scan_chains.txt" \
    --selftest > "$floorplan_log" 2>&1 || status=$?
  grep -E "^sgc_lane +fault " "$floorplan_log" || true
  if [[ $status -eq 0 ]] && grep -q "^CHECK_FLOORPLAN placed SELFTEST PASS" "$floorplan_log"; then
    echo "FAULT floorplan: every fault caught"
  else
    echo "FAULT floorplan: MISSED or could not run (exit $status), see $floorplan_log"
    tail -3 "$floorplan_log"
    missed=1
  fi

  if (( missed )); then
    echo "FAULTS FAIL"
    exit 1
  fi
  echo "FAULTS PASS"
  exit 0
fi

# =============================================================================
# Own checks on small inputs
# =============================================================================
work=$ci_dir/checks
rm -rf "$work"
mkdir -p "$work"
started=$(date +%s)

# One run of a check. Its exit status and a line of its output must both be
# as stated, or the fault counts as missed.
#   expect NAME STATUS PATTERN COMMAND...   STATUS: pass, fail (1) or error (any but 0)
expect() {
  local name=$1 want=$2 pattern=$3
  shift 3
  local log=$work/$name.log
  local status=0
  "$@" > "$log" 2>&1 || status=$?
  local line
  line=$(grep -E -m1 -- "$pattern" "$log")
  local right=0
  case $want in
    pass)  (( status == 0 )) && right=1 ;;
    fail)  (( status == 1 )) && right=1 ;;
    error) (( status != 0 )) && right=1 ;;
  esac
  if (( right )) && [[ -n $line ]]; then
    echo "FAULT $name: as expected (exit $status): $line"
  else
    echo "FAULT $name: MISSED, exit $status where $want was expected, or no line '$pattern', see $log"
    tail -3 "$log"
    missed=1
  fi
}

# -----------------------------------------------------------------------------
# Small inputs
# -----------------------------------------------------------------------------
# Control with two short scan chains, a small engine hierarchy with
# parasitics, and the supply pin voltages of three sign-off runs.
inputs=$work/inputs
python3 - "$inputs" <<'EOF'
import json
import pathlib
import sys

out = pathlib.Path(sys.argv[1])


def write(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)


# scan netlist of control, chains listed from scan_in to scan_out
def scan_level(folder, lengths=(5, 5), flavour="R", plain=False):
    chains = len(lengths)
    lines = ["module sgc_ctrl (clk, rst_n, scan_en, scan_in, scan_out);",
             "  input clk;", "  input rst_n;", "  input scan_en;",
             f"  input [{chains - 1}:0] scan_in;", f"  output [{chains - 1}:0] scan_out;"]
    listing = ["# scan chains of sgc_ctrl"]
    for chain, length in enumerate(lengths):
        lines += [f"  wire q_{chain}_{index};" for index in range(length)]
    for chain, length in enumerate(lengths):
        for index in range(length):
            scan_in = f"scan_in[{chain}]" if index == 0 else f"q_{chain}_{index - 1}"
            lines.append(f"  SDFHx1_ASAP7_75t_{flavour} f_{chain}_{index} (.CLK(clk), .D(rst_n), "
                         f".SE(scan_en), .SI({scan_in}), .QN(q_{chain}_{index}));")
            listing.append(f"{chain} flop f_{chain}_{index}")
        lines.append(f"  BUFx2_ASAP7_75t_{flavour} o_{chain} (.A(q_{chain}_{length - 1}), .Y(scan_out[{chain}]));")
    if plain:
        lines += ["  wire plain_q;", f"  DFFHQNx1_ASAP7_75t_{flavour} plain (.CLK(clk), .D(rst_n), .QN(plain_q));"]
    lines.append("endmodule")
    write(folder / "sgc_ctrl.v", "\n".join(lines) + "\n")
    write(folder / "scan_chains.txt", "\n".join(listing) + "\n")


scan_level(out / "scan")
scan_level(out / "floorplan" / "clean")
scan_level(out / "floorplan" / "slvt", flavour="SL")
scan_level(out / "floorplan" / "plain", plain=True)
scan_level(out / "floorplan" / "long", lengths=(1501, 5))

# engine hierarchy: each partition bit is a register pair with an inverter
# between them and a buffer to the output, and control feeds every lane
SPEF_HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "{design}"
*DATE "0"
*VENDOR "none"
*PROGRAM "ci_faults"
*VERSION "1"
*DESIGN_FLOW "NETLIST_TYPE_VERILOG"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

"""


def spef_net(name, driver, loads):
    pins = [driver] + loads
    text = [f"*D_NET {name} {0.5 * len(pins):.2f}", "*CONN"]
    text += [f"{kind} {pin} {direction}" for kind, pin, direction in pins]
    text.append("*CAP")
    text += [f"{number} {pin} 0.5" for number, (_, pin, _) in enumerate(pins, 1)]
    text.append("*RES")
    text += [f"{number} {driver[1]} {pin} 0.01" for number, (_, pin, _) in enumerate(loads, 1)]
    text.append("*END\n")
    return "\n".join(text)


def partition(name, bits):
    index = (lambda bit: f"[{bit}]") if bits > 1 else (lambda bit: "")
    vector = f"[{bits - 1}:0] " if bits > 1 else ""
    lines = [f"module {name} (clk, d, q);", "  input clk;", f"  input {vector}d;", f"  output {vector}q;"]
    nets = []
    clock_loads = []
    for bit in range(bits):
        launched, inverted, captured = f"launched_{bit}", f"inverted_{bit}", f"captured_{bit}"
        lines += [f"  wire {launched};", f"  wire {inverted};", f"  wire {captured};",
                  f"  DFFHQNx1_ASAP7_75t_R launch_{bit} (.CLK(clk), .D(d{index(bit)}), .QN({launched}));",
                  f"  INVx1_ASAP7_75t_R invert_{bit} (.A({launched}), .Y({inverted}));",
                  f"  DFFHQNx1_ASAP7_75t_R capture_{bit} (.CLK(clk), .D({inverted}), .QN({captured}));",
                  f"  BUFx2_ASAP7_75t_R drive_{bit} (.A({captured}), .Y(q{index(bit)}));"]
        clock_loads += [("*I", f"launch_{bit}:CLK", "I"), ("*I", f"capture_{bit}:CLK", "I")]
        nets.append(spef_net(f"d{index(bit)}", ("*P", f"d{index(bit)}", "I"), [("*I", f"launch_{bit}:D", "I")]))
        nets.append(spef_net(launched, ("*I", f"launch_{bit}:QN", "O"), [("*I", f"invert_{bit}:A", "I")]))
        nets.append(spef_net(inverted, ("*I", f"invert_{bit}:Y", "O"), [("*I", f"capture_{bit}:D", "I")]))
        nets.append(spef_net(captured, ("*I", f"capture_{bit}:QN", "O"), [("*I", f"drive_{bit}:A", "I")]))
        nets.append(spef_net(f"q{index(bit)}", ("*I", f"drive_{bit}:Y", "O"), [("*P", f"q{index(bit)}", "O")]))
    nets.insert(0, spef_net("clk", ("*P", "clk", "I"), clock_loads))
    lines.append("endmodule")
    ports = "*PORTS\nclk I\n" + "".join(f"d{index(bit)} I\nq{index(bit)} O\n" for bit in range(bits)) + "\n"
    return "\n".join(lines) + "\n", SPEF_HEADER.format(design=name) + ports + "\n".join(nets)


def top():
    lines = ["module sgc_top (clk);", "  input clk;", "  wire [3:0] to_lane;", "  wire [3:0] from_lane;",
             "  sgc_ctrl u_ctrl (.clk(clk), .d(from_lane), .q(to_lane));"]
    lines += [f"  sgc_lane u_lane{lane} (.clk(clk), .d(to_lane[{lane}]), .q(from_lane[{lane}]));" for lane in range(4)]
    lines.append("endmodule")
    nets = [spef_net("clk", ("*P", "clk", "I"),
                     [("*I", "u_ctrl:clk", "I")] + [("*I", f"u_lane{lane}:clk", "I") for lane in range(4)])]
    for lane in range(4):
        nets.append(spef_net(f"to_lane[{lane}]", ("*I", f"u_ctrl:q[{lane}]", "O"), [("*I", f"u_lane{lane}:d", "I")]))
        nets.append(spef_net(f"from_lane[{lane}]", ("*I", f"u_lane{lane}:q", "O"), [("*I", f"u_ctrl:d[{lane}]", "I")]))
    return "\n".join(lines) + "\n", SPEF_HEADER.format(design="sgc_top") + "*PORTS\nclk I\n\n" + "\n".join(nets)


flat = out / "flat"
for level, (netlist, spef) in {"sgc_lane": partition("sgc_lane", 1), "sgc_ctrl": partition("sgc_ctrl", 4),
                               "sgc_top": top()}.items():
    write(flat / level / "6_final.v", netlist)
    write(flat / level / "6_final.spef", spef)
write(flat / "constraints" / "sgc_top_func.sdc",
      "create_clock -name clk_core -period 941 [get_ports clk]\n"
      "set_clock_uncertainty -setup 28 [all_clocks]\n"
      "set_clock_uncertainty -hold 8 [all_clocks]\n")


# supply pin voltages at the kit's TT supply of 0.7 V: each level's own
# worst drop is 1 mV and the top's drop at the partition pins 4 or 5 mV
def ir_run(level, rows):
    folder = out / "ir" / level
    write(folder / "report.json", json.dumps({"name": level, "verdict": "PASS",
                                              "figures": {"ir_drop_mv": 5.0, "ir_drop_pct": 0.71}}))
    for rail, volts in (("VDD", lambda drop: 0.7 - drop), ("VSS", lambda drop: drop)):
        text = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
        text += [f"{name},{rail},M1,{1.0 + place},2.0,{volts(drop):.6f}" for place, (name, drop) in enumerate(rows)]
        write(folder / "ir" / f"{rail}.voltage.csv", "\n".join(text) + "\n")


ir_run("sgc_lane", [("u_stage/cell_a", 0.0002), ("u_stage/cell_b", 0.001)])
ir_run("sgc_ctrl", [("u_hazard/cell_a", 0.0), ("u_hazard/cell_b", 0.001)])
ir_run("sgc_top", [("u_ctrl", 0.005)] + [(f"u_lane{lane}", 0.004) for lane in range(4)] + [("u_switch/cell", 0.0)])
EOF
if (( $? != 0 )); then
  echo "FAULTS FAIL: the small inputs could not be written"
  exit 2
fi

# -----------------------------------------------------------------------------
# Scan shift simulation
# -----------------------------------------------------------------------------
scan=$inputs/scan
export SCAN_SHIFT_DIR=$work/scan_shift
expect scan_clean pass "^SCAN RESULT sgc_ctrl PASS" \
  scripts/scan_shift.sh --netlist sgc_ctrl="$scan/sgc_ctrl.v" --chains sgc_ctrl="$scan/scan_chains.txt" sgc_ctrl

# each broken copy of the netlist or chain list, and each missing file
expect scan_selftest pass "^SCAN SELFTEST sgc_ctrl PASS" \
  scripts/scan_shift.sh --netlist sgc_ctrl="$scan/sgc_ctrl.v" --chains sgc_ctrl="$scan/scan_chains.txt" --selftest sgc_ctrl

# deliberate test faults: a chain list line without its name, a netlist cut short
sed '3s/ f_0_1$//' "$scan/scan_chains.txt" > "$scan/garbled_chains.txt"
expect scan_garbled_list fail "^SCAN FAIL .*cannot read" \
  scripts/scan_shift.sh --netlist sgc_ctrl="$scan/sgc_ctrl.v" --chains sgc_ctrl="$scan/garbled_chains.txt" sgc_ctrl
head -n -3 "$scan/sgc_ctrl.v" > "$scan/truncated.v"
expect scan_truncated_netlist fail "^SCAN FAIL .*SyntaxError" \
  scripts/scan_shift.sh --netlist sgc_ctrl="$scan/truncated.v" --chains sgc_ctrl="$scan/scan_chains.txt" sgc_ctrl
unset SCAN_SHIFT_DIR

# -----------------------------------------------------------------------------
# Four-state reset simulation
# -----------------------------------------------------------------------------
export RESET4_DIR=$work/reset4
expect reset4_clean pass "^RESET4 RESULT sgc_ctrl rtl PASS" scripts/reset4.sh sgc_ctrl

# deliberate test fault: status_idle keeps its unknown start value through reset
rtl_copy=$work/rtl_unreset
cp -r rtl "$rtl_copy"
sed -i 's/^      status_idle <= 1.b0;$/      status_idle <= status_idle;/' "$rtl_copy/ctrl/sgc_ctrl.sv"
if diff -q rtl/ctrl/sgc_ctrl.sv "$rtl_copy/ctrl/sgc_ctrl.sv" > /dev/null; then
  echo "FAULT reset4_unreset: MISSED, the reset of status_idle was not found in rtl/ctrl/sgc_ctrl.sv"
  missed=1
else
  RESET4_RTL=$rtl_copy expect reset4_unreset fail "^RESET4 FAIL sgc_ctrl .* control status_idle unknown" \
    scripts/reset4.sh sgc_ctrl
fi

expect reset4_no_netlist fail "^RESET4 FAIL sgc_ctrl file .* is missing" \
  scripts/reset4.sh sgc_ctrl --netlist-dir "$work/absent"
expect reset4_wrong_netlist fail "^RESET4 FAIL sgc_ctrl compile failed" \
  scripts/reset4.sh sgc_ctrl "$scan/sgc_ctrl.v"
RESET4_CYCLES=100 expect reset4_short fail "^RESET4 FAIL sgc_ctrl RESET4_CYCLES=100" scripts/reset4.sh sgc_ctrl
unset RESET4_DIR

# -----------------------------------------------------------------------------
# Floorplan and scan targets
# -----------------------------------------------------------------------------
# Each database holds its netlist on a small die, and serves as its own
# floorplan database. Only the rows of the planted faults are judged, because
# the small die misses the outline, pin and macro targets.
lef=$flow_home/platforms/asap7/lef
cat > "$work/small_odb.tcl" <<EOF
read_lef $lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $lef/asap7sc7p5t_28_\${flavour}_1x_220121a.lef }
read_verilog \$::env(SMALL_NETLIST)
link_design sgc_ctrl
initialize_floorplan -die_area {0 0 30 30} -core_area {1.08 1.08 28.92 28.92} -site asap7sc7p5t
write_db \$::env(SMALL_ODB)
EOF
for variant in clean slvt plain long; do
  folder=$inputs/floorplan/$variant
  SMALL_NETLIST=$folder/sgc_ctrl.v SMALL_ODB=$folder/6_final.odb \
    openroad -no_init -no_splash -exit "$work/small_odb.tcl" > "$folder/odb.log" 2>&1
  cp "$folder/6_final.odb" "$folder/2_floorplan.odb" 2> /dev/null
done

floorplan() {
  python3 scripts/check_floorplan.py sgc_ctrl --final --odb "$inputs/floorplan/$1/6_final.odb" "${@:2}"
}

# the clean rows first, so that each fault below is judged against a pass
floorplan clean > "$work/floorplan_clean.log" 2>&1
for row in "SLVT +PASS" "scan flops +PASS" "scan chains +PASS"; do
  if grep -qE "^sgc_ctrl +$row" "$work/floorplan_clean.log"; then
    echo "FAULT floorplan_clean: $(grep -E "^sgc_ctrl +$row" "$work/floorplan_clean.log")"
  else
    echo "FAULT floorplan_clean: MISSED, no row '$row', see $work/floorplan_clean.log"
    missed=1
  fi
done

# deliberate test faults: every cell SLVT, one plain flop, a chain of 1,501
expect floorplan_slvt fail "^sgc_ctrl +SLVT +FAIL" floorplan slvt
expect floorplan_plain_flop fail "^sgc_ctrl +scan flops +FAIL" floorplan plain
expect floorplan_long_chain fail "^sgc_ctrl +scan chains +FAIL .*1501 flops" floorplan long

# deliberate test faults: a chain list line cut short, no floorplan database
sed '3s/ f_0_1$//' "$inputs/floorplan/clean/scan_chains.txt" > "$work/garbled_chains.txt"
expect floorplan_garbled_list error "FAIL: .*line 3 is not understood" \
  floorplan clean --chains "$work/garbled_chains.txt"
expect floorplan_no_start error "FAIL: .*absent.odb not found" floorplan clean --start-odb "$work/absent.odb"

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------
flat=$inputs/flat
flat_timing() {
  local variant=$1
  SGC_FLAT_DIR=$work/flat_timing/$variant SGC_FLAT_SDC_DIR=${flat_sdc:-$flat/constraints} \
    SGC_FLAT_RESULTS_LANE=$flat/${flat_lane:-sgc_lane} SGC_FLAT_RESULTS_CTRL=$flat/${flat_ctrl:-sgc_ctrl} \
    SGC_FLAT_RESULTS_TOP=$flat/sgc_top scripts/flat_timing.sh final func_SS
}
expect flat_clean pass "^FLAT_TIMING final PASS" flat_timing clean

# deliberate test fault: a clock of 100 ps
mkdir -p "$flat/fast"
sed 's/-period 941/-period 100/' "$flat/constraints/sgc_top_func.sdc" > "$flat/fast/sgc_top_func.sdc"
flat_sdc=$flat/fast expect flat_missed fail "^FLAT_TIMING final FAIL" flat_timing missed

# deliberate test fault: a SPEF net that the lane does not have
cp -r "$flat/sgc_lane" "$flat/lane_extra_net"
printf '%s\n' "*D_NET no_such_net 1.0" "*CONN" "*I launch_0:D I" "*END" >> "$flat/lane_extra_net/6_final.spef"
flat_lane=lane_extra_net expect flat_spef_warning error "FLAT ERROR .*warnings reading" flat_timing spef_warning

# deliberate test fault: control's SPEF without one loaded net
cp -r "$flat/sgc_ctrl" "$flat/ctrl_unannotated"
awk '/^\*D_NET inverted_2 /{skip=1} !skip{print} /^\*END/{skip=0}' "$flat/sgc_ctrl/6_final.spef" \
  > "$flat/ctrl_unannotated/6_final.spef"
flat_ctrl=ctrl_unannotated expect flat_unannotated error "FLAT ERROR .*loaded nets without parasitics" \
  flat_timing unannotated

# deliberate test fault: a lane cell that no Liberty defines
cp -r "$flat/sgc_lane" "$flat/lane_unknown_cell"
sed 's/INVx1_ASAP7_75t_R/INVx1_ASAP7_75t_UNKNOWN/' "$flat/sgc_lane/6_final.v" > "$flat/lane_unknown_cell/6_final.v"
flat_lane=lane_unknown_cell expect flat_unlinked error "FLAT ERROR unlinked: .*no Liberty cell" flat_timing unlinked

# deliberate test fault: no SPEF of control
mkdir -p "$flat/ctrl_no_spef"
cp "$flat/sgc_ctrl/6_final.v" "$flat/ctrl_no_spef/"
flat_ctrl=ctrl_no_spef expect flat_no_spef error "FLAT ERROR cannot read SPEF of ctrl" flat_timing no_spef
expect flat_bad_stage error "^usage" scripts/flat_timing.sh routed

# -----------------------------------------------------------------------------
# IR drop added over the levels
# -----------------------------------------------------------------------------
ir=$inputs/ir
ir_sum() {
  python3 scripts/ir_sum.py --lane "$ir/${ir_lane:-sgc_lane}" --ctrl "$ir/sgc_ctrl" --top "$ir/sgc_top" "$@"
}
expect ir_clean pass "^IR_SUM PASS" ir_sum
expect ir_selftest pass "^IR_SUM SELFTEST PASS" ir_sum --selftest
ir_lane=absent expect ir_no_run error "^IR_SUM ERROR: .*absent/report.json not found" ir_sum

# -----------------------------------------------------------------------------
# SDC files of the hand-off
# -----------------------------------------------------------------------------
# Faulty trees: copies of the scripts, constraints and sign-off
# configurations with one planted fault each.
handoff_tree() {
  local tree=$work/handoff/$1
  mkdir -p "$tree"
  cp -r scripts signoff constraints "$tree/"
  echo "$tree"
}
expect handoff_sdc_clean pass "^CHECK HANDOFF SDC PASS" python3 scripts/check_handoff_sdc.py

# deliberate test fault: the hand-off reads only the mode's own constraints,
# not the list in the sign-off configuration
tree=$(handoff_tree own_file)
sed -i 's|^  files=\$(python3 scripts/signoff_sdc.py "\$config" "\$mode")|  files=$(echo constraints/${level}_$mode.sdc)|' \
  "$tree/scripts/handoff.sh"
expect handoff_sdc_own_file fail "^FAIL  base sgc_top  shift" python3 scripts/check_handoff_sdc.py --root "$tree"

# deliberate test fault: the ECO revision's lane takes the base configuration
tree=$(handoff_tree eco_base_config)
sed -i 's#^  eco/sgc_lane|eco/sgc_top) config=#  eco/sgc_top) config=#' "$tree/scripts/handoff.sh"
expect handoff_sdc_eco_base fail "^FAIL  eco  sgc_lane func" python3 scripts/check_handoff_sdc.py --root "$tree"

# deliberate test fault: a sign-off configuration without the shift mode
tree=$(handoff_tree no_shift_mode)
python3 - "$tree/signoff/sgc_ctrl.toml" <<'EOF_TOML'
import sys
path = sys.argv[1]
text = open(path).read()
start = text.index('name = "shift"')
open(path, "w").write(text[:start] + 'name = "scan"' + text[start + len('name = "shift"'):])
EOF_TOML
expect handoff_sdc_no_mode fail "^check_handoff_sdc: the hand-off of base sgc_ctrl exited with 1" \
  python3 scripts/check_handoff_sdc.py --root "$tree"

# deliberate test fault: no hand-off script
tree=$(handoff_tree no_script)
rm "$tree/scripts/handoff.sh"
expect handoff_sdc_no_script fail "^check_handoff_sdc: .*scripts/handoff.sh is missing" \
  python3 scripts/check_handoff_sdc.py --root "$tree"

# -----------------------------------------------------------------------------
# Checks of one final level
# -----------------------------------------------------------------------------
SGC_RESULTS_CTRL=$work/absent LEVEL_CHECKS_DIR=$work/level_checks \
  expect level_checks_no_database fail "^LEVEL_CHECKS FAIL: .*absent/6_final.odb is missing" \
  scripts/level_checks.sh sgc_ctrl

echo "FAULTS TIME $(( $(date +%s) - started )) s"
if (( missed )); then
  echo "FAULTS FAIL"
  exit 1
fi
echo "FAULTS PASS"
