#!/usr/bin/env python3
# ==========================================================================
# characterize.py
# Metastability time constant and window of one flop
# ==========================================================================

import argparse
import json
import math
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

# The SS model card names no supply, so the slow Liberty corner of the kit
# (0.63 V, 100 C) sets it.
SUPPLY = 0.63
TEMPERATURE = 100
CLOCK_RAMP = 25e-12
DATA_RAMP = 25e-12
OUTPUT_LOAD = 2e-15

# The operating point does not converge at the tight voltage tolerance
# below, so the supply ramps up from zero. A data sweep then stores the old
# value with a priming edge, and a reset release sweep starts from the reset
# state. The measured edge is held high so that the master latch alone sets
# the resolution, and the capture is read at the output's half-supply
# crossing.
POWER_RAMP = 10e-12
PRIME_EDGE = 40e-12
PRIME_FALL = 150e-12
MEASURED_EDGE = 300e-12
HELD_HIGH = 700e-12

# Offsets of the data edge from the clock edge, both at half supply
EARLY_OFFSET = -250e-12
LATE_OFFSET = 100e-12
BISECTION_FLOOR = 1e-20

# Fit acceptance
MIN_FIT_POINTS = 7
MIN_FIT_DECADES = 2.0
MIN_EXCESS_TAUS = 3.0
MIN_R_SQUARED = 0.995
MAX_HALF_SPREAD = 0.15
STEEP_SPREAD = 0.2

# Inputs that the sweep leaves alone, tied high (True) or low
TIED = {'SE': False, 'SI': False, 'SETN': True, 'RESETN': True, 'D': True}


class FitError(Exception):
    pass


# --------------------------------------------------------------------------
# Kit cell netlist
# --------------------------------------------------------------------------

def kit_netlist(cell):
    threshold = cell.rsplit('_', 1)[-1]
    path = Path(os.environ['PDK_ROOT']) / 'asap7' / 'netlist' / f'asap7sc7p5t_28_{threshold}.sp'
    if not path.is_file():
        raise SystemExit(f'{cell}: no kit netlist {path}')
    return path


def cell_lines(path, cell):
    block = []
    inside = False
    for line in path.read_text().splitlines():
        if line.startswith('* Design:'):
            if inside:
                break
            inside = line.split()[-1] == cell
        if inside:
            block.append(line)
    if not block:
        raise SystemExit(f'{cell}: not in {path}')

    # Join continuations and drop the extractor's coordinate comments
    lines = []
    for raw in block:
        line = re.sub(r'\s\$.*$', '', raw).strip()
        if not line or line.startswith('*'):
            continue
        if line.startswith('+'):
            lines[-1] += ' ' + line[1:].strip()
        else:
            lines.append(line)
    return lines


def farads(text):
    scale = {'a': 1e-18, 'f': 1e-15, 'p': 1e-12, 'n': 1e-9}
    match = re.fullmatch(r'([-+0-9.eE]+)([afpn]?)', text.lower())
    if not match:
        raise SystemExit(f'cannot read capacitance {text}')
    return float(match.group(1)) * scale.get(match.group(2), 1.0)


