#!/usr/bin/env python3
"""Usage: scan_chain_include.py NETLIST SCAN_CHAINS OUT.svh

Writes the chain view that tests/scan/scan_shift_tb.sv includes.
"""

import re
import sys

CHAINS = 16
BUFFER_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+ |[^\s=]+)\s*=\s*(\\\S+ |[^\s;]+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
SPECIAL_PORTS = {"core_clk", "ring_clk", "core_rst_n", "ring_rst_n", "scan_en", "test_mode", "scan_in", "scan_out"}


def fail(message):
    print(f"scan_chain_include: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read the {what} {path}: {error.strerror}")


def read_chains(path):
    chains = {}
    for number, line in enumerate(read_text(path, "chain report").splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: expected 'CHAIN POSITION INSTANCE', got '{line}'")
        chain, position = int(fields[0]), int(fields[1])
        if chain >= CHAINS:
            fail(f"{path}:{number}: chain {chain} is out of range")
        cells = chains.setdefault(chain, {})
        if position in cells:
            fail(f"{path}:{number}: chain {chain} lists position {position} twice")
        # The report escapes brackets as the layout database does.
        cells[position] = fields[2].replace("\\", "")
    order = {}
    for chain in range(CHAINS):
        cells = chains.get(chain, {})
        if not cells:
            fail(f"chain {chain} has no cells in {path}")
        if sorted(cells) != list(range(len(cells))):
            fail(f"chain {chain} has gaps in its positions in {path}")
        order[chain] = [cells[position] for position in range(len(cells))]
    return order


def read_netlist(path):
    text = read_text(path, "netlist")
    top = re.search(r"^module rre\s*\(.*?\);", text, re.S | re.M)
    if not top:
        fail(f"{path} does not hold module rre")
    body = text[top.end():]
    ports = [(kind, name, int(msb) + 1 if msb else 1) for kind, msb, _, name in PORT.findall(body)]
    cells = {}
    driver = {}
    for cell_type, name, connections in INSTANCE.findall(body):
        if cell_type in ("module", "input", "output", "wire", "assign"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = dict(PIN.findall(connections))
        cells[name] = (cell_type, pins)
        if BUFFER_CELL.match(cell_type) and "Y" in pins and "A" in pins:
            driver[pins["Y"]] = (cell_type, pins["A"])
    for target, source in ASSIGN.findall(body):
        driver[target.strip()] = ("assign", source.strip())
    return ports, cells, driver


# Order and lengths come from the chain report and polarity from the netlist. Where a
# link comes from is left to the simulation, so a link is only followed back through
# buffers and inverters, and the inverters are counted.
def inversions_back(net, driver):
    count = 0
    seen = set()
    while net in driver and net not in seen:
        seen.add(net)
        cell_type, net = driver[net]
        count += bool(INVERTER_CELL.match(cell_type))
    return count


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def main():
    if len(sys.argv) != 4:
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    netlist_path, chains_path, out_path = sys.argv[1:]
    order = read_chains(chains_path)
    ports, cells, driver = read_netlist(netlist_path)
    port_width = {name: width for _, name, width in ports}
    for name in ("scan_in", "scan_out"):
        if port_width.get(name) != CHAINS:
            fail(f"{netlist_path}: port {name} is not {CHAINS} bits wide")
    for name in SPECIAL_PORTS - {"scan_in", "scan_out"}:
        if name not in port_width:
            fail(f"{netlist_path}: port {name} is missing")

    lengths = []
    ring = []
    out_parity = []
    cell_parity = []
    taps = []
    for chain in range(CHAINS):
        parity = 0
        bits = []
        clocks = set()
        for position, name in enumerate(order[chain]):
            if name not in cells:
                fail(f"chain {chain} position {position}: {name} is not in {netlist_path}")
            cell_type, pins = cells[name]
            if "SI" not in pins or not ({"Q", "QN"} & pins.keys()):
                fail(f"chain {chain} position {position}: {name} ({cell_type}) is no scan cell")
            output = "QN" if "QN" in pins else "Q"
            parity ^= inversions_back(pins["SI"], driver) & 1
            parity ^= output == "QN"
            bits.append(parity)
            clocks.add(pins.get("CLK", ""))
            taps.append(f"assign cell_state[{chain}][{position}] = dut.{escaped(name)}.{output};")
        parity ^= inversions_back(f"scan_out[{chain}]", driver) & 1
        lengths.append(len(bits))
        ring.append(int(chain == CHAINS - 1))
        out_parity.append(parity)
        cell_parity.append(bits)

    longest = max(lengths)
    lines = [
        f"// Generated by scripts/scan_chain_include.py from {netlist_path} and {chains_path}",
        f"localparam int CHAINS = {CHAINS};",
        f"localparam int LONGEST = {longest};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};",
        "localparam bit ON_RING_CLOCK [CHAINS] = '{" + ", ".join(map(str, ring)) + "};",
        "localparam bit OUT_INVERTED [CHAINS] = '{" + ", ".join(map(str, out_parity)) + "};",
        "localparam bit [LONGEST-1:0] CELL_INVERTED [CHAINS] = '{",
    ]
    literals = []
    for bits in cell_parity:
        value = sum(bit << position for position, bit in enumerate(bits))
        literals.append(f"  {longest}'h{value:x}")
    lines.append(",\n".join(literals))
    lines.append("};")
    tied = []
    for kind, name, width in ports:
        if kind == "input" and name not in SPECIAL_PORTS:
            tied.append(f".{name}({width}'d0)")
    lines.append("`define SCAN_TIED_INPUTS " + ", ".join(tied))
    lines.append("wire [LONGEST-1:0] cell_state [CHAINS];")
    lines.extend(taps)
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"scan_chain_include: {CHAINS} chains, {sum(lengths)} cells, the longest {longest}, in {out_path}")

if __name__ == "__main__":
    main()
