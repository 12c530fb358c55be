#!/usr/bin/env python3
# ==========================================================================
# pair_flops.py
# Flop pairs of the two miter copies
# ==========================================================================

import argparse
import re
import sys

FLOP_TYPES = {
    "$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
    "$dffsr", "$dffsre", "$ff", "$anyinit", "$dlatch", "$adlatch", "$dlatchsr",
}

CELL = re.compile(r"^  cell (\S+) (\S+)\n(.*?)^  end\n", re.M | re.S)
WIDTH = re.compile(r"^    parameter \\WIDTH (\d+)$", re.M)
OUTPUT = re.compile(r"^    connect \\Q (.+)$", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--gold", required=True)
    parser.add_argument("--gate", required=True)
    parser.add_argument("--assert-equal", action="store_true")
    args = parser.parse_args()

    text = open(args.input).read()
    start = text.find(f"\nmodule \\{args.top}\n")
    if start < 0:
        print(f"pair_flops: module {args.top} not found", file=sys.stderr)
        return 1
    end = text.find("\nend\n", start)
    body = text[start:end]

    # Flops of each copy, keyed by their output with the copy's prefix taken off
    copies = {args.gold: {}, args.gate: {}}
    for cell_type, name, cell in CELL.findall(body):
        if cell_type.startswith("$mem"):
            print(f"pair_flops: memory {name} has no pairing rule", file=sys.stderr)
            return 1
        if cell_type not in FLOP_TYPES:
            continue
        output = OUTPUT.search(cell).group(1)
        width = int(WIDTH.search(cell).group(1))
        for prefix, flops in copies.items():
            if f"\\{prefix}" in output:
                flops[output.replace(f"\\{prefix}", "\\@")] = (output, width)

    gold = copies[args.gold]
    gate = copies[args.gate]
    if not gold or gold.keys() != gate.keys():
        missing = sorted(set(gold) ^ set(gate))
        print(f"pair_flops: {len(gold)} and {len(gate)} flops do not pair, e.g. {missing[:4]}",
              file=sys.stderr)
        return 1

    # One assumption per flop pair, enabled in the initial state only
    lines = [
        "  wire $init_equal$state",
        "  cell $initstate $init_equal$initstate",
        "    connect \\Y $init_equal$state",
        "  end",
    ]
    for index, key in enumerate(sorted(gold)):
        gold_output, width = gold[key]
        gate_output, _ = gate[key]
        lines += [
            f"  wire $init_equal${index}",
            f"  cell $eq $init_equal$eq${index}",
            "    parameter \\A_SIGNED 0",
            "    parameter \\B_SIGNED 0",
            f"    parameter \\A_WIDTH {width}",
            f"    parameter \\B_WIDTH {width}",
            "    parameter \\Y_WIDTH 1",
            f"    connect \\A {gold_output}",
            f"    connect \\B {gate_output}",
            f"    connect \\Y $init_equal${index}",
            "  end",
            f"  cell $assume $init_equal$assume${index}",
            f"    connect \\A $init_equal${index}",
            "    connect \\EN $init_equal$state",
            "  end",
        ]
    # The same pairs at every step, which makes the miter inductive
    if args.assert_equal:
        count = len(gold)
        lines += [
            f"  wire width {count} $init_equal$all",
            "  connect $init_equal$all { " + " ".join(f"$init_equal${i}" for i in range(count)) + " }",
            "  wire $init_equal$every",
            "  cell $reduce_and $init_equal$reduce",
            "    parameter \\A_SIGNED 0",
            f"    parameter \\A_WIDTH {count}",
            "    parameter \\Y_WIDTH 1",
            "    connect \\A $init_equal$all",
            "    connect \\Y $init_equal$every",
            "  end",
            "  attribute \\src \"every flop pair\"",
            "  cell $assert \\flops_equal",
            "    connect \\A $init_equal$every",
            "    connect \\EN 1'1",
            "  end",
        ]

    with open(args.output, "w") as handle:
        handle.write(text[:end] + "\n" + "\n".join(lines) + text[end:])
    bits = sum(width for _, width in gold.values())
    print(f"pair_flops: {len(gold)} flop pairs, {bits} bits per copy")
    return 0


if __name__ == "__main__":
    sys.exit(main())