def reduced_cell(cell):
    """Extracted cell with its wire resistance shorted and capacitance kept.

    The extracted networks hold resistors of a few ohms against attofarad
    capacitors, which stall the simulator's time step. The resistors are far
    below a fin's on-resistance, so each network is merged into one node.
    """
    subcircuits = {}
    current = None
    for line in cell_lines(kit_netlist(cell), cell):
        words = line.split()
        keyword = words[0].lower()
        if keyword == '.subckt':
            current = {'ports': [word.lower() for word in words[2:]], 'body': []}
            subcircuits[words[1].lower()] = current
        elif keyword == '.ends':
            current = None
        elif current is not None:
            current['body'].append(words)
    top = subcircuits[cell.lower()]
    ports = top['ports']

    parent = {}

    def rank(node):
        return 2 if node in ports else (0 if ':' in node else 1)

    def root(node):
        while parent.get(node, node) != node:
            node = parent[node]
        return node

    def merge(first, second):
        first, second = root(first), root(second)
        if first != second:
            if rank(first) < rank(second):
                first, second = second, first
            parent[second] = first

    capacitors = []
    transistors = []
    for words in top['body']:
        kind = words[0][0].lower()
        if kind == 'x':
            network = subcircuits[words[-1].lower()]
            actual = dict(zip(network['ports'], (word.lower() for word in words[1:-1])))
            local = lambda node: actual.get(node.lower(), f'{words[0].lower()}:{node.lower()}')
            for element in network['body']:
                if element[0][0].lower() == 'r':
                    merge(local(element[1]), local(element[2]))
                elif element[0][0].lower() == 'c':
                    capacitors.append((local(element[1]), local(element[2]), farads(element[3])))
                else:
                    raise SystemExit(f'{cell}: unexpected element {element[0]}')
        elif kind == 'c':
            capacitors.append((words[1].lower(), words[2].lower(), farads(words[3])))
        elif kind == 'm':
            transistors.append(words)
        else:
            raise SystemExit(f'{cell}: unexpected element {words[0]}')

    to_ground = defaultdict(float)
    coupling = defaultdict(float)
    for first, second, value in capacitors:
        first, second = root(first), root(second)
        if first == second:
            continue
        if 'vss' in (first, second):
            to_ground[second if first == 'vss' else first] += value
        else:
            coupling[tuple(sorted((first, second)))] += value

    # The kit's model is a compiled BSIM-CMG, whose instances must start
    # with N and take no width, since the fin count sets it.
    lines = [f'.subckt {cell} {" ".join(ports)}']
    for words in transistors:
        nodes = [root(node.lower()) for node in words[1:5]]
        parameters = [word for word in words[6:] if not word.lower().startswith('w=')]
        lines.append(' '.join([f'N{words[0]}', *nodes, words[5], *parameters]))
    for number, (node, value) in enumerate(sorted(to_ground.items())):
        lines.append(f'CG{number} {node} vss {value:.6e}')
    for number, ((first, second), value) in enumerate(sorted(coupling.items())):
        lines.append(f'CC{number} {first} {second} {value:.6e}')
    lines.append('.ends')

    floating = sorted({root(node) for node in parent if ':' in root(node)})
    if floating:
        raise SystemExit(f'{cell}: networks without a device pin: {floating}')
    return '\n'.join(lines) + '\n', [port.upper() for port in ports]


# --------------------------------------------------------------------------
# Deck and one simulation
# --------------------------------------------------------------------------

class Bench:
    def __init__(self, cell, pin, direction, work):
        self.cell = cell
        self.pin = pin.upper()
        self.rising = direction == 'rise'
        self.work = Path(work)
        self.work.mkdir(parents=True, exist_ok=True)
        netlist, self.ports = reduced_cell(cell)
        (self.work / 'cell.sp').write_text(netlist)
        models = Path(os.environ['PDK_ROOT']) / 'asap7' / 'models'
        (self.work / '.spiceinit').write_text(f'osdi {models}/osdi/bsimcmg.osdi\nset num_threads=1\n')
        self.card = models / 'ngspice' / '7nm_SS.pm'
        self.output = 'QN' if 'QN' in self.ports else 'Q'
        for needed in ('CLK', self.pin, self.output):
            if needed not in self.ports:
                raise SystemExit(f'{cell} has no pin {needed}')
        self.runs = 0

    # The deepest offsets move the latch by far less than the default voltage
    # tolerance of 1 uV, hence vntol. The data edge is a tanh with the 10-90%
    # time of a DATA_RAMP ramp, because piecewise-linear corners move the
    # simulator's breakpoints with the offset and show as steps in the delay.
    def deck(self, offset):
        edge_mid = MEASURED_EDGE + CLOCK_RAMP / 2
        width = 0.8 * DATA_RAMP / (2 * math.atanh(0.8))
        end = MEASURED_EDGE + HELD_HIGH
        old, new = (0.0, SUPPLY) if self.rising else (SUPPLY, 0.0)
        clock = f'0 0 {MEASURED_EDGE:.6e} 0 {MEASURED_EDGE + CLOCK_RAMP:.6e} {SUPPLY}'
        if self.pin == 'D':
            clock = (f'0 0 {PRIME_EDGE:.6e} 0 {PRIME_EDGE + CLOCK_RAMP:.6e} {SUPPLY} '
                     f'{PRIME_FALL:.6e} {SUPPLY} {PRIME_FALL + CLOCK_RAMP:.6e} 0 '
                     f'{MEASURED_EDGE:.6e} 0 {MEASURED_EDGE + CLOCK_RAMP:.6e} {SUPPLY}')
        nodes = []
        for port in self.ports:
            if port in ('VDD', 'VSS', 'CLK', self.pin, self.output):
                nodes.append(port.lower())
            elif port in TIED:
                nodes.append('vdd' if TIED[port] else 'vss')
            else:
                raise SystemExit(f'{self.cell}: no level for input {port}')
        return '\n'.join([
            f'* {self.cell} {self.pin} {"rise" if self.rising else "fall"} offset {offset:.6e}',
            f'.include {self.card}',
            '.include cell.sp',
            f'.temp {TEMPERATURE}',
            '.option reltol=1e-7 vntol=1e-10',
            f'VVDD vdd 0 PWL(0 0 {POWER_RAMP:.6e} {SUPPLY})',
            'VVSS vss 0 0',
            f'VCLK clk 0 PWL({clock})',
            f'BSWEEP {self.pin.lower()} 0 V = {old} + {new - old} * 0.5 * '
            f'(1 + tanh((time - {edge_mid + offset:.20e}) / {width:.6e}))',
            f'XDUT {" ".join(nodes)} {self.cell}',
            f'CLOAD {self.output.lower()} 0 {OUTPUT_LOAD:.6e}',
            f'.tran 1p {end:.6e} uic',
            '.control',
            'run',
            f'meas tran crossing WHEN v({self.output.lower()})={SUPPLY / 2} TD={MEASURED_EDGE:.6e} CROSS=1',
            'quit',
            '.endc',
            '.end',
        ]) + '\n'

    def delay(self, offset):
        """Clock to output delay, or None when the new value is not captured."""
        self.runs += 1
        deck = self.work / 'sweep.cir'
        deck.write_text(self.deck(offset))
        environment = dict(os.environ, OMP_NUM_THREADS='1')
        result = subprocess.run(['ngspice', '-b', deck.name], cwd=self.work, capture_output=True,
                                text=True, env=environment, timeout=300)
        text = result.stdout + result.stderr
        if re.search(r'Timestep too small|simulation\(s\) aborted|Error on line', text):
            raise SystemExit(f'{self.cell}: simulation failed at offset {offset:.6e}\n{text[-2000:]}')
        match = re.search(r'^crossing\s*=\s*([-+0-9.eE]+)', text, re.MULTILINE)
        if not match:
            if 'crossing' not in text:
                raise SystemExit(f'{self.cell}: no measurement in the output\n{text[-2000:]}')
            return None
        return float(match.group(1)) - (MEASURED_EDGE + CLOCK_RAMP / 2)


