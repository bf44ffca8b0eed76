"""Static drop of the two levels added up, for each rre_slice copy and supply net.

Usage: TOP_DEF=... TOP_SIGNOFF=DIR SLICE_DEF=... SLICE_SIGNOFF=DIR [SOURCES=...] [LIMITS=...]
       [SUPPLY=0.7] [OUT=FILE] python3 scripts/ir_sum.py

Each level's sign-off run judges its drop from its own pins. This adds the top's
drop at each slice copy's pins to the slice's worst, and fails when a sum exceeds
ir_drop_pct of the top's limits, on a slice source point that the top does not
feed, on a top analysis that does not draw the slice's own current through the
points, and on any input that is missing, unparsed or of another layout.
"""

import csv
import hashlib
import json
import math
import os
import re
import sys
import tomllib

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BLOCK = "rre_slice"
NETS = ("VDD", "VSS")
FEED_LAYERS = {"M6", "M7"}
REACH_UM = 0.5  # the cuts under a crossing lie within 0.31 um of its centre
GRID_UM = 2.0

failures = []


class Unreadable(Exception):
    pass


def fail(message):
    failures.append(message)
    print(f"ir_sum: FAIL {message}")


def need(name, default=None):
    value = os.environ.get(name, default)
    if not value:
        raise Unreadable(f"{name} is not set")
    return value


