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
# the resolution.
POWER_RAMP = 10e-12
PRIME_EDGE = 40e-12
PRIME_FALL = 150e-12
MEASURED_EDGE = 300e-12
HELD_HIGH = 700e-12

# The strong output stages of the x4 and SLVT flops follow the master latch,
# so while it hovers the output can sit anywhere from 8% to 50% of the
# supply. A half-supply crossing then reads the hover, not the decision. The
# output counts as settled once it enters a band this wide at its final rail
# for the last time, and the outcome is read from its final level.
OUTPUT_BAND = 0.1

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

# A side of the critical offset without a logarithmic region counts as
# settled only if, over its deepest two decades, its delay moves by less
# than a tenth of the tau ln(100) that a resolution tail would move.
SETTLED_DECADES = 2.0
SETTLED_FRACTION = 0.1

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
    # tolerance of 1 uV, hence vntol. Both edges are tanh curves with the
    # 10-90% time of their linear ramps. A piecewise-linear corner sets a
    # simulator breakpoint, and one at the end of the clock ramp falls inside
    # the hover and scatters the outcome at offsets below 1e-16 s. Tighter
    # tolerances do not help there. reltol 1e-8 widened the scatter and ran
    # four times slower, and a 0.2 ps maximum step stopped at the corner.
    def deck(self, offset):
        clock_width = 0.8 * CLOCK_RAMP / (2 * math.atanh(0.8))
        data_width = 0.8 * DATA_RAMP / (2 * math.atanh(0.8))
        edge_mid = MEASURED_EDGE + CLOCK_RAMP / 2
        end = MEASURED_EDGE + HELD_HIGH
        old, new = (0.0, SUPPLY) if self.rising else (SUPPLY, 0.0)

        clock_edges = [(edge_mid, 1)]
        if self.pin == 'D':
            clock_edges = [(PRIME_EDGE + CLOCK_RAMP / 2, 1), (PRIME_FALL + CLOCK_RAMP / 2, -1)] + clock_edges
        clock = ' + '.join(f'{sign} * 0.5 * (1 + tanh((time - {middle:.6e}) / {clock_width:.6e}))'
                           for middle, sign in clock_edges)

        nodes = []
        for port in self.ports:
            if port in ('VDD', 'VSS', 'CLK', self.pin, self.output):
                nodes.append(port.lower())
            elif port in TIED:
                nodes.append('vdd' if TIED[port] else 'vss')
            else:
                raise SystemExit(f'{self.cell}: no level for input {port}')

        output = f'v({self.output.lower()})'
        return '\n'.join([
            f'* {self.cell} {self.pin} {"rise" if self.rising else "fall"} offset {offset:.6e}',
            f'.include {self.card}',
            '.include cell.sp',
            f'.temp {TEMPERATURE}',
            '.option reltol=1e-7 vntol=1e-10',
            f'VVDD vdd 0 PWL(0 0 {POWER_RAMP:.6e} {SUPPLY})',
            'VVSS vss 0 0',
            f'BCLK clk 0 V = {SUPPLY} * ({clock})',
            f'BSWEEP {self.pin.lower()} 0 V = {old} + {new - old} * 0.5 * '
            f'(1 + tanh((time - {edge_mid + offset:.20e}) / {data_width:.6e}))',
            f'XDUT {" ".join(nodes)} {self.cell}',
            f'CLOAD {self.output.lower()} 0 {OUTPUT_LOAD:.6e}',
            f'.tran 1p {end:.6e} uic',
            '.control',
            'run',
            f'meas tran before FIND {output} AT={MEASURED_EDGE:.6e}',
            f'meas tran after FIND {output} AT={end:.6e}',
            f'meas tran high WHEN {output}={SUPPLY * (1 - OUTPUT_BAND)} TD={MEASURED_EDGE:.6e} CROSS=LAST',
            f'meas tran low WHEN {output}={SUPPLY * OUTPUT_BAND} TD={MEASURED_EDGE:.6e} CROSS=LAST',
            'quit',
            '.endc',
            '.end',
        ]) + '\n'

    def simulate(self, offset):
        """Whether the new value is captured, and the settling time after the clock edge.

        The time is None when the output never leaves the band at its final rail.
        """
        self.runs += 1
        deck = self.work / 'sweep.cir'
        deck.write_text(self.deck(offset))
        environment = dict(os.environ, OMP_NUM_THREADS='1')
        result = subprocess.run(['ngspice', '-b', deck.name], cwd=self.work, capture_output=True,
                                text=True, env=environment, timeout=300)
        text = result.stdout + result.stderr
        if re.search(r'Timestep too small|simulation\(s\) aborted|Error on line', text):
            raise SystemExit(f'{self.cell}: simulation failed at offset {offset:.6e}\n{text[-2000:]}')

        def measured(name):
            match = re.search(rf'^{name}\s*=\s*([-+0-9.eE]+)', text, re.MULTILINE)
            return float(match.group(1)) if match else None

        before, after = measured('before'), measured('after')
        if before is None or after is None:
            raise SystemExit(f'{self.cell}: no output level in the simulation at offset {offset:.6e}\n{text[-2000:]}')
        if min(after, SUPPLY - after) > OUTPUT_BAND * SUPPLY:
            raise SystemExit(f'{self.cell}: output at {after:.3f} V, not settled {HELD_HIGH * 1e12:.0f} ps '
                             f'after the edge, at offset {offset:.6e}')
        captured = (before > SUPPLY / 2) != (after > SUPPLY / 2)
        crossing = measured('high' if after > SUPPLY / 2 else 'low')
        settled = None if crossing is None else crossing - (MEASURED_EDGE + CLOCK_RAMP / 2)
        return captured, settled

    def delay(self, offset):
        """Settling time of a capture, or None when the new value is not captured."""
        captured, settled = self.simulate(offset)
        return settled if captured else None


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
    region is the longest run of points whose slopes over one decade stay
    within STEEP_SPREAD of the steepest in that run, cut where the delay comes
    within MIN_EXCESS_TAUS time constants of the nominal delay. The run is
    taken on its own because the two ends bend differently. On the captured
    side the slope falls towards nominal, and on the missed side it rises
    where the output only just leaves the band before it returns.
    """
    captured = [(distance, delay) for distance, delay in points if delay is not None]
    if len(captured) < MIN_FIT_POINTS:
        raise FitError(f'only {len(captured)} points that settle late near the window')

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

    best = None
    for begin in range(len(windows)):
        steepest = shallowest = windows[begin][2]
        for end in range(begin, len(windows)):
            steepest = max(steepest, windows[end][2])
            shallowest = min(shallowest, windows[end][2])
            if shallowest <= 0 or shallowest < (1 - STEEP_SPREAD) * steepest:
                break
            span = (windows[begin][0], windows[end][1])
            if best is None or span[1] - span[0] > best[1] - best[0]:
                best = span
    if best is None:
        raise FitError('delay does not fall with the distance from the window')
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
                       f'{STEEP_SPREAD:.0%} of the steepest in the run, delay at least {MIN_EXCESS_TAUS:g} tau '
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
    # resolution time, so its line gives tau and the window.
    steeper = min(halves, key=lambda line: line[0])
    return {
        'tau': -steeper[0],
        't0': steeper[1],
        'window': math.exp((steeper[1] - nominal) / -steeper[0]),
        'fit_tau': tau,
        'r_squared': r_squared,
        'deep_tau': -halves[0][0],
        'shallow_tau': -halves[1][0],
        'fit_points': len(region),
        'fit_range': [region[0][0], region[-1][0]],
        'fit_decades': decades,
        'max_residual': max(abs(r) for r in residuals),
    }


def settled_side(points, nominal, tau):
    """Largest settling time past nominal if the side has no resolution tail, else None."""
    if any(flipped for _, _, flipped in points):
        return None
    limit = points[0][0] * 10 ** SETTLED_DECADES
    deepest = [delay for distance, delay, _ in points if distance <= limit * (1 + 1e-9)]
    delays = [delay for delay in deepest if delay is not None]
    everywhere = [delay - nominal for _, delay, _ in points if delay is not None]
    if not delays:
        return max(everywhere, default=0.0)
    change = max(delays) - min(delays)
    if len(delays) == len(deepest) and change < SETTLED_FRACTION * tau * math.log(10 ** SETTLED_DECADES):
        return max(everywhere)
    return None


def characterize(cell, pin, direction, work, decades=(-18.0, -10.0), step=0.25,
                 early=EARLY_OFFSET, late=LATE_OFFSET):
    """Resolution on both sides of the critical offset.

    A late capture fails the next stage, and so does a missed capture whose
    output leaves its old rail and comes back late, so each side is swept
    and fitted alone. The windows of the fitted sides add up, and the larger
    tau covers both. A side whose output settles within a fixed time,
    however close to the window, adds nothing once the resolution time
    exceeds that bound, which mtbf.py checks.
    """
    bench = Bench(cell, pin, direction, work)
    result = {
        'cell': cell,
        'pin': pin,
        'direction': direction,
        'supply': SUPPLY,
        'temperature': TEMPERATURE,
    }
    nominal = bench.delay(early)
    if nominal is None:
        raise SystemExit(f'{cell} {pin} {direction}: no capture at {early * 1e12:.1f} ps')
    try:
        low, high = critical_offset(bench, early, late)
    except FitError as error:
        result.update(status='fail', error=str(error), simulations=bench.runs)
        return result
    critical = (low + high) / 2
    result.update(nominal_delay=nominal, critical_offset=critical, bisection_width=high - low)

    sides = {}
    for side, sign in (('captured', -1), ('missed', 1)):
        points = []
        exponent = decades[0]
        while exponent <= decades[1] + 1e-9:
            distance = 10 ** exponent
            captured, settled = bench.simulate(critical + sign * distance)
            flipped = captured != (side == 'captured')
            points.append((distance, None if flipped else settled, flipped))
            exponent += step
        record = {'points': [list(point) for point in points]}
        try:
            record.update(fit([(distance, delay) for distance, delay, _ in points], nominal))
            record['status'] = 'fit'
        except FitError as error:
            record.update(status='fail', error=f'{error} ({side} side)')
        sides[side] = record

    fitted = [record for record in sides.values() if record['status'] == 'fit']
    for record in sides.values():
        if record['status'] == 'fail' and fitted:
            bound = settled_side(record['points'], nominal, min(other['tau'] for other in fitted))
            if bound is not None:
                record.update(status='settled', bound=bound)
    result['sides'] = sides
    result['simulations'] = bench.runs

    failed = [record['error'] for record in sides.values() if record['status'] == 'fail']
    if failed or not fitted:
        result['status'] = 'fail'
        result['error'] = failed[0] if failed else 'neither side of the critical offset has a resolution tail'
        return result

    # tau, R squared and the decades are those of the side with the larger tau
    slowest = max(fitted, key=lambda record: record['tau'])
    result.update({key: slowest[key] for key in ('tau', 'r_squared', 'fit_decades', 'fit_points')})
    result['window'] = sum(record['window'] for record in fitted)
    result['settled_within'] = max([record['bound'] for record in sides.values()
                                    if record['status'] == 'settled'], default=None)
    result['status'] = 'pass'
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--cell', required=True)
    parser.add_argument('--pin', default='D')
    parser.add_argument('--direction', choices=['rise', 'fall'], default='rise')
    parser.add_argument('--work', required=True)
    parser.add_argument('--decades', nargs=2, type=float, default=[-18.0, -10.0],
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
    for side, record in result['sides'].items():
        if record['status'] == 'fit':
            print(f'characterize: {side} side: tau {record["tau"] * 1e12:.2f} ps, T0 {record["window"]:.3e} s')
        else:
            print(f'characterize: {side} side: settles within {record["bound"] * 1e12:.1f} ps of nominal')


if __name__ == '__main__':
    main()
