#!/usr/bin/env python3
"""Compare the slack of a plain STA session on the hand-off views with sign-off's."""

import argparse
import json
import math
import sys
from pathlib import Path


def port_slacks(rows):
    """Worst slack of the paths that start or end at each port, by side."""
    worst = {}
    for side, slack, endpoint, startpoint in rows:
        keys = []
        if "/" not in endpoint:
            keys.append((side, "to", endpoint))
        if "/" not in startpoint:
            keys.append((side, "from", startpoint))
        for key in keys:
            worst[key] = min(slack, worst.get(key, math.inf))
    return worst


def read_handoff(path):
    figures = {}
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 3 and words[0] == "worst" and words[1] in ("max", "min"):
            figures[words[1]] = float(words[2])
        elif len(words) == 5 and words[0] == "slack" and words[1] in ("max", "min"):
            rows.append((words[1], float(words[2]), words[3], words[4]))
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
    if set(figures) != {"max", "min"}:
        raise ValueError(f"{path}: worst max or min slack missing")
    return figures, rows


def read_signoff(run, mode, corner):
    report = json.loads((run / "report.json").read_text())
    figures = {}
    for side, name in (("max", "setup"), ("min", "hold")):
        key = f"{name}_slack_{mode}_{corner}_ns"
        if key not in report.get("figures", {}):
            raise ValueError(f"{run}/report.json has no figure {key}")
        figures[side] = float(report["figures"][key])
    table = run / "timing" / mode / corner / "sta.tsv"
    rows = []
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            raise ValueError(f"{table}:{number}: unparsed slack row: {line}")
        rows.append((fields[1], float(fields[4]), fields[5], fields[6]))
    if not rows:
        raise ValueError(f"{table}: no slack rows")
    return figures, rows, report.get("verdict", "?")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", type=Path, required=True, help="report of scripts/handoff_sta.tcl")
    parser.add_argument("--signoff", type=Path, required=True, help="folder of a sign-off run")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance-ps", type=float, default=10.0)
    args = parser.parse_args()

    try:
        handoff, handoff_rows = read_handoff(args.report)
        signoff, signoff_rows, verdict = read_signoff(args.signoff, args.mode, args.corner)
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print(f"FAIL cannot compare: {error}")
        return 1

    failures = 0
    print(f"sign-off run {args.signoff} (verdict {verdict}), {args.mode} mode at {args.corner}")
    print(f"{'figure':<34} {'sign-off ns':>12} {'hand-off ns':>12} {'diff ps':>8}")
    for side, name in (("max", "setup"), ("min", "hold")):
        difference = (handoff[side] - signoff[side]) * 1000
        verdict_word = "ok" if abs(difference) <= args.tolerance_ps else "FAIL"
        failures += verdict_word == "FAIL"
        print(f"{'worst ' + name + ' slack':<34} {signoff[side]:>12.6f} {handoff[side]:>12.6f} "
              f"{difference:>8.2f} {verdict_word}")

    # Port paths: the resolved port delays show here and not in the worst slack
    ours = port_slacks(handoff_rows)
    theirs = port_slacks(signoff_rows)
    for key in sorted(set(ours) ^ set(theirs)):
        print(f"FAIL port path {' '.join(key)} timed in only one of the two sessions")
        failures += 1
    common = sorted(set(ours) & set(theirs))
    if not common:
        print("FAIL no port path to compare")
        failures += 1
    worst_key = None
    worst_difference = 0.0
    for key in common:
        difference = (ours[key] - theirs[key]) * 1000
        if abs(difference) > args.tolerance_ps:
            print(f"FAIL port path {' '.join(key)}: sign-off {theirs[key]:.6f} ns, "
                  f"hand-off {ours[key]:.6f} ns, {difference:+.2f} ps")
            failures += 1
        if worst_key is None or abs(difference) > abs(worst_difference):
            worst_key, worst_difference = key, difference
    if worst_key is not None:
        print(f"{len(common)} port paths, largest difference {worst_difference:+.2f} ps "
              f"({' '.join(worst_key)})")

    if failures:
        print(f"FAIL {failures} figures differ by more than {args.tolerance_ps:g} ps or could not be compared")
        return 1
    print(f"PASS every figure within {args.tolerance_ps:g} ps of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
