#!/usr/bin/env python3
# =============================================================================
# eco_patch.py : functional patch between two synthesized netlists
# =============================================================================

import argparse
import gzip
import hashlib
import json
import os
import random
import re
import subprocess
import sys
import tempfile

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


# -----------------------------------------------------------------------------
# Netlists and cell functions
# -----------------------------------------------------------------------------
def flatten(netlist, liberty, top):
    """Flattened copy of a hierarchical Yosys netlist, as Yosys JSON."""
    script = [f"read_liberty -lib {path}" for path in liberty]
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "flat.json")
        script += [f"read_verilog {netlist}", f"hierarchy -top {top}",
                   "setattr -mod -unset keep_hierarchy *", "flatten -separator /",
                   f"write_json {output}"]
        subprocess.run(["yosys", "-q", "-p", "; ".join(script)], check=True)
        with open(output) as handle:
            return json.load(handle)["modules"][top]


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+()]", text)
    names = sorted({token for token in tokens if re.match(r"[A-Za-z_]", token)})
    words = {"!": "~", "*": "&", "+": "|", "0": "0", "1": "MASK"}
    body = " ".join(words.get(token, token) for token in tokens)
    return names, eval(f"lambda {', '.join(names)}: ({body}) & MASK", {"MASK": MASK})


def read_functions(paths, wanted):
    functions = {}
    cell = pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell = match.group(1) if match.group(1) in wanted else None
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin:
                    functions.setdefault(cell, {})[pin] = compile_function(match.group(1))
    return functions


def kind(master):
    if master.startswith(("DFF", "SDF")):
        return "flop"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith("TIEHI"):
        return "high"
    if master.startswith("TIELO"):
        return "low"
    if "_ASAP7_" not in master:
        return "macro"
    return "logic"


# register names lose the flop type that Yosys appends
def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name.replace("\\", ""))


def odb_name(name):
    parts = name.split("/")
    leaf = parts[-1].replace("[", "\\[").replace("]", "\\]")
    return "/".join(parts[:-1] + [leaf])


def pattern(key):
    """Random input pattern, the same for a name in both netlists, at mixed densities."""
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    source = random.Random(seed)
    value = 0
    block = PATTERNS // 8
    for index, terms in enumerate([1, 1, 2, 2, 3, 3, 5, 5]):
        word = (1 << block) - 1
        for _ in range(terms):
            word &= source.getrandbits(block)
        if index % 2:
            word = ~word & ((1 << block) - 1)
        value |= word << (index * block)
    return value


