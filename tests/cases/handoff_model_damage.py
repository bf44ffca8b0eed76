"""Usage: python3 tests/cases/handoff_model_damage.py LIB OUT [PIN TYPE PS]

Writes a copy of a hand-off timing model whose checks of one kind at one pin are
moved by PS, which the model check must refuse. By default the setup checks at
hw_tready are 25 ps longer than written, so the model reads a lower slack.
"""

import re
import sys


def main():
    source, out = sys.argv[1:3]
    pin, kind, shift = (sys.argv[3:6] if len(sys.argv) > 3 else ("hw_tready", "setup_rising", "25"))
    shift = float(shift)
    text = open(source).read()
    start = text.find(f'pin("{pin}")')
    end = text.find("\n    pin(", start + 1)
    if start < 0 or end < 0:
        sys.exit(f"handoff_model_damage: no pin {pin}")
    block = text[start:end]
    damaged, count = re.subn(
        rf"(timing_type : {kind};.*?)(?=timing\(\)|\Z)",
        lambda match: re.sub(r"-?\d+(?:\.\d+)?(?=[,\"])",
                             lambda number: f"{float(number.group(0)) + shift:g}",
                             match.group(1)),
        block, flags=re.S)
    if not count:
        sys.exit(f"handoff_model_damage: {pin} has no {kind} check")
    open(out, "w").write(text[:start] + damaged + text[end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
