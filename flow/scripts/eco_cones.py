#!/usr/bin/env python3
"""Fan-in cones of a functional ECO, from two synthesis netlists of the array."""

import argparse
import glob
import gzip
import collections
import hashlib
import json
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
MACROS = ("sce_tile", "fakeram_256x128")
TIES = re.compile(r"^TIE(HI|LO)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
# random patterns a leaf
PATTERNS = 2048
MASK = (1 << PATTERNS) - 1


def liberty_functions(paths):
    """The output functions of the kit's cells, as Python expressions over their input pins."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = pin = None
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = text
    return functions


def register_name(name):
    """A register's RTL name, without the cell type that synthesis appends."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Netlist:
    def __init__(self, path, renames=None):
        self.renames = renames or {}
        self.modules = {}
        self.read(path)
        self.top = [name for name, module in self.modules.items() if module["top"]][0]
        self.cells = {}
        self.alias = {}
        self.ports = {}
        self.flatten(self.top, "", {})
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, (kind, pins) in self.cells.items():
            for pin, net in pins.items():
                net = self.find(net)
                pins[pin] = net
                if self.is_output(kind, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    # parsing
    def read(self, path):
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\\\S+|\S+?)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            name = match.group(1).lstrip("\\")
            body = match.group(3)
            module = {"top": False, "ports": {}, "cells": [], "assigns": [], "widths": {}}
            for kind, width, names in re.findall(r"\b(input|output|wire)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
                for net in names.split(","):
                    net = net.strip().lstrip("\\")
                    if width:
                        high, low = map(int, width[1:-1].split(":"))
                        module["widths"][net] = (high, low)
                    if kind != "wire":
                        module["ports"][net] = kind
            for left, right in re.findall(r"\bassign\s+(.*?)\s*=\s*(.*?);", body):
                module["assigns"].append((left, right))
            for kind, inst, pins in re.findall(r"^\s*(\\?\S+)\s+(\\\S+|[A-Za-z_]\S*)\s*\((\s*\..*?)\);", body, re.S | re.M):
                if kind in ("input", "output", "wire", "assign", "module"):
                    continue
                connections = {}
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
                    connections[pin] = net
                module["cells"].append((kind.lstrip("\\"), inst.lstrip("\\"), connections))
            self.modules[name] = module
        # the top is the module that no other instantiates
        used = {kind for module in self.modules.values() for kind, _, _ in module["cells"]}
        for name, module in self.modules.items():
            module["top"] = name not in used

    def bits(self, module, expression):
        """The single-bit nets of an expression: a net, a bit, a part select or a concatenation."""
        expression = expression.strip()
        if expression.startswith("{"):
            result = []
            for part in split_concat(expression[1:-1]):
                result.extend(self.bits(module, part))
            return result
        match = re.match(r"^(\d+)'([bh])([0-9a-fA-FxXzZ]+)$", expression)
        if match:
            width = int(match.group(1))
            digits = match.group(3)
            value = bin(int(digits, 16))[2:] if match.group(2) == "h" else digits
            value = value.zfill(width)[-width:]
            return [f"const:{bit}" for bit in value]
        match = re.match(r"^(\\\S+|[^\[\s]+)\s*\[(\d+):(\d+)\]$", expression)
        if match:
            net, high, low = match.group(1).lstrip("\\"), int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{net}[{i}]" for i in range(high, low + step, step)]
        match = re.match(r"^(\\\S+|[^\[\s]+)\s*\[(\d+)\]$", expression)
        if match:
            return [f"{match.group(1).lstrip(chr(92))}[{match.group(2)}]"]
        net = expression.lstrip("\\")
        if net in module["widths"]:
            high, low = module["widths"][net]
            step = -1 if high >= low else 1
            return [f"{net}[{i}]" for i in range(high, low + step, step)]
        return [net]

    def flatten(self, name, prefix, bindings):
        module = self.modules[name]

        def scoped(net):
            if net.startswith("const:"):
                return net
            if net in bindings:
                return bindings[net]
            return prefix + net

        for left, right in module["assigns"]:
            for a, b in zip(self.bits(module, left), self.bits(module, right)):
                self.union(scoped(a), scoped(b))
        if not prefix:
            for port, kind in module["ports"].items():
                for bit in self.bits(module, port):
                    self.ports[bit] = kind
        for kind, inst, connections in module["cells"]:
            if kind in self.modules:
                inner = self.modules[kind]
                inner_bindings = {}
                for pin, expression in connections.items():
                    outer = [scoped(bit) for bit in self.bits(module, expression)]
                    inner_bits = self.bits(inner, pin)
                    for a, b in zip(inner_bits, outer):
                        inner_bindings[a] = b
                self.flatten(kind, prefix + inst + "/", inner_bindings)
                continue
            pins = {}
            for pin, expression in connections.items():
                bits = self.bits(module, expression)
                if len(bits) == 1:
                    pins[pin] = scoped(bits[0])
                else:
                    for i, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{i}]"] = scoped(bit)
            self.cells[prefix + inst] = (kind, pins)

    def find(self, net):
        while net in self.alias and self.alias[net] != net:
            net = self.alias[net]
        return net

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a == b:
            return
        # keep constants and ports as the representative
        if b.startswith("const:") or b.split("[")[0] in self.modules[self.top]["ports"]:
            a, b = b, a
        self.alias[b] = a

    @staticmethod
    def is_output(kind, pin):
        if kind in MACROS:
            return pin.split("[")[0] in MACRO_OUTPUTS[kind]
        return pin.split("[")[0] in OUTPUT_PINS

    # cones
    def leaf(self, net):
        if net.startswith("const:"):
            return net
        if net in self.ports and self.ports[net] == "input":
            return "port:" + net
        driver = self.drivers.get(net)
        if driver is None:
            return "undriven:" + net
        name, pin = driver
        kind = self.cells[name][0]
        if kind in MACROS:
            return f"macro:{name}/{pin}"
        if SEQUENTIAL.match(kind):
            if kind.startswith("ICG"):
                return "clock:" + self.gate_key(name)
            return f"register:{self.register(name)}/{pin}"
        if TIES.match(kind):
            return "const:" + ("1" if "HI" in kind else "0")
        return None

    def gate_key(self, name):
        """An ICG by the registers that its gated clock reaches."""
        net = self.cells[name][1]["GCLK"]
        return "+".join(sorted(self.register(cell) for cell, _ in self.loads[net]))

    def register(self, name):
        """A register's RTL name, as the released netlist has it."""
        plain = register_name(name)
        return self.renames.get(plain, plain)

    def simulator(self, functions):
        """Each net's value under random leaf values, the same for a leaf name in both netlists."""
        memo = {}

        def leaf_value(leaf):
            if leaf == "const:1":
                return MASK
            if leaf in ("const:0", "const:x", "const:z"):
                return 0
            return int.from_bytes(hashlib.shake_256(leaf.encode()).digest(PATTERNS // 8), "little")

        def value(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in memo:
                    stack.pop()
                    continue
                leaf = self.leaf(current)
                if leaf is not None:
                    memo[current] = leaf_value(leaf)
                    stack.pop()
                    continue
                name, pin = self.drivers[current]
                kind, pins = self.cells[name]
                inputs = {p: n for p, n in pins.items() if not self.is_output(kind, p)}
                pending = [n for n in inputs.values() if n not in memo]
                if pending:
                    stack.extend(pending)
                    continue
                if (kind, pin) not in functions:
                    raise SystemExit(f"no function for {kind}/{pin} (cell {name})")
                expression = functions[(kind, pin)]
                memo[current] = eval(expression, {}, {p: memo[n] for p, n in inputs.items()}) & MASK
                stack.pop()
            return memo[net]

        return value

    def endpoints(self):
        """Every cone's end: register data pins, clock-gate enables, macro inputs, output ports."""
        result = {}
        for name, (kind, pins) in self.cells.items():
            if kind.startswith("ICG"):
                result[f"gate:{self.gate_key(name)}/ENA"] = (name, "ENA", pins["ENA"])
            elif SEQUENTIAL.match(kind):
                for pin in ("D",):
                    if pin in pins:
                        result[f"register:{self.register(name)}/{pin}"] = (name, pin, pins[pin])
            elif kind in MACROS:
                for pin, net in pins.items():
                    if not pin.split("[")[0] in MACRO_OUTPUTS.get(kind, ()):
                        result[f"macro:{name}/{pin}"] = (name, pin, net)
        for port, kind in self.ports.items():
            if kind == "output":
                result[f"port:{port}"] = (None, port, self.find(port))
        return result

    def cone(self, net):
        """The combinational cells that drive a net, back to registers, gates, macros and ports."""
        cells = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or self.leaf(current) is not None:
                continue
            seen.add(current)
            name, _ = self.drivers[current]
            cells.append(name)
            kind, pins = self.cells[name]
            stack.extend(net for pin, net in pins.items() if not self.is_output(kind, pin))
        return cells


def cone_leaves(netlist, net):
    leaves = set()
    for cell in netlist.cone(net):
        kind, pins = netlist.cells[cell]
        for pin, other in pins.items():
            if not netlist.is_output(kind, pin):
                leaf = netlist.leaf(other)
                if leaf is not None:
                    leaves.add(leaf)
    if netlist.leaf(net) is not None:
        leaves.add(netlist.leaf(net))
    return leaves


MACRO_OUTPUTS = {
    "sce_tile": ("instr_out", "block_out", "result_out", "scan_out"),
    "fakeram_256x128": ("rd_out",),
}


def split_concat(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def tcl(items):
    return "{" + " ".join("{" + str(item) + "}" if not isinstance(item, list) else tcl(item) for item in items) + "}"


def edits(old, new, ends, stream):
    """The ECO as Tcl lists: new cells with their nets, new registers, and the ends to reconnect."""
    old_full = {}
    for name, (kind, _) in old.cells.items():
        if SEQUENTIAL.match(kind) and not kind.startswith("ICG"):
            old_full[old.register(name)] = name
    new_registers = {}
    for name, (kind, pins) in new.cells.items():
        if SEQUENTIAL.match(kind) and not kind.startswith("ICG") and new.register(name) not in old_full:
            new_registers[name] = (kind, pins)

    nets = {}

    def token(net):
        leaf = new.leaf(net)
        if leaf is None:
            if net not in nets:
                nets[net] = f"eco_net_{len(nets)}"
            return ["net", nets[net]]
        kind, _, rest = leaf.partition(":")
        if kind == "register":
            register, _, pin = rest.rpartition("/")
            if register in old_full:
                return ["register", old_full[register], pin]
            driver = new.drivers[net][0]
            return ["new", driver, pin]
        if kind == "port":
            return ["port", rest]
        if kind == "macro":
            inst, _, pin = rest.rpartition("/")
            return ["macro", inst, pin]
        if kind == "const":
            return ["const", rest]
        raise SystemExit(f"cone leaf {leaf} cannot be taken from the released database")

    cells = []
    seen = set()
    end_list = []
    for key in ends:
        name, pin, net = new.ends[key]
        for cell in new.cone(net):
            if cell in seen:
                continue
            seen.add(cell)
            kind, pins = new.cells[cell]
            cells.append([cell, kind, [[p, token(n)] for p, n in sorted(pins.items())]])
        kind, _, rest = key.partition(":")
        if kind == "register":
            register = rest.rpartition("/")[0]
            if register in old_full:
                end_list.append(["register", old_full[register], pin, token(net)])
        elif kind == "gate":
            registers = [old_full[r] for r in rest.rpartition("/")[0].split("+")]
            end_list.append(["gate", registers, token(net)])
        else:
            raise SystemExit(f"cone end {key} is not a register or a clock gate")
    registers = []
    for name, (kind, pins) in sorted(new_registers.items()):
        clock = new.leaf(pins["CLK"])
        if not clock.startswith("port:"):
            raise SystemExit(f"new register {name} is clocked from {clock}, not from a clock port")
        registers.append([name, kind, clock[5:], token(pins["D"])])
    stream.write("# Generated by flow/scripts/eco_cones.py from the released and the patched synthesis netlists.\n")
    stream.write(f"set eco_cells {tcl(cells)}\n")
    stream.write(f"set eco_registers {tcl(registers)}\n")
    stream.write(f"set eco_ends {tcl(end_list)}\n")
    return len(cells), len(registers), len(end_list)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("patched")
    parser.add_argument("--output", required=True)
    parser.add_argument("--liberty", required=True, help="the kit's NLDM folder")
    parser.add_argument("--rename", action="append", default=[],
                        help="PATCHED=RELEASED, a register that the patched netlist names otherwise")
    parser.add_argument("--edits", help="Tcl file of the edits for the database")
    args = parser.parse_args()

    renames = dict(item.split("=", 1) for item in args.rename)
    old, new = Netlist(args.released), Netlist(args.patched, renames)
    functions = liberty_functions(sorted(glob.glob(f"{args.liberty}/asap7sc7p5t_*_SS_nldm_*")))
    old_signature, new_signature = old.simulator(functions), new.simulator(functions)
    old_ends, new_ends = old.endpoints(), new.endpoints()

    changed, added, removed = [], [], []
    for key, (name, pin, net) in sorted(new_ends.items()):
        if key not in old_ends:
            added.append(key)
        elif (old_signature(old_ends[key][2]) != new_signature(net)
              or cone_leaves(old, old_ends[key][2]) != cone_leaves(new, net)):
            changed.append(key)
    removed = sorted(set(old_ends) - set(new_ends))

    old_registers = {register_name(n) for n, (k, _) in old.cells.items() if SEQUENTIAL.match(k) and not k.startswith("ICG")}
    new_registers = {new.register(n): n for n, (k, _) in new.cells.items() if SEQUENTIAL.match(k) and not k.startswith("ICG")}
    report = {
        "changed": changed,
        "added": added,
        "removed": removed,
        "new_registers": sorted(r for r in new_registers if r not in old_registers),
        "new_register_cells": sorted(n for r, n in new_registers.items() if r not in old_registers),
        "cones": {key: len(new.cone(new_ends[key][2])) for key in changed + added},
    }
    with open(args.output, "w") as stream:
        json.dump(report, stream, indent=1)
    new.ends = new_ends
    if args.edits:
        with open(args.edits, "w") as stream:
            counts = edits(old, new, changed + added, stream)
        print("edits: %d cells, %d registers, %d ends" % counts)
    print(f"{len(changed)} cone ends changed, {len(added)} added, {len(removed)} removed, "
          f"{len(report['new_registers'])} new registers, "
          f"{sum(report['cones'].values())} cells in their cones")
    for key in changed + added:
        print(f"  {key}: {report['cones'][key]} cells")
    for key in removed:
        print(f"  removed {key}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
