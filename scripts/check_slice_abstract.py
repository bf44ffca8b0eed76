# Usage: python3 scripts/check_slice_abstract.py FINAL.def ABSTRACT.lef LIBRARY.lef.. [--band UM]
import argparse
import re
import sys

SUPPLY = {"POWER", "GROUND"}
ORIENTS = {"N", "S", "FN", "FS"}

failures = []


def fail(kind, message):
    failures.append(kind)
    print(f"check_slice_abstract: FAIL {kind} {message}")


class Unreadable(Exception):
    pass


# GEOMETRY
def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def clip(box, window):
    x0, y0 = max(box[0], window[0]), max(box[1], window[1])
    x1, y1 = min(box[2], window[2]), min(box[3], window[3])
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


def minus(box, cover):
    if not overlaps(box, cover):
        return [box]
    x0, y0, x1, y1 = box
    pieces = []
    if cover[1] > y0:
        pieces.append((x0, y0, x1, cover[1]))
    if cover[3] < y1:
        pieces.append((x0, cover[3], x1, y1))
    low, high = max(y0, cover[1]), min(y1, cover[3])
    if cover[0] > x0:
        pieces.append((x0, low, cover[0], high))
    if cover[2] < x1:
        pieces.append((cover[2], low, x1, high))
    return pieces


def uncovered(box, covers):
    pieces = [box]
    for cover in covers:
        pieces = [piece for part in pieces for piece in minus(part, cover)]
        if not pieces:
            break
    return pieces


