#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

import checklib

GROUPS = [('clock', 'clock network'), ('sequential', 'sequential'), ('combinational', 'combinational'),
          ('macro', 'macro (SRAM Liberty)'), ('pad', 'pad'), ('total', 'total')]
PARTS = ['internal', 'switching', 'leakage', 'total']
SIGNOFF = [('power_mw', 'total'), ('clock_power_mw', 'clock network'), ('sequential_power_mw', 'sequential'),
           ('combinational_power_mw', 'combinational'), ('macro_power_mw', 'macro (SRAM)'),
           ('leakage_power_mw', 'leakage')]


class InputError(Exception):
    pass


def load_json(path, writer):
    if not os.path.exists(path):
        raise InputError(f'{path} is missing; {writer} writes it')
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f'cannot read {path}: {error}')


def field(data, path, keys, kind=(int, float)):
    """The value under a chain of keys, which must exist and be of the kind given."""
    value = data
    for key in keys:
        if not isinstance(value, dict) or key not in value:
            raise InputError(f'{path} has no {".".join(keys)}')
        value = value[key]
    if isinstance(value, bool) or not isinstance(value, kind):
        raise InputError(f'{path} gives {".".join(keys)} as {value!r}')
    return value


def table(header, rows, align):
    """Plain text columns, each as wide as its widest cell."""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]

    def line(row):
        cells = [str(cell).ljust(width) if side == 'l' else str(cell).rjust(width)
                 for cell, width, side in zip(row, widths, align)]
        return '  '.join(cells).rstrip()

    return [line(header), '  '.join('-' * width for width in widths)] + [line(row) for row in rows]


def family_key(unit):
    return re.sub(r'\[\d+\]', '[*]', unit)


def index_order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', name)]


def read_workload(power_dir, workload):
    path = os.path.join(power_dir, f'{workload}.json')
    data = load_json(path, 'make check-power')
    groups = {group: {part: field(data, path, ['groups_w', group, part]) for part in PARTS}
              for group, _ in GROUPS}
    units = field(data, path, ['units'], dict)
    if not units:
        raise InputError(f'{path} has no units')
    for unit in units:
        field(data, path, ['units', unit, 'watts'])
        field(data, path, ['units', unit, 'instances'], int)
    return {'path': path, 'groups': groups, 'units': units,
            'cells_w': field(data, path, ['cells_w']),
            'window_ns': field(data, path, ['window_ns']),
            'described': field(data, path, ['described'], str),
            'run': field(data, path, ['run'], str),
            'netlist': field(data, path, ['netlist'], str),
            'spef': field(data, path, ['spef'], str),
            'instances': field(data, path, ['instances'], str),
            'ratio': data.get('ratio')}


def sram_liberty_power(path, names):
    """The analysis's power of each SRAM, from the instance table of the power session."""
    if not os.path.exists(path):
        raise InputError(f'{path} is missing; make check-power writes it')
    found = {}
    with open(path) as handle:
        if handle.readline().rstrip('\n') != 'instance\twatts':
            raise InputError(f'{path} has no header line')
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 2:
                raise InputError(f'{path} line {number} is not an instance and its watts')
            if fields[0] in names:
                try:
                    found[fields[0]] = float(fields[1])
                except ValueError:
                    raise InputError(f'{path} line {number} gives no watts')
    missing = [name for name in names if name not in found]
    if missing:
        raise InputError(f'{path} has no power for {", ".join(missing[:3])}')
    return found


def signoff_section(figures, total_w, signoff, signoff_path, macro):
    check = {'total': total_w, 'clock network': figures['groups']['clock']['total'],
             'sequential': figures['groups']['sequential']['total'],
             'combinational': figures['groups']['combinational']['total'],
             'macro (SRAM)': figures['groups']['macro']['total'],
             'leakage': figures['groups']['total']['leakage']}
    rows = [[label, f'{check[label] * 1e3:.3f}', f'{signoff[key]:.3f}'] for key, label in SIGNOFF]
    workload_ns = signoff.get('workload_ns')
    span = f'{workload_ns:.1f} ns' if isinstance(workload_ns, (int, float)) else 'a span its report does not give'
    cell, milliwatts, count = macro
    lines = ['SIGN-OFF', '',
             f'Full-load power at sign-off: {signoff["power_mw"]:.2f} mW, SRAMs {signoff["macro_power_mw"]:.2f} mW.',
             '']
    lines += table(['figure', 'power check mW', 'sign-off mW'], rows, 'lrr')
    lines += ['',
              f'power check: {figures["path"]}, the steady window of whole gates',
              f'             ({figures["described"]}, {figures["window_ns"]:.1f} ns) of its own run on the netlist',
              f'sign-off:    {signoff_path}, figures.*_mw, averaged over its own full-load window ({span})',
              '',
              f'Sign-off counts each of the {count} SRAMs at the analysis\' Liberty reading plus the [power]',
              f'macro_mw of its configuration, {milliwatts:.2f} mW for {cell}, which is the full-load access',
              f'power of the busiest SRAM, so its macro figure holds {count * milliwatts:.2f} mW more than the',
              'Liberty reading. The power check\'s macro figure is the Liberty reading alone, which is low',
              '(see SRAMS below).',
              '',
              'BASIS',
              '',
              'The shares of full load and every estimate of the block are on the power check\'s reading.',
              'Sign-off reads the sequential class about 1.5 times the flops\' clock energy, because it adds',
              'the unconditional internal power table of each flop\'s clock pin to its state-dependent ones;',
              'on one window the two readings agree within 0.4 mW in the other classes (run record Power of',
              'release 1.1 by cause). The rest of the difference is the window: the check takes only whole',
              'gates at the steady rate, without those that fill and drain the pipeline, and sign-off the',
              'whole run.',
              '']
    return lines


