#!/usr/bin/env python3
# ===========================================================================
# equiv_ports.py
# Netlist copy with outputs turned into wires
# ===========================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Port list of the top
    header = re.compile(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"equiv_ports: no module {args.top} in {args.netlist}")
    ports = [name.strip() for name in match.group(1).split(",")]
    kept = [name for name in ports if name not in args.remove_port]
    if len(ports) - len(kept) != len(args.remove_port):
        sys.exit(f"equiv_ports: {args.netlist} lacks a port of {args.remove_port}")
    port_list = ",\n    ".join(kept)
    text = text[:match.start(1)] + port_list + text[match.end(1):]

    # Declarations, within the top only
    body_start = match.start(1) + len(port_list)
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for name in args.remove_port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + name + ";", body)
        if count != 1:
            sys.exit(f"equiv_ports: no single output declaration of {name}")
    text = text[:body_start] + body + text[body_end:]

    with open(args.copy, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
