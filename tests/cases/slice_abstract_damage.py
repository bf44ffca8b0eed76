"""Usage: python3 tests/cases/slice_abstract_damage.py LEF OUT_LEF KIND

Writes a damaged copy of the slice's abstract that the abstract check must refuse.
KIND is one of:
  cover  an M5 obstruction over the first signal pin, 0.1 um wider on each side
  drop   every M5 obstruction that starts below y = 0.6 um left out
"""

import sys


def main():
    lef, out, kind = sys.argv[1:4]
    lines = open(lef).read().split("\n")
    damaged = []
    done = 0
    if kind == "cover":
        pin = None
        for index, line in enumerate(lines):
            words = line.split()
            if words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:2] == ["USE", "SIGNAL"] and pin and not done:
                rect = next(lines[at].split() for at in range(index, len(lines)) if lines[at].split()[:1] == ["RECT"])
                x0, y0, x1, y1 = (float(word) for word in rect[1:5])
                done = f"     RECT  {x0 - 0.1:.3f} {y0:.3f} {x1 + 0.1:.3f} {y1:.3f} ;"
                print(f"slice_abstract_damage: M5 obstruction over pin {pin}")
            elif words == ["OBS"] and done:
                damaged += [line, "    LAYER M5 ;", done]
                continue
            damaged.append(line)
    elif kind == "drop":
        layer = None
        inside = False
        for line in lines:
            words = line.split()
            inside = inside or words == ["OBS"]
            if inside and words[:1] == ["LAYER"]:
                layer = words[1]
            if inside and layer == "M5" and words[:1] == ["RECT"] and float(words[2]) < 0.6:
                done += 1
                continue
            damaged.append(line)
        print(f"slice_abstract_damage: {done} M5 obstructions below y = 0.6 um left out")
    else:
        sys.exit(f"slice_abstract_damage: unknown damage {kind}")
    if not done:
        sys.exit(f"slice_abstract_damage: {lef} offers nothing to damage ({kind})")
    with open(out, "w") as handle:
        handle.write("\n".join(damaged))


if __name__ == "__main__":
    main()
