"""Holds the hand-off abstract to the layout and the pin list.

Usage: python3 scripts/check_handoff_abstract.py LEF PINS_CSV GDS

The LEF's size must be the die's bounding box, its pins must be those of the pin
list and of the GDS (name, layer and rectangle), its obstructions and pins must
cover every shape of the GDS on M1 to M7, and it may name no layer above M7. The
pin list must run by edge, in the documented order, and along each edge, with every
supply pin as edge area. Exits 1 on any miss, and on a file that it cannot read.
"""

import csv
import re
import sys

import klayout.db as db

METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
ABOVE_M7 = {"V7", "M8", "V8", "M9", "V9", "Pad"}
PIN_DATATYPE = 251
LABEL_DATATYPE = 2
DIE_LAYER = (235, 0)
EDGES = ["south", "east", "notch_south", "notch_west", "north", "west", "area"]
REACH_UM = 0.1
SUPPLY_USES = {"POWER", "GROUND"}

failures = []


def fail(message):
    failures.append(message)
    print(f"check_handoff_abstract: FAIL {message}")


def read_lef(path):
    """Size, pins as {name: (direction, [(layer, box)], use)} and obstructions as {layer: [box]}, in nm."""
    size = None
    pins = {}
    obstructions = {}
    layers = set()
    pin = None
    in_obs = False
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "SIZE":
                size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif key == "PIN":
                pin = words[1]
                pins[pin] = [None, [], None]
            elif key == "DIRECTION" and pin:
                pins[pin][0] = words[1]
            elif key == "USE" and pin:
                pins[pin][2] = words[1]
            elif key == "OBS":
                in_obs = True
            elif key == "LAYER":
                layer = words[1]
                layers.add(layer)
            elif key == "RECT":
                numbers = [float(word) for word in words[1:5]]
                box = db.Box(*[round(value * 1000) for value in numbers])
                if in_obs:
                    obstructions.setdefault(layer, []).append(box)
                elif pin:
                    pins[pin][1].append((layer, box))
                else:
                    fail(f"{path}:{number}: a RECT outside a pin or the obstructions")
            elif key == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif key == "END" and in_obs and len(words) == 1 and pin is None:
                in_obs = False
            elif key in {"POLYGON", "PATH", "VIA"}:
                fail(f"{path}:{number}: {key} is not read here")
    if size is None:
        fail(f"{path} has no SIZE")
    return size, pins, obstructions, layers


