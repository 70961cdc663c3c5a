import csv
import json
import math
import os
import re

import checklib

RAILS = ('VDD', 'VSS')


def read_taps(config):
    """The supply taps of each rail from the [power] table of a sign-off configuration."""
    sources = (checklib.read_config(config).get('power') or {}).get('sources') or {}
    taps = {}
    for rail in RAILS:
        points = sources.get(rail)
        if not points:
            raise checklib.CheckError(f'{config} gives no power sources for {rail}')
        for point in points:
            if (not isinstance(point, list) or len(point) != 3 or not isinstance(point[0], str)
                    or not all(isinstance(value, (int, float)) for value in point[1:])):
                raise checklib.CheckError(f'{config}: the {rail} source {point!r} is not [layer, x, y]')
        taps[rail] = [(layer, float(x), float(y)) for layer, x, y in points]
    return taps


def read_instance_power(path):
    """Watts of each instance from a file of two tab-separated columns under the header instance, watts."""
    try:
        handle = open(path)
    except OSError as error:
        raise checklib.CheckError(f'cannot read {path}: {error}')
    powers = {}
    with handle:
        header = handle.readline().rstrip('\n')
        if header != 'instance\twatts':
            raise checklib.CheckError(f'{path} line 1: header {header!r}, not instance<TAB>watts')
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            try:
                if len(fields) != 2 or not fields[0]:
                    raise ValueError
                watts = float(fields[1])
                if not math.isfinite(watts) or watts < 0:
                    raise ValueError
            except ValueError:
                raise checklib.CheckError(f'{path} line {number}: cannot read {line.strip()!r}')
            if fields[0] in powers:
                raise checklib.CheckError(f'{path} line {number}: {fields[0]} given twice')
            powers[fields[0]] = watts
    if not powers:
        raise checklib.CheckError(f'{path} holds no instance')
    return powers


def read_sram_access(path, workload):
    """Milliwatts of each SRAM in one workload, from the access counts and the Liberty's access energy."""
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        raise checklib.CheckError(f'cannot read {path}: {error}')
    entry = ((data.get('workloads') or {}).get(workload)) if isinstance(data, dict) else None
    if not isinstance(entry, dict) or not isinstance(entry.get('srams'), dict) or not entry['srams']:
        raise checklib.CheckError(f'{path} gives no SRAMs for the workload {workload}')
    milliwatts = {}
    for name, figures in entry['srams'].items():
        value = figures.get('mw') if isinstance(figures, dict) else None
        if not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
            raise checklib.CheckError(f'{path}: {workload} gives {figures!r} for {name}')
        milliwatts[name] = float(value)
    total = entry.get('total_mw')
    if not isinstance(total, (int, float)) or abs(total - sum(milliwatts.values())) > 1e-3 * max(1.0, total):
        raise checklib.CheckError(f'{path}: {workload} total_mw {total!r} is not the sum of its SRAMs, '
                                  f'{sum(milliwatts.values()):.3f}')
    return milliwatts


def solve(layout_command, database, powers, taps, voltage, out, timeout=1200):
    """Solves both rails with these instance powers in watts, and returns what the session wrote."""
    os.makedirs(out, exist_ok=True)
    if not os.path.isfile(database):
        raise checklib.CheckError(f'no layout database {database}')
    table = os.path.join(out, 'power.tsv')
    with open(table, 'w') as handle:
        handle.write('instance\twatts\n')
        for name, watts in powers.items():
            handle.write(f'{name}\t{watts!r}\n')
    environment = {'IR_DATABASE': database, 'IR_POWER': table, 'IR_OUT': out, 'IR_VOLTAGE': repr(voltage)}
    for rail in RAILS:
        environment[f'IR_TAPS_{rail}'] = ' '.join(f'{layer} {x!r} {y!r}' for layer, x, y in taps[rail])
    log = os.path.join(out, 'session.log')
    try:
        output = checklib.tool(layout_command, 'scripts/ir_drop.tcl', environment, timeout=timeout, log=log)
    except checklib.CheckError:
        with open(log) as handle:
            unconnected = [line for line in handle if re.match(r'\[WARNING PSM-00(38|39)\]', line)]
        if unconnected:
            raise checklib.CheckError(f'the solver reports {len(unconnected)} unconnected shapes and pins, the '
                                      f'first: {unconnected[0].strip()} (log {log})')
        raise
    return read_session(output, powers, voltage, out, log)


