# Cells of the tile by unit, and a picture of its layout coloured by unit
import os
import re
import sys
from collections import Counter, defaultdict

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
lef_folder = os.path.join(flow_home, "platforms", "asap7", "lef")
netlist_file = os.environ["NETLIST"]
png_file = os.environ.get("PNG", "")
width = int(os.environ.get("WIDTH", "900"))


def fail(message):
    print(f"tile_units: {message}")
    sys.exit(1)


# cell views
cell_size = {}
output_pins = defaultdict(set)
clock_pins = defaultdict(set)
for name in sorted(os.listdir(lef_folder)):
    if not name.startswith("asap7sc7p5t_28_"):
        continue
    macro = pin = None
    with open(os.path.join(lef_folder, name)) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif words[0] == "SIZE" and macro:
                cell_size[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                output_pins[macro].add(pin)
            elif words[0] == "USE" and pin and words[1] == "CLOCK":
                clock_pins[macro].add(pin)
if not cell_size:
    fail(f"no cell LEF in {lef_folder}")

# netlist
# cells[name] = [master, {pin: net}]
cells = {}
port_direction = {}
port_net = {}
place = {}
die = []


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die.extend(int(value) / scale for value in area.groups())

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            fail(f"no {name} section in {path}")
        return match.group(1).split(";")

    for statement in section("COMPONENTS"):
        words = statement.split()
        if len(words) < 3:
            continue
        name = words[1].replace("\\", "")
        master = words[2]
        if master not in cell_size:
            fail(f"no LEF view of {master}")
        cells[name] = [master, {}]
        for status in ("PLACED", "FIXED"):
            if status in words:
                at = words.index(status)
                x = int(words[at + 2]) / scale
                y = int(words[at + 3]) / scale
                size = cell_size[master]
                if words[at + 5] in ("E", "W", "FE", "FW"):
                    size = (size[1], size[0])
                place[name] = (x, y, x + size[0], y + size[1])
    for statement in section("PINS"):
        words = statement.split()
        if len(words) > 1 and "DIRECTION" in words:
            port_direction[words[1].replace("\\", "")] = words[words.index("DIRECTION") + 1].lower()
    for statement in section("NETS"):
        head = re.split(r"\s\+\s", statement)[0]
        words = head.split()
        if len(words) < 2:
            continue
        net = words[1].replace("\\", "")
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            instance = instance.replace("\\", "")
            if instance == "PIN":
                port_net[pin.replace("\\", "")] = net
            elif instance in cells:
                cells[instance][1][pin] = net
            else:
                fail(f"net {net} names an unknown instance {instance}")


def read_verilog(path):
    # Yosys netlist with kept modules, flattened here. A module's cells take
    # the instance name and a "/" in front, as the placed database names them.
    with open(path) as handle:
        text = re.sub(r"\(\*.*?\*\)", "", handle.read())
    modules = {}
    for match in re.finditer(r"^module\s+(\\\S+|\w+)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M):
        body = match.group(2)
        widths = {}
        directions = {}
        for kind, msb, lsb, wire in re.findall(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", body, re.M):
            wire = wire.lstrip("\\")
            if msb:
                widths[wire] = (int(msb), int(lsb))
            if kind != "wire":
                directions[wire] = kind
        instances = []
        for statement in re.finditer(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
            if statement.group(1) in ("input", "output", "inout", "wire", "assign"):
                continue
            connections = dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", statement.group(3)))
            instances.append((statement.group(1).lstrip("\\"), statement.group(2).lstrip("\\"), connections))
        modules[match.group(1).lstrip("\\")] = (widths, directions, instances)
    used = {master for _, _, instances in modules.values() for master, _, _ in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        fail(f"expected one top module in {path}, found {tops}")

    def bits(expression, widths):
        result = []
        for token in re.findall(r"\\\S+|\d+'[hbd][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*(?:\[\d+(?::\d+)?\])?", expression):
            if token[0].isdigit():
                result += ["<constant>"] * int(token.split("'")[0])
                continue
            token = token.lstrip("\\")
            part = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", token)
            if part:
                base, msb, lsb = part.group(1), int(part.group(2)), int(part.group(3))
            elif token in widths:
                base, (msb, lsb) = token, widths[token]
            else:
                result.append(token)
                continue
            step = -1 if msb >= lsb else 1
            result += [f"{base}[{i}]" for i in range(msb, lsb + step, step)]
        return result

    def flatten(module, prefix, outside):
        widths, _, instances = modules[module]
        for master, name, connections in instances:
            if master in modules:
                mapping = {}
                for pin, expression in connections.items():
                    inner = bits(pin, modules[master][0])
                    outer = [outside.get(bit, prefix + bit) for bit in bits(expression, widths)]
                    if len(inner) != len(outer):
                        fail(f"port {pin} of {prefix}{name} has {len(outer)} bits for {len(inner)}")
                    mapping.update(zip(inner, outer))
                flatten(master, f"{prefix}{name}/", mapping)
                continue
            if master not in cell_size:
                fail(f"no LEF view of {master}")
            pins = {}
            for pin, expression in connections.items():
                wires = [outside.get(bit, prefix + bit) for bit in bits(expression, widths)]
                if len(wires) == 1 and not wires[0].endswith("<constant>"):
                    pins[pin] = wires[0]
            cells[prefix + name] = [master, pins]

    widths, directions, _ = modules[tops[0]]
    for port, direction in directions.items():
        for bit in bits(port, widths):
            port_direction[bit] = direction
            port_net[bit] = bit
    flatten(tops[0], "", {})


if netlist_file.endswith(".def"):
    read_def(netlist_file)
else:
    read_verilog(netlist_file)
if not cells:
    fail(f"no cells in {netlist_file}")

# connectivity
# Clock pins are left out of the cones, since the clock reaches every register.
drivers = {}
loads = defaultdict(list)
clock_loads = defaultdict(list)
for name, (master, pins) in cells.items():
    for pin, net in pins.items():
        if pin in output_pins[master]:
            drivers[net] = name
        elif pin in clock_pins[master]:
            clock_loads[net].append(name)
        else:
            loads[net].append((name, pin))
port_inputs = defaultdict(list)
port_outputs = defaultdict(list)
for port, direction in port_direction.items():
    base = re.sub(r"\[\d+\]$", "", port)
    if port in port_net:
        (port_inputs if direction == "input" else port_outputs)[port_net[port]].append(base)

# registers
# Synthesis keeps the clusters, the crossbar, the key generator and the tables
# as modules, so their cells carry the module's name. The S-boxes, the decode,
# the mailbox and the result register are flattened into the tile, where only
# registers keep their names.
rf_entries = sum(1 for name in cells if re.match(r"read_a\[\d+\]\$", name)) // 4
if rf_entries == 0:
    fail("no read_a registers, so the register file size is unknown")

kept_modules = {"u_exchange": "crossbar", "u_keygen": "key generator", "u_tables": "maps and patterns"}
top_registers = [
    (r"sbox\[\d+\]\.u_sbox\.load_", "decode"),
    (r"sbox\[(\d+)\]\.u_sbox\.", "S-boxes"),
    (r"read_([abc])\[(\d+)\]", "read"),
    (r"(instr_out|u_decode|reset_n|aria_rotation|bypass_|inverse|key_c|key_source|pattern_select|rcon|rotate|take_)", "decode"),
    (r"(block_out|mailbox_data|broadcast|u_mailbox)", "mailbox"),
    (r"(result_out|u_result)", "result chain"),
]
port_units = {"instr_in": "decode", "instr_out": "decode", "tile_col": "decode", "rst_n": "decode",
              "block_in": "mailbox", "block_out": "mailbox", "tile_row": "mailbox",
              "result_in": "result chain", "result_out": "result chain",
              "scan_in": "scan", "scan_en": "scan", "scan_out": "scan", "clk": "clock tree"}


def scope_of(name):
    head = name.split("/")[0] if "/" in name else ""
    match = re.fullmatch(r"cluster\[(\d)\]\.u_cluster", head)
    if match:
        return f"cluster {match.group(1)}"
    return head if head in kept_modules else "top"


label = {}
for name, (master, pins) in cells.items():
    scope = scope_of(name)
    leaf = name.split("/", 1)[1] if scope != "top" else name
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        label[name] = ("physical",)
    elif master.startswith("TIE"):
        label[name] = ("ties",)
    elif name.startswith(("clkbuf", "clkload")):
        label[name] = ("clock tree",)
    elif not master.startswith(("DFF", "SDF")):
        continue
    elif scope.startswith("cluster"):
        match = re.match(r"u_regfile\.entry\[(\d+)\]", leaf)
        if not match:
            fail(f"no unit for register {name}")
        label[name] = ("entry", int(scope[-1]), int(match.group(1)) // 32, int(match.group(1)) % 32)
    elif scope != "top":
        label[name] = ("module", scope)
    else:
        for pattern, kind in top_registers:
            match = re.match(pattern, leaf)
            if match and kind == "S-boxes":
                label[name] = ("sbox", int(match.group(1)))
            elif match and kind == "read":
                label[name] = ("read", int(match.group(2)) // rf_entries, match.group(1))
            elif match:
                label[name] = (kind,)
            if match:
                break
        else:
            fail(f"no unit for register {name}")

# The S-box outputs keep their names, so the gates of the second map stop
# there and do not join the crossbar that they feed.
for net, name in drivers.items():
    match = re.fullmatch(r"sbox\[(\d+)\]\.u_sbox\.(mapped|result)\[\d\]", net)
    if match and name not in label and scope_of(name) == "top":
        label[name] = ("sbox", int(match.group(1)))

# A clock gate joins the registers that it clocks, through any clock buffers.
for name, (master, pins) in cells.items():
    if not master.startswith("ICG"):
        continue
    found = Counter()
    nets = [pins.get("GCLK")]
    while nets:
        net = nets.pop()
        for other in clock_loads[net] + [other for other, _ in loads[net]]:
            if label.get(other) == ("clock tree",):
                nets += [cells[other][1][pin] for pin in output_pins[cells[other][0]] if pin in cells[other][1]]
            elif other in label:
                found[label[other]] += 1
    if not found:
        fail(f"clock gate {name} clocks no register")
    label[name] = found.most_common(1)[0][0]
gates = {name for name, (master, _) in cells.items() if master.startswith("ICG")}

# cones
# A gate without a name takes its unit from the registers, ports and module
# cells around it. Seen from the tile, every gate of a kept module stands for
# that module. Seen from a cluster, the tile's own gates are open, since the
# placer adds its buffers there.


def boundary(name, viewer):
    if name in label:
        return label[name]
    if scope_of(name) == viewer or scope_of(name) == "top":
        return None
    return ("module", scope_of(name))


def neighbours(name, viewer, forward):
    master, pins = cells[name]
    found = []
    for pin, net in pins.items():
        is_output = pin in output_pins[master]
        if pin in clock_pins[master] or is_output != forward:
            continue
        if forward:
            for other, other_pin in loads[net]:
                if other_pin in ("SI", "SE") and cells[other][0].startswith("SDF"):
                    found.append(("label", ("scan",)))
                else:
                    mark = boundary(other, viewer)
                    found.append(("label", mark) if mark else ("cell", other))
            found += [("label", ("port", port)) for port in port_outputs.get(net, ())]
        elif net in drivers:
            if label.get(drivers[net]) == ("ties",):
                continue
            mark = boundary(drivers[net], viewer)
            found.append(("label", mark) if mark else ("cell", drivers[net]))
        else:
            found += [("label", ("port", port)) for port in port_inputs.get(net, ())]
    return found


memos = defaultdict(dict)


def cone(start, viewer, forward):
    memo = memos[(viewer, forward)]
    stack = [(start, False)]
    open_cells = set()
    while stack:
        name, expanded = stack.pop()
        if name in memo or (name in open_cells and not expanded):
            continue
        steps = neighbours(name, viewer, forward)
        if not expanded:
            open_cells.add(name)
            stack.append((name, True))
            stack += [(other, False) for kind, other in steps if kind == "cell" and other not in memo]
            continue
        marks = set()
        for kind, item in steps:
            marks |= memo.get(item, frozenset()) if kind == "cell" else {item}
        memo[name] = frozenset(marks)
        open_cells.discard(name)
    return memo[start]


def unit_of_mark(mark):
    kind = mark[0]
    if kind == "entry":
        return f"cluster {mark[1]}"
    if kind == "module":
        return kept_modules.get(mark[1], mark[1])
    if kind == "read":
        return "decode"
    if kind == "sbox":
        return "S-boxes"
    if kind == "port":
        return port_units[mark[1]]
    return kind


def cluster_unit(name, j):
    viewer = f"cluster {j}"
    after = cone(name, viewer, True)
    before = cone(name, viewer, False)
    if after and after <= {("scan",)}:
        return "scan"
    if after and all(mark[0] == "entry" and mark[1] == j for mark in after) and len({mark[2] for mark in after}) == 1:
        return f"register file {j}"
    # A read port gives one bit of one operand from the same bit of every entry.
    ports = {mark[2] for mark in before if mark[0] == "read" and mark[1] == j}
    positions = {mark[3] for mark in before if mark[0] == "entry"}
    if all(mark[:2] in (("entry", j), ("read", j)) for mark in before) and len(ports) == 1 and len(positions) <= 1:
        return f"register file {j}"
    return f"ALU {j}"


undecided = Counter()


def tile_unit(name):
    after = cone(name, "top", True)
    before = cone(name, "top", False)
    if after and after <= {("scan",)}:
        return "scan"
    # A gate of the tile fed from one kept module alone lies outside it, so it
    # joins the unit that it feeds where there is one.
    units_before = {unit_of_mark(mark) for mark in before}
    units_after = {unit_of_mark(mark) for mark in after}
    kept = {mark[0] for mark in before} <= {"module", "entry"}
    if len(units_before) == 1 and not kept:
        return units_before.pop()
    if len(units_after) == 1:
        return units_after.pop()
    if len(units_before) == 1:
        return units_before.pop()
    undecided[tuple(sorted(units_before | units_after))] += 1
    return "shared"


unit = {}
for name, (master, pins) in cells.items():
    scope = scope_of(name)
    if name in gates:
        unit[name] = "clock gates"
    elif name in label:
        mark = label[name]
        if mark[0] == "entry":
            unit[name] = f"register file {mark[1]}"
        else:
            unit[name] = unit_of_mark(mark)
    elif scope.startswith("cluster"):
        unit[name] = cluster_unit(name, int(scope[-1]))
    elif scope != "top":
        unit[name] = kept_modules[scope]
    else:
        unit[name] = tile_unit(name)
        # buffers on a cluster's read data outside its module
        unit[name] = re.sub(r"^cluster (\d)$", r"register file \1", unit[name])

# table
rows = ["register file", "ALU", "S-boxes", "maps and patterns", "crossbar", "key generator", "decode",
        "mailbox", "result chain", "clock gates", "clock tree", "scan", "ties", "shared", "physical"]
count = Counter()
flops = Counter()
area = Counter()
for name, (master, _) in cells.items():
    row = re.sub(r" \d$", "", unit[name])
    if row not in rows:
        fail(f"no row for unit {unit[name]} of {name}")
    count[row] += 1
    area[row] += cell_size[master][0] * cell_size[master][1]
    if master.startswith(("DFF", "SDF")):
        flops[row] += 1
    if unit[name][-1].isdigit():
        count[unit[name]] += 1
print(f"{netlist_file}: {len(cells)} cells, {rf_entries} register entries")
print(f"{'unit':20} {'cells':>7} {'flops':>6} {'area um2':>9}")
for row in rows:
    if count[row]:
        print(f"{row:20} {count[row]:7d} {flops[row]:6d} {area[row]:9.1f}")
print(f"{'total':20} {sum(count[row] for row in rows):7d} {sum(flops.values()):6d} {sum(area.values()):9.1f}")
for j in range(4):
    print(f"cluster {j}: register file {count[f'register file {j}']}, ALU {count[f'ALU {j}']}")
for units, number in undecided.most_common():
    print(f"shared between {', '.join(units)}: {number}")

# picture
if not png_file:
    sys.exit(0)
if not place:
    fail("a picture needs a placed DEF")
import pya

groups = [("cluster 0", 0x1f5fbf), ("cluster 1", 0x2ca02c), ("cluster 2", 0xff7f0e), ("cluster 3", 0x9467bd),
          ("S-boxes", 0xd62728), ("maps and patterns", 0xe377c2), ("crossbar", 0x17becf),
          ("key generator", 0xbcbd22), ("decode and chains", 0x8c564b), ("others", 0x808080)]


def group_of(name):
    name_unit = unit_of_mark(label[name]) if name in gates else unit[name]
    match = re.fullmatch(r"(register file|ALU|cluster) (\d)", name_unit)
    if match:
        return f"cluster {match.group(2)}"
    if name_unit in ("decode", "mailbox", "result chain"):
        return "decode and chains"
    if name_unit in dict(groups):
        return name_unit
    return "others"


layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("sce_tile_units")
layers = {group: layout.layer(index + 1, 0) for index, (group, _) in enumerate(groups)}
frame = layout.layer(100, 0)
text_layer = layout.layer(101, 0)
for name, box in place.items():
    if unit[name] != "physical":
        top.shapes(layers[group_of(name)]).insert(pya.DBox(*box))
top.shapes(frame).insert(pya.DPath([pya.DPoint(die[0], die[1]), pya.DPoint(die[2], die[1]), pya.DPoint(die[2], die[3]),
                                    pya.DPoint(die[0], die[3]), pya.DPoint(die[0], die[1])], 0.3))

# legend east of the die
step = (die[3] - die[1]) / (len(groups) + 1)
for index, (group, _) in enumerate(groups):
    y = die[3] - (index + 1) * step
    top.shapes(layers[group]).insert(pya.DBox(die[2] + 4, y - 1.5, die[2] + 7, y + 1.5))
    text = pya.DText(group, pya.DTrans(die[2] + 9, y))
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for group, colour in groups:
    props = pya.LayerPropertiesNode()
    props.source_layer = layout.get_info(layers[group]).layer
    props.source_datatype = 0
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)
for layer, colour in ((frame, 0x404040), (text_layer, 0x000000)):
    props = pya.LayerPropertiesNode()
    props.source_layer = layout.get_info(layer).layer
    props.source_datatype = 0
    props.fill_color = colour
    props.frame_color = colour
    props.text_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "2.5")
view.set_config("text-font", "0")

box = pya.DBox(die[0] - 1, die[1] - 1, die[2] + 44, die[3] + 1)
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(png_file, width, height)
print(f"wrote {png_file} ({width} x {height})")
