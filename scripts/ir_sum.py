#!/usr/bin/env python3
# =============================================================================
# ir_sum.py : partition and top static IR drop added per rail
# =============================================================================

import argparse
import csv
import json
import math
import os
import pathlib
import re
import shutil
import sys
import tempfile
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

IR_LIMIT_PCT = 3.0
PARTITIONS = {"u_ctrl": "sgc_ctrl", "u_lane0": "sgc_lane", "u_lane1": "sgc_lane",
              "u_lane2": "sgc_lane", "u_lane3": "sgc_lane"}
LEVELS = ["sgc_lane", "sgc_ctrl", "sgc_top"]
RAILS = ["VDD", "VSS"]
GROUNDS = {"VSS"}
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
SUPPLY_MATCH = 0.005               # relative, above the supply
SUPPLY_SPAN = 0.05                 # relative, below the supply
FAULTS = ["over", "missing", "unparsed", "voltage", "header", "rail", "report"]


class Unreadable(Exception):
    pass


# -----------------------------------------------------------------------------
# Inputs of one sign-off run
# -----------------------------------------------------------------------------
# A voltage file holds one row per supply pin: the instance, its terminal,
# the layer and place of the pin, and the solved voltage.
def read_voltages(path):
    if not path.is_file():
        raise Unreadable(f"{path} not found")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [name.strip() for name in header] != COLUMNS:
            raise Unreadable(f"{path}: header is {header}, expected {COLUMNS}")
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(COLUMNS):
                raise Unreadable(f"{path} line {number} is not understood: {','.join(fields)}")
            try:
                volts = float(fields[5])
            except ValueError:
                volts = math.nan
            if not math.isfinite(volts) or not fields[0].strip():
                raise Unreadable(f"{path} line {number} has no instance or voltage: {','.join(fields)}")
            rows.append((fields[0].replace("\\", ""), fields[1], volts))
    if not rows:
        raise Unreadable(f"{path} has no rows")
    return rows


# The corners' supplies, from the kit's Liberty.
def kit_supplies():
    nldm = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
    supplies = {}
    for corner in ("SS", "TT", "FF"):
        path = nldm / f"asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib"
        if not path.is_file():
            raise Unreadable(f"{path} not found")
        with open(path) as handle:
            found = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", handle.read())
        if not found:
            raise Unreadable(f"{path} states no nom_voltage")
        supplies[corner] = float(found.group(1))
    return supplies


# The run's figures are rounded, so the supply is taken as the corner nominal
# nearest to the highest VDD pin voltage. The corners lie 10% apart and no
# pin sits more than the 5% limit below its supply, so the choice is unique.
def read_report(folder, level):
    path = folder / "report.json"
    if not path.is_file():
        raise Unreadable(f"{path} not found")
    with open(path) as handle:
        report = json.load(handle)
    name = str(report.get("name", ""))
    if not name.startswith(level):
        raise Unreadable(f"{path} is the report of {name or 'an unnamed run'}, not of {level}")
    figures = report.get("figures") or {}
    if not all(isinstance(figures.get(key), (int, float)) for key in ("ir_drop_mv", "ir_drop_pct")):
        raise Unreadable(f"{path} has no ir_drop_mv and ir_drop_pct figures, so the IR check did not run")
    return figures


def read_supply(path, rows):
    highest = max(volts for _, _, volts in rows)
    supply = min(kit_supplies().values(), key=lambda nominal: abs(nominal - highest))
    if not (1 - SUPPLY_SPAN) * supply <= highest <= (1 + SUPPLY_MATCH) * supply:
        raise Unreadable(f"{path}: highest pin voltage {highest:.4f} V lies near no corner's supply")
    return supply


def read_share(level):
    path = ROOT / "signoff" / f"{level}.limits.toml"
    with open(path, "rb") as handle:
        share = tomllib.load(handle).get("limits", {}).get("ir_drop_pct")
    if not isinstance(share, (int, float)):
        raise Unreadable(f"{path} has no [limits] ir_drop_pct")
    return share


