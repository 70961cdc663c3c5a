#!/usr/bin/env python3
import argparse
import csv
import datetime
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import textwrap

import checklib
import ir_grid
import ir_picture

CASES = (('signoff', 'sign-off SRAM power'), ('access', 'SRAM access counts, estimate'))


def signoff_drops(path):
    """Sign-off's full-load drop of each rail, with its place, from its report."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise checklib.CheckError(f'cannot read {path}: {error}')
    ir = (report.get('checks') or {}).get('ir') or {}
    if ir.get('status') not in ('pass', 'fail'):
        raise checklib.CheckError(f'the sign-off report has no IR result ({ir.get("status")})')
    drops = {}
    for item in ir.get('items') or []:
        match = re.fullmatch(r'drop/(\S+)', item.get('name', ''))
        found = re.match(r'([\d.]+) %.*?([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)', item.get('text', ''))
        if match and found:
            drops[match.group(1)] = (float(found.group(1)), float(found.group(2)), found.group(3),
                                     float(found.group(4)), float(found.group(5)))
    figure = (ir.get('figures') or {}).get('ir_drop_pct')
    figure = figure.get('value') if isinstance(figure, dict) else figure
    for rail in ir_grid.RAILS:
        if rail not in drops:
            raise checklib.CheckError(f'the sign-off report gives no drop of {rail}')
    if not isinstance(figure, (int, float)):
        raise checklib.CheckError('the sign-off report gives no ir_drop_pct')
    return drops, float(figure)


def macro_milliwatts(config):
    """The one [power] macro_mw figure of a sign-off configuration, which it adds to each SRAM."""
    figures = (checklib.read_config(config).get('power') or {}).get('macro_mw') or {}
    if len(figures) != 1 or not all(isinstance(value, (int, float)) for value in figures.values()):
        raise checklib.CheckError(f'{config} must set one [power] macro_mw figure, not {figures!r}')
    return next(iter(figures.items()))


def drop_at(path, instance, supply):
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row['Instance'].replace('\\', '') == instance:
                return abs(float(row['Voltage']) - supply)
    return None


def origin(database):
    digest = hashlib.sha256()
    with open(database, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    written = datetime.datetime.fromtimestamp(os.path.getmtime(database), datetime.timezone.utc)
    commit = subprocess.run(['git', 'describe', '--always', '--dirty'], capture_output=True, text=True).stdout.strip()
    return (f'{database} (sha256 {digest.hexdigest()[:12]}, written {written:%Y-%m-%d %H:%M} UTC), '
            f'scripts at commit {commit or "unknown"}')


def place(found, srams):
    sram, distance = ir_grid.nearest_sram(found['x'], found['y'], srams)
    near = f'{sram} at {distance:.0f} um' if distance > 0 else f'on {sram}'
    return f'({found["x"]:.2f}, {found["y"]:.2f}) {found["instance"]}, {near}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--layout-command', required=True)
    parser.add_argument('--database', required=True)
    parser.add_argument('--config', required=True)
    parser.add_argument('--power', required=True)
    parser.add_argument('--sram-access', required=True)
    parser.add_argument('--workload', default='full_load')
    parser.add_argument('--signoff-report', required=True)
    parser.add_argument('--voltage', type=float, required=True)
    parser.add_argument('--scale', type=float, required=True)
    parser.add_argument('--max-pct', type=float, required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    try:
        write_reports(arguments)
    except checklib.CheckError as error:
        print(f'ir-reports: error: {error}', file=sys.stderr)
        return 1
    return 0


def write_reports(arguments):
    taps = ir_grid.read_taps(arguments.config)
    powers = ir_grid.read_instance_power(arguments.power)
    milliwatts = ir_grid.read_sram_access(arguments.sram_access, arguments.workload)
    signoff, signoff_figure = signoff_drops(arguments.signoff_report)
    cell, added_mw = macro_milliwatts(arguments.config)
    counted = {name: powers.get(name, 0.0) * 1e3 + added_mw for name in milliwatts}
    loads = {'signoff': ir_grid.with_sram_access(powers, counted),
             'access': ir_grid.with_sram_access(powers, milliwatts)}
    scales = (1.0, arguments.scale)

    # SOLVES
    results = {}
    for case, _ in CASES:
        for scale in scales:
            work = os.path.join(arguments.work, f'{case}_{scale:.2f}')
            results[case, scale] = ir_grid.solve(arguments.layout_command, arguments.database,
                                                 ir_grid.scaled(loads[case], scale), taps, arguments.voltage, work)
            ir_grid.check_sram_names(milliwatts, results[case, scale]['srams'])
    first = results['signoff', 1.0]
    srams = first['srams']
    written_from = origin(arguments.database)
    liberty_sram_mw = sum(powers[name] for name in srams) * 1e3
    access_sram_mw = sum(milliwatts.values())
    resistance = {layer: (float(held), float(kit)) for layer, held, kit in first['resistance']}
    rail_ratio = resistance['Metal1'][0] / resistance['Metal1'][1]
    os.makedirs(arguments.out, exist_ok=True)

    for rail in ir_grid.RAILS:
        supply = arguments.voltage if rail == 'VDD' else 0.0
        base = first['rails'][rail]
        ours_pct = 100.0 * base['drop_v'] / arguments.voltage
        signoff_pct, signoff_mv, signoff_instance, signoff_x, signoff_y = signoff[rail]
        same_place = drop_at(os.path.join(arguments.work, 'signoff_1.00', f'{rail}.voltage.csv'),
                             signoff_instance, supply)
        difference = 100.0 * (base['drop_v'] * 1e3 - signoff_mv) / signoff_mv
        if same_place is None:
            raise checklib.CheckError(f'the solve has no pin of {signoff_instance}, sign-off\'s worst on {rail}')
        at_same = 100.0 * (same_place * 1e3 - signoff_mv) / signoff_mv
        comparison = (f'Sign-off gives {signoff_pct:.3f}% ({signoff_mv:.2f} mV) at full load, at {signoff_instance} '
                      f'({signoff_x:.2f}, {signoff_y:.2f}), and {signoff_figure:.3f}% on its worst rail '
                      f'(ir_drop_pct). This analysis gives {ours_pct:.3f}% ({base["drop_v"] * 1e3:.2f} mV) with the '
                      f'SRAMs counted as sign-off counts them, {difference:+.1f}% against sign-off, and {same_place * 1e3:.2f} mV '
                      f'({at_same:+.1f}%) at {signoff_instance}.')
        if abs(difference) > 10.0 and abs(at_same) <= 3.0:
            distance = math.hypot(base['x'] - signoff_x, base['y'] - signoff_y)
            comparison += (f' The two agree at sign-off\'s own worst pin, so the grid, via, tap and current models '
                           f'match there, and the difference lies in which pin each finds worst. Ours is '
                           f'{base["instance"]} ({base["x"]:.2f}, {base["y"]:.2f}), {distance:.0f} um from '
                           f'sign-off\'s, and sign-off\'s report does not say why it is not its worst.')
        elif abs(difference) > 10.0:
            comparison += (' The two differ at the same pin too, so the grid models differ. Compare the '
                           'resistances below with those that sign-off reads.')
        paragraphs = [
            f'Static IR drop of {rail}, ddma_sep, slow corner at {arguments.voltage:g} V',
            f'The grid is fed only at the {len(taps[rail])} TopMetal2 taps of {rail} in the [power] sources of '
            f'{arguments.config}. Every instance draws the power of {arguments.power} at its own supply pins, the '
            f'SRAMs at their Metal4 pins. The first case counts each SRAM as sign-off does, at the analysis\' '
            f'Liberty reading plus the [power] macro_mw of {added_mw:.2f} mW that the configuration adds to each '
            f'{cell} ({liberty_sram_mw + added_mw * len(srams):.2f} mW in {len(srams)} SRAMs, of which '
            f'{liberty_sram_mw:.2f} mW is the Liberty reading). The case marked estimate puts each SRAM at the '
            f'power from its own access counts instead ({access_sram_mw:.2f} mW, {arguments.sram_access}).',
            comparison,
            f'The layer and via resistances are those of the kit\'s technology LEF. The flow\'s database holds the '
            f'fitted values of its timing estimates instead, which put {rail_ratio:.1f} times the kit\'s resistance '
            f'into the Metal1 rails:']
        lines = [f'Written by scripts/ir_reports.py from {written_from}.', '']
        for paragraph in paragraphs:
            lines += textwrap.wrap(paragraph, 100) + ['']
        lines += [f'    {"layer":<10} {"database":>10} {"kit LEF":>10}   (ohm per square, or ohm per cut)']
        lines += [f'    {layer:<10} {held:>10.4g} {kit:>10.4g}' for layer, (held, kit) in resistance.items()]

        # DROP
        lines += ['', 'Worst drop', '',
                  f'    {"case":<32} {"times":>5} {"power mW":>9} {"mV":>7} {"%":>7}   place (x, y um), instance, '
                  f'nearest SRAM']
        for case, title in CASES:
            for scale in scales:
                found = results[case, scale]['rails'][rail]
                total = sum(loads[case].values()) * scale * 1e3
                lines.append(f'    {title:<32} {scale:>5.2f} {total:>9.2f} {found["drop_v"] * 1e3:>7.2f} '
                             f'{100.0 * found["drop_v"] / arguments.voltage:>7.3f}   '
                             f'{place(found, srams)}')
        worst_scaled = max(results[case, arguments.scale]['rails'][rail]['drop_v'] for case, _ in CASES)
        verdict = 'within' if 100.0 * worst_scaled / arguments.voltage <= arguments.max_pct else 'over'
        lines += ['', f'At {arguments.scale:g} times full load both cases are {verdict} the specification\'s '
                      f'{arguments.max_pct:g}% ({arguments.max_pct * arguments.voltage * 10:.1f} mV).'
                  if verdict == 'within' else
                  f'At {arguments.scale:g} times full load a case is over the specification\'s '
                  f'{arguments.max_pct:g}% ({arguments.max_pct * arguments.voltage * 10:.1f} mV).']

        # TAPS
        lines += ['', f'Taps of {rail} and the current through each, in mA', '',
                  '    ' + f'{"layer":<10} {"x um":>8} {"y um":>8}' +
                  ''.join(f' {case + " " + format(scale, ".2f"):>13}' for case, _ in CASES for scale in scales)]
        for index, (layer, x, y) in enumerate(taps[rail]):
            currents = [results[case, scale]['rails'][rail]['tap_current_a'][index] * 1e3
                        for case, _ in CASES for scale in scales]
            lines.append(f'    {layer:<10} {x:>8.2f} {y:>8.2f}' + ''.join(f' {value:>13.2f}' for value in currents))
        sums = [sum(results[case, scale]['rails'][rail]['tap_current_a']) * 1e3 for case, _ in CASES for scale in scales]
        lines.append(f'    {"sum":<10} {"":>8} {"":>8}' + ''.join(f' {value:>13.2f}' for value in sums))

        # SRAMS
        lines += ['', f'Drop at the SRAMs\' own pins at {arguments.scale:g} times, in mV', '',
                  f'    {"SRAM":<26} {"sign-off mW":>11} {"access mW":>10} {"sign-off":>8} {"estimate":>9}']
        for name in sorted(srams, key=lambda key: int(re.search(r'\d+', key).group())):
            lines.append(f'    {name:<26} {counted[name]:>11.3f} {milliwatts[name]:>10.3f} '
                         f'{results["signoff", arguments.scale]["rails"][rail]["sram_drop_v"][name] * 1e3:>8.2f} '
                         f'{results["access", arguments.scale]["rails"][rail]["sram_drop_v"][name] * 1e3:>9.2f}')

        # PICTURE
        picture = f'ddma_sep_{rail}_ir.png'
        top_mv = max(results[case, arguments.scale]['rails'][rail]['drop_v'] for case, _ in CASES) * 1e3
        panels = []
        for case, title in CASES:
            result = results[case, arguments.scale]
            found = result['rails'][rail]
            image = ir_picture.panel(result['die'], result['core'], found['points'], srams, found['sram_drop_v'],
                                     result['taps'][rail], (found['x'], found['y']), top_mv, 4.0)
            panels.append(([title.upper(), f'WORST {found["drop_v"] * 1e3:.2f} mV, '
                            f'{100.0 * found["drop_v"] / arguments.voltage:.2f}%'], image))
        ir_picture.picture(os.path.join(arguments.out, picture),
                           f'{rail} STATIC DROP AT {arguments.scale:g}X FULL LOAD', panels, top_mv)
        lines += ['', f'Picture: {picture}, the drop at every pin at {arguments.scale:g} times, sign-off\'s SRAM power '
                      f'on the left and the estimate on the right, on one scale. SRAMs are outlined and filled with '
                      f'the drop at their pins, taps are white squares and the worst pin is boxed.']

        report = os.path.join(arguments.out, f'ddma_sep_{rail}_ir.txt')
        with open(report, 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
        for case, title in CASES:
            found = results[case, arguments.scale]['rails'][rail]
            print(f'{rail} {title}: {found["drop_v"] * 1e3:.2f} mV '
                  f'({100.0 * found["drop_v"] / arguments.voltage:.3f}%) at {arguments.scale:g} times')
        print(f'wrote {report} and {os.path.join(arguments.out, picture)}')


if __name__ == '__main__':
    sys.exit(main())