def need_file(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    return path


def read_toml(path):
    try:
        with open(need_file(path), "rb") as handle:
            return tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise Unreadable(f"{path}: {error}")


def def_statements(path, section):
    """Units and the statements of one DEF section, each joined up to its ';'."""
    units = None
    statements = []
    inside = False
    pending = ""
    with open(need_file(path)) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == section:
                inside = True
            elif words[:2] == ["END", section]:
                break
            elif inside:
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    statements.append(pending.strip())
                    pending = ""
    if units is None:
        raise Unreadable(f"{path} has no UNITS DISTANCE MICRONS")
    return units, statements


def die_size(path):
    """Lower-left corner, width and height of the DEF's die, in um."""
    units = None
    with open(need_file(path)) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if match:
                if units is None:
                    raise Unreadable(f"{path}: DIEAREA before UNITS")
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                return x0, y0, x1 - x0, y1 - y0
    raise Unreadable(f"{path} has no rectangular DIEAREA")


def placements(path):
    """{instance: (x, y, orientation)} of every rre_slice in the top's DEF, in um."""
    units, statements = def_statements(path, "COMPONENTS")
    found = {}
    for statement in statements:
        match = re.match(r"- (\S+) (\S+) .*\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b",
                         statement)
        if match and match.group(2) == BLOCK:
            name = match.group(1).replace("\\", "")
            found[name] = (int(match.group(3)) / units, int(match.group(4)) / units, match.group(5))
        elif re.match(rf"- \S+ {BLOCK}\b", statement):
            raise Unreadable(f"{path}: no placement understood in '{statement[:120]}'")
    if not found:
        raise Unreadable(f"{path} places no {BLOCK}")
    return found


def to_top(point, placement, width, height):
    """A point of the slice's own coordinates in the top's, as DEF orients a cell."""
    x, y = point
    origin_x, origin_y, orientation = placement
    local = {
        "N": (x, y), "S": (width - x, height - y),
        "W": (height - y, x), "E": (y, width - x),
        "FN": (width - x, y), "FS": (x, height - y),
        "FW": (y, x), "FE": (height - y, width - x),
    }[orientation]
    return origin_x + local[0], origin_y + local[1]


def csv_rows(path, header):
    """The rows of a sign-off CSV, each checked for its field count and numbers."""
    with open(need_file(path), newline="") as handle:
        reader = csv.reader(handle)
        first = next(reader, None)
        if first != header:
            raise Unreadable(f"{path}: header {first} is not {header}")
        for number, row in enumerate(reader, 2):
            if not row:
                continue
            if len(row) != len(header):
                raise Unreadable(f"{path}:{number}: {len(row)} fields, not {len(header)}")
            yield number, row


def number(path, line, text):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{path}:{line}: '{text}' is no number")
    if not math.isfinite(value):
        raise Unreadable(f"{path}:{line}: '{text}' is no finite number")
    return value


def pin_voltages(path):
    """{instance: [voltage]} of every row in a NET.voltage.csv."""
    voltages = {}
    for line, row in csv_rows(path, VOLTAGE_HEADER):
        number(path, line, row[3])
        number(path, line, row[4])
        voltages.setdefault(row[0].replace("\\", ""), []).append(number(path, line, row[5]))
    if not voltages:
        raise Unreadable(f"{path} has no rows")
    return voltages


def feed_cuts(path):
    """Cuts between M6 and M7 in a NET.current.csv, binned by position: {(i, j): [(x, y, amperes)]}."""
    bins = {}
    rows = 0
    for line, row in csv_rows(path, CURRENT_HEADER):
        rows += 1
        x0, y0, x1, y1 = (number(path, line, row[index]) for index in (1, 2, 4, 5))
        amperes = number(path, line, row[6])
        if {row[0], row[3]} != FEED_LAYERS:
            continue
        # The M7 end of a cut may sit on the stripe's own node grid, a quarter micron
        # along, so the cut is placed by its end on the slice's M6 strap.
        x, y = (x0, y0) if row[0] == "M6" else (x1, y1)
        bins.setdefault((int(x // GRID_UM), int(y // GRID_UM)), []).append((x, y, abs(amperes)))
    if not rows:
        raise Unreadable(f"{path} has no rows")
    return bins


def cuts_near(bins, x, y):
    i, j = int(x // GRID_UM), int(y // GRID_UM)
    near = []
    for di in (-1, 0, 1):
        for dj in (-1, 0, 1):
            for cut in bins.get((i + di, j + dj), []):
                if math.hypot(cut[0] - x, cut[1] - y) <= REACH_UM:
                    near.append(cut)
    return near


def slice_drops(folder, supply):
    """{net: (worst drop in V, where)} from the slice's own NET.voltage.csv."""
    drops = {}
    for net in NETS:
        path = os.path.join(folder, "ir", f"{net}.voltage.csv")
        worst = None
        for line, row in csv_rows(path, VOLTAGE_HEADER):
            voltage = number(path, line, row[5])
            drop = supply - voltage if net == "VDD" else voltage
            if worst is None or drop > worst[0]:
                worst = (drop, f"{row[0]} at ({row[3]}, {row[4]})")
        if worst is None:
            raise Unreadable(f"{path} has no rows")
        drops[net] = worst
    return drops


def signoff_report(folder, layout):
    """The report.json of a sign-off run, which must have judged this layout."""
    path = os.path.join(folder, "report.json")
    try:
        with open(need_file(path)) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path}: {error}")
    recorded = report.get("inputs", {}).get(os.path.relpath(layout))
    if recorded is None:
        raise Unreadable(f"{path} lists no input {layout}")
    with open(need_file(layout), "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    if digest != recorded:
        raise Unreadable(f"{path} judged another {layout} than the one given")
    if "ir" not in report.get("checks", {}):
        raise Unreadable(f"{path} has no ir check")
    return report


def item_drops(report, path):
    """{net: percent of the supply} from the items drop/NET of the ir check."""
    drops = {}
    for item in report["checks"]["ir"].get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"([0-9.]+) %.*?, ([0-9.]+) mV", item.get("text", ""))
        if not value:
            raise Unreadable(f"{path}: ir item {item.get('name')} reads '{item.get('text')}'")
        drops[match.group(1)] = float(value.group(1))
    return drops


def main():
    supply = float(os.environ.get("SUPPLY", "0.7"))
    top_signoff = need("TOP_SIGNOFF")
    slice_signoff = need("SLICE_SIGNOFF")
    sources = read_toml(need("SOURCES", "signoff/rre_slice.toml")).get("power", {}).get("sources", {})
    limits = read_toml(need("LIMITS", "signoff/rre4.limits.toml"))
    limit_pct = float(limits["limits"]["ir_drop_pct"])
    limit = limit_pct / 100 * supply

    # PLACEMENT
    top_def = need("TOP_DEF")
    slice_def = need("SLICE_DEF")
    top_report = signoff_report(top_signoff, top_def)
    slice_report = signoff_report(slice_signoff, slice_def)
    slice_x, slice_y, width, height = die_size(slice_def)
    copies = placements(top_def)
    for name, (x, y, orientation) in sorted(copies.items()):
        print(f"ir_sum: {name} at ({x:.3f}, {y:.3f}) um, {orientation}")
    print(f"ir_sum: sign-off's ir check {top_report['checks']['ir'].get('status')} at the top, "
          f"{slice_report['checks']['ir'].get('status')} at the slice")

    # SLICE'S OWN DROP
    # The worst of each CSV must equal the report's item to within its rounding (four
    # places of a percent), so that both come from one run.
    own = slice_drops(slice_signoff, supply)
    reported = item_drops(slice_report, os.path.join(slice_signoff, "report.json"))
    for net, (drop, _) in own.items():
        if net not in reported:
            fail(f"the slice's report.json has no ir item drop/{net}")
        elif abs(100 * drop / supply - reported[net]) > 0.0001:
            fail(f"the slice's {net}.voltage.csv reads {100 * drop / supply:.4f}%, its report.json {reported[net]:.4f}%")

    # The top's analysis must load each copy with the slice's own power, or its drop
    # at the slice's pins means nothing. 10% allows for the rounding of the power
    # figure and for current that reaches a strap at a cut beside a point.
    slice_power = slice_report.get("figures", {}).get("power_mw")
    if slice_power is None:
        raise Unreadable(f"{os.path.join(slice_signoff, 'report.json')} has no power_mw figure")
    slice_current = float(slice_power) / 1e3 / supply

    # SUMS
    # The top's NET.voltage.csv holds one voltage for each instance pin. A block's pin
    # is a single node there, joined to every pin shape, and the slice's whole current
    # enters at it, so its voltage is the lowest of the slice's pins and bounds the
    # top's drop at every source point. Each point must still meet a cut between M6
    # and M7 of its net in the top's analysis, or the slice was judged at a feed that
    # does not exist.
    rows = []
    for net in NETS:
        points = sources.get(net, [])
        if not points:
            raise Unreadable(f"no power.sources.{net} in the slice's configuration")
        voltages = pin_voltages(os.path.join(top_signoff, "ir", f"{net}.voltage.csv"))
        cuts = feed_cuts(os.path.join(top_signoff, "ir", f"{net}.current.csv"))
        slice_drop, slice_where = own[net]
        for name in sorted(copies):
            if name not in voltages:
                fail(f"{net}.voltage.csv of the top has no row for {name}")
                continue
            pin = min(voltages[name]) if net == "VDD" else max(voltages[name])
            top_drop = supply - pin if net == "VDD" else pin
            missed = []
            amperes = 0.0
            for layer, x, y in points:
                if layer != "M6":
                    raise Unreadable(f"a {net} source of the slice lies on {layer}, not on its M6 straps")
                top_x, top_y = to_top((x - slice_x, y - slice_y), copies[name], width, height)
                near = cuts_near(cuts, top_x, top_y)
                if not near:
                    missed.append(f"({x}, {y}) -> ({top_x:.3f}, {top_y:.3f})")
                amperes += sum(cut[2] for cut in near)
            if missed:
                fail(f"{name} {net}: {len(missed)} of {len(points)} source points have no M6 to M7 cut "
                     f"of {net} within {REACH_UM} um in the top, first {missed[0]}")
            unloaded = abs(amperes - slice_current) > 0.1 * slice_current
            if unloaded:
                fail(f"{name} {net}: the top's analysis draws {amperes * 1e3:.2f} mA through the source points, "
                     f"the slice's own power {slice_current * 1e3:.2f} mA")
            total = top_drop + slice_drop
            verdict = "FAIL" if total > limit or missed or unloaded else "pass"
            print(f"ir_sum: {verdict} {name} {net} top {top_drop * 1e3:6.2f} mV at {len(points) - len(missed)} points "
                  f"({amperes * 1e3:.2f} mA through them), slice {slice_drop * 1e3:6.2f} mV, "
                  f"sum {total * 1e3:6.2f} mV ({100 * total / supply:.2f}%), limit {limit * 1e3:.2f} mV ({limit_pct:g}%)")
            rows.append((name, net, top_drop, slice_drop, total))
            if total > limit:
                fail(f"{name} {net}: {total * 1e3:.2f} mV over the limit of {limit * 1e3:.2f} mV")
        print(f"ir_sum: the slice's worst {net} drop is at {slice_where}")

    out = os.environ.get("OUT")
    if out:
        with open(out, "w") as handle:
            handle.write("instance\tnet\ttop_mv\tslice_mv\tsum_mv\tsum_pct\tlimit_mv\n")
            for name, net, top_drop, slice_drop, total in rows:
                handle.write(f"{name}\t{net}\t{top_drop * 1e3:.3f}\t{slice_drop * 1e3:.3f}\t{total * 1e3:.3f}\t"
                             f"{100 * total / supply:.3f}\t{limit * 1e3:.3f}\n")

    if failures:
        print(f"ir_sum: {len(failures)} of the checks above FAILED")
        return 1
    print(f"ir_sum: {len(rows)} sums within {limit_pct:g}% of {supply} V, passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, KeyError, OSError) as error:
        print(f"ir_sum: FAIL {error}")
        print("ir_sum: FAILED")
        sys.exit(1)
