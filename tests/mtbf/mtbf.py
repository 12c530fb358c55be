#!/usr/bin/env python3
# ==========================================================================
# mtbf.py
# Synchronizer MTBF at the slow corner
# ==========================================================================

import argparse
import fnmatch
import json
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import characterize  # noqa: E402

# --------------------------------------------------------------------------
# Input rates
# --------------------------------------------------------------------------

# A handshake level changes at most once every 3 fabric periods. After it
# changes, the far side answers no sooner than its own two stages, and the
# fabric side then needs its two stages and the register that drives the
# level again. STATUS transactions keep the handshake at that rate.
HANDSHAKE_PERIODS = 3

# Reset inputs change only when a reset is asserted or released. They are
# counted at an assumed bound of this many edges per second.
RESET_EDGES_PER_SECOND = 1000.0

RATE_RULES = [
    ('u_cdc.u_req_sync', 'handshake'),
    ('u_cdc.u_ack_sync', 'handshake'),
    ('u_cdc.u_exchange_sync', 'reset'),
    ('u_*_rst*', 'reset'),
]

FLEET_UNITS = 100
FLEET_YEARS = 15
SECONDS_PER_YEAR = 365.25 * 86400

# End-of-life late derate of cell delays, also applied to tau
LATE_DERATE = 1.11

FIRST_STAGES = [
    (r'(?P<base>.+)\.meta_q(?P<tail>\$.*)?$', 'sync_q'),
    (r'(?P<base>.+)\.stage_q\[0\](?P<tail>\$.*)?$', 'stage_q[1]'),
]


# --------------------------------------------------------------------------
# Synchronizers in the netlist
# --------------------------------------------------------------------------

def read_instances(netlist):
    """Cell, connections of every instance whose name a synchronizer may use."""
    instances = {}
    tie_nets = {}
    current = None
    header = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)$')
    for line in open(netlist):
        if current is None:
            match = header.match(line)
            if not match or match.group(1) in ('module', 'input', 'output', 'wire', 'inout'):
                continue
            name = match.group(2).lstrip('\\')
            cell = match.group(1)
            if not (cell.startswith('TIE') or re.search(r'meta_q|sync_q|stage_q', name)):
                continue
            current = [cell, name, match.group(3)]
        else:
            current[2] += line
        if current is not None and ';' in current[2]:
            cell, name, body = current
            pins = dict(re.findall(r'\.(\w+)\s*\(\s*(\S+?)\s*\)', body))
            if cell.startswith('TIEHI') or cell.startswith('TIELO'):
                for net in pins.values():
                    tie_nets[net] = cell
            else:
                instances[name] = {'cell': cell, 'pins': pins}
            current = None
    return instances, tie_nets


def synchronizers(netlist):
    instances, tie_nets = read_instances(netlist)
    found = []
    for name, instance in sorted(instances.items()):
        for pattern, second_stage in FIRST_STAGES:
            match = re.match(pattern, name)
            if not match or 'CLK' not in instance['pins']:
                continue
            base = match.group('base')
            prefix = f'{base}.{second_stage}'
            seconds = [other for other in instances
                       if other == prefix or other.startswith(prefix + '$')]
            if len(seconds) != 1:
                raise SystemExit(f'{name}: expected one second stage {prefix}, found {seconds}')

            # Every first stage samples its D pin; none has an asynchronous
            # clear or set, and a tied D would mean such a pair.
            if instance['pins'].get('D') in tie_nets:
                raise SystemExit(f'{name}: D is tied')
            pin, directions = 'D', ['rise', 'fall']

            rules = [kind for rule, kind in RATE_RULES if fnmatch.fnmatchcase(base, rule)]
            if not rules:
                raise SystemExit(f'{base}: no input rate rule')
            found.append({
                'name': base,
                'first': name,
                'second': seconds[0],
                'cell': instance['cell'],
                'pin': pin,
                'directions': directions,
                'input': rules[0],
            })
            check_joined(name, instance, seconds[0], instances[seconds[0]])
    if not found:
        raise SystemExit(f'no synchronizer found in {netlist}')
    return found


