#!/usr/bin/env python3
# Worst port arcs of the array's Liberty views, by port group and corner
import argparse
import fnmatch
import re
import sys

# Groups in the order they are printed. A port takes the first group of its
# direction whose pattern matches.
INPUT_GROUPS = [
    ("stream", ["s_axis_*", "m_axis_tready"]),
    ("AXI4-Lite", ["s_axil_*"]),
    ("rst_n", ["rst_n"]),
    ("scan_in", ["scan_in*"]),
    ("scan_en", ["scan_en"]),
]
OUTPUT_GROUPS = [
    ("stream", ["m_axis_*", "s_axis_tready"]),
    ("AXI4-Lite", ["s_axil_*"]),
    ("irq", ["irq"]),
    ("status", ["status*"]),
    ("scan_out", ["scan_out*"]),
]
SUPPLY_PINS = {"VDD", "VSS"}

# view_derate.tcl gives each delay arc an early twin. The two carry a
# condition that always holds, written in two ways so that OpenSTA keeps both.
LATE_WHEN = "scan_en | !scan_en"
EARLY_WHEN = "!scan_en | scan_en"

VARIABLES = {
    "constrained_pin_transition": "data_slew",
    "related_pin_transition": "clock_slew",
    "input_net_transition": "clock_slew",
    "total_output_net_capacitance": "load",
}


class ViewError(Exception):
    pass


class Group:
    def __init__(self, kind, name, line):
        self.kind = kind
        self.name = name
        self.line = line
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