def read_level(folder, level):
    figures = read_report(folder, level)
    rails = {rail: read_voltages(folder / "ir" / f"{rail}.voltage.csv") for rail in RAILS}
    supply = read_supply(folder / "ir" / "VDD.voltage.csv", rails["VDD"])
    return {"folder": folder, "supply": supply, "rails": rails, "figures": figures}


# -----------------------------------------------------------------------------
# Drops
# -----------------------------------------------------------------------------
def drop(volts, rail, supply):
    return volts if rail in GROUNDS else supply - volts


def worst(rows, rail, supply, instance=None):
    found = [(drop(volts, rail, supply), name) for name, terminal, volts in rows
             if instance is None or name == instance]
    if not found:
        return None
    return max(found)


def evaluate(levels):
    supplies = {level: data["supply"] for level, data in levels.items()}
    supply = supplies["sgc_top"]
    for level, value in supplies.items():
        if value != supply:
            raise Unreadable(f"{level} was analysed at {value:.3f} V and the top at {supply:.3f} V")

    results = []
    for instance, level in PARTITIONS.items():
        for rail in RAILS:
            own = worst(levels[level]["rails"][rail], rail, supply)
            top = worst(levels["sgc_top"]["rails"][rail], rail, supply, instance)
            if top is None:
                raise Unreadable(f"the top's {rail} file has no row for {instance}")
            total = own[0] + top[0]
            percent = 100 * total / supply
            results.append({"instance": instance, "rail": rail, "own": own[0], "own_at": own[1],
                            "top": top[0], "total": total, "percent": percent,
                            "status": "PASS" if percent <= IR_LIMIT_PCT else "FAIL"})
    anywhere = {rail: worst(levels["sgc_top"]["rails"][rail], rail, supply) for rail in RAILS}
    return supply, results, anywhere


def check(folders):
    levels = {level: read_level(folders[level], level) for level in LEVELS}
    return evaluate(levels)


def report(supply, results, anywhere, shares):
    print(f"supply {1000 * supply:.1f} mV, limit {IR_LIMIT_PCT:.1f}% per rail "
          f"(shares: top {shares['sgc_top']}%, lane {shares['sgc_lane']}%, control {shares['sgc_ctrl']}%)")
    print(f"{'instance':9s} {'rail':4s} {'own mV':>8s} {'top mV':>8s} {'sum mV':>8s} {'sum %':>7s}  status  own worst at")
    for row in results:
        print(f"{row['instance']:9s} {row['rail']:4s} {1000 * row['own']:8.2f} {1000 * row['top']:8.2f} "
              f"{1000 * row['total']:8.2f} {row['percent']:7.3f}  {row['status']:6s}  {row['own_at']}")
    # The solver gives one node for each instance terminal, so a partition's
    # row stands for its whole footprint. The top's worst drop is shown too.
    for rail, (value, name) in anywhere.items():
        print(f"top's worst {rail} drop anywhere: {1000 * value:.2f} mV at {name}")


# -----------------------------------------------------------------------------
# Faults for the self-test
# -----------------------------------------------------------------------------
def copy_inputs(folders, target):
    copies = {}
    for level, folder in folders.items():
        copy = target / level
        (copy / "ir").mkdir(parents=True)
        shutil.copy(folder / "report.json", copy / "report.json")
        for rail in RAILS:
            shutil.copy(folder / "ir" / f"{rail}.voltage.csv", copy / "ir" / f"{rail}.voltage.csv")
        copies[level] = copy
    return copies


def rewrite(path, change):
    lines = path.read_text().splitlines()
    path.write_text("\n".join(change(lines)) + "\n")


