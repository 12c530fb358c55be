#!/usr/bin/env python3
# ===========================================================================
# derate.py
# Timing derates of an SDC baked into libraries or SPEF
# ===========================================================================

import argparse
import gzip
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")


def read_derates(sdc, side):
    """Cell factor, factors of named library cells, and net factor of one side.

    The SDC is one written back by the timer, so each derate stands on one
    line in a fixed form. A derate that a library or a SPEF cannot carry
    (on instances or nets, on one edge, or on data or clock paths alone)
    stops the run.
    """
    cell, net, cells = 1.0, 1.0, {}
    for number, line in enumerate(Path(sdc).read_text().splitlines(), 1):
        if not line.startswith("set_timing_derate"):
            continue
        objects = re.search(r"\[get_(\w+)\s+\{?([^}\]]*)\}?\]", line)
        words = line[:objects.start()].split() if objects else line.split()
        flags = {word for word in words if word.startswith("-")}
        values = [word for word in words[1:] if not word.startswith("-")]
        if len(values) != 1 or flags - {"-early", "-late", "-cell_delay", "-net_delay", "-cell_check"}:
            sys.exit(f"{sdc}:{number}: derate cannot be baked in: {line}")
        value = float(values[0])
        sides = flags & {"-early", "-late"} or {"-early", "-late"}
        kinds = flags & {"-cell_delay", "-net_delay", "-cell_check"} or {"-cell_delay", "-net_delay"}
        if f"-{side}" not in sides:
            continue
        if "-cell_check" in kinds and value != 1.0:
            sys.exit(f"{sdc}:{number}: a derate of timing checks cannot be baked in: {line}")
        if objects and (objects.group(1) != "lib_cells" or kinds != {"-cell_delay"}):
            sys.exit(f"{sdc}:{number}: only library cells can carry their own derate: {line}")
        if objects:
            for name in objects.group(2).split():
                cells[name.split("/")[-1]] = value
            continue
        if "-cell_delay" in kinds:
            cell = value
        if "-net_delay" in kinds:
            net = value
    return cell, cells, net


def scale_text(text, factor):
    return NUMBER.sub(lambda number: f"{float(number.group()) * factor:.6g}", text)


def derate_liberty(source, target, cell_factor, cells, side):
    """Scales the delay tables (cell_rise and cell_fall), leaving slews and checks.

    The library takes the side in its name, since a timer keeps only the
    first library of a name.
    """
    opener = gzip.open if source.suffix == ".gz" else open
    factor = cell_factor
    in_group = False
    in_values = False
    depth = 0
    with opener(source, "rt") as lines, open(target, "w") as out:
        for line in lines:
            line = re.sub(r'^(\s*library\s*\(\s*"?)([^"\s)]+)', rf"\g<1>\g<2>_{side}", line)
            cell = re.match(r'\s*cell\s*\(\s*"?([^"\s)]+)"?\s*\)', line)
            if cell:
                factor = cells.get(cell.group(1), cell_factor)
            if not in_group and re.match(r"\s*cell_(rise|fall)\s*\(", line):
                in_group = True
                depth = 0
            if in_group:
                if re.match(r"\s*values\s*\(", line):
                    in_values = True
                if in_values:
                    line = re.sub(r'"[^"]*"', lambda quoted: scale_text(quoted.group(), factor), line)
                    if ")" in re.sub(r'"[^"]*"', "", line.split("values", 1)[-1]):
                        in_values = False
                depth += line.count("{") - line.count("}")
                if depth <= 0 and "}" in line:
                    in_group = False
                    in_values = False
            out.write(line)


def derate_spef(source, target, factor):
    """Scales every resistance, so that each wire's delay scales by the factor."""
    in_resistances = False
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            if line.startswith("*RES"):
                in_resistances = True
            elif line.startswith("*"):
                in_resistances = False
            elif in_resistances and line.strip():
                head, value = line.rsplit(None, 1)
                line = f"{head} {float(value) * factor:.6g}\n"
            out.write(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--side", choices=("early", "late"), required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--spef", action="store_true", help="inputs are SPEF, not Liberty")
    parser.add_argument("inputs", nargs="+")
    args = parser.parse_args()

    cell, cells, net = read_derates(args.sdc, args.side)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in args.inputs:
        source = Path(name)
        target = out / source.name.removesuffix(".gz")
        if args.spef:
            derate_spef(source, target, net)
        else:
            derate_liberty(source, target, cell, cells, args.side)
    print(f"{args.side}: cells {cell}, nets {net}, own factors {cells or 'none'}")


if __name__ == "__main__":
    main()
