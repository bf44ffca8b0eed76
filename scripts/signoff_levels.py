#!/usr/bin/env python3
"""The outcome of make level-signoff and make signoff, one level or several.

make level-signoff records each step of a level in RECORDS/LEVEL.tsv, a line each:
the ECO stage, each of the project's own checks, and the sign-off command, whose
verdict is the last SIGNOFF line of its output in RECORDS/LEVEL.signoff.log and must
agree with REPORTS/LEVEL/report.json. A level passes when every step passed and the
command says SIGNOFF PASS. It is open when every failed own check has a row in the
pending list under the key LEVEL-CHECK and the command says PASS or OPEN. Anything
else fails: a missing record, a step that was not run, an unread verdict, a failed
check without a row, or a command that says FAIL, ERROR or PARTIAL.

Usage: signoff_levels.py --records DIR --reports DIR --pending FILE LEVEL...
Prints a table and a last line 'signoff levels: PASS|OPEN|FAIL ...'; exits 0 on PASS
or OPEN, 1 on FAIL.
"""

import argparse
import json
import pathlib
import re
import sys


def pending_rows(path):
    """{key: reason} of the pending list; a missing list fails."""
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.match(r"(\S+)\s+(.*\S)", line)
        if not match:
            raise ValueError(f"{path}:{number}: a row needs a key and a reason")
        rows[match.group(1)] = match.group(2)
    return rows


def verdict_of(level, records, reports):
    """The command's verdict, and a fault if it can't be read or the two sources differ."""
    log = records / f"{level}.signoff.log"
    if not log.is_file():
        return None, f"{log} is missing"
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("SIGNOFF ")]
    if not lines:
        return None, f"{log} holds no SIGNOFF line"
    match = re.match(r"SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b", lines[-1])
    if not match:
        return None, f"{log}: unread verdict line: {lines[-1]}"
    verdict = match.group(1)
    report = reports / level / "report.json"
    if verdict != "ERROR":
        try:
            said = json.loads(report.read_text())
        except (OSError, ValueError) as error:
            return verdict, f"{report}: {error}"
        if said.get("name") != level or said.get("verdict") != verdict:
            return verdict, f"{report} names {said.get('name')} with {said.get('verdict')}, the log {level} with {verdict}"
    return verdict, None


def judge(level, records, reports, pending):
    """(outcome, lines) of one level, outcome being PASS, OPEN or FAIL."""
    path = records / f"{level}.tsv"
    if not path.is_file():
        return "FAIL", [f"  no record ({path}): the level did not run"]
    steps = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2 or fields[1] not in ("pass", "FAIL"):
            return "FAIL", [f"  {path}:{number}: unparsed line: {line!r}"]
        steps.append(fields)
    lines, outcome = [], "PASS"
    names = [name for name, _ in steps]
    if "signoff" not in names:
        failed_before = [name for name, status in steps if status == "FAIL"]
        lines.append(f"  signoff      not run" + (f" ({', '.join(failed_before)} failed first)" if failed_before else ""))
        outcome = "FAIL"
    for name, status in steps:
        if name == "signoff":
            verdict, fault = verdict_of(level, records, reports)
            if fault:
                lines.append(f"  signoff      FAIL: {fault}")
                outcome = "FAIL"
            elif verdict == "PASS":
                lines.append("  signoff      SIGNOFF PASS")
            elif verdict == "OPEN":
                lines.append("  signoff      SIGNOFF OPEN: what fails is on the pending list (build/signoff/"
                             f"{level}/report.json)")
                outcome = "OPEN" if outcome == "PASS" else outcome
            else:
                lines.append(f"  signoff      SIGNOFF {verdict}")
                outcome = "FAIL"
            continue
        if status == "pass":
            lines.append(f"  {name:<12} passed")
            continue
        key = f"{level}-{name}"
        if key in pending:
            lines.append(f"  {name:<12} FAIL, listed as {key}: {pending[key]}")
            outcome = "OPEN" if outcome == "PASS" else outcome
        else:
            lines.append(f"  {name:<12} FAIL, not listed (no pending row {key})")
            outcome = "FAIL"
    return outcome, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--records", required=True, type=pathlib.Path)
    parser.add_argument("--reports", required=True, type=pathlib.Path)
    parser.add_argument("--pending", required=True, type=pathlib.Path)
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()
    try:
        pending = pending_rows(args.pending)
    except (OSError, ValueError) as error:
        print(f"signoff_levels: FAIL the pending list can't be read: {error}")
        return 1

    outcomes = {}
    for level in args.levels:
        outcome, lines = judge(level, args.records, args.reports, pending)
        outcomes[level] = outcome
        print(f"{level}: {outcome}")
        print("\n".join(lines))
    overall = "FAIL" if "FAIL" in outcomes.values() else "OPEN" if "OPEN" in outcomes.values() else "PASS"
    print(f"signoff levels: {overall} (" + ", ".join(f"{level} {outcome}" for level, outcome in outcomes.items()) + ")")
    return 1 if overall == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