def check_joined(first_name, first, second_name, second):
    """The second stage takes the first stage's output pin to pin, on the same clock net."""
    output = first['pins'].get('QN') or first['pins'].get('Q')
    if output is None or second['pins'].get('D') != output:
        raise SystemExit(f'mtbf: a cell stands between {first_name} and {second_name} '
                         f'(output net {output}, D net {second["pins"].get("D")})')
    if first['pins'].get('CLK') != second['pins'].get('CLK'):
        raise SystemExit(f'mtbf: {first_name} and {second_name} hang on different clock nets '
                         f'({first["pins"].get("CLK")}, {second["pins"].get("CLK")})')


def sta_name(name):
    # Escaped netlist names keep their brackets, which the timer reads
    # as a bus index unless they are escaped.
    return name.replace('[', '\\[').replace(']', '\\]')


# --------------------------------------------------------------------------
# Timing
# --------------------------------------------------------------------------

def resolution_times(found, arguments, work):
    outputs = {}
    pairs = work / 'pairs.tsv'
    with open(pairs, 'w') as file:
        for sync in found:
            if sync['cell'] not in outputs:
                ports = characterize.reduced_cell(sync['cell'])[1]
                outputs[sync['cell']] = 'QN' if 'QN' in ports else 'Q'
            output = outputs[sync['cell']]
            file.write(f'{sta_name(sync["first"])}\t{sta_name(sync["second"])}\t{output}\n')
    environment = dict(os.environ,
                       MTBF_NETLIST=arguments.netlist, MTBF_SPEF=arguments.spef, MTBF_SDC=arguments.sdc,
                       MTBF_PAIRS=str(pairs), MTBF_TIMING=str(work / 'timing.tsv'),
                       MTBF_PATHS=str(work / 'paths.rpt'), MTBF_CLOCKS=str(work / 'clocks.tsv'))
    script = Path(__file__).resolve().parent / 'resolution.tcl'
    with open(work / 'timing.log', 'w') as log:
        status = subprocess.run(['sta', '-no_init', '-no_splash', '-threads', str(arguments.threads),
                                 '-exit', str(script)], stdout=log, stderr=subprocess.STDOUT,
                                env=environment).returncode
    text = (work / 'timing.log').read_text()
    if status != 0 or re.search(r'^Error', text, re.MULTILINE) or not (work / 'timing.tsv').exists():
        print(text[-3000:])
        raise SystemExit('timing of the synchronizers failed')

    rows = [line.split('\t') for line in (work / 'timing.tsv').read_text().splitlines()]
    columns = rows[0]
    timing = {row[0].replace('\\', ''): dict(zip(columns, row)) for row in rows[1:]}
    clocks = dict(line.split('\t') for line in (work / 'clocks.tsv').read_text().splitlines())
    for sync in found:
        row = timing.get(sync['first'])
        if row is None:
            raise SystemExit(f'no timing for {sync["first"]}')
        sync['clock'] = row['clock']
        for key in ('period', 'uncertainty', 'setup', 'first_delay', 'between', 'skew', 'slack'):
            sync[key] = float(row[key]) * 1e-12
    return {name: float(period) * 1e-12 for name, period in clocks.items()}


# --------------------------------------------------------------------------
# Failure rates
# --------------------------------------------------------------------------

def input_rate(sync, periods):
    if sync['input'] == 'handshake':
        return 1 / (HANDSHAKE_PERIODS * periods['clk_fabric'])
    return RESET_EDGES_PER_SECOND


