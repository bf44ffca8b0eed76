"""Usage: python3 tests/cases/spef_drop_nets.py SPEF OUT [EVERY]

Writes a copy of a SPEF without every EVERY-th net (default 10), as an extraction
that lost part of the layout would, so that flat timing must refuse it for its
annotation.
"""

import sys


def main():
    source, out = sys.argv[1:3]
    every = int(sys.argv[3]) if len(sys.argv) > 3 else 10
    nets = 0
    dropped = 0
    skipping = False
    with open(source) as spef, open(out, "w") as copy:
        for line in spef:
            if line.startswith("*D_NET"):
                nets += 1
                skipping = nets % every == 0
                dropped += skipping
            if not skipping:
                copy.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    if not dropped:
        sys.exit(f"spef_drop_nets: {source} has no *D_NET section")
    print(f"spef_drop_nets: {dropped} of {nets} nets left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
