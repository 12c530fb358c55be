#!/usr/bin/env python3
# ==========================================================================
# check_layout_run.py
# Slack and router markers of the routed layout
# ==========================================================================

import argparse
import os
import re
import sys

SUMMARY_LINE = re.compile(r"^(slow|fast)\s+setup WNS\s+(-?[\d.]+) ps\s+TNS\s+(-?[\d.]+) ps"
                          r"\s+hold WNS\s+(-?[\d.]+) ps\s+TNS\s+(-?[\d.]+) ps$")
GRADE_LINE = re.compile(r"^period (\d+) ps (slow|fast)\s+setup WNS\s+(-?[\d.]+) ps\s+TNS\s+(-?[\d.]+) ps"
                        r"\s+hold WNS\s+(-?[\d.]+) ps\s+TNS\s+(-?[\d.]+) ps$")

# The one layout is timed at both core periods: the 1.5 GHz grade and the
# 1.4 GHz part, each with its own open item for setup
GRADES = {666: "flow_setup_slack_1g5", 714: "flow_setup_slack"}


def pending_keys(path):
    keys = set()
    if not os.path.isfile(path):
        return keys
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not line.startswith("#"):
                keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True, help="final timing summary of the flow")
    parser.add_argument("--drc", required=True, help="router marker report")
    parser.add_argument("--pending", required=True, help="list of open items")
    parser.add_argument("--grades", required=True, help="slack of the routed layout at each core period")
    arguments = parser.parse_args()

    for path in (arguments.summary, arguments.drc, arguments.grades):
        if not os.path.isfile(path):
            print(f"FAIL missing input {path}")
            return 1

    corners = {}
    with open(arguments.summary) as handle:
        for line in handle:
            match = SUMMARY_LINE.match(line.strip())
            if match:
                corners[match.group(1)] = [float(value) for value in match.groups()[1:]]
    if set(corners) != {"slow", "fast"}:
        print(f"FAIL the summary gives corners {sorted(corners)}, not slow and fast")
        return 1

    grades = {}
    with open(arguments.grades) as handle:
        for line in handle:
            if not line.strip():
                continue
            match = GRADE_LINE.match(line.strip())
            if not match:
                print(f"FAIL unparsed line in {arguments.grades}: {line.strip()}")
                return 1
            grades[(int(match.group(1)), match.group(2))] = [float(value) for value in match.groups()[2:]]
    wanted = {(period, corner) for period in GRADES for corner in ("slow", "fast")}
    if set(grades) != wanted:
        print(f"FAIL the grades report gives {sorted(grades)}, not {sorted(wanted)}")
        return 1

    with open(arguments.drc) as handle:
        markers = sum(1 for line in handle if line.startswith("violation type"))

    listed = pending_keys(arguments.pending)
    misses = []
    for corner, (setup, _, hold, _) in corners.items():
        print(f"     {corner}: setup WNS {setup:.1f} ps, hold WNS {hold:.1f} ps")
        if setup < 0:
            misses.append(("flow_setup_slack", f"setup {setup:.1f} ps at {corner}"))
        if hold < 0:
            misses.append(("flow_hold_slack", f"hold {hold:.1f} ps at {corner}"))
    for (period, corner), (setup, _, hold, _) in sorted(grades.items()):
        print(f"     {period} ps, {corner}: setup WNS {setup:.1f} ps, hold WNS {hold:.1f} ps")
        if setup < 0:
            misses.append((GRADES[period], f"setup {setup:.1f} ps at {corner} at {period} ps"))
        if hold < 0:
            misses.append(("flow_hold_slack", f"hold {hold:.1f} ps at {corner} at {period} ps"))
    print(f"     router markers: {markers}")
    if markers:
        misses.append(("flow_router_violations", f"{markers} router markers"))

    unlisted = [text for key, text in misses if key not in listed]
    for key, text in misses:
        state = "listed" if key in listed else "FAIL"
        print(f"{state} {text} ({key})")
    if unlisted:
        print("LAYOUT RUN FAIL")
        return 1
    print("LAYOUT RUN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