def failure_rate(sync, cells, tau_scale):
    """Failures per second and per input edge, with rising and falling edges alike in number."""
    clock_rate = 1 / sync['period']
    per_edge = []
    for direction in sync['directions']:
        cell = cells[(sync['cell'], sync['pin'], direction)]
        per_edge.append(cell['window'] * clock_rate * math.exp(-sync['slack'] / (cell['tau'] * tau_scale)))
    mean = sum(per_edge) / len(per_edge)
    return sync['rate'] * mean, mean


def short_resolution(found, cells):
    """Synchronizers whose t_r does not clear the settling bound of a side without a tail."""
    short = []
    for sync in found:
        for direction in sync['directions']:
            bound = cells[(sync['cell'], sync['pin'], direction)].get('settled_within')
            if bound is not None and sync['slack'] <= bound:
                print(f'mtbf: {sync["name"]}: t_r {sync["slack"] * 1e12:.1f} ps within the '
                      f'{bound * 1e12:.1f} ps that {sync["cell"]} {sync["pin"]} {direction} takes to settle')
                short.append(sync['name'])
    return short


def seconds_text(value):
    if math.isinf(value):
        return 'inf'
    years = value / SECONDS_PER_YEAR
    if years >= 1:
        return f'{years:.3g} years'
    if value >= 86400:
        return f'{value / 86400:.3g} days'
    if value >= 3600:
        return f'{value / 3600:.3g} hours'
    if value >= 60:
        return f'{value / 60:.3g} minutes'
    return f'{value:.3g} s'


