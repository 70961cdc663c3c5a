#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

LIBERTY_TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|[A-Za-z0-9_.\-+!&|*\[\]:\'$]+|[(){};,]')
UNITS = {'f': 1e-15, 'p': 1e-12, 'n': 1e-9, 'u': 1e-6, 'm': 1e-3, '': 1.0}

FUNCTIONAL = {'clock': 'A_CLK', 'enable': 'A_MEN', 'write': 'A_WEN', 'read': 'A_REN'}
BIST = {'clock': 'A_BIST_CLK', 'enable': 'A_BIST_MEN', 'write': 'A_BIST_WEN', 'read': 'A_BIST_REN'}


class InputError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or name in group.arguments)]


def parse_liberty(path):
    """Reads a Liberty file into nested groups, with simple and complex attributes."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f'cannot read the SRAM Liberty {path}: {error}')
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'\\\s*\n', ' ', text)
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0
    root = Group('file', [])
    stack = [root]

    def strip(word):
        return word[1:-1] if word.startswith('"') else word

    while position < len(tokens):
        token = tokens[position]
        if token == '}':
            stack.pop()
            if not stack:
                raise InputError(f'{path}: unbalanced braces')
            position += 1
            continue
        if token == ';':
            position += 1
            continue
        name = token
        position += 1
        if position >= len(tokens):
            raise InputError(f'{path} ends after {name}')
        if tokens[position] == ':':
            # A simple attribute holds one value. The kit's SRAM Liberty leaves out the
            # semicolon after some, so none is required.
            if position + 1 >= len(tokens):
                raise InputError(f'{path} ends after {name}')
            stack[-1].attributes[name] = strip(tokens[position + 1])
            position += 2
        elif tokens[position] == '(':
            arguments = []
            position += 1
            while position < len(tokens) and tokens[position] != ')':
                if tokens[position] != ',':
                    arguments.append(strip(tokens[position]))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == '{':
                group = Group(name, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes[name] = arguments
        else:
            raise InputError(f'{path}: cannot read the statement at {name} {tokens[position]}')
    if len(stack) != 1:
        raise InputError(f'{path} ends inside a group')
    libraries = root.find('library')
    if len(libraries) != 1:
        raise InputError(f'{path} holds no library')
    return libraries[0]


def unit_scale(text, quantity, path):
    match = re.fullmatch(r'\s*([\d.]+)\s*([fpnum]?)' + quantity + r'\s*', text, re.I)
    if not match:
        raise InputError(f'{path}: cannot read the unit {text!r}')
    return float(match.group(1)) * UNITS[match.group(2).lower()]


def condition_holds(when, values):
    """Evaluates a Liberty when condition for given pin values."""
    expression = re.sub(r'[A-Za-z_]\w*', lambda match: f' {int(values.get(match.group(0), 0))} ', when)
    expression = expression.replace('!', ' not ').replace('&', ' and ').replace('*', ' and ')
    expression = expression.replace('|', ' or ').replace('+', ' or ')
    if not re.fullmatch(r'[\s01()a-z]*', expression):
        raise InputError(f'cannot read the condition {when!r}')
    return bool(eval(expression))


def access_energies(path, cell_name):
    """Energy in pJ of one read and one write through each port, and the leakage in mW."""
    library = parse_liberty(path)
    cells = library.find('cell', cell_name)
    if len(cells) != 1:
        raise InputError(f'{path} holds no cell {cell_name}')
    cell = cells[0]
    if 'capacitive_load_unit' not in library.attributes or 'voltage_unit' not in library.attributes:
        raise InputError(f'{path} gives no capacitive_load_unit or voltage_unit')
    capacitance, unit = library.attributes['capacitive_load_unit']
    if not re.fullmatch(r'[fpnum]f', unit.lower()):
        raise InputError(f'{path}: cannot read the capacitive load unit {unit!r}')
    farads = float(capacitance) * UNITS[unit.lower()[0]]
    volts = unit_scale(library.attributes['voltage_unit'], 'V', path)
    picojoules = farads * volts * volts / 1e-12

    if 'cell_leakage_power' not in cell.attributes or 'leakage_power_unit' not in library.attributes:
        raise InputError(f'{path} gives no cell_leakage_power or leakage_power_unit for {cell_name}')
    leakage_mw = float(cell.attributes['cell_leakage_power']) * unit_scale(
        library.attributes['leakage_power_unit'], 'W', path) * 1e3

    energies = {}
    for port in (FUNCTIONAL, BIST):
        pins = cell.find('pin', port['clock'])
        if len(pins) != 1:
            raise InputError(f'{path} has no pin {port["clock"]} in {cell_name}')
        for access, values in (('read', {port['enable']: 1, port['read']: 1}),
                               ('write', {port['enable']: 1, port['write']: 1})):
            matches = [group for group in pins[0].find('internal_power')
                       if 'when' in group.attributes and condition_holds(group.attributes['when'], values)]
            if len(matches) != 1:
                raise InputError(f'{path}: {len(matches)} internal_power groups of {port["clock"]} '
                                 f'hold for a {access}, and exactly one must')
            energy = 0.0
            for edge in ('rise_power', 'fall_power'):
                tables = matches[0].find(edge)
                numbers = tables[0].attributes.get('values', []) if len(tables) == 1 else []
                if len(numbers) != 1 or ',' in numbers[0]:
                    raise InputError(f'{path}: the {access} energy of {port["clock"]} is not one {edge} value')
                energy += float(numbers[0])
            energies[(port['clock'], access)] = energy * picojoules

    # One read and one write energy go into the table, so the BIST port must match.
    for access in ('read', 'write'):
        if abs(energies[('A_CLK', access)] - energies[('A_BIST_CLK', access)]) > 1e-9:
            raise InputError(f'{path}: the {access} energy of the BIST port differs from the functional one')
    return {'read': energies[('A_CLK', 'read')], 'write': energies[('A_CLK', 'write')]}, leakage_mw


def workload_accesses(power_dir, workload):
    """The window and SRAM accesses that the power check used for one workload."""
    breakdown_path = os.path.join(power_dir, f'{workload}.json')
    try:
        with open(breakdown_path) as handle:
            breakdown = json.load(handle)
        folder = breakdown['run']
        window = breakdown['window_ps']
    except (OSError, ValueError, KeyError) as error:
        raise InputError(f'cannot read the window of {workload} from {breakdown_path} ({error}); '
                         f'the power check writes it')
    summary_path = os.path.join(folder, 'summary.json')
    try:
        with open(summary_path) as handle:
            summary = json.load(handle)
        macros = summary['macros']
    except (OSError, ValueError, KeyError) as error:
        raise InputError(f'cannot read the accesses of {workload} from {summary_path}: {error}')
    if summary.get('window') != window:
        raise InputError(f'{summary_path} covers {summary.get("window")} ps, not the window {window} ps '
                         f'of {breakdown_path}')
    if not macros:
        raise InputError(f'{summary_path} counts no SRAM')
    counts = {}
    for instance, figures in macros.items():
        try:
            counts[instance] = (figures['reads'] + figures['bist_reads'], figures['writes'] + figures['bist_writes'])
        except KeyError as error:
            raise InputError(f'{summary_path} gives no {error} for {instance}')
    return (window[1] - window[0]) / 1e3, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', required=True, help='Liberty of the SRAM at the slow corner')
    parser.add_argument('--cell', required=True)
    parser.add_argument('--power-dir', required=True)
    parser.add_argument('--workload', action='append', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    try:
        energy, leakage_mw = access_energies(arguments.liberty, arguments.cell)
        workloads = {}
        for workload in arguments.workload:
            window_ns, counts = workload_accesses(arguments.power_dir, workload)
            srams = {}
            for instance, (reads, writes) in counts.items():
                dynamic_mw = (reads * energy['read'] + writes * energy['write']) / window_ns
                srams[instance] = {'reads': reads, 'writes': writes, 'mw': dynamic_mw + leakage_mw}
            total = sum(sram['mw'] for sram in srams.values())
            workloads[workload] = {'window_ns': window_ns, 'srams': srams, 'total_mw': total}
            print(f'{workload}: {len(srams)} SRAMs, {sum(s["reads"] for s in srams.values())} reads, '
                  f'{sum(s["writes"] for s in srams.values())} writes in {window_ns:.0f} ns, {total:.2f} mW')
    except InputError as error:
        print(f'error: {error}', file=sys.stderr)
        return 1

    with open(arguments.out, 'w') as handle:
        json.dump({'workloads': workloads, 'energy_pj': energy, 'liberty': arguments.liberty}, handle, indent=1)
    print(f'read {energy["read"]:.4f} pJ, write {energy["write"]:.4f} pJ, leakage {leakage_mw * 1e3:.3f} uW '
          f'per SRAM, written to {arguments.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
