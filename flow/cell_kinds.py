#!/usr/bin/env python3
# ===========================================================================
# cell_kinds.py
# Standard cells of a layout counted by kind
# ===========================================================================

import argparse
import re
import sys

# Standard cells are counted as the stage reports count them, without taps,
# fillers and ties. Kinds by instance name first, then by cell. Names come from the flow's
# steps: clock tree (clkbuf, clock_*), hold repair (hold), placement and
# timing repair (rebuffer, load_slew, split, wire, remap, input, output),
# scan enable tree (scan_enable_buffer).
BY_NAME = [
    ("clock tree buffers", r"^(clkbuf_|clock_memory_|clock_fabric_delay)"),
    ("hold buffers",       r"^hold\d"),
    ("scan enable buffers", r"^scan_enable_buffer_"),
    ("port buffers",       r"^(input|output)\d"),
    ("repair buffers",     r"^(rebuffer|load_slew|split|wire|max_length|fanout)\d"),
    ("repair logic",       r"^remap\d"),
]
BY_CELL = [
    ("physical",    r"^(FILLER|TAPCELL|DECAP)"),
    ("memories",    r"^fake"),
    ("flops",       r"^(SDF|DFF|ASYNC_DFF)"),
    ("latches",     r"^(DHL|DLL)"),
    ("clock gates", r"^ICG"),
    ("ties",        r"^TIE"),
]
ORDER = ["logic", "flops", "latches", "clock gates", "clock tree buffers",
         "hold buffers", "scan enable buffers", "port buffers", "repair buffers",
         "repair logic"]


def kind_of(name, cell):
    for kind, pattern in BY_CELL:
        if re.match(pattern, cell):
            return kind
    for kind, pattern in BY_NAME:
        if re.match(pattern, name):
            return kind
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()

    counts = {}
    inside = False
    with open(args.def_file) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                fields = line.split()
                kind = kind_of(fields[1], fields[2])
                counts[kind] = counts.get(kind, 0) + 1
    if not counts:
        sys.exit("cell_kinds: no components in " + args.def_file)

    total = sum(counts.get(kind, 0) for kind in ORDER)
    for kind in ORDER:
        print(f"{kind:20s} {counts.get(kind, 0):8d}")
    print(f"{'standard cells':20s} {total:8d}")
    print(f"{'ties':20s} {counts.get('ties', 0):8d}")
    print(f"{'memories':20s} {counts.get('memories', 0):8d}")
    print(f"{'taps and fillers':20s} {counts.get('physical', 0):8d}")


if __name__ == "__main__":
    main()
