#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys
import types

import activity
import checklib
import gate_sim
import netlists

SCOPE = ['check_probe', 'bench', 'dut']
GROUPS = ['total', 'sequential', 'combinational', 'clock', 'macro', 'pad']
PARTS = ['internal', 'switching', 'leakage', 'total']
TOP_LEVEL = [('top-level clock tree', r'clkbuf_'),
             ('top-level repair buffers', r'(rebuffer|fanout|hold|load_slew|input|output|sram_skew)\d+$'),
             ('top-level synthesis cells', r'_\d+_$')]
SPARES = 'spare cells'


def unit_of(instance, spare_prefix):
    """The top-level unit of a flat instance name, such as lane[3].u_rotator_lane."""
    if instance.startswith(spare_prefix):
        return SPARES
    parts = instance.split('.')
    for index, part in enumerate(parts[:-1]):
        if part.startswith('u_'):
            return '.'.join(parts[:index + 1])
    for unit, pattern in TOP_LEVEL:
        if re.match(pattern, instance):
            return unit
    return 'top-level other'


def read_instances(path, total_w, count, spare_prefix):
    """Sums the instance table of one power session by unit, and holds it to the design total."""
    units = collections.defaultdict(lambda: {'watts': 0.0, 'instances': 0})
    rows = 0
    try:
        with open(path) as handle:
            if handle.readline().rstrip('\n') != 'instance\twatts':
                raise checklib.CheckError(f'{path} has no header line')
            for number, line in enumerate(handle, 2):
                fields = line.rstrip('\n').split('\t')
                try:
                    watts = float(fields[1])
                except (IndexError, ValueError):
                    raise checklib.CheckError(f'{path} line {number} is not an instance and its watts')
                unit = units[unit_of(fields[0], spare_prefix)]
                unit['watts'] += watts
                unit['instances'] += 1
                rows += 1
    except OSError as error:
        raise checklib.CheckError(f'cannot read instance power {path}: {error}')
    summed = sum(unit['watts'] for unit in units.values())
    if rows != count or abs(summed - total_w) > 1e-3 * abs(total_w):
        raise checklib.CheckError(f'{path} holds {rows} instances of {summed:.6e} W, '
                                  f'against {count} instances of {total_w:.6e} W in the session')
    return dict(sorted(units.items()))


def gate_windows(summary, test):
    """Whole gates at the steady rate, leaving out the two that fill the pipeline and the two that drain it."""
    starts = summary['gates']
    if len(starts) < 5:
        raise checklib.CheckError(f'the {test} run has {len(starts)} gates, and the window needs at least 5')
    spacing = collections.Counter(later - earlier for earlier, later in zip(starts, starts[1:])).most_common(1)[0][0]
    chosen = starts[2:len(starts) - 1]
    if any(later - earlier != spacing for earlier, later in zip(chosen, chosen[1:])):
        raise checklib.CheckError(f'the {test} run does not start its gates at a steady rate')
    return [(chosen[0], chosen[-1])], f'{len(chosen) - 1} gates of {spacing // summary["clock_ps"]} cycles'


def idle_window(summary, length):
    """The longest stretch without host transfers, trimmed at both ends, and no longer than full load's window."""
    clock = summary['clock_ps']
    if summary['gates']:
        raise checklib.CheckError('the idle run sends gates')
    events = sorted([summary['reset_release_ps'], summary['end_ps']] + [time for time, _, _ in summary['transfers']])
    quiet_start, quiet_stop = max(zip(events, events[1:]), key=lambda pair: pair[1] - pair[0])
    start = quiet_start + 64 * clock
    stop = min(quiet_stop - 16 * clock, start + length)
    if stop - start < 1024 * clock:
        raise checklib.CheckError(f'the idle run holds only {(stop - start) // clock} quiet cycles')
    return [(start, stop)], f'{(stop - start) // clock} cycles'


def whole_window(summary):
    """The run from time zero, reset and fill included, up to its last clock edge."""
    clock = summary['clock_ps']
    stop = summary['end_ps'] - clock
    if stop < 1024 * clock:
        raise checklib.CheckError(f'the run lasts only {stop // clock} cycles')
    return [(0, stop)], f'the whole run of {stop // clock} cycles'