# -----------------------------------------------------------------------------
# One netlist, simulated on random patterns
# -----------------------------------------------------------------------------
class Netlist:
    def __init__(self, module, functions):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.functions = functions
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            if cell["type"] == "$scopeinfo":
                continue
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "output":
                    for index, bit in enumerate(bits):
                        self.driver[bit] = ("cell", name, pin, index)
        self.reset({})

    def reset(self, renamed):
        """Registers by name, with some of them renamed to their base names."""
        self.renamed = renamed
        self.registers = {}
        for name, cell in self.cells.items():
            if kind(cell["type"]) == "flop":
                key = self.key(name)
                if key in self.registers:
                    sys.exit(f"eco_patch: two registers named {key}")
                self.registers[key] = name
        self.values = {}

    def key(self, flop):
        key = register_key(flop)
        return self.renamed.get(key, key)

    def pin_bit(self, cell, pin, index=0):
        return self.cells[cell]["connections"][pin][index]

    def boundary(self, bit):
        """Name of a free variable for a net bit, or None for a gate output."""
        if bit in ("0", "1", "x", "z"):
            return None
        source = self.driver.get(bit)
        if source is None:
            return f"undriven:{bit}"
        if source[0] == "port":
            return f"port:{source[1]}[{source[2]}]"
        cell = self.cells[source[1]]
        role = kind(cell["type"])
        if role == "flop":
            return f"reg:{self.key(source[1])}"
        if role == "macro":
            return f"macro:{source[1]}/{source[2]}[{source[3]}]"
        if role == "gate":
            return f"clock:{source[1]}"
        return None

    def value(self, bit):
        if bit in ("0", "x", "z"):
            return 0
        if bit == "1":
            return MASK
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            free = self.boundary(current)
            if free is not None:
                word = pattern(free)
                if free.startswith("reg:") and self.driver[current][2] == "QN":
                    word = ~word & MASK
                self.values[current] = word
                stack.pop()
                continue
            _, name, pin, _ = self.driver[current]
            cell = self.cells[name]
            role = kind(cell["type"])
            if role in ("high", "low"):
                self.values[current] = MASK if role == "high" else 0
                stack.pop()
                continue
            inputs, function = self.functions[cell["type"]][pin]
            missing = [cell["connections"][port][0] for port in inputs
                       if cell["connections"][port][0] not in self.values
                       and cell["connections"][port][0] not in ("0", "1", "x", "z")]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = function(*[self.value(cell["connections"][port][0]) for port in inputs])
            stack.pop()
        return self.values[bit]

    def clock_of(self, flop):
        """Clock source of a flop: the port, or a gate with its enable pattern."""
        bit = self.pin_bit(flop, "CLK")
        source = self.driver.get(bit)
        # a built tree puts buffers and inverters between a gate and its flops
        while source and source[0] == "cell" and re.match(r"(BUF|INV|CKINV|HB)", self.cells[source[1]]["type"]):
            source = self.driver.get(self.pin_bit(source[1], "A"))
        if source and source[0] == "cell" and kind(self.cells[source[1]]["type"]) == "gate":
            return ("gate", source[1], self.value(self.pin_bit(source[1], "ENA")))
        return ("root", None, None)

    def next_state(self, key):
        flop = self.registers[key]
        data = self.value(self.pin_bit(flop, "D"))
        clock = self.clock_of(flop)
        if clock[0] == "gate":
            hold = pattern(f"reg:{key}")
            data = (clock[2] & data) | (~clock[2] & hold & MASK)
        return data

    def endpoints(self):
        """Every register's next state and every macro input, by name."""
        points = {f"reg:{key}": self.next_state(key) for key in self.registers}
        for name, cell in self.cells.items():
            if kind(cell["type"]) != "macro":
                continue
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] != "input" or pin.endswith("clk"):
                    continue
                for index, bit in enumerate(bits):
                    points[f"macro:{name}/{pin}[{index}]"] = self.value(bit)
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    points[f"port:{name}[{index}]"] = self.value(bit)
        return points

    def support(self, bit):
        """Free variables that a net bit depends on."""
        names = set()
        stack = [bit]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or current in ("0", "1", "x", "z"):
                continue
            seen.add(current)
            free = self.boundary(current)
            if free is not None:
                names.add(free)
                continue
            cell = self.cells[self.driver[current][1]]
            for pin, pin_bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    stack.extend(pin_bits)
        return names

    def cone(self, bits):
        """Gates in the fan-in of net bits, up to registers, ports and macros."""
        found = set()
        stack = list(bits)
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen or bit in ("0", "1", "x", "z"):
                continue
            seen.add(bit)
            if self.boundary(bit) is not None:
                continue
            name = self.driver[bit][1]
            if name in found:
                continue
            found.add(name)
            cell = self.cells[name]
            for pin, pin_bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    stack.extend(pin_bits)
        return found


# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------
def endpoint_bit(netlist, point):
    """Net bit that feeds an endpoint of the form reg:KEY or macro:CELL/PIN[i]."""
    if point.startswith("reg:"):
        return netlist.pin_bit(netlist.registers[point[4:]], "D")
    cell, pin, index = re.match(r"macro:(.+)/(\w+)\[(\d+)\]$", point).groups()
    return netlist.pin_bit(cell, pin, int(index))


def bit_name(name, width, index):
    return name if width == 1 else f"{name}[{index}]"