def read_session(output, powers, voltage, out, log):
    faults = [line for line in output.splitlines() if re.match(r'\[(ERROR|WARNING PSM)', line)]
    if faults:
        raise checklib.CheckError(f'the grid solver reported {faults[0]} (log {log})')
    if not re.search(r'^ir_done$', output, re.M):
        raise checklib.CheckError(f'the layout session did not finish the solve (log {log})')

    given = re.findall(r'^ir_power given (\d+) physical (\d+) missing (\d+) unknown (\d+) total_w (\S+)$', output, re.M)
    if len(given) != 1:
        raise checklib.CheckError(f'the layout session printed no power line (log {log})')
    count, physical, missing, unknown, total = given[0]
    if int(missing):
        names = re.findall(r'^ir_missing (.*)$', output, re.M)
        raise checklib.CheckError(f'{missing} instances of the layout have no power, such as {names[0]}')
    if int(unknown):
        names = re.findall(r'^ir_unknown (.*)$', output, re.M)
        raise checklib.CheckError(f'{unknown} instances of the power file are not in the layout, such as {names[0]}')
    expected = sum(powers.values())
    if abs(float(total) - expected) > 1e-6 * expected:
        raise checklib.CheckError(f'the layout session set {float(total) * 1e3:.3f} mW, not {expected * 1e3:.3f} mW')

    result = {'instances': int(count), 'physical': int(physical), 'log': log, 'srams': {}, 'taps': {},
              'resistance': re.findall(r'^ir_resistance (\S+) (\S+) (\S+)$', output, re.M)}
    for kind, name, *box in re.findall(r'^ir_(outline|sram|tap) (\S+) (\S+) (\S+) (\S+) (\S+)$', output, re.M):
        box = tuple(float(value) for value in box)
        if kind == 'outline':
            result[name] = box
        elif kind == 'sram':
            result['srams'][name] = box
        else:
            result['taps'].setdefault(name, []).append(box)
    if 'die' not in result or not result['srams']:
        raise checklib.CheckError(f'the layout session printed no outline or SRAMs (log {log})')

    # IR REPORTS
    # The solver's own totals are held to the power that was given, so that
    # no instance was dropped or priced by the tool itself.
    rails = {}
    for block in output.split('########## IR report')[1:]:
        fields = dict(re.findall(r'^(Net|Total power|Worstcase IR drop)\s*:\s*(\S+)', block, re.M))
        if len(fields) != 3:
            raise checklib.CheckError(f'cannot read an IR report of the solver (log {log})')
        rail = fields['Net']
        if rail not in RAILS or rail in rails:
            raise checklib.CheckError(f'the solver reported the net {rail} out of turn (log {log})')
        if not re.search(rf'All shapes on net {rail} are connected', output):
            raise checklib.CheckError(f'the solver did not find every shape of {rail} connected (log {log})')
        power = float(fields['Total power'])
        if abs(power - expected) > 0.01 * expected:
            raise checklib.CheckError(f'the solver took {power * 1e3:.2f} mW on {rail}, '
                                      f'not the {expected * 1e3:.2f} mW given')
        rails[rail] = read_rail(rail, voltage if rail == 'VDD' else 0.0, out, result['taps'][rail],
                                result['srams'])
        fed = sum(rails[rail]['tap_current_a'])
        if abs(fed - expected / voltage) > 0.01 * expected / voltage:
            raise checklib.CheckError(f'the taps of {rail} carry {fed * 1e3:.2f} mA, not the '
                                      f'{expected / voltage * 1e3:.2f} mA drawn')
        solver_drop = float(fields['Worstcase IR drop'])
        if abs(rails[rail]['drop_v'] - solver_drop) > max(0.05 * solver_drop, 2e-5):
            raise checklib.CheckError(f'the solver gives {solver_drop * 1e3:.2f} mV on {rail}, its pins '
                                      f'{rails[rail]["drop_v"] * 1e3:.2f} mV')
    for rail in RAILS:
        if rail not in rails:
            raise checklib.CheckError(f'the solver printed no IR report for {rail} (log {log})')
    result['rails'] = rails
    return result