# --------------------------------------------------------------------------
# Sweep and fit
# --------------------------------------------------------------------------

def critical_offset(bench, early, late):
    if bench.delay(early) is None:
        raise FitError(f'no capture at the early end of the sweep ({early * 1e12:.1f} ps)')
    if bench.delay(late) is not None:
        raise FitError(f'capture at the late end of the sweep ({late * 1e12:.1f} ps)')
    for _ in range(100):
        if late - early <= BISECTION_FLOOR:
            break
        middle = (early + late) / 2
        if bench.delay(middle) is None:
            late = middle
        else:
            early = middle
    return early, late


def linear_fit(xs, ys):
    count = len(xs)
    mean_x = sum(xs) / count
    mean_y = sum(ys) / count
    sxx = sum((x - mean_x) ** 2 for x in xs)
    sxy = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys))
    slope = sxy / sxx
    intercept = mean_y - slope * mean_x
    residuals = [y - (intercept + slope * x) for x, y in zip(xs, ys)]
    total = sum((y - mean_y) ** 2 for y in ys)
    r_squared = 1 - sum(r * r for r in residuals) / total if total > 0 else 0.0
    return slope, intercept, r_squared, residuals


def fit(points, nominal):
    """Fit delay = t0 - tau ln(distance) over the logarithmic region.

    Points are (distance from the critical offset, delay), deepest first. The
    region is the longest run whose slope over one decade stays near the
    steepest, cut where the delay comes within MIN_EXCESS_TAUS time constants
    of the nominal delay. Some cells and edges flatten off at the deep end,
    and the steepest run then gives the larger tau and the wider window.
    """
    captured = [(distance, delay) for distance, delay in points if delay is not None]
    if len(captured) < MIN_FIT_POINTS:
        raise FitError(f'only {len(captured)} captured points near the window')

    # Simulator noise floor at the deep end, ignoring the flat far end
    highest = max(delay for _, delay in captured)
    rising = [(d, t) for d, t in captured if t - nominal >= 0.1 * (highest - nominal)]
    start = 0
    for index in range(len(rising) - 1):
        if rising[index + 1][1] >= rising[index][1]:
            start = index + 1
    usable = rising[start:]

    windows = []
    for first, (near, near_delay) in enumerate(usable):
        last = next((index for index in range(first + 1, len(usable)) if usable[index][0] >= 10 * near), None)
        if last is None:
            break
        far, far_delay = usable[last]
        windows.append((first, last, (near_delay - far_delay) / math.log(far / near)))
    if not windows:
        raise FitError(f'delay falls steadily over only {len(usable)} points, less than a decade')

    steepest = max(slope for _, _, slope in windows)
    best = None
    run = []
    for window in windows + [None]:
        if window is not None and window[2] >= (1 - STEEP_SPREAD) * steepest:
            run.append(window)
            continue
        if run and (best is None or run[-1][1] - run[0][0] > best[1] - best[0]):
            best = (run[0][0], run[-1][1])
        run = []
    region = usable[best[0]:best[1] + 1]

    while len(region) >= 3:
        slope = linear_fit([math.log(d) for d, _ in region], [t for _, t in region])[0]
        kept = [(d, t) for d, t in region if t - nominal >= MIN_EXCESS_TAUS * -slope]
        if kept == region:
            break
        region = kept

    decades = math.log10(region[-1][0] / region[0][0]) if len(region) > 1 else 0.0
    if len(region) < MIN_FIT_POINTS or decades < MIN_FIT_DECADES:
        raise FitError(f'logarithmic region of {len(region)} points over {decades:.2f} decades, '
                       f'{MIN_FIT_POINTS} points and {MIN_FIT_DECADES:g} decades needed (slope within '
                       f'{STEEP_SPREAD:.0%} of the steepest, delay at least {MIN_EXCESS_TAUS:g} tau '
                       f'above nominal)')

    logs = [math.log(d) for d, _ in region]
    delays = [t for _, t in region]
    slope, intercept, r_squared, residuals = linear_fit(logs, delays)
    tau = -slope
    half = len(region) // 2
    halves = [linear_fit(logs[:half + 1], delays[:half + 1]), linear_fit(logs[half:], delays[half:])]
    spread = abs(halves[0][0] - halves[1][0]) / tau
    if r_squared < MIN_R_SQUARED:
        raise FitError(f'R squared {r_squared:.5f} below {MIN_R_SQUARED}')
    if spread > MAX_HALF_SPREAD:
        raise FitError(f'tau of the deep and shallow halves differ by {spread:.1%} '
                       f'({-halves[0][0] * 1e12:.2f} and {-halves[1][0] * 1e12:.2f} ps)')

    # The half with the larger tau dominates the extrapolation to the
    # resolution time, so its line gives tau and the window. The window on
    # one side of the critical offset is doubled for the other side, on the
    # assumption that the latch escapes alike in both directions.
    steeper = min(halves, key=lambda line: line[0])
    return {
        'tau': -steeper[0],
        't0': steeper[1],
        'window': 2 * math.exp((steeper[1] - nominal) / -steeper[0]),
        'fit_tau': tau,
        'r_squared': r_squared,
        'deep_tau': -halves[0][0],
        'shallow_tau': -halves[1][0],
        'fit_points': len(region),
        'fit_range': [region[0][0], region[-1][0]],
        'fit_decades': decades,
        'max_residual': max(abs(r) for r in residuals),
    }


