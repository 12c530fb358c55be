#!/usr/bin/env python3
# ===========================================================================
# compare_slacks.py
# Port slacks of a timing model against flat timing
# ===========================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path")


def read_slacks(path):
    slacks = {}
    with open(path, newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            slacks[row["port"]] = {
                check: None if row[check] == "-" else float(row[check])
                for check in ("setup", "hold")
            }
    if not slacks:
        sys.exit(f"{path}: no ports")
    return slacks


def excepted_ports(sdc):
    """Ports named in a path exception of a written SDC.

    A model has no notion of an exception that starts or ends at its port
    (a bound that ignores clock latency, say), so such ports are compared
    by the top's own constraints, not here.
    """
    text = Path(sdc).read_text().replace("\\\n", " ")
    ports = set()
    for line in text.splitlines():
        if line.startswith(EXCEPTIONS):
            for braced, bare in re.findall(r"\[get_ports (?:\{([^}]*)\}|([^\]\s]+))\]", line):
                ports.update((braced or bare).split())
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flat")
    parser.add_argument("model")
    parser.add_argument("--exceptions", help="written SDC whose path exceptions exempt their ports")
    parser.add_argument("--optimism-ps", type=float, default=1.0,
                        help="largest slack that the model may show above flat timing")
    parser.add_argument("--pessimism-ps", type=float, default=5.0,
                        help="largest slack that the model may show below flat timing")
    args = parser.parse_args()

    flat = read_slacks(args.flat)
    model = read_slacks(args.model)
    exempt = excepted_ports(args.exceptions) if args.exceptions else set()
    faults = []
    if set(flat) != set(model):
        faults.append(f"ports differ: {sorted(set(flat) ^ set(model))[:5]}")

    # Each port and check with a slack on one side only is a fault, and so
    # is a model slack outside the band around the flat one.
    compared = 0
    extremes = {(check, side): (0.0, "-") for check in ("setup", "hold") for side in ("above", "below")}
    for port in sorted(set(flat) & set(model) - exempt):
        for check in ("setup", "hold"):
            expected = flat[port][check]
            found = model[port][check]
            if expected is None and found is None:
                continue
            if expected is None or found is None:
                faults.append(f"{port} {check}: flat {expected}, model {found}")
                continue
            compared += 1
            difference = found - expected
            side = "above" if difference > 0 else "below"
            if abs(difference) > abs(extremes[check, side][0]):
                extremes[check, side] = (difference, port)
            if difference > args.optimism_ps or -difference > args.pessimism_ps:
                faults.append(f"{port} {check}: flat {expected:.2f} ps, model {found:.2f} ps")

    print(f"{args.model}: {compared} port slacks against flat timing,"
          f" {len(exempt & set(flat))} ports under path exceptions left out")
    for (check, side), (difference, port) in extremes.items():
        print(f"  {check:5s} model slack {side} flat by up to {abs(difference):.2f} ps at {port}")
    for fault in faults[:20]:
        print(f"fault: {fault}")
    if faults:
        sys.exit(f"{len(faults)} port slacks of the model differ from flat timing")


if __name__ == "__main__":
    main()
