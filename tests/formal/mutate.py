#!/usr/bin/env python3
# ==========================================================================
# mutate.py
# Copy of an RTL file with one checked substitution
# ==========================================================================

import argparse
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--find", required=True)
    parser.add_argument("--replace", required=True)
    args = parser.parse_args()

    text = pathlib.Path(args.source).read_text()

    # The pattern must stand exactly once, so that an edit of the RTL can
    # never leave the copy silently unmutated or mutated in two places.
    count = text.count(args.find)
    if count != 1:
        print(f"mutate: '{args.find}' found {count} times in {args.source}, expected once",
              file=sys.stderr)
        return 1

    mutated = text.replace(args.find, args.replace)
    if mutated == text:
        print("mutate: the replacement leaves the file unchanged", file=sys.stderr)
        return 1

    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(mutated)
    print(f"mutate: {args.source} -> {args.output}: '{args.find}' -> '{args.replace}'")
    return 0


if __name__ == "__main__":
    sys.exit(main())