def report(workload, figures, full, access, full_access, access_path, signoff, signoff_path, power_dir, macro):
    lines = [f'scripts/power_report.py wrote this report from the run folder {power_dir}',
             '',
             f'Power of ddma_sep, workload {workload}, slow corner (slow_1p08V_125C)',
             '',
             f'netlist      {figures["netlist"]}',
             f'parasitics   {figures["spef"] or "none"}',
             f'activity     {figures["run"]}, {figures["described"]} ({figures["window_ns"]:.1f} ns)',
             f'source       {figures["path"]}, {figures["instances"]}',
             '']

    # SIGN-OFF
    total_w = figures['groups']['total']['total']
    if workload == full['workload']:
        lines += signoff_section(figures, total_w, signoff, signoff_path, macro)

    # TOTALS
    rows = []
    for group, label in GROUPS:
        values = figures['groups'][group]
        share = 100.0 * values['total'] / total_w if total_w else 0.0
        rows.append([label] + [f'{values[part] * 1e3:.3f}' for part in PARTS] + [f'{share:.1f}%'])
    lines += ['TOTALS', '']
    lines += table(['group', 'internal mW', 'switching mW', 'leakage mW', 'total mW', 'share'], rows,
                   'lrrrrr')
    lines += ['', f'Standard-cell power (total less macro and pad), as the power check judges it: '
                  f'{figures["cells_w"] * 1e3:.3f} mW', '']

    # RATIO TO FULL LOAD
    ratio = figures['ratio']
    if workload != full and ratio is not None:
        for key in ('percent', 'limit_percent', 'basis', 'passed'):
            if key not in ratio:
                raise InputError(f'{figures["path"]} has no ratio.{key}')
        verdict = 'pass' if ratio['passed'] else 'FAIL'
        lines += ['RATIO TO FULL LOAD', '']
        if ratio['basis'] == 'cells':
            lines += [f'{ratio["percent"]:.1f}% of full load ({figures["cells_w"] * 1e3:.3f} mW of standard cells '
                      f'against {full["cells_w"] * 1e3:.3f} mW), limit {ratio["limit_percent"]:g}%, {verdict}']
        else:
            own = figures['cells_w'] + figures['groups']['macro']['total']
            reference = full['cells_w'] + full['groups']['macro']['total']
            lines += [f'{ratio["percent"]:.1f}% of full load ({own * 1e3:.3f} mW of cells and SRAMs against '
                      f'{reference * 1e3:.3f} mW), below {ratio["limit_percent"]:g}%, {verdict}']
            own = figures['cells_w'] * 1e3 + access['total_mw']
            reference = full['cells_w'] * 1e3 + full_access['total_mw']
            lines += [f'{100.0 * own / reference:.1f}% with the SRAMs from their accesses (estimate, '
                      f'{own:.3f} mW against {reference:.3f} mW)']
        lines += ['']

    # SRAMS
    srams = access['srams']
    liberty = sram_liberty_power(figures['instances'], set(srams))
    rows = []
    for name in sorted(srams, key=index_order):
        rows.append([name, srams[name]['reads'], srams[name]['writes'], f'{liberty[name] * 1e3:.3f}',
                     f'{srams[name]["mw"]:.3f}'])
    rows.append(['total', sum(s['reads'] for s in srams.values()), sum(s['writes'] for s in srams.values()),
                 f'{sum(liberty.values()) * 1e3:.3f}', f'{access["total_mw"]:.3f}'])
    lines += ['SRAMS', '']
    lines += table(['instance', 'reads', 'writes', 'Liberty mW', 'accesses mW (estimate)'], rows, 'lrrrr')
    lines += ['',
              'Liberty: the power check\'s analysis with the SRAM Liberty. It weights the access energy by',
              'the product of the enables\' duties and so reads low (run record "SRAM power in the',
              'full-load analysis").',
              f'Accesses: an estimate from {access_path}, the reads and writes in the same window times',
              f'{access["energy"]["read"]:.4f} pJ and {access["energy"]["write"]:.4f} pJ, plus the cell leakage.',
              '']

    # UNITS
    families = {}
    for unit, values in figures['units'].items():
        families.setdefault(family_key(unit), []).append((unit, values))
    rows = []
    for key, members in sorted(families.items(), key=lambda item: -sum(v['watts'] for _, v in item[1])):
        members.sort(key=lambda member: index_order(member[0]))
        for unit, values in members:
            rows.append([unit if len(members) == 1 else '  ' + unit, values['instances'],
                         f'{values["watts"] * 1e3:.3f}', f'{100.0 * values["watts"] / total_w:.1f}%'])
        if len(members) > 1:
            watts = sum(values['watts'] for _, values in members)
            rows.append([f'{key}, {len(members)} in all', sum(values['instances'] for _, values in members),
                         f'{watts * 1e3:.3f}', f'{100.0 * watts / total_w:.1f}%'])
    lines += ['UNITS', '']
    lines += table(['unit', 'instances', 'total mW', 'share'], rows, 'lrrr')
    lines += ['', 'Units include their SRAMs at the Liberty figure. Cells without a hierarchical name are',
              'counted as top-level clock tree, repair buffers, synthesis cells or other.', '']

    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--power-dir', required=True, help='the power check\'s breakdown folder')
    parser.add_argument('--signoff-report', required=True)
    parser.add_argument('--config', required=True, help='the sign-off configuration, for its SRAM figure')
    parser.add_argument('--cell', required=True, help='the SRAM master')
    parser.add_argument('--workload', action='append', required=True)
    parser.add_argument('--full', default='full_load')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    try:
        if arguments.full not in arguments.workload:
            raise InputError(f'the workloads do not include full load ({arguments.full})')
        workloads = {name: read_workload(arguments.power_dir, name)
                     for name in [arguments.full] + [w for w in arguments.workload if w != arguments.full]}
        full = dict(workloads[arguments.full], workload=arguments.full)
        for name, figures in workloads.items():
            if (figures['netlist'], figures['spef']) != (full['netlist'], full['spef']):
                raise InputError(f'{figures["path"]} was written for {figures["netlist"]}, and '
                                 f'{full["path"]} for {full["netlist"]}')
            if name != arguments.full and figures['ratio'] is None:
                raise InputError(f'{figures["path"]} has no ratio to full load')

        access_path = os.path.join(arguments.power_dir, 'sram_access.json')
        access = load_json(access_path, 'make check-power')
        energy = {kind: field(access, access_path, ['energy_pj', kind]) for kind in ('read', 'write')}
        accesses = {}
        for name, figures in workloads.items():
            field(access, access_path, ['workloads', name], dict)
            window_ns = field(access, access_path, ['workloads', name, 'window_ns'])
            if abs(window_ns - figures['window_ns']) > 1e-6:
                raise InputError(f'{access_path} counts {name} over {window_ns} ns, and {figures["path"]} '
                                 f'over {figures["window_ns"]} ns')
            srams = field(access, access_path, ['workloads', name, 'srams'], dict)
            if not srams:
                raise InputError(f'{access_path} lists no SRAM for {name}')
            for sram in srams:
                for key in ('reads', 'writes', 'mw'):
                    field(access, access_path, ['workloads', name, 'srams', sram, key])
            accesses[name] = {'srams': srams, 'energy': energy,
                              'total_mw': field(access, access_path, ['workloads', name, 'total_mw'])}

        signoff_data = load_json(arguments.signoff_report, 'the sign-off run')
        signoff = {key: field(signoff_data, arguments.signoff_report, ['figures', key]) for key, _ in SIGNOFF}
        workload_ns = signoff_data['figures'].get('workload_ns')
        if workload_ns is not None:
            signoff['workload_ns'] = workload_ns

        try:
            config = checklib.read_config(arguments.config)
        except checklib.CheckError as error:
            raise InputError(str(error))
        milliwatts = ((config.get('power') or {}).get('macro_mw') or {}).get(arguments.cell)
        if not isinstance(milliwatts, (int, float)):
            raise InputError(f'{arguments.config} sets no [power] macro_mw.{arguments.cell}')
        macro = (arguments.cell, float(milliwatts), len(accesses[arguments.full]['srams']))

        texts = {name: report(name, figures, full, accesses[name], accesses[arguments.full], access_path, signoff,
                              arguments.signoff_report, arguments.power_dir, macro)
                 for name, figures in workloads.items()}
    except InputError as error:
        print(f'error: {error}', file=sys.stderr)
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    for name, text in texts.items():
        path = os.path.join(arguments.out, f'{name}.txt')
        with open(path, 'w') as handle:
            handle.write(text)
        print(f'{path}: {workloads[name]["groups"]["total"]["total"] * 1e3:.2f} mW in all, '
              f'SRAMs {workloads[name]["groups"]["macro"]["total"] * 1e3:.2f} mW (Liberty) and '
              f'{accesses[name]["total_mw"]:.2f} mW (accesses, estimate)')
    return 0


if __name__ == '__main__':
    sys.exit(main())