# Liberty text, line by line
# Every line must be a group header, a closing brace or an attribute, or the
# view is not read at all.
def read_view(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    root = Group("file", path, 0)
    stack = [root]
    for number, line in enumerate(text.split("\n"), 1):
        line = line.strip()
        if not line:
            continue
        header = re.fullmatch(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
        simple = re.fullmatch(r"(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;?", line)
        complex_attribute = re.fullmatch(r"(\w+)\s*\((.*)\)\s*;?", line)
        if header:
            group = Group(header.group(1), header.group(2).strip(), number)
            stack[-1].children.append(group)
            stack.append(group)
        elif line == "}":
            if len(stack) == 1:
                raise ViewError(f"{path} line {number}: closing brace without a group")
            stack.pop()
        elif simple:
            stack[-1].attributes[simple.group(1)] = simple.group(2)
        elif complex_attribute:
            stack[-1].attributes[complex_attribute.group(1)] = complex_attribute.group(2)
        else:
            raise ViewError(f"{path} line {number}: unparsed line: {line[:60]}")
    if len(stack) != 1:
        raise ViewError(f"{path}: group at line {stack[-1].line} is not closed")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} libraries, not one")
    return libraries[0]


def numbers(text, where):
    try:
        return [float(word) for word in text.replace('"', "").split(",")]
    except ValueError:
        raise ViewError(f"{where}: a value that is not a number")


# Value of a table at the reading point, linear between index points as the
# timer reads it. Scalar tables give their one value.
def table_value(table, templates, point, where):
    if "values" not in table.attributes:
        raise ViewError(f"{where}: {table.kind} has no values")
    rows = [numbers(row, where) for row in re.findall(r'"([^"]*)"', table.attributes["values"])]
    if table.name == "scalar":
        if len(rows) != 1 or len(rows[0]) != 1:
            raise ViewError(f"{where}: scalar {table.kind} with more than one value")
        return rows[0][0], "scalar"
    if table.name not in templates:
        raise ViewError(f"{where}: {table.kind} uses the unknown template {table.name}")
    template = templates[table.name]
    axes = []
    for position in (1, 2):
        variable = template.attributes.get(f"variable_{position}")
        if variable is None:
            break
        if variable not in VARIABLES:
            raise ViewError(f"{where}: {table.kind} varies with {variable}, which is not read")
        index = table.attributes.get(f"index_{position}", template.attributes.get(f"index_{position}"))
        if index is None:
            raise ViewError(f"{where}: {table.kind} has no index_{position}")
        axes.append((VARIABLES[variable], numbers(index, where)))
    if len(axes) == 1:
        rows = [[value] for value in rows[0]] if len(rows) == 1 else rows
    if len(rows) != len(axes[0][1]) or any(len(row) != (len(axes[1][1]) if len(axes) > 1 else 1) for row in rows):
        raise ViewError(f"{where}: {table.kind} values do not fill its index")

    def weights(axis):
        name, index = axis
        value = point[name]
        if not index[0] <= value <= index[-1]:
            raise ViewError(f"{where}: {name} {value} is outside {table.kind}'s index {index[0]} to {index[-1]}")
        for low in range(len(index) - 1):
            if value <= index[low + 1]:
                fraction = (value - index[low]) / (index[low + 1] - index[low])
                return [(low, 1 - fraction), (low + 1, fraction)]
        return [(0, 1.0)]

    first = weights(axes[0])
    second = weights(axes[1]) if len(axes) > 1 else [(0, 1.0)]
    value = sum(rows[row][column] * weight * other for row, weight in first for column, other in second)
    return value, "table"


# arcs of one view
# Each port's worst setup and hold (inputs) or latest and earliest
# clock-to-output (outputs), by clock pin, from the rise and fall tables.
def view_arcs(path, point):
    library = read_view(path)
    corner = library.name.rsplit("_", 1)[-1]
    templates = {template.name: template for template in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells, not one")
    pins = []
    for child in cells[0].children:
        if child.kind == "pin":
            pins.append(child)
        elif child.kind == "bus":
            for pin in child.find("pin"):
                pin.attributes.setdefault("direction", child.attributes.get("direction"))
                pins.append(pin)

    ports = {}
    kinds = {"table": 0, "scalar": 0}
    for pin in pins:
        direction = pin.attributes.get("direction")
        if pin.name in SUPPLY_PINS or pin.attributes.get("clock") == "true":
            continue
        groups = {"input": INPUT_GROUPS, "output": OUTPUT_GROUPS}.get(direction)
        if groups is None:
            raise ViewError(f"{path}: port {pin.name} has direction {direction}")
        group = next((name for name, patterns in groups
                      if any(fnmatch.fnmatchcase(pin.name, pattern) for pattern in patterns)), None)
        if group is None:
            raise ViewError(f"{path}: {direction} port {pin.name} is in no group")
        arcs = {}
        for timing in pin.find("timing"):
            where = f"{path} line {timing.line}, pin {pin.name}"
            related = timing.attributes.get("related_pin")
            kind = timing.attributes.get("timing_type")
            if related is None or kind is None:
                raise ViewError(f"{where}: arc without related_pin or timing_type")
            if direction == "input" and kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                tables = ("rise_constraint", "fall_constraint")
            elif direction == "output" and kind == "rising_edge":
                when = timing.attributes.get("when")
                check = {LATE_WHEN: "late", EARLY_WHEN: "early"}.get(when)
                if check is None:
                    raise ViewError(f"{where}: rising_edge arc with condition {when}, neither the late nor the early twin's")
                tables = ("cell_rise", "cell_fall")
            else:
                raise ViewError(f"{where}: {kind} arc on an {direction}")
            values = []
            for name in tables:
                found = timing.find(name)
                if len(found) != 1:
                    raise ViewError(f"{where}: {kind} arc has {len(found)} {name} tables")
                value, table_kind = table_value(found[0], templates, point, where)
                values.append(value)
                kinds[table_kind] += 1
            if (related, check) in arcs:
                raise ViewError(f"{where}: second {check} arc to {related}")
            arcs[(related, check)] = min(values) if check == "early" else max(values)
        for related, check in list(arcs):
            partner = {"setup": "hold", "hold": "setup", "late": "early", "early": "late"}[check]
            if (related, partner) not in arcs:
                raise ViewError(f"{path}: {pin.name} has a {check} arc to {related} and no {partner} arc")
        for related in {related for related, check in arcs if check == "late"}:
            if arcs[(related, "early")] > arcs[(related, "late")]:
                raise ViewError(f"{path}: {pin.name} from {related} has an early arc later than its late arc")
        ports[pin.name] = (direction, group, arcs)
    return corner, ports, kinds


# worst arc of each group and clock
def group_rows(path, ports):
    rows = []
    for direction, groups, checks in (("input", INPUT_GROUPS, ("setup", "hold")),
                                      ("output", OUTPUT_GROUPS, ("late", "early"))):
        for group, patterns in groups:
            members = {name: arcs for name, (port_direction, port_group, arcs) in ports.items()
                       if port_direction == direction and port_group == group}
            clocks = sorted({related for arcs in members.values() for related, check in arcs})
            if not clocks:
                raise ViewError(f"{path}: {direction} group {group} has no arc"
                                + ("" if members else " (no port)"))
            untimed = sorted(name for name, arcs in members.items() if not arcs)
            for clock in clocks:
                timed = {name: arcs for name, arcs in members.items() if (clock, checks[0]) in arcs}
                worst = []
                for check in checks:
                    pick = min if check == "early" else max
                    name = pick(sorted(timed), key=lambda port: timed[port][(clock, check)])
                    worst.append((timed[name][(clock, check)], name))
                rows.append((direction, group, clock, len(timed), worst, untimed if clock == clocks[0] else []))
    return rows


def table_text(path, corner, rows, kinds, point):
    lines = [f"{corner}: {path}",
             f"  {kinds['table']} tables read at {point['data_slew']:g} ps data slew, "
             f"{point['clock_slew']:g} ps clock slew and {point['load']:g} fF load, "
             f"{kinds['scalar']} scalar tables read as they stand"]
    headings = {"input": ("Setup", "Hold"), "output": ("Latest", "Earliest")}
    for direction in ("input", "output"):
        first, second = headings[direction]
        lines.append("")
        lines.append(f"  {direction.capitalize() + 's':<10}  {'Clock':<8}  {'Ports':>5}  "
                     f"{first + ' (ps)':>12}  {'at':<18}  {second + ' (ps)':>14}  {'at':<18}")
        for row_direction, group, clock, count, worst, untimed in rows:
            if row_direction != direction:
                continue
            (first_value, first_port), (second_value, second_port) = worst
            lines.append(f"  {group:<10}  {clock:<8}  {count:>5}  {first_value:>12.1f}  {first_port:<18}  "
                         f"{second_value:>14.1f}  {second_port:<18}")
            if untimed:
                lines.append(f"  {'':<10}  no arc: {', '.join(untimed)}")
    return "\n".join(line.rstrip() for line in lines)


# Every arc, port by port, that differs from the same corner's view of
# another release by more than the given ps, or that only one of the two has.
def moved_text(views, against, point, threshold):
    lines = [f"Arcs that moved by more than {threshold:g} ps from the views {', '.join(against)}"]
    for path in against:
        corner, old_ports, kinds = view_arcs(path, point)
        if corner not in views:
            raise ViewError(f"{path}: corner {corner} has no view to compare with")
        new_path, new_ports = views[corner]
        old_arcs = {(port, related, check): value for port, (direction, group, arcs) in old_ports.items()
                    for (related, check), value in arcs.items()}
        new_arcs = {(port, related, check): value for port, (direction, group, arcs) in new_ports.items()
                    for (related, check), value in arcs.items()}
        moved = []
        for key in sorted(set(old_arcs) | set(new_arcs)):
            old = old_arcs.get(key)
            new = new_arcs.get(key)
            if old is None or new is None or abs(new - old) > threshold:
                moved.append((key, old, new))
        lines.append("")
        lines.append(f"{corner}: {len(moved)} of {len(new_arcs)} arcs moved ({len(old_arcs)} arcs before)")
        changes = [(abs(new - old), new - old, key) for key, old, new in moved if old is not None and new is not None]
        if changes:
            size, change, (port, related, check) = max(changes)
            lines.append(f"  largest move {change:+.1f} ps, {check} arc of {port} from {related}; "
                         f"{sum(1 for change in changes if change[1] > 0)} arcs later, "
                         f"{sum(1 for change in changes if change[1] < 0)} earlier")
        if moved:
            lines.append(f"  {'Port':<22}  {'Clock':<8}  {'Arc':<6}  {'Before (ps)':>12}  {'After (ps)':>11}  {'Moved':>8}")
        for (port, related, check), old, new in moved:
            before = f"{old:.1f}" if old is not None else "none"
            after = f"{new:.1f}" if new is not None else "none"
            change = f"{new - old:+.1f}" if old is not None and new is not None else ""
            lines.append(f"  {port:<22}  {related:<8}  {check:<6}  {before:>12}  {after:>11}  {change:>8}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Worst setup, hold and clock-to-output arcs by port group")
    parser.add_argument("views", nargs="+", help="Liberty views of sce_array, one a corner")
    parser.add_argument("--output", help="also write the tables to this file")
    parser.add_argument("--data-slew", type=float, default=20.0, help="ps (default 20)")
    parser.add_argument("--clock-slew", type=float, default=20.0, help="ps (default 20)")
    parser.add_argument("--load", type=float, default=11.52, help="fF (default 11.52)")
    parser.add_argument("--against", nargs="+", metavar="VIEW",
                        help="views of another release, one a corner: list every arc that moved from them")
    parser.add_argument("--moved", type=float, default=1.0, help="ps that an arc must move to be listed (default 1)")
    arguments = parser.parse_args()
    point = {"data_slew": arguments.data_slew, "clock_slew": arguments.clock_slew, "load": arguments.load}

    texts = []
    try:
        views = {}
        for path in arguments.views:
            corner, ports, kinds = view_arcs(path, point)
            views[corner] = (path, ports)
            texts.append(table_text(path, corner, group_rows(path, ports), kinds, point))
        if arguments.against:
            texts.append(moved_text(views, arguments.against, point, arguments.moved))
    except ViewError as error:
        print(f"port_arcs.py: {error}", file=sys.stderr)
        return 1

    # Setup and hold count back from the clock edge at the pin, and the
    # clock-to-output arcs forward from it, so the array's insertion is in
    # every figure.
    text = ("Port arcs of sce_array, worst by port group, in ps from the clock edge at the array's pin\n"
            "Written by flow/scripts/port_arcs.py\n\n" + "\n\n".join(texts) + "\n")
    print(text, end="")
    if arguments.output:
        with open(arguments.output, "w") as stream:
            stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