def read_pins(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    expected = ["pin", "direction", "layer", "edge", "x_um", "y_um"]
    if not rows or list(rows[0].keys()) != expected:
        fail(f"{path}: columns are not {', '.join(expected)}")
        return []
    return rows


def die_outline(layout, top):
    index = layout.find_layer(*DIE_LAYER)
    shapes = list(top.shapes(index).each()) if index is not None else []
    if len(shapes) != 1:
        fail(f"the GDS has {len(shapes)} shapes on the die layer {DIE_LAYER[0]}/{DIE_LAYER[1]}, not one")
        return None
    return shapes[0].polygon.to_dtype(layout.dbu)


def edge_lines(outline):
    """The L's edges as {name: (axis, at, low, high)} in microns, from its bounding box and inner corner."""
    box = outline.bbox()
    inner = [point for point in outline.each_point_hull()
             if box.left < point.x < box.right and box.bottom < point.y < box.top]
    if len(inner) != 1:
        fail("the die is not an L with one inner corner")
        return None
    notch_x, notch_y = inner[0].x, inner[0].y
    return {
        "south": ("y", box.bottom, box.left, box.right),
        "east": ("x", box.right, box.bottom, notch_y),
        "notch_south": ("y", notch_y, notch_x, box.right),
        "notch_west": ("x", notch_x, notch_y, box.top),
        "north": ("y", box.top, box.left, notch_x),
        "west": ("x", box.left, box.bottom, box.top),
    }


def edge_of(box_um, lines, supply):
    """The edge that a pin rectangle touches and its place along it; a supply pin is 'area' wherever it lies."""
    x0, y0, x1, y1 = box_um
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    for name in [] if supply else EDGES[:-1]:
        axis, at, low, high = lines[name]
        if axis == "x":
            gap, inside, along = min(abs(x0 - at), abs(x1 - at)), low <= y <= high, y
        else:
            gap, inside, along = min(abs(y0 - at), abs(y1 - at)), low <= x <= high, x
        if gap <= REACH_UM + 1e-9 and inside:
            return name, along
    return "area", x


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    lef_path, pins_path, gds_path = sys.argv[1:]
    try:
        size, lef_pins, obstructions, layers = read_lef(lef_path)
        rows = read_pins(pins_path)
        layout = db.Layout()
        layout.read(gds_path)
    except (OSError, ValueError, RuntimeError) as error:
        fail(f"cannot read the views: {error}")
        return 1
    top = layout.top_cell()
    to_nm = layout.dbu * 1000

    # SIZE
    outline = die_outline(layout, top)
    if outline is None:
        return 1
    die = outline.bbox()
    die_nm = (round(die.width() * 1000), round(die.height() * 1000))
    if round(die.left * 1000) or round(die.bottom * 1000):
        fail(f"the die starts at ({die.left}, {die.bottom}), not at the origin")
    if size != die_nm:
        fail(f"LEF size {size[0] / 1000} by {size[1] / 1000} um, die {die_nm[0] / 1000} by {die_nm[1] / 1000} um")
    lines = edge_lines(outline)
    if lines is None:
        return 1

    # LAYERS
    above = sorted(layers & ABOVE_M7)
    if above:
        fail(f"the LEF has shapes on {', '.join(above)}, above M7")

    # PINS: LEF AGAINST GDS
    lef_shapes = set()
    for name, (direction, shapes, _) in lef_pins.items():
        if not shapes:
            fail(f"LEF pin {name} has no shape")
        for layer, box in shapes:
            lef_shapes.add((name, layer, box.left, box.bottom, box.right, box.top))
    gds_shapes = set()
    labels = {}
    for layer, number in METALS.items():
        index = layout.find_layer(number, PIN_DATATYPE)
        if index is not None:
            for shape in top.shapes(index).each():
                name = shape.property(1)
                box = shape.bbox()
                gds_shapes.add((name, layer, round(box.left * to_nm), round(box.bottom * to_nm),
                                round(box.right * to_nm), round(box.top * to_nm)))
        index = layout.find_layer(number, LABEL_DATATYPE)
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels.setdefault((shape.text_string, layer), []).append(
                        (round(shape.text_pos.x * to_nm), round(shape.text_pos.y * to_nm)))
    for item in sorted(lef_shapes - gds_shapes)[:10]:
        fail(f"LEF pin {item[0]} on {item[1]} at {[value / 1000 for value in item[2:]]} has no equal pin shape in the GDS")
    for item in sorted(gds_shapes - lef_shapes)[:10]:
        fail(f"GDS pin {item[0]} on {item[1]} at {[value / 1000 for value in item[2:]]} has no equal pin shape in the LEF")
    for name, (direction, shapes, _) in sorted(lef_pins.items()):
        places = [point for layer, _ in shapes for point in labels.get((name, layer), [])]
        if not any(box.left <= x <= box.right and box.bottom <= y <= box.top
                   for _, box in shapes for x, y in places):
            fail(f"pin {name} has no label inside its shapes in the GDS")

    # PINS: LEF AGAINST THE PIN LIST
    # The list gives centres to the nm, and a centre may fall on half a nm.
    centres = {}
    for name, layer, x0, y0, x1, y1 in lef_shapes:
        centres.setdefault((name, layer), []).append(((x0 + x1) / 2, (y0 + y1) / 2, (x0 / 1000, y0 / 1000, x1 / 1000, y1 / 1000)))
    matched = set()
    placed = []
    for number, row in enumerate(rows, 2):
        x, y = float(row["x_um"]) * 1000, float(row["y_um"]) * 1000
        found = None
        for index, (cx, cy, box) in enumerate(centres.get((row["pin"], row["layer"]), [])):
            if abs(cx - x) <= 1 and abs(cy - y) <= 1 and (row["pin"], row["layer"], index) not in matched:
                found = (index, box)
                break
        if found is None:
            fail(f"{pins_path}:{number}: {row['pin']} on {row['layer']} at ({row['x_um']}, {row['y_um']}) is not in the LEF")
            continue
        matched.add((row["pin"], row["layer"], found[0]))
        placed.append((number, row, found[1]))
    for (name, layer), items in sorted(centres.items()):
        for index, (cx, cy, _) in enumerate(items):
            if (name, layer, index) not in matched:
                fail(f"LEF pin {name} on {layer} at ({cx / 1000}, {cy / 1000}) is not in the pin list")
    directions = {}
    for row in rows:
        directions.setdefault(row["pin"], set()).add(row["direction"])
    for name, (direction, _, _) in sorted(lef_pins.items()):
        listed = directions.get(name, set())
        if listed and listed != {direction}:
            fail(f"pin {name} is {direction} in the LEF and {'/'.join(sorted(listed))} in the pin list")

    # PIN ORDER
    previous = None
    for number, row, box in placed:
        supply = lef_pins[row["pin"]][2] in SUPPLY_USES
        edge, along = edge_of(box, lines, supply)
        if row["edge"] != edge:
            where = "a supply pin, filed as area" if supply else f"on the {edge} edge"
            fail(f"{pins_path}:{number}: {row['pin']} is {where}, listed as {row['edge']}")
            continue
        place = (EDGES.index(edge), along)
        if previous is not None and place < previous[0]:
            fail(f"{pins_path}:{number}: {row['pin']} ({edge}, {along:.3f} um) comes after {previous[1]}")
        previous = (place, f"{row['pin']} ({edge}, {along:.3f} um)")

    # OBSTRUCTIONS
    # Every drawn shape on M1 to M7, cells' own included, must lie under the layer's
    # obstructions or pins.
    for layer, number in METALS.items():
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        drawn = db.Region(top.begin_shapes_rec(index))
        cover = db.Region()
        for box in obstructions.get(layer, []):
            cover.insert(db.Box(round(box.left / to_nm), round(box.bottom / to_nm),
                                round(box.right / to_nm), round(box.top / to_nm)))
        for _, (_, shapes, _) in lef_pins.items():
            for pin_layer, box in shapes:
                if pin_layer == layer:
                    cover.insert(db.Box(round(box.left / to_nm), round(box.bottom / to_nm),
                                        round(box.right / to_nm), round(box.top / to_nm)))
        uncovered = drawn - cover
        if not uncovered.is_empty():
            first = uncovered.bbox()
            fail(f"{layer}: {uncovered.count()} drawn shapes lie outside the obstructions, within "
                 f"({first.left * layout.dbu:.3f}, {first.bottom * layout.dbu:.3f}) to "
                 f"({first.right * layout.dbu:.3f}, {first.top * layout.dbu:.3f}) um")
        else:
            print(f"check_handoff_abstract: {layer}: {drawn.count()} drawn shapes covered by "
                  f"{len(obstructions.get(layer, []))} obstructions")

    print(f"check_handoff_abstract: {len(lef_pins)} pins, {len(lef_shapes)} pin shapes, "
          f"{len(rows)} pin list rows, size {size[0] / 1000} by {size[1] / 1000} um")
    if failures:
        print(f"check_handoff_abstract: FAILED in {len(failures)} items")
        return 1
    print("check_handoff_abstract: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
