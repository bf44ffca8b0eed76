#!/usr/bin/env python3
"""Bad input for the scan shift simulation: a copy of a netlist with one chain damaged.

Usage: scan_link_damage.py NETLIST SCAN_CHAINS OUT_NETLIST skip|swap|clock [CHAIN]

skip:  the cell after the middle one takes the middle cell's scan input, so the
       middle cell drops out and the chain is one cell short (chain 7 unless named).
swap:  the middle cell and the one after it trade places in the chain, so the
       chain keeps its length and only the order is wrong (chain 7).
clock: the middle cell takes its clock from the first cell of another chain on
       the other clock (chain 15, whose cell then runs on core_clk).
"""

import re
import sys


def fail(message):
    print(f"scan_link_damage: {message}", file=sys.stderr)
    sys.exit(1)


def instance_span(text, name):
    match = re.search(r"^\s*\w+\s+" + re.escape("\\" + name + " ") + r"\s*\(", text, re.M)
    if not match:
        match = re.search(r"^\s*\w+\s+" + re.escape(name) + r"\s*\(", text, re.M)
    if not match:
        fail(f"{name} is not in the netlist")
    end = text.index(");", match.end())
    return match.start(), end


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        fail(f"{name} has no pin {pin}")
    return match.group(1)


def connect(text, name, pin, net):
    start, end = instance_span(text, name)
    block, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net})", text[start:end])
    if count != 1:
        fail(f"{name} has no single pin {pin}")
    return text[:start] + block + text[end:]


def main():
    if len(sys.argv) not in (5, 6) or sys.argv[4] not in ("skip", "swap", "clock"):
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    netlist, chains_path, out_path, mode = sys.argv[1:5]
    chain = int(sys.argv[5]) if len(sys.argv) == 6 else (15 if mode == "clock" else 7)

    chains = {}
    with open(chains_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3:
                chains.setdefault(int(fields[0]), {})[int(fields[1])] = fields[2].replace("\\", "")
    cells = chains.get(chain, {})
    if len(cells) < 4:
        fail(f"chain {chain} has {len(cells)} cells, too few to damage")
    middle = len(cells) // 2
    first, second, third = cells[middle], cells[middle + 1], cells[middle + 2]

    with open(netlist) as handle:
        text = handle.read()
    if mode == "skip":
        text = connect(text, second, "SI", pin_net(text, first, "SI"))
        print(f"damage: chain {chain} skips cell {middle} ({first})")
    elif mode == "clock":
        other = chains[0 if chain == 15 else 15][0]
        text = connect(text, first, "CLK", pin_net(text, other, "CLK"))
        print(f"damage: chain {chain} cell {middle} ({first}) takes the clock of {other}")
    else:
        first_in = pin_net(text, first, "SI")
        first_out = pin_net(text, first, "QN")
        second_out = pin_net(text, second, "QN")
        text = connect(text, second, "SI", first_in)
        text = connect(text, first, "SI", second_out)
        text = connect(text, third, "SI", first_out)
        print(f"damage: chain {chain} swaps cells {middle} and {middle + 1} ({first}, {second})")
    with open(out_path, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
