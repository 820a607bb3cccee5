# LEF abstract's pins against the PINS section of the DEF it was written from
import collections
import re
import sys

lef_path, def_path = sys.argv[1:3]
failures = []


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def edges(rects, width, height):
    found = set()
    for x1, y1, x2, y2 in rects:
        if x1 == 0:
            found.add("W")
        if x2 == width:
            found.add("E")
        if y1 == 0:
            found.add("S")
        if y2 == height:
            found.add("N")
    return "".join(sorted(found)) or "none"


# DEF outline and pins
# Each pin's shapes are given about its placement point. Only the
# orientation N is handled, the one that pin placement writes.
units = None
die = None
def_pins = {}
with open(def_path) as stream:
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(number) for number in re.findall(r"-?\d+", line)]
            if len(numbers) != 4:
                fail(f"{def_path}: outline is not a rectangle: {line.strip()}")
            die = numbers
        elif line.startswith("PINS "):
            declared = int(line.split()[1])
            break
    else:
        fail(f"{def_path}: no PINS section")
    text = []
    for line in stream:
        if line.startswith("END PINS"):
            break
        text.append(line)
    else:
        fail(f"{def_path}: PINS section does not end")
if units is None or die is None:
    fail(f"{def_path}: no UNITS or DIEAREA ahead of PINS")
left, bottom, right, top = die
width, height = right - left, top - bottom

for entry in " ".join(text).split(";"):
    tokens = entry.split()
    if not tokens:
        continue
    if tokens[0] != "-":
        fail(f"{def_path}: pin entry does not start with '-': {entry.strip()[:80]}")
    name = tokens[1]
    direction = None
    shapes = []
    rects = collections.defaultdict(list)
    position = 2
    while position < len(tokens):
        token = tokens[position]
        if token == "DIRECTION":
            direction = tokens[position + 1]
        elif token == "LAYER":
            shape = tokens[position + 2:position + 10]
            if len(shape) != 8 or (shape[0], shape[3], shape[4], shape[7]) != ("(", ")", "(", ")"):
                fail(f"{def_path}: pin {name}: layer shape not read: {' '.join(tokens[position:position + 10])}")
            shapes.append((tokens[position + 1], [int(value) for value in shape[1:3] + shape[5:7]]))
            position += 10
            continue
        elif token in ("POLYGON", "VIA", "GROUNDSENSITIVITY", "SUPPLYSENSITIVITY"):
            fail(f"{def_path}: pin {name}: {token} is not handled")
        elif token in ("FIXED", "PLACED", "COVER"):
            x, y, orientation = int(tokens[position + 2]), int(tokens[position + 3]), tokens[position + 5]
            if orientation != "N":
                fail(f"{def_path}: pin {name}: orientation {orientation} is not handled")
            for layer, (x1, y1, x2, y2) in shapes:
                rects[layer].append((x + x1 - left, y + y1 - bottom, x + x2 - left, y + y2 - bottom))
            shapes = []
            position += 6
            continue
        position += 1
    if shapes or not rects:
        fail(f"{def_path}: pin {name} has shapes without a placement, or none")
    def_pins[name] = (direction, rects)
if len(def_pins) != declared:
    fail(f"{def_path}: PINS declares {declared} pins, {len(def_pins)} read")

# LEF macro and pins
# LEF coordinates are microns from the macro's origin, which is the DEF
# outline's lower left corner.
lef_pins = {}
macro = None
size = None
pin = None
layer = None
in_port = False
with open(lef_path) as stream:
    for number, line in enumerate(stream, 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        where = f"{lef_path} line {number}"
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                fail(f"{where}: a second macro {words[1]}")
            macro = words[1]
        elif keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
            fail(f"{where}: origin {words[1]} {words[2]} is not handled")
        elif keyword == "PIN" and pin is None:
            pin = words[1]
            lef_pins[pin] = [None, collections.defaultdict(list)]
        elif pin is not None and keyword == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin is not None and keyword == "DIRECTION":
            lef_pins[pin][0] = words[1]
        elif pin is not None and keyword == "PORT":
            in_port = True
        elif pin is not None and in_port and keyword == "END":
            in_port = False
            layer = None
        elif pin is not None and in_port and keyword == "LAYER":
            layer = words[1]
        elif pin is not None and in_port and keyword == "RECT":
            values = words[1:5] if words[1] != "MASK" else words[3:7]
            if layer is None or len(values) != 4:
                fail(f"{where}: rectangle not read: {line.strip()}")
            lef_pins[pin][1][layer].append(tuple(round(float(value) * units) for value in values))
        elif pin is not None and in_port and keyword in ("POLYGON", "VIA", "PATH"):
            fail(f"{where}: {keyword} in pin {pin} is not handled")
if macro is None or size is None or not lef_pins:
    fail(f"{lef_path}: no macro, size or pins")
lef_size = (round(size[0] * units), round(size[1] * units))
if lef_size != (width, height):
    failures.append(f"size {size[0]} by {size[1]} um, DEF outline {width / units} by {height / units} um")

# comparison
for name in sorted(set(def_pins) - set(lef_pins)):
    failures.append(f"{name}: in the DEF, not in the LEF")
for name in sorted(set(lef_pins) - set(def_pins)):
    failures.append(f"{name}: in the LEF, not in the DEF")
summary = collections.Counter()
for name in sorted(set(def_pins) & set(lef_pins)):
    def_direction, def_rects = def_pins[name]
    lef_direction, lef_rects = lef_pins[name]
    def_edge = edges([rect for rects in def_rects.values() for rect in rects], width, height)
    lef_edge = edges([rect for rects in lef_rects.values() for rect in rects], width, height)
    if lef_direction != def_direction:
        failures.append(f"{name}: direction {lef_direction} in the LEF, {def_direction} in the DEF")
    if sorted(lef_rects) != sorted(def_rects):
        lef_layers, def_layers = " ".join(sorted(lef_rects)), " ".join(sorted(def_rects))
        failures.append(f"{name}: layers {lef_layers} in the LEF, {def_layers} in the DEF")
    elif lef_edge != def_edge:
        failures.append(f"{name}: edge {lef_edge} in the LEF, {def_edge} in the DEF")
    elif any(sorted(lef_rects[layer]) != sorted(def_rects[layer]) for layer in def_rects):
        failures.append(f"{name}: shapes differ on the same layer and edge")
    summary[(def_edge, " ".join(sorted(def_rects)))] += 1

print(f"{macro}: {len(lef_pins)} pins in {lef_path}, {len(def_pins)} in {def_path}")
for (edge, layers), count in sorted(summary.items()):
    print(f"  edge {edge:4} layer {layers:6} {count} pins")
for failure in failures[:20]:
    print(f"  {failure}")
if len(failures) > 20:
    print(f"  and {len(failures) - 20} more")
if failures:
    fail(f"{macro}: {len(failures)} differences between the LEF's pins and the DEF's")
print(f"PASS {macro}: every pin has the same name, direction, layer, edge and shapes in both")