class Grid:
    """Boxes by layer, bucketed along x so that a look-up reads a few buckets."""

    def __init__(self, step):
        self.step = step
        self.buckets = {}

    def add(self, layer, box):
        for column in range(box[0] // self.step, (box[2] - 1) // self.step + 1):
            self.buckets.setdefault((layer, column), []).append(box)

    def near(self, layer, box):
        found = set()
        for column in range(box[0] // self.step, (box[2] - 1) // self.step + 1):
            found.update(other for other in self.buckets.get((layer, column), []) if overlaps(box, other))
        return found


# LEF
def lef_lines(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'"[^"]*"', lambda quoted: '""' + "\n" * quoted.group().count("\n"), text)
    for number, line in enumerate(text.split("\n"), 1):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if words:
            yield number, words


def lef_box(words, scale, path, number):
    try:
        values = [round(float(word) * scale) for word in words[1:5]]
    except ValueError:
        raise Unreadable(f"{path}:{number}: RECT without four numbers")
    if len(values) != 4 or words[5:6] != [";"]:
        raise Unreadable(f"{path}:{number}: RECT that is not read here")
    x0, x1 = sorted(values[0::2])
    y0, y1 = sorted(values[1::2])
    return (x0, y0, x1, y1)


def read_lef(path, library, scale):
    """Adds the layers, vias and macros of one LEF to library, in DEF units."""
    layers, vias, macros = library["layers"], library["vias"], library["macros"]
    stack = []
    layer = None
    macro = pin = None
    shapes = None
    for number, words in lef_lines(path):
        key = words[0]
        where = stack[-1] if stack else None
        if key == "END":
            if words[1:2] == ["LIBRARY"] and not stack:
                break
            if not stack:
                raise Unreadable(f"{path}:{number}: END outside a section")
            if len(words) == 1 and where[0] in ("PORT", "OBS"):
                stack.pop()
                shapes = None
            elif len(words) > 1 and words[1] == where[1]:
                stack.pop()
                if where[0] == "PIN":
                    pin = None
                elif where[0] == "MACRO":
                    macro = None
            else:
                raise Unreadable(f"{path}:{number}: END {' '.join(words[1:])} closes {where[0]} {where[1]}")
            continue
        if where is None:
            if key in ("LAYER", "VIA", "VIARULE", "MACRO", "SITE", "UNITS", "PROPERTYDEFINITIONS", "SPACING", "NONDEFAULTRULE"):
                name = words[1] if len(words) > 1 and key not in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") else key
                stack.append((key, name))
                if key == "LAYER":
                    layers.setdefault(name, {"type": None, "width": None})
                elif key == "VIA":
                    vias[name] = []
                    shapes = vias[name]
                elif key == "MACRO":
                    macro = macros[name] = {"size": None, "origin": (0, 0), "pins": {}, "obs": []}
            continue
        kind = where[0]
        if kind == "LAYER" and len(stack) == 1:
            if key == "TYPE":
                layers[where[1]]["type"] = words[1]
            elif key == "WIDTH":
                layers[where[1]]["width"] = round(float(words[1]) * scale)
        elif kind == "VIA" and len(stack) == 1:
            if key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                shapes.append((layer, lef_box(words, scale, path, number)))
            elif key == "POLYGON":
                raise Unreadable(f"{path}:{number}: POLYGON in via {where[1]} is not read here")
        elif kind == "MACRO":
            if key == "SIZE":
                macro["size"] = (round(float(words[1]) * scale), round(float(words[3]) * scale))
            elif key == "ORIGIN":
                macro["origin"] = (round(float(words[1]) * scale), round(float(words[2]) * scale))
            elif key == "PIN":
                pin = macro["pins"][words[1]] = {"use": "SIGNAL", "shapes": []}
                stack.append(("PIN", words[1]))
            elif key == "OBS":
                stack.append(("OBS", None))
                shapes = macro["obs"]
        elif kind == "PIN":
            if key == "USE":
                pin["use"] = words[1]
            elif key == "PORT":
                stack.append(("PORT", None))
                shapes = pin["shapes"]
        elif kind in ("PORT", "OBS"):
            if key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                shapes.append((layer, lef_box(words, scale, path, number)))
            elif key == "VIA":
                x, y = round(float(words[1]) * scale), round(float(words[2]) * scale)
                if words[3] not in vias:
                    raise Unreadable(f"{path}:{number}: via {words[3]} is not defined")
                shapes.extend((name, (x + b[0], y + b[1], x + b[2], y + b[3])) for name, b in vias[words[3]])
            elif key in ("POLYGON", "PATH"):
                raise Unreadable(f"{path}:{number}: {key} is not read here")
    if stack:
        raise Unreadable(f"{path}: {stack[-1][0]} {stack[-1][1]} is not closed")


# DEF
def def_statements(path, section):
    """Statements of one DEF section, each as a list of words, from '-' to ';'."""
    inside = False
    words = []
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if not parts:
                continue
            if not inside:
                if parts[0] == section:
                    inside = True
                continue
            if parts[0] == "END" and parts[1:2] == [section]:
                return
            words.extend(parts)
            if parts[-1] == ";":
                yield words
                words = []
    if not inside:
        raise Unreadable(f"{path} has no {section} section")
    raise Unreadable(f"{path}: {section} is not closed")


def def_header(path):
    header = {"units": None, "die": None}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                header["units"] = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise Unreadable(f"{path}: DIEAREA is not a rectangle")
                header["die"] = tuple(numbers)
            elif words[:1] == ["COMPONENTS"]:
                break
    if header["units"] is None or header["die"] is None:
        raise Unreadable(f"{path} has no UNITS or DIEAREA")
    return header


def def_vias(path, vias, layers):
    for words in def_statements(path, "VIAS"):
        name = words[1]
        fields = {}
        rects = []
        index = 2
        while index < len(words) and words[index] != ";":
            if words[index] != "+":
                raise Unreadable(f"{path}: via {name}: {words[index]} is not read here")
            key = words[index + 1]
            if key == "RECT":
                layer = words[index + 2]
                numbers = [int(word) for word in words[index + 3:index + 11] if word not in "()"]
                x0, x1 = sorted(numbers[0::2])
                y0, y1 = sorted(numbers[1::2])
                rects.append((layer, (x0, y0, x1, y1)))
                index += 11
            else:
                end = index + 2
                while end < len(words) and words[end] not in ("+", ";"):
                    end += 1
                fields[key] = words[index + 2:end]
                index = end
        if "VIARULE" in fields:
            rects = rule_via(name, fields, path)
        for layer, _ in rects:
            if layer not in layers:
                raise Unreadable(f"{path}: via {name} names an unknown layer {layer}")
        vias[name] = rects


def rule_via(name, fields, path):
    try:
        cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
        bottom, cut, top = fields["LAYERS"]
        space_x, space_y = (int(value) for value in fields["CUTSPACING"])
        enclosure = [int(value) for value in fields["ENCLOSURE"]]
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
        offset = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
    except (KeyError, ValueError):
        raise Unreadable(f"{path}: via {name} has a rule that is not read here")
    if "PATTERN" in fields:
        raise Unreadable(f"{path}: via {name} has a cut pattern, which is not read here")
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left, low = origin_x - width // 2, origin_y - height // 2
    rects = []
    for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
            (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
        rects.append((layer, (left - enclose_x + shift_x, low - enclose_y + shift_y,
                              left + width + enclose_x + shift_x, low + height + enclose_y + shift_y)))
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = low + row * (cut_y + space_y)
            rects.append((cut, (x, y, x + cut_x, y + cut_y)))
    return rects


def def_ndr_widths(path):
    widths = {}
    try:
        for words in def_statements(path, "NONDEFAULTRULES"):
            rule = widths[words[1]] = {}
            for index, word in enumerate(words):
                if word == "LAYER" and words[index + 2] == "WIDTH":
                    rule[words[index + 1]] = int(words[index + 3])
    except Unreadable as error:
        if "has no NONDEFAULTRULES" not in str(error):
            raise
    return widths


def place(box, origin, orient, size):
    """A box of a master, in the layout, for a cell at origin in orient."""
    width, height = size
    x0, y0, x1, y1 = box
    if orient == "S":
        x0, x1, y0, y1 = width - x1, width - x0, height - y1, height - y0
    elif orient == "FN":
        x0, x1 = width - x1, width - x0
    elif orient == "FS":
        y0, y1 = height - y1, height - y0
    return (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)


def route_shapes(words, net, vias, layers, ndr, special, path):
    """Shapes of the ROUTED, FIXED, COVER and NOSHIELD paths of one net statement."""
    shapes = []
    index = 0
    count = len(words)
    while index < count:
        word = words[index]
        starts = (word == "+" and index + 1 < count and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"))
        if not (starts or word == "NEW"):
            index += 1
            continue
        index += 2 if starts else 1
        layer = words[index]
        index += 1
        if layer not in layers:
            raise Unreadable(f"{path}: net {net} routes on an unknown layer {layer}")
        width = layers[layer]["width"]
        if special:
            width = int(words[index])
            index += 1
        elif ndr and layer in ndr:
            width = ndr[layer]
        points = []
        while index < count and words[index] not in ("NEW", ";") and not (
                words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "USE",
                                                            "NONDEFAULTRULE", "SOURCE", "WEIGHT", "SHIELDNET")):
            word = words[index]
            if word == "TAPER":
                width = layers[layer]["width"]
                index += 1
            elif word == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            elif word == "MASK":
                index += 2
            elif word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else (0 if special else width // 2)
                if points:
                    shapes.append((layer, segment(points[-1], (x, y, extension), width)))
                points.append((x, y, extension))
                index = close + 1
            elif word == "RECT":
                numbers = [int(value) for value in words[index + 2:index + 6]]
                x, y = points[-1][0], points[-1][1]
                shapes.append((layer, (x + numbers[0], y + numbers[1], x + numbers[2], y + numbers[3])))
                index += 7
            elif word == "VIRTUAL":
                raise Unreadable(f"{path}: net {net} has a virtual point, which is not read here")
            elif word in vias:
                x, y = points[-1][0], points[-1][1]
                shapes.extend((name, (x + b[0], y + b[1], x + b[2], y + b[3])) for name, b in vias[word])
                if index + 1 < count and words[index + 1] in ORIENTS | {"W", "E", "FW", "FE", "DO"}:
                    raise Unreadable(f"{path}: net {net} has a via with {words[index + 1]}, which is not read here")
                index += 1
            else:
                raise Unreadable(f"{path}: net {net}: {word} is not read here")
    return shapes


def segment(start, end, width):
    (x0, y0, e0), (x1, y1, e1) = start, end
    half = width // 2
    if y0 == y1:
        (xa, ea), (xb, eb) = sorted([(x0, e0), (x1, e1)])
        return (xa - ea, y0 - half, xb + eb, y0 + half)
    if x0 == x1:
        (ya, ea), (yb, eb) = sorted([(y0, e0), (y1, e1)])
        return (x0 - half, ya - ea, x0 + half, yb + eb)
    raise ValueError(f"a diagonal wire from ({x0}, {y0}) to ({x1}, {y1})")


def def_pins(path):
    pins = {}
    for words in def_statements(path, "PINS"):
        text = " ".join(words)
        name = words[1]
        net = re.search(r"\+ NET (\S+)", text).group(1)
        use = re.search(r"\+ USE (\S+)", text)
        boxes = []
        for port in text.split("+ PORT")[1:] or [text]:
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not layer or not placed:
                if "+ LAYER" in port or "+ POLYGON" in port or "+ VIA" in port:
                    raise Unreadable(f"{path}: pin {name} has a shape that is not read here")
                continue
            if placed.group(3) != "N":
                raise Unreadable(f"{path}: pin {name} is placed {placed.group(3)}, which is not read here")
            x, y = int(placed.group(1)), int(placed.group(2))
            box = tuple(int(layer.group(i)) for i in range(2, 6))
            boxes.append((layer.group(1), (x + box[0], y + box[1], x + box[2], y + box[3])))
        pins[name] = {"net": net, "use": use.group(1) if use else "SIGNAL", "shapes": boxes}
    return pins


def def_shapes(path, library, bands, pins):
    """The DEF's routing and cut shapes that fall in the bands, its pins included."""
    layers, vias, macros = library["layers"], library["vias"], library["macros"]
    kept = {name for name, layer in layers.items() if layer["type"] in ("ROUTING", "CUT")}
    shapes = []

    def keep(layer, net, box, source):
        if layer not in kept:
            return
        for band in bands:
            piece = clip(box, band)
            if piece:
                shapes.append((layer, net, piece, source))

    for name, pin in pins.items():
        for layer, box in pin["shapes"]:
            keep(layer, pin["net"], box, f"pin {name}")

    ndr_widths = def_ndr_widths(path)
    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        for words in def_statements(path, section):
            net = words[1]
            rule = re.search(r"\+ NONDEFAULTRULE (\S+)", " ".join(words))
            ndr = ndr_widths.get(rule.group(1)) if rule else None
            if rule and ndr is None:
                raise Unreadable(f"{path}: net {net} names an unknown rule {rule.group(1)}")
            for layer, box in route_shapes(words, net, vias, layers, ndr, special, path):
                keep(layer, net, box, f"{section.lower()[:-1]} {net}")

    for words in def_statements(path, "COMPONENTS"):
        name, master = words[1], words[2]
        text = " ".join(words)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not placed:
            continue
        if master not in macros:
            raise Unreadable(f"{path}: cell {name} is a {master}, which no LEF defines")
        orient = placed.group(3)
        if orient not in ORIENTS:
            raise Unreadable(f"{path}: cell {name} is placed {orient}, which is not read here")
        cell = macros[master]
        origin = (int(placed.group(1)), int(placed.group(2)))
        outline = place((0, 0) + cell["size"], origin, orient, cell["size"])
        if not any(overlaps(outline, band) for band in bands):
            continue
        shift_x, shift_y = cell["origin"]
        boxes = [box for pin in cell["pins"].values() for box in pin["shapes"]] + cell["obs"]
        for layer, box in boxes:
            box = (box[0] + shift_x, box[1] + shift_y, box[2] + shift_x, box[3] + shift_y)
            keep(layer, None, place(box, origin, orient, cell["size"]), f"cell {name}")
    return shapes


def pin_bands(die, pins, depth):
    """Strips of the die along each edge that holds a signal pin."""
    x0, y0, x1, y1 = die
    strips = {"south": (x0, y0, x1, y0 + depth), "north": (x0, y1 - depth, x1, y1),
              "west": (x0, y0, x0 + depth, y1), "east": (x1 - depth, y0, x1, y1)}
    edges = set()
    for name, pin in pins.items():
        if pin["use"] in SUPPLY:
            continue
        for _, box in pin["shapes"]:
            touching = [edge for edge, touches in (("south", box[1] == y0), ("north", box[3] == y1),
                                                   ("west", box[0] == x0), ("east", box[2] == x1)) if touches]
            if not touching:
                fail("(c)", f"pin {name} lies on no edge of the die")
            for edge in touching:
                if clip(box, strips[edge]) != box:
                    fail("(c)", f"pin {name} reaches past the {depth / 1000:g} um band of the {edge} edge")
            edges.update(touching)
    return [strips[edge] for edge in sorted(edges)], sorted(edges)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("abstract")
    parser.add_argument("libraries", nargs="+")
    parser.add_argument("--band", type=float, default=0.6)
    options = parser.parse_args()

    try:
        header = def_header(options.layout)
        scale = header["units"]
        library = {"layers": {}, "vias": {}, "macros": {}}
        for path in options.libraries:
            read_lef(path, library, scale)
        if not any(layer["type"] == "ROUTING" for layer in library["layers"].values()):
            raise Unreadable("the libraries define no routing layer")
        abstract = {"layers": library["layers"], "vias": dict(library["vias"]), "macros": {}}
        read_lef(options.abstract, abstract, scale)
        def_vias(options.layout, library["vias"], library["layers"])
        depth = round(options.band * scale)
        design = re.search(r"^DESIGN (\S+)", open(options.layout).read(20000), re.M).group(1)
        if design not in abstract["macros"]:
            raise Unreadable(f"{options.abstract} has no macro {design}")
        block = abstract["macros"][design]

        pins = def_pins(options.layout)
        bands, edges = pin_bands(header["die"], pins, depth)
        shapes = def_shapes(options.layout, library, bands, pins)
    except (Unreadable, OSError, ValueError, IndexError, AttributeError, KeyError) as error:
        print(f"check_slice_abstract: FAIL cannot read the views: {error}")
        return 1

    die = header["die"]
    if block["size"] != (die[2] - die[0], die[3] - die[1]):
        fail("(c)", f"the abstract's size {block['size']} is not the die's")

    # (c) Pins as the layout has them
    for name, pin in pins.items():
        if name not in block["pins"]:
            fail("(c)", f"pin {name} of the layout is missing from the abstract")
        elif pin["use"] not in SUPPLY and sorted(block["pins"][name]["shapes"]) != sorted(pin["shapes"]):
            fail("(c)", f"pin {name} differs: {block['pins'][name]['shapes']} in the abstract, {pin['shapes']} in the layout")
    for name in block["pins"]:
        if name not in pins:
            fail("(c)", f"pin {name} of the abstract is not in the layout")

    obstructions = Grid(2000)
    for layer, box in block["obs"]:
        obstructions.add(layer, box)

    # (a) No obstruction over a signal pin
    covered_pins = 0
    for name, pin in sorted(block["pins"].items()):
        if pin["use"] in SUPPLY:
            continue
        over = [(layer, other) for layer, box in pin["shapes"] for other in obstructions.near(layer, box)]
        if over:
            covered_pins += 1
            if covered_pins <= 10:
                layer, other = over[0]
                fail("(a)", f"pin {name} lies under the {layer} obstruction "
                            f"{' '.join(f'{value / scale:g}' for value in other)}")
    if covered_pins > 10:
        fail("(a)", f"{covered_pins} signal pins in all lie under obstructions of their layer")

    # (b) Every band shape of the layout in the abstract
    own = {}
    for name, pin in block["pins"].items():
        if name in pins:
            for layer, box in pin["shapes"]:
                own.setdefault((pins[name]["net"], layer), []).append(box)
    missing = {}
    for layer, net, box, source in shapes:
        covers = list(obstructions.near(layer, box)) + own.get((net, layer), [])
        left = uncovered(box, covers)
        if left:
            missing.setdefault(layer, []).append((source, box, left))
    for layer in sorted(missing):
        for source, box, left in missing[layer][:5]:
            fail("(b)", f"{layer} shape of {source} at {' '.join(f'{value / scale:g}' for value in box)} is not in the "
                        f"abstract ({sum((p[2] - p[0]) * (p[3] - p[1]) for p in left)} nm2 left)")
        if len(missing[layer]) > 5:
            fail("(b)", f"{len(missing[layer])} {layer} shapes in all are missing from the abstract")

    by_layer = {}
    for layer, _, _, _ in shapes:
        by_layer[layer] = by_layer.get(layer, 0) + 1
    signal = sum(1 for pin in pins.values() if pin["use"] not in SUPPLY)
    print(f"check_slice_abstract: {signal} signal pins on the {', '.join(edges)} edge, "
          f"band of {options.band:g} um: " + ", ".join(f"{layer} {by_layer[layer]}" for layer in sorted(by_layer)))
    if not shapes or not signal:
        print("check_slice_abstract: FAIL the band holds no pin or no shape, so nothing was compared")
        return 1
    if failures:
        print(f"check_slice_abstract: {options.abstract} FAILED ({', '.join(sorted(set(failures)))})")
        return 1
    print(f"check_slice_abstract: {options.abstract} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