def tcl(word):
    """Tcl list text that keeps the backslashes of database names."""
    if isinstance(word, (list, tuple)):
        return "{" + " ".join(tcl(item) for item in word) + "}"
    return "{" + str(word) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="sgc_lane")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    modules = [flatten(path, args.liberty, args.top) for path in (args.base, args.eco)]
    wanted = {cell["type"] for module in modules for cell in module["cells"].values()}
    functions = read_functions(args.liberty, wanted)
    base, eco = (Netlist(module, functions) for module in modules)

    # Synthesis can name a register after another signal that it drives (the
    # ECO's stage_write is the base's write_valid). A new register that
    # computes what a vanished one did takes its name before the comparison.
    renamed = {}
    while True:
        added = sorted(eco.registers.keys() - base.registers.keys())
        removed = sorted(base.registers.keys() - eco.registers.keys())
        match = None
        for new_key in added:
            for old_key in removed:
                eco.reset({**renamed, new_key: old_key})
                if eco.next_state(old_key) == base.next_state(old_key):
                    match = (new_key, old_key)
                    break
            if match:
                break
        if match is None:
            break
        renamed[match[0]] = match[1]
    eco.reset(renamed)

    # Endpoints are compared by their next-state patterns. A difference that
    # only rare input values show can pass unseen here, so the patched layout
    # still needs the equivalence check against the ECO synthesis.
    before = base.endpoints()
    after = eco.endpoints()
    changed = sorted(point for point in before.keys() & after.keys() if before[point] != after[point])
    added = sorted(after.keys() - before.keys())
    removed = sorted(before.keys() - after.keys())
    for point in changed + added + removed:
        if point.startswith("port:"):
            sys.exit(f"eco_patch: output {point[5:]} changes, which the patch does not cover")
        if re.match(r"reg:(.*/)?_\d+_$", point):
            sys.exit(f"eco_patch: unnamed register {point[4:]} cannot be matched by name")

    # clocks of changed and new registers
    base_gates = {}
    for key, flop in base.registers.items():
        clock = base.clock_of(flop)
        if clock[0] == "gate":
            base_gates.setdefault(clock[2], key)
    clocks = {}
    for point in changed + added:
        if not point.startswith("reg:"):
            continue
        key = point[4:]
        clock = eco.clock_of(eco.registers[key])
        if point in changed:
            old = base.clock_of(base.registers[key])
            if old[0] != clock[0] or old[2] != clock[2]:
                sys.exit(f"eco_patch: {key} changes its clock gate")
        elif clock[0] == "root":
            clocks[key] = ("root",)
        elif clock[2] in base_gates:
            clocks[key] = ("gate", base_gates[clock[2]])
        else:
            sys.exit(f"eco_patch: {key} needs a clock gate that the base does not have")

    # Signals of the base, by pattern. Buffers are left out, because the
    # floorplan removes those of synthesis.
    known = {}
    for name, cell in base.cells.items():
        if kind(cell["type"]) != "logic" or cell["type"].startswith(("BUF", "HB")):
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                known.setdefault(base.value(bits[0]), []).append((name, pin, bits[0]))
    reused = set()

    def reference(bit):
        """An existing signal for a net bit of the ECO netlist, or None."""
        if bit in ("0", "x", "z"):
            return ("const", 0)
        if bit == "1":
            return ("const", 1)
        free = eco.boundary(bit)
        if free is not None:
            if free.startswith(("clock:", "undriven:")):
                sys.exit(f"eco_patch: patch logic reads {free}")
            kind_name, target = free.split(":", 1)
            if kind_name == "macro":
                cell, pin, index = re.match(r"(.+)/(\w+)\[(\d+)\]$", target).groups()
                width = len(eco.cells[cell]["connections"][pin])
                return ("macro", odb_name(cell), bit_name(pin, width, int(index)))
            if kind_name == "port":
                port, index = re.match(r"(.+)\[(\d+)\]$", target).groups()
                return ("port", bit_name(port, len(eco.ports[port]["bits"]), int(index)))
            return ("reg", target)
        role = kind(eco.cells[eco.driver[bit][1]]["type"])
        if role in ("high", "low"):
            return ("const", int(role == "high"))
        word = eco.value(bit)
        if word in (0, MASK):
            return ("const", int(word == MASK)) if not eco.support(bit) else None
        support = None
        for name, pin, base_bit in known.get(word, []):
            support = eco.support(bit) if support is None else support
            if base.support(base_bit) == support:
                reused.add(name)
                return ("base", odb_name(name), pin)
        return None

    # Gates to add: the fan-in cones of the changed and new endpoints, cut
    # where a signal of the base with the same function and inputs exists.
    targets = changed + added
    references = {}
    copied = {}
    stack = [endpoint_bit(eco, point) for point in targets]
    while stack:
        bit = stack.pop()
        if bit in references:
            continue
        found = reference(bit)
        if found is not None:
            references[bit] = found
            continue
        owner = eco.driver[bit][1]
        prefix = owner.rsplit("/", 1)[0] + "/" if "/" in owner else ""
        references[bit] = ("new", odb_name(f"{prefix}eco_net_{len(references)}"))
        if owner in copied:
            continue
        copied[owner] = odb_name(f"{prefix}eco_cell_{len(copied)}")
        cell = eco.cells[owner]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                stack.extend(bits)

    cells = []
    pins = []
    for owner, name in sorted(copied.items(), key=lambda item: item[1]):
        cell = eco.cells[owner]
        cells.append((name, cell["type"]))
        for pin, bits in sorted(cell["connections"].items()):
            if bits[0] in references:
                pins.append((name, pin, references[bits[0]]))

    registers = []
    for key, clock in sorted(clocks.items()):
        flop = eco.registers[key]
        registers.append((odb_name(flop), eco.cells[flop]["type"], clock))
    endpoints = []
    for point in targets:
        kind_name, target = point.split(":", 1)
        reference_bit = references[endpoint_bit(eco, point)]
        if kind_name == "reg":
            endpoints.append(("reg", target, "D", reference_bit))
        else:
            cell, pin, index = re.match(r"(.+)/(\w+)\[(\d+)\]$", target).groups()
            width = len(eco.cells[cell]["connections"][pin])
            endpoints.append(("macro", odb_name(cell), bit_name(pin, width, int(index)), reference_bit))

    # gates of the base that only the changed or removed endpoints read
    live = base.cone(endpoint_bit(base, point) for point in before
                     if point not in changed and point not in removed and not point.startswith("port:"))
    for name, cell in base.cells.items():
        if kind(cell["type"]) == "gate":
            live |= base.cone([base.pin_bit(name, "ENA")])
    for port in base.ports.values():
        if port["direction"] == "output":
            live |= base.cone(port["bits"])
    for name in reused:
        cell = base.cells[name]
        live |= {name} | base.cone(bits[0] for pin, bits in cell["connections"].items()
                                   if cell["port_directions"][pin] == "input")
    dead = base.cone(endpoint_bit(base, point) for point in changed + removed) - live

    with open(args.output, "w") as handle:
        handle.write(f"# patch from {args.base} to {args.eco}, written by eco_patch.py\n")
        rows = [("eco_renamed", sorted(renamed.items())),
                ("eco_changed", changed),
                ("eco_added", added),
                ("eco_removed", removed),
                ("eco_registers", registers),
                ("eco_cells", cells),
                ("eco_pins", pins),
                ("eco_endpoints", endpoints),
                ("eco_reused", sorted(odb_name(name) for name in reused)),
                ("eco_dead", sorted(odb_name(name) for name in dead))]
        for variable, items in rows:
            handle.write(f"set {variable:<14} {tcl(items)}\n")

    for new_key, old_key in renamed.items():
        print(f"eco_patch: register {new_key} keeps its base name {old_key}")
    print(f"eco_patch: {len(changed)} endpoints changed, {len(added)} added, {len(removed)} removed")
    for point in changed + added + removed:
        state = "changed" if point in changed else "added" if point in added else "removed"
        print(f"  {state:8} {point}")
    print(f"eco_patch: {len(cells)} gates and {len(registers)} registers to add, "
          f"{len(reused)} base signals reused, {len(dead)} base gates to remove")
    return 0


if __name__ == "__main__":
    sys.exit(main())