def bist_windows(summary):
    """One window for each group of SRAMs that BIST tests together."""
    spans = sorted((counts['bist_first'], counts['bist_last'], name)
                   for name, counts in summary['macros'].items() if counts['bist_first'] is not None)
    untested = [name for name, counts in summary['macros'].items() if counts['bist_first'] is None]
    if untested:
        raise checklib.CheckError(f'the bist run tests no cell of {", ".join(untested)}')
    groups = []
    for first, last, name in spans:
        if groups and first <= groups[-1][1]:
            groups[-1] = (groups[-1][0], max(groups[-1][1], last), groups[-1][2] + [name])
        else:
            groups.append((first, last, [name]))
    windows = [(first, last + summary['clock_ps']) for first, last, _ in groups]
    return windows, ' and '.join(f'{len(names)} SRAMs over {(last - first) // summary["clock_ps"]} cycles'
                                 for first, last, names in groups)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--simulate', required=True)
    parser.add_argument('--activity', required=True)
    parser.add_argument('--layout-command', required=True)
    parser.add_argument('--design', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--spef', default='')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--model', action='append', required=True)
    parser.add_argument('--sram-model', required=True)
    parser.add_argument('--macro', required=True)
    parser.add_argument('--full', default='full_load')
    parser.add_argument('--limit', action='append', required=True, help='TEST=PERCENT of full load')
    parser.add_argument('--out', required=True)
    parser.add_argument('--timeout', type=int, default=3600)
    parser.add_argument('--whole-run', action='store_true', help='every run over its whole length, as sign-off reads it')
    parser.add_argument('--settings', default='flow/settings.tcl', help='the flow settings that name the spares')
    arguments = parser.parse_args()

    limits = {}
    for entry in arguments.limit:
        test, _, percent = entry.partition('=')
        limits[test] = float(percent)

    def simulate(test, window=None, part=''):
        options = types.SimpleNamespace(
            simulate=arguments.simulate, activity=arguments.activity, design=arguments.design,
            netlist=arguments.netlist, model=arguments.model, sram_model=arguments.sram_model,
            macro=arguments.macro, test=test, timeout=arguments.timeout,
            window=f'{window[0]},{window[1]}' if window else None,
            out=os.path.join(arguments.out, 'runs', test + (f'_window{part}' if window else '')))
        return gate_sim.run(options)

    def power(saif_path, name):
        instances_path = os.path.join(power_dir, f'{name}.instances.tsv')
        output = checklib.tool(arguments.layout_command, 'scripts/power.tcl',
                               {'CHECK_NETLIST': arguments.netlist, 'CHECK_TOP': design_top,
                                'CHECK_SPEF': arguments.spef, 'CHECK_SCOPE': '/'.join(SCOPE),
                                'CHECK_ACTIVITY': saif_path, 'CHECK_INSTANCES': instances_path},
                               timeout=1800, log=os.path.join(arguments.out, f'{name}.power.log'))
        found = re.findall(r'^power total_w (\S+) macro_w (\S+) pad_w (\S+)$', output, re.M)
        unannotated = re.findall(r'^unannotated\s+(\d+)$', output, re.M)
        annotated = re.findall(r'^saif\s+(\d+)$', output, re.M)
        groups = re.findall(r'^groups_w (.*)$', output, re.M)
        counted = re.findall(r'^instances (\d+)$', output, re.M)
        if len(found) != 1 or len(unannotated) != 1 or len(annotated) != 1:
            raise checklib.CheckError(f'the power session for {name} printed no power or annotation lines')
        if len(groups) != 1 or len(groups[0].split()) != len(GROUPS) * len(PARTS) or len(counted) != 1:
            raise checklib.CheckError(f'the power session for {name} printed no power groups or instance count')
        share = int(annotated[0]) / max(1, int(annotated[0]) + int(unannotated[0]))
        if share < 0.95:
            raise checklib.CheckError(f'only {share:.1%} of the pins of {name} carry simulated activity')
        total, macro, pad = (float(value) * 1e3 for value in found[0])
        values = iter(float(value) for value in groups[0].split())
        group_w = {group: {part: next(values) for part in PARTS} for group in GROUPS}
        units = read_instances(instances_path, group_w['total']['total'], int(counted[0]), spare_prefix)
        breakdown = {'groups_w': group_w, 'cells_w': (total - macro - pad) / 1e3, 'units': units,
                     'instances': instances_path}
        return total - macro - pad, macro, breakdown

    def body():
        nonlocal design_top, spare_prefix
        os.makedirs(power_dir, exist_ok=True)
        spare_prefix = checklib.spare_prefix(arguments.settings)
        print(gate_sim.census(arguments.netlist, spare_prefix))
        if arguments.spef and not os.path.exists(arguments.spef):
            raise checklib.CheckError(f'no parasitics at {arguments.spef}')
        netlist, cells = netlists.load(arguments.netlist, arguments.liberty)
        design_top = netlist.module
        tests = [arguments.full] + [test for test in limits if test != arguments.full]
        for test in tests:
            stale = os.path.join(power_dir, f'{test}.json')
            if os.path.exists(stale):
                os.remove(stale)
        results = {}
        breakdowns = {}
        full_length = None
        for test in tests:
            whole = simulate(test)
            if whole['bench'] != 'pass':
                raise checklib.CheckError(f'the bench fails its {test} run on the netlist')
            if arguments.whole_run:
                windows, described = whole_window(whole)
            elif test == 'idle':
                windows, described = idle_window(whole, full_length)
            elif test == 'bist':
                windows, described = bist_windows(whole)
            else:
                windows, described = gate_windows(whole, test)
            if test == arguments.full:
                full_length = windows[0][1] - windows[0][0]
            figures = []
            for number, window in enumerate(windows):
                part = f'_{number}' if len(windows) > 1 else ''
                windowed = simulate(test, window, part)
                inside = [time for time in whole['gates'] if window[0] <= time < window[1]]
                if [time for time in windowed['gates'] if window[0] <= time < window[1]] != inside:
                    raise checklib.CheckError(f'the windowed {test} run does not repeat the whole run')
                folder = os.path.join(arguments.out, 'runs', f'{test}_window{part}')
                timescale, duration, nets = activity.read_net_saif(os.path.join(folder, 'activity.saif'), SCOPE)
                pins_path = os.path.join(folder, 'pins.saif')
                written, missing = activity.write_pin_saif(pins_path, SCOPE, timescale, duration, nets, netlist, cells)
                if missing:
                    print(f'{test}{part}: {len(missing)} pins have no simulated net, such as {missing[0]}')
                cells_mw, macro_mw, breakdown = power(pins_path, test + part)
                breakdown.update({'run': folder, 'window_ps': list(window),
                                  'window_ns': (window[1] - window[0]) / 1e3})
                figures.append((cells_mw, macro_mw, breakdown))
            cells_mw, macro_mw, breakdown = max(figures, key=lambda figure: figure[0] + figure[1])
            chosen = os.path.join(power_dir, f'{test}.instances.tsv')
            if breakdown['instances'] != chosen:
                os.replace(breakdown['instances'], chosen)
                breakdown['instances'] = chosen
            breakdown.update({'workload': test, 'described': described, 'netlist': arguments.netlist,
                              'spef': arguments.spef, 'full_load': arguments.full})
            breakdowns[test] = breakdown
            results[test] = (cells_mw, macro_mw, described)
            print(f'{test}: cells {cells_mw:.2f} mW, SRAMs {macro_mw:.2f} mW, over {described}')
            spares = breakdown['units'].get(SPARES, {'watts': 0.0, 'instances': 0})
            print(f'{test}: of the cells, {spares["watts"] * 1e3:.3f} mW in {spares["instances"]} spare cells')

        # RATIOS
        full_cells, full_macro, _ = results[arguments.full]
        if full_cells <= 0:
            raise checklib.CheckError('full load gives no cell power')
        passed = True
        parts = []
        for test, limit in limits.items():
            if test == arguments.full:
                continue
            cells_mw, macro_mw, _ = results[test]
            if test == 'bist':
                # BIST is held to full load with the SRAMs counted, since the grid carries both.
                ratio = 100.0 * (cells_mw + macro_mw) / (full_cells + full_macro)
                parts.append(f'bist {ratio:.1f}% with SRAMs (below {limit:g}%)')
                passed = passed and ratio < limit
                breakdowns[test]['ratio'] = {'percent': ratio, 'limit_percent': limit, 'basis': 'cells and SRAMs',
                                             'passed': ratio < limit}
            else:
                ratio = 100.0 * cells_mw / full_cells
                parts.append(f'{test} {ratio:.1f}% (at most {limit:g}%)')
                passed = passed and ratio <= limit
                breakdowns[test]['ratio'] = {'percent': ratio, 'limit_percent': limit, 'basis': 'cells',
                                             'passed': ratio <= limit}

        # BREAKDOWN FILES
        for test, breakdown in breakdowns.items():
            with open(os.path.join(power_dir, f'{test}.json'), 'w') as handle:
                json.dump(breakdown, handle, indent=1)
        parasitics = 'extracted parasitics' if arguments.spef else 'no parasitics'
        return passed, (f'{", ".join(parts)} of full load, which is {full_cells:.1f} mW of cells and '
                        f'{full_macro:.1f} mW of SRAMs, on {os.path.basename(arguments.netlist)} with {parasitics}')

    design_top = None
    spare_prefix = None
    power_dir = os.path.join(arguments.out, 'power')
    checklib.run('power', body)


if __name__ == '__main__':
    sys.exit(main())