def report(found, cells, periods, work):
    lines = []
    lines.append(f'Input edges: handshake levels {1 / (HANDSHAKE_PERIODS * periods["clk_fabric"]):.4g} per s '
                 f'(one per {HANDSHAKE_PERIODS} clk_fabric periods), reset inputs {RESET_EDGES_PER_SECOND:g} '
                 f'per s (assumed)')
    lines.append('')
    lines.append('Cells at SS, 0.63 V, 100 C (T0 summed over the sides with a tail)')
    lines.append(f'{"cell":<26}{"input":<8}{"edge":<6}{"tau ps":>9}{"T0 s":>12}{"nominal ps":>12}'
                 f'{"R2":>10}{"decades":>9}  sides')
    for (cell, pin, direction), result in sorted(cells.items()):
        sides = []
        for side, record in result['sides'].items():
            if record['status'] == 'fit':
                sides.append(f'{side} tau {record["tau"] * 1e12:.2f} T0 {record["window"]:.2e}')
            else:
                sides.append(f'{side} settles by +{record["bound"] * 1e12:.1f} ps')
        lines.append(f'{cell:<26}{pin:<8}{direction:<6}{result["tau"] * 1e12:>9.2f}{result["window"]:>12.3e}'
                     f'{result["nominal_delay"] * 1e12:>12.1f}{result["r_squared"]:>10.5f}'
                     f'{result["fit_decades"]:>9.1f}  {", ".join(sides)}')
    lines.append('')
    lines.append('Resolution time at SS with the end-of-life derate (ps)')
    lines.append(f'{"synchronizer":<28}{"clock":<12}{"period":>8}{"uncert":>8}{"setup":>8}{"clk-Q":>8}'
                 f'{"logic":>8}{"skew":>8}{"t_r":>8}')
    for sync in found:
        lines.append(f'{sync["name"]:<28}{sync["clock"]:<12}'
                     + ''.join(f'{sync[key] * 1e12:>8.1f}' for key in
                               ('period', 'uncertainty', 'setup', 'first_delay', 'between', 'skew', 'slack')))
    lines.append('')

    totals = {}
    for label, scale in (('tau as simulated', 1.0), (f'tau x {LATE_DERATE}', LATE_DERATE)):
        lines.append(f'MTBF with {label}')
        lines.append(f'{"synchronizer":<28}{"cell":<26}{"input/s":>11}{"per edge":>12}{"MTBF s":>12}  MTBF')
        total = 0.0
        for sync in found:
            rate, per_edge = failure_rate(sync, cells, scale)
            sync.setdefault('mtbf', {})[label] = 1 / rate if rate > 0 else math.inf
            sync.setdefault('per_edge', {})[label] = per_edge
            total += rate
            lines.append(f'{sync["name"]:<28}{sync["cell"]:<26}{sync["rate"]:>11.3e}{per_edge:>12.3e}'
                         f'{1 / rate if rate > 0 else math.inf:>12.3e}  {seconds_text(1 / rate if rate > 0 else math.inf)}')
        fleet = total * FLEET_UNITS * FLEET_YEARS * SECONDS_PER_YEAR
        totals[label] = {'rate': total, 'mtbf': 1 / total if total > 0 else math.inf,
                         'fleet_failures': fleet, 'fleet_probability': -math.expm1(-fleet)}
        lines.append(f'{"design":<28}{"":<26}{"":>11}{"":>12}{1 / total if total > 0 else math.inf:>12.3e}'
                     f'  {seconds_text(1 / total if total > 0 else math.inf)}')
        lines.append(f'{FLEET_UNITS} units over {FLEET_YEARS} years: {fleet:.3g} expected failures, '
                     f'probability of one or more {-math.expm1(-fleet):.3g}')
        lines.append('')

    text = '\n'.join(lines)
    (work / 'mtbf.rpt').write_text(text + '\n')
    (work / 'mtbf.json').write_text(json.dumps({
        'synchronizers': found,
        'cells': {' '.join(key): value for key, value in cells.items()},
        'clock_periods': periods,
        'totals': totals,
    }, indent=1) + '\n')
    print(text)
    return totals


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--spef', required=True)
    parser.add_argument('--sdc', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--threads', type=int, default=2)
    parser.add_argument('--min-years', type=float, default=1e6,
                        help='least design MTBF with the derated time constant')
    parser.add_argument('--stages-only', action='store_true',
                        help='check only that every pair is joined pin to pin on one clock net')
    arguments = parser.parse_args()

    if arguments.stages_only:
        for sync in synchronizers(arguments.netlist):
            print(f'mtbf: {sync["name"]}: {sync["first"]} to {sync["second"]}, pin to pin on one leaf')
        return

    for path in (arguments.netlist, arguments.spef, arguments.sdc):
        if not Path(path).is_file():
            raise SystemExit(f'mtbf: cannot read {path}')
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    found = synchronizers(arguments.netlist)
    for sync in found:
        print(f'mtbf: {sync["name"]}: {sync["first"]} ({sync["cell"]}, {sync["pin"]}) to {sync["second"]}')

    periods = resolution_times(found, arguments, work)
    for sync in found:
        sync['rate'] = input_rate(sync, periods)

    wanted = sorted({(sync['cell'], sync['pin'], direction) for sync in found for direction in sync['directions']})

    def run(key):
        cell, pin, direction = key
        label = f'{cell}_{pin}_{direction}'
        return key, characterize.characterize(cell, pin, direction, work / 'cells' / label)

    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        cells = dict(pool.map(run, wanted))

    failed = False
    for (cell, pin, direction), result in sorted(cells.items()):
        (work / 'cells' / f'{cell}_{pin}_{direction}.json').write_text(json.dumps(result, indent=1) + '\n')
        if result['status'] != 'pass':
            print(f'mtbf: {cell} {pin} {direction}: poor fit: {result["error"]}')
            failed = True
    if failed:
        sys.exit(1)

    if short_resolution(found, cells):
        sys.exit(1)

    totals = report(found, cells, periods, work)
    worst = min(total['mtbf'] for total in totals.values()) / SECONDS_PER_YEAR
    if worst < arguments.min_years:
        print(f'mtbf: FAIL design MTBF {worst:.3g} years, at least {arguments.min_years:g} required')
        sys.exit(1)
    print(f'mtbf: PASS design MTBF at least {worst:.3g} years')


if __name__ == '__main__':
    main()