def characterize(cell, pin, direction, work, decades=(-17.0, -10.0), step=0.25,
                 early=EARLY_OFFSET, late=LATE_OFFSET):
    bench = Bench(cell, pin, direction, work)
    result = {
        'cell': cell,
        'pin': pin,
        'direction': direction,
        'supply': SUPPLY,
        'temperature': TEMPERATURE,
    }
    nominal = bench.delay(early)
    try:
        low, high = critical_offset(bench, early, late)
    except FitError as error:
        result.update(status='fail', error=str(error), simulations=bench.runs)
        return result
    critical = (low + high) / 2

    points = []
    exponent = decades[0]
    while exponent <= decades[1] + 1e-9:
        distance = 10 ** exponent
        points.append((distance, bench.delay(critical - distance)))
        exponent += step

    result.update({
        'nominal_delay': nominal,
        'critical_offset': critical,
        'bisection_width': high - low,
        'points': [[distance, delay] for distance, delay in points],
    })
    try:
        result.update(fit(points, nominal))
        result['status'] = 'pass'
    except FitError as error:
        result['status'] = 'fail'
        result['error'] = str(error)
    result['simulations'] = bench.runs
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--cell', required=True)
    parser.add_argument('--pin', default='D')
    parser.add_argument('--direction', choices=['rise', 'fall'], default='rise')
    parser.add_argument('--work', required=True)
    parser.add_argument('--decades', nargs=2, type=float, default=[-17.0, -10.0],
                        help='log10 of the nearest and farthest offset from the window, in s')
    parser.add_argument('--result', required=True)
    arguments = parser.parse_args()

    result = characterize(arguments.cell, arguments.pin, arguments.direction, arguments.work,
                          decades=tuple(arguments.decades))
    Path(arguments.result).write_text(json.dumps(result, indent=1) + '\n')
    label = f'{arguments.cell} {arguments.pin} {arguments.direction}'
    if result['status'] != 'pass':
        print(f'characterize: {label}: poor fit: {result["error"]}')
        sys.exit(1)
    print(f'characterize: {label}: tau {result["tau"] * 1e12:.2f} ps, '
          f'T0 {result["window"]:.3e} s, nominal {result["nominal_delay"] * 1e12:.1f} ps, '
          f'R2 {result["r_squared"]:.5f} over {result["fit_decades"]:.1f} decades')


if __name__ == '__main__':
    main()