def inject(copies, fault, supply):
    top_vdd = copies["sgc_top"] / "ir" / "VDD.voltage.csv"
    if fault == "over":
        # lower u_lane3's supply pins at the top by the whole 3%
        def lower(lines):
            result = [lines[0]]
            for line in lines[1:]:
                fields = line.split(",")
                if fields[0] == "u_lane3":
                    fields[5] = f"{float(fields[5]) - IR_LIMIT_PCT / 100 * supply:.6f}"
                result.append(",".join(fields))
            return result
        rewrite(top_vdd, lower)
        return "u_lane3's VDD pins at the top lowered by 3% of the supply"
    if fault == "missing":
        rewrite(copies["sgc_top"] / "ir" / "VSS.voltage.csv",
                lambda lines: [line for line in lines if not line.startswith("u_ctrl,")])
        return "u_ctrl's rows taken out of the top's VSS file"
    if fault == "unparsed":
        lane_vss = copies["sgc_lane"] / "ir" / "VSS.voltage.csv"
        rewrite(lane_vss, lambda lines: lines[:2] + ["u_stage/u_stage0/u_macro,VSS,M4"] + lines[2:])
        return "a short line put into the lane's VSS file"
    if fault == "voltage":
        rewrite(copies["sgc_top"] / "ir" / "VDD.voltage.csv",
                lambda lines: lines[:1] + [",".join(lines[1].split(",")[:5] + ["n/a"])] + lines[2:])
        return "the first voltage of the top's VDD file made unreadable"
    if fault == "report":
        path = copies["sgc_ctrl"] / "report.json"
        report = json.loads(path.read_text())
        report.get("figures", {}).pop("ir_drop_mv", None)
        path.write_text(json.dumps(report))
        return "control's report without its IR figures"
    if fault == "header":
        rewrite(copies["sgc_ctrl"] / "ir" / "VDD.voltage.csv",
                lambda lines: ["Instance,Terminal,Layer,X,Y,Voltage"] + lines[1:])
        return "control's VDD header changed"
    if fault == "rail":
        (copies["sgc_lane"] / "ir" / "VDD.voltage.csv").unlink()
        return "the lane's VDD file removed"
    raise ValueError(fault)


def selftest(folders):
    supply, results, _ = check(folders)
    if any(row["status"] != "PASS" for row in results):
        print("IR_SUM SELFTEST FAIL: the unfaulted inputs fail already, so no fault can be judged")
        return 1
    missed = 0
    for fault in FAULTS:
        with tempfile.TemporaryDirectory() as scratch:
            copies = copy_inputs(folders, pathlib.Path(scratch))
            what = inject(copies, fault, supply)
            try:
                _, faulted, _ = check(copies)
                failed = [row for row in faulted if row["status"] == "FAIL"]
                caught = bool(failed)
                outcome = f"{len(failed)} rows fail" if caught else "every row passes"
            except Unreadable as error:
                caught = True
                outcome = f"cannot run: {error}"
        print(f"fault {fault:9s} {'caught' if caught else 'MISSED'}: {what}; {outcome}")
        missed += 0 if caught else 1
    print("IR_SUM SELFTEST " + ("PASS" if missed == 0 else "FAIL"))
    return 0 if missed == 0 else 1


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Add the top's IR drop at each partition to the partition's own.")
    for level in LEVELS:
        parser.add_argument(f"--{level.removeprefix('sgc_')}", type=pathlib.Path, dest=level,
                            default=ROOT / "build" / "signoff" / level,
                            help=f"sign-off run folder of {level}, default build/signoff/{level}")
    parser.add_argument("--selftest", action="store_true", help="check, then plant each fault and expect it caught")
    args = parser.parse_args()
    folders = {level: getattr(args, level).resolve() for level in LEVELS}

    try:
        shares = {level: read_share(level) for level in LEVELS}
        if shares["sgc_top"] + max(shares["sgc_lane"], shares["sgc_ctrl"]) > IR_LIMIT_PCT:
            raise Unreadable(f"the levels' shares {shares} add up to more than {IR_LIMIT_PCT}%")
        if args.selftest:
            return selftest(folders)
        supply, results, anywhere = check(folders)
    except (Unreadable, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"IR_SUM ERROR: {error}")
        return 2
    report(supply, results, anywhere, shares)
    verdict = "FAIL" if any(row["status"] == "FAIL" for row in results) else "PASS"
    print(f"IR_SUM {verdict}")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
