#!/usr/bin/env python3
# ===========================================================================
# check_bad.py
# Hand-off checks run on damaged views
# ===========================================================================

import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
VIEWS = Path(os.environ["HANDOFF_DIR"])
WORK = Path(os.environ["HANDOFF_WORK"])
BAD = WORK / "bad"
THREADS = os.environ.get("HANDOFF_THREADS", "3")
CORNER = os.environ.get("HANDOFF_CHECK_CORNERS", "SS").split()[0]
PIN = "load_valid"


def run(name, command, env, expected):
    """Runs one check on a damaged view, which it must fail with its own message."""
    log = BAD / f"{name}.log"
    with open(log, "w") as output:
        status = subprocess.run(command, env={**os.environ, **env}, stdout=output,
                                stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    if status == 0:
        print(f"{name}: the check passed a damaged view, see {log}")
        return False
    if expected not in text:
        print(f"{name}: the check failed without '{expected}', see {log}")
        return False
    print(f"{name}: failed as it must ({expected})")
    return True


def abstract_check(name, expected, lef=None, pins=None):
    env = {
        "HANDOFF_LEF": str(lef or VIEWS / "lysekil_awc.lef"),
        "HANDOFF_LIB": str(VIEWS / f"lysekil_awc_{CORNER}.lib"),
        "HANDOFF_PINS": str(pins or VIEWS / "lysekil_awc_pins.txt"),
        "HANDOFF_ORDER": "flow/pins/south.txt flow/pins/north.txt",
        "HANDOFF_NETLIST": str(VIEWS / "lysekil_awc.v"),
        "HANDOFF_WORK": str(BAD),
    }
    command = ["openroad", "-no_init", "-threads", THREADS, "-exit", str(SCRIPTS / "check_abstract.tcl")]
    return run(name, command, env, expected)


def slack_session(name, view, expected, library=None, spef=None):
    slacks = BAD / f"{name}.tsv"
    env = {
        "HANDOFF_CORNER": CORNER,
        "HANDOFF_VIEW": view,
        "HANDOFF_NETLIST": str(VIEWS / "lysekil_awc.v"),
        "HANDOFF_SPEF": str(spef or VIEWS / f"lysekil_awc_{CORNER}.spef"),
        "HANDOFF_LIB": str(library or VIEWS / f"lysekil_awc_{CORNER}.lib"),
        "HANDOFF_SDC": "constraints/lysekil_awc_func.sdc",
        "HANDOFF_SLACKS": str(slacks),
        "HANDOFF_WORK": str(BAD),
    }
    sta = os.environ.get("HANDOFF_STA", "sta")
    command = [sta, "-no_init", "-threads", THREADS, "-exit", str(SCRIPTS / "port_slacks.tcl")]
    if view == "flat":
        return run(name, command, env, expected)
    log = BAD / f"{name}_slacks.log"
    with open(log, "w") as output:
        status = subprocess.run(command, env={**os.environ, **env}, stdout=output,
                                stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(f"{name}: the model's slacks could not be read, see {log}")
        return False
    compare = [sys.executable, str(SCRIPTS / "compare_slacks.py"),
               "--exceptions", str(VIEWS / "lysekil_awc_func.sdc"),
               str(WORK / f"slacks_flat_{CORNER}.tsv"), str(slacks)]
    return run(name, compare, {}, expected)


def timing_group(text, kind):
    """Span of the first timing group of the given type on the damaged pin."""
    start = text.index(f'pin("{PIN}")')
    at = text.index(f"timing_type : {kind};", start)
    group = text.rindex("timing()", start, at)
    depth = 0
    for end in range(text.index("{", group), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            return group, end + 1
    raise ValueError("unbalanced timing group")


def main():
    BAD.mkdir(parents=True, exist_ok=True)
    results = []

    # A signal pin moved by half a micron
    lef = (VIEWS / "lysekil_awc.lef").read_text()
    match = re.search(r"(PIN dac0_data\[5\].*?RECT\s+)([\d.]+)", lef, re.S)
    moved = lef[:match.start(2)] + f"{float(match.group(2)) + 0.5:g}" + lef[match.end(2):]
    (BAD / "moved_pin.lef").write_text(moved)
    results.append(abstract_check("moved_pin", "pin dac0_data[5] is on", lef=BAD / "moved_pin.lef"))

    # The ground pin declared as a signal
    (BAD / "ground_as_signal.lef").write_text(lef.replace("USE GROUND ;", "USE SIGNAL ;"))
    results.append(abstract_check("ground_as_signal", "no pin with USE GROUND",
                                  lef=BAD / "ground_as_signal.lef"))

    # The power straps on M8 cut down to stubs
    pin = re.search(r"PIN VDD\n.*?END VDD\n", lef, re.S)
    layer = re.search(r"LAYER M8 ;\n(.*?)(?=LAYER|END)", pin.group(), re.S)
    stubs = re.sub(r"RECT\s+([\d.]+) ([\d.]+) [\d.]+ ([\d.]+) ;",
                   lambda rect: f"RECT  {rect.group(1)} {rect.group(2)} {float(rect.group(1)) + 0.288:g} {rect.group(3)} ;",
                   layer.group(1))
    start = pin.start() + layer.start(1)
    (BAD / "stub_straps.lef").write_text(lef[:start] + stubs + lef[start + len(layer.group(1)):])
    results.append(abstract_check("stub_straps", "supply pin VDD has no strap on M8", lef=BAD / "stub_straps.lef"))

    # Two neighbours on the south edge swapped in the pin order
    lines = (VIEWS / "lysekil_awc_pins.txt").read_text().splitlines()
    first, second = [index for index, line in enumerate(lines) if line.startswith("south")][:2]
    names = [lines[first].split()[2], lines[second].split()[2]]
    lines[first] = lines[first].replace(names[0], names[1], 1)
    lines[second] = lines[second].replace(names[1], names[0], 1)
    (BAD / "swapped_pins.txt").write_text("\n".join(lines) + "\n")
    results.append(abstract_check("swapped_pins", "south edge leaves the committed order",
                                  pins=BAD / "swapped_pins.txt"))

    # A setup constraint 5 ps too small, and a hold arc dropped
    library = (VIEWS / f"lysekil_awc_{CORNER}.lib").read_text()
    start, end = timing_group(library, "setup_rising")
    group = re.sub(r'values\("([-\d.]+)"\)',
                   lambda value: f'values("{float(value.group(1)) - 5.0:.5f}")', library[start:end])
    (BAD / "short_setup.lib").write_text(library[:start] + group + library[end:])
    results.append(slack_session("short_setup", "model", f"{PIN} setup", library=BAD / "short_setup.lib"))

    start, end = timing_group(library, "hold_rising")
    (BAD / "dropped_hold.lib").write_text(library[:start] + library[end:])
    results.append(slack_session("dropped_hold", "model", f"{PIN} hold: flat",
                                 library=BAD / "dropped_hold.lib"))

    # Parasitics of every tenth net left out
    spef = BAD / "sparse.spef"
    with open(VIEWS / f"lysekil_awc_{CORNER}.spef") as source, open(spef, "w") as damaged:
        count = 0
        keep = True
        for line in source:
            if line.startswith("*D_NET"):
                count += 1
                keep = count % 10 != 0
            if keep:
                damaged.write(line)
            if line.startswith("*END"):
                keep = True
    results.append(slack_session("sparse_spef", "flat", "have no parasitics in the SPEF", spef=spef))
    spef.unlink()

    if not all(results):
        sys.exit("a hand-off check passed a damaged view")
    print(f"{len(results)} damaged views failed their checks")


if __name__ == "__main__":
    main()
