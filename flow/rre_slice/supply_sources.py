#!/usr/bin/env python3
"""Feed points of the slice's supply for sign-off's drop analysis.

The top's M7 stripes cross the slice at a pitch of 21.6 um, VDD at x = 5.4 + 21.6 k and
VSS at x = 16.2 + 21.6 k (k = 0 to 4), and drop onto the slice's M6 straps there. Each
M6 strap of a net must run unbroken under every stripe of that net, and the points
where they cross are the net's sources. With --toml, the sources in the configuration
must be exactly these; without it, they are printed in its form.
"""

import argparse
import re
import sys
import tomllib

PITCH = 21.6
FIRST = {"VDD": 5.4, "VSS": 16.2}
STRIPES = 5
REACH = 0.5  # half the width of M6 that a via array under a stripe needs, um


def stripe_lines(net):
    return [round(FIRST[net] + PITCH * k, 3) for k in range(STRIPES)]


def m6_straps(def_path):
    """{net: [(x0, x1, y)]} of the horizontal M6 stripes in SPECIALNETS, in um."""
    straps = {}
    units = 1000.0
    net = None
    inside = False
    with open(def_path) as channel:
        for line in channel:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                net = match.group(1)
                continue
            match = re.search(r"\bM6 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", line)
            if match and net is not None:
                x0, y0, x1, y1 = match.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                if y0 != y1:
                    continue
                x0, x1 = sorted((int(x0) / units, int(x1) / units))
                straps.setdefault(net, []).append((x0, x1, int(y0) / units))
    return straps


def sources(straps):
    """{net: [[layer, x, y]]}, and the faults found on the way."""
    found = {}
    faults = []
    for net in ("VDD", "VSS"):
        rows = {}
        for x0, x1, y in straps.get(net, []):
            rows.setdefault(y, []).append((x0, x1))
        if not rows:
            faults.append(f"{net} has no M6 strap")
            continue
        for y in sorted(rows):
            for x in stripe_lines(net):
                if not any(x0 <= x - REACH and x1 >= x + REACH for x0, x1 in rows[y]):
                    faults.append(f"{net} strap at y = {y:.3f} um does not run under the stripe at x = {x:.1f} um")
                else:
                    found.setdefault(net, []).append(["M6", x, round(y, 3)])
    return found, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--toml")
    args = parser.parse_args()

    found, faults = sources(m6_straps(args.def_path))
    if args.toml:
        with open(args.toml, "rb") as channel:
            given = tomllib.load(channel).get("power", {}).get("sources", {})
        for net in ("VDD", "VSS"):
            want = sorted(tuple(point) for point in found.get(net, []))
            have = sorted((point[0], round(point[1], 3), round(point[2], 3)) for point in given.get(net, []))
            if want != have:
                faults.append(f"{net}: the configuration gives {len(have)} sources, the layout {len(want)} crossings, and they differ")
    else:
        for net in ("VDD", "VSS"):
            points = ", ".join(f'["M6", {x:.1f}, {y:.3f}]' for _, x, y in found.get(net, []))
            print(f"sources.{net} = [{points}]")

    for fault in faults:
        print(f"supply_sources: FAIL {fault}", file=sys.stderr)
    for net in ("VDD", "VSS"):
        count = len({y for _, _, y in found.get(net, [])})
        print(f"supply_sources: {net} {count} straps, {len(found.get(net, []))} sources", file=sys.stderr)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