def read_rail(rail, supply, out, taps, srams):
    """Worst drop, its place, the drop at each pin and the current of each tap, from the solver's files."""
    path = os.path.join(out, f'{rail}.voltage.csv')
    points = []
    worst = None
    sram_drop = {}
    try:
        with open(path) as handle:
            for row in csv.DictReader(handle):
                name = row['Instance'].replace('\\', '')
                x, y = float(row['X location']), float(row['Y location'])
                drop = abs(float(row['Voltage']) - supply)
                points.append((x, y, drop))
                if worst is None or drop > worst[0]:
                    worst = (drop, x, y, name)
                if name in srams:
                    sram_drop[name] = max(drop, sram_drop.get(name, 0.0))
    except (OSError, KeyError, ValueError) as error:
        raise checklib.CheckError(f'cannot read {path}: {error}')
    if not points:
        raise checklib.CheckError(f'{path} holds no pin')
    missing = sorted(set(srams) - set(sram_drop))
    if missing:
        raise checklib.CheckError(f'{path} has no pin of {missing[0]}')

    # A tap's current is that of every wire piece with one end on the tap's
    # own nodes. The solver writes magnitudes, and every such piece carries
    # current away from the tap (or into it, on ground).
    path = os.path.join(out, f'{rail}.current.csv')
    tap_current = [0.0] * len(taps)
    total_pieces = 0

    def tap_of(layer, x, y):
        if layer != 'TopMetal2':
            return None
        return next((index for index, box in enumerate(taps)
                     if box[0] <= float(x) <= box[2] and box[1] <= float(y) <= box[3]), None)

    try:
        with open(path) as handle:
            next(handle)
            for row in csv.reader(handle):
                total_pieces += 1
                first, second = tap_of(*row[0:3]), tap_of(*row[3:6])
                if first is not None and second is None:
                    tap_current[first] += float(row[6])
                elif second is not None and first is None:
                    tap_current[second] += float(row[6])
    except (OSError, IndexError, ValueError, StopIteration) as error:
        raise checklib.CheckError(f'cannot read {path}: {error}')
    if not total_pieces:
        raise checklib.CheckError(f'{path} holds no wire piece')

    drop, x, y, name = worst
    return {'drop_v': drop, 'x': x, 'y': y, 'instance': name, 'points': points, 'tap_current_a': tap_current,
            'sram_drop_v': sram_drop}


def nearest_sram(x, y, srams):
    """The SRAM nearest to a point and the distance to its outline in microns."""
    def distance(box):
        dx = max(box[0] - x, 0.0, x - box[2])
        dy = max(box[1] - y, 0.0, y - box[3])
        return math.hypot(dx, dy)
    name = min(srams, key=lambda key: distance(srams[key]))
    return name, distance(srams[name])


def with_sram_access(powers, milliwatts):
    """The instance powers with each SRAM's own figure put in from its access counts."""
    merged = dict(powers)
    for name, value in milliwatts.items():
        if name not in powers:
            raise checklib.CheckError(f'the access counts name {name}, which the power file lacks')
        merged[name] = value * 1e-3
    return merged


def check_sram_names(milliwatts, srams):
    """Every SRAM of the layout must have its access figure, and no other instance."""
    for name in srams:
        if name not in milliwatts:
            raise checklib.CheckError(f'the access counts give no figure for {name}')
    for name in milliwatts:
        if name not in srams:
            raise checklib.CheckError(f'the access counts name {name}, which is no SRAM of the layout')


def scaled(powers, scale):
    return {name: watts * scale for name, watts in powers.items()}
