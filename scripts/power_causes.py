#!/usr/bin/env python3
import argparse
import bisect
import collections
import json
import re
import sys

import checklib
import netlists

CLOCK_PORTS = ('clk', 'hclk', 'tck')
CLASSES = ('clock network', 'sequential', 'combinational', 'SRAM')

# LIBERTY ENERGIES

def clock_pin_energies(liberty_paths, slew_ns):
    """Energy in pJ of one rise plus one fall on the clock pin of each flop and gate cell.

    The pin's internal power group without a condition is read at the given
    input slew. The state-dependent groups of the kit's flops differ from it by
    under 4%.
    """
    energies = {}
    for path in liberty_paths:
        try:
            with open(path) as handle:
                tokens = netlists.liberty_tokens(handle.read())
        except OSError as error:
            raise checklib.CheckError(f'cannot read Liberty {path}: {error}')
        library, _, _ = netlists.parse_liberty_group(tokens, tokens.index('{') + 1)
        for kind, arguments, children, attributes in library:
            if kind != 'cell':
                continue
            for child_kind, child_arguments, pin_children, pin_attributes in children:
                if child_kind != 'pin' or pin_attributes.get('clock') != 'true':
                    continue
                for group_kind, _, tables, group_attributes in pin_children:
                    if group_kind != 'internal_power' or 'when' in group_attributes:
                        continue
                    total = 0.0
                    for table_kind, _, _, table_attributes in tables:
                        if table_kind in ('rise_power', 'fall_power'):
                            total += table_value(table_attributes, slew_ns)
                    energies[arguments[0]] = total
    if not energies:
        raise checklib.CheckError('no clock pin energy in the Liberty files')
    return energies


def table_value(attributes, slew_ns):
    values = [float(value) for value in ' '.join(attributes['values']).replace(',', ' ').split()]
    if 'index_1' not in attributes:
        return values[0]
    index = [float(value) for value in ' '.join(attributes['index_1']).replace(',', ' ').split()]
    values = values[:len(index)]
    position = min(max(bisect.bisect_left(index, slew_ns), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    fraction = (slew_ns - low) / (high - low)
    return values[position - 1] + fraction * (values[position] - values[position - 1])


# ACTIVITY

def read_pin_saif(path):
    """Returns (duration in s, {instance: {pin: (toggles, high fraction)}})."""
    pins = collections.defaultdict(dict)
    duration = None
    scale = None
    instance = None
    pin_line = re.compile(r'^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$')
    try:
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line.startswith('(DURATION'):
                    duration = int(line.split()[1].rstrip(')'))
                elif line.startswith('(TIMESCALE'):
                    words = line.strip('()').split()
                    scale = float(words[1]) * {'ps': 1e-12, 'ns': 1e-9, 'fs': 1e-15}[words[2]]
                elif line.startswith('(INSTANCE'):
                    instance = netlists_name(line.split(None, 1)[1])
                else:
                    match = pin_line.match(line)
                    if match and instance is not None:
                        total = int(match.group(2)) + int(match.group(3)) + int(match.group(4))
                        pins[instance][match.group(1)] = (int(match.group(5)), int(match.group(3)) / max(total, 1))
    except OSError as error:
        raise checklib.CheckError(f'cannot read activity {path}: {error}')
    if duration is None or scale is None or not pins:
        raise checklib.CheckError(f'{path} has no duration, time scale or pins')
    return duration * scale, pins


def netlists_name(token):
    return re.sub(r'\\(.)', r'\1', token.strip())


def read_instance_power(path):
    """Returns ({instance: watts}, {instance: internal watts}); the second only where the table splits power."""
    table = {}
    internal = {}
    try:
        with open(path) as handle:
            header = handle.readline().rstrip('\n').split('\t')
            column = header.index('total_w') if 'total_w' in header else header.index('watts')
            split = header.index('internal_w') if 'internal_w' in header else None
            for number, line in enumerate(handle, 2):
                fields = line.rstrip('\n').split('\t')
                try:
                    table[fields[0]] = float(fields[column])
                    if split is not None:
                        internal[fields[0]] = float(fields[split])
                except (IndexError, ValueError):
                    raise checklib.CheckError(f'{path} line {number} is not an instance and its watts')
    except (OSError, ValueError) as error:
        raise checklib.CheckError(f'cannot read instance power {path}: {error}')
    if not table:
        raise checklib.CheckError(f'{path} holds no instance')
    return table, internal


# CLOCK STRUCTURE

class ClockTree:
    """Every clock buffer, inverter and gate, with its port, level and gates above it."""

    def __init__(self, netlist, cells):
        self.nodes = {}          # instance: (port, level, gates above and itself)
        self.flops = {}          # flop: (port, gates above, leaf driver)
        self.leaf_loads = collections.Counter()
        for port in CLOCK_PORTS:
            if port not in netlist.drivers:
                raise checklib.CheckError(f'the netlist has no clock port {port}')
            self.walk(netlist, cells, port, port, 0, ())
        if not self.flops:
            raise checklib.CheckError('no flop hangs on a clock port')

    def walk(self, netlist, cells, net, port, level, gates, driver=None):
        stack = [(net, level, gates, driver)]
        while stack:
            net, level, gates, driver = stack.pop()
            for instance, pin in netlist.loads.get(net, []):
                cell_name, pins = netlist.instances[instance]
                cell = cells[cell_name]
                if cell.flop or cell.latch:
                    if pin in cell.clock_pins:
                        self.flops[instance] = (port, gates, driver)
                        self.leaf_loads[driver] += 1
                    continue
                if not (cell.clock_gate or cell.buffer_or_inverter) or pin not in cell.inputs[:1] + cell.clock_pins:
                    continue
                if cell.clock_gate and pin not in cell.clock_pins:
                    continue
                if instance in self.nodes:
                    continue
                here = gates + ((instance,) if cell.clock_gate else ())
                self.nodes[instance] = (port, level + 1, here)
                for output in cell.outputs:
                    if output in pins:
                        stack.append((pins[output], level + 1, here, instance))

    def domain(self, gates, port):
        return gates[0] if gates else f'{port} (free)'


def gate_label(instance):
    return re.sub(r'\.u_cell$', '', instance)


# ANALYSIS

def named_unit(instance):
    parts = instance.split('.')
    for part in parts[:-1]:
        if part.startswith('lane[') or part.startswith('sram['):
            return part.split('[')[0] + '[*]'
        if part.startswith('u_'):
            return part
    return None


def cone_units(netlist, cells):
    """The unit of every cell: its own name's, else that of the first register or SRAM whose input cone holds it."""
    units = {}
    for instance, (cell_name, pins) in netlist.instances.items():
        unit = named_unit(instance)
        if unit:
            units[instance] = unit
    sinks = [(instance, pins) for instance, (cell_name, pins) in netlist.instances.items()
             if cells[cell_name].flop or cells[cell_name].latch or cell_name.startswith('RM_')]
    for sink, pins in sinks:
        unit = units.get(sink, 'top level')
        stack = [net for pin, net in pins.items() if pin in cells[netlist.instances[sink][0]].inputs
                 and pin not in ('SCD', 'SCE', 'CLK') and not net.startswith("1'b")]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = netlist.drivers.get(net)
            if not driver or driver[0] == 'port':
                continue
            instance = driver[0]
            cell_name, driver_pins = netlist.instances[instance]
            cell = cells[cell_name]
            if cell.flop or cell.latch or cell.clock_gate or cell_name.startswith('RM_') or instance in units:
                continue
            units[instance] = unit
            stack.extend(net for pin, net in driver_pins.items() if pin in cell.inputs and not net.startswith("1'b"))
    return units


def analyse(netlist, cells, tree, units, energies, duration, pins, power, internal):
    summary = {'classes': collections.Counter(), 'units': collections.defaultdict(collections.Counter),
               'levels': collections.Counter(), 'domains': collections.Counter(),
               'flop_clock_w': 0.0, 'flop_data_w': 0.0}

    def unit_of(instance):
        if instance in tree.nodes:
            return 'clock tree'
        return units.get(instance, 'top level')

    for instance, watts in power.items():
        if instance not in netlist.instances:
            continue
        cell = cells[netlist.instances[instance][0]]
        if instance in tree.nodes:
            kind = 'clock network'
            port, level, gates = tree.nodes[instance]
            summary['levels'][level] += watts
            summary['domains'][gate_label(tree.domain(gates, port))] += watts
        elif cell.flop or cell.latch:
            kind = 'sequential'
        elif not cell.inputs and not cell.outputs:
            kind = 'combinational'
        elif cell.name.startswith('RM_'):
            kind = 'SRAM'
        else:
            kind = 'combinational'
        summary['classes'][kind] += watts
        summary['units'][unit_of(instance)][kind] += watts

    # FLOPS
    registers = collections.defaultdict(lambda: {'flops': 0, 'edges': 0.0, 'loads': 0.0, 'q': 0.0, 'clock_w': 0.0,
                                                 'data_w': 0.0, 'leaf_w': 0.0, 'domain': '', 'gate': '',
                                                 'enable': ''})
    leaf_power = {}
    leaf_drivers = collections.defaultdict(lambda: {'drivers': 0, 'flops': 0, 'power_w': 0.0, 'internal_w': 0.0})
    for driver, count in tree.leaf_loads.items():
        leaf_power[driver] = power.get(driver, 0.0) / count if driver else 0.0
        if driver and not cells[netlist.instances[driver][0]].clock_gate:
            row = leaf_drivers[netlist.instances[driver][0]]
            row['drivers'] += 1
            row['flops'] += count
            row['power_w'] += power.get(driver, 0.0)
            row['internal_w'] += internal.get(driver, 0.0)
    summary['leaf_drivers'] = dict(leaf_drivers)
    for flop, (port, gates, driver) in tree.flops.items():
        cell_name, flop_pins = netlist.instances[flop]
        activity = pins.get(flop, {})
        if 'CLK' not in activity:
            raise checklib.CheckError(f'flop {flop} has no clock activity')
        clock_toggles = activity['CLK'][0]
        clock_w = clock_toggles / 2 / duration * energies[cell_name] * 1e-12
        data_w = power.get(flop, 0.0) - clock_w
        summary['flop_clock_w'] += clock_w
        summary['flop_data_w'] += data_w
        load_fraction, enable = load_condition(netlist, cells, flop, flop_pins, pins)
        register = registers[register_of(flop)]
        register['flops'] += 1
        register['edges'] += clock_toggles / 2
        register['loads'] += clock_toggles / 2 * load_fraction
        register['q'] += activity.get('Q', (0, 0))[0]
        register['clock_w'] += clock_w
        register['data_w'] += data_w
        register['leaf_w'] += leaf_power.get(driver, 0.0)
        register['domain'] = gate_label(tree.domain(gates, port))
        register['gate'] = gate_label(gates[-1]) if len(gates) > 1 else ''
        register['enable'] = register['enable'] or enable

    # GATES
    gate_rows = {}
    for instance, (port, level, gates) in tree.nodes.items():
        cell = cells[netlist.instances[instance][0]]
        if not cell.clock_gate:
            continue
        activity = pins.get(instance, {})
        clock = activity.get('CLK', (0, 0))[0]
        gated = activity.get('GCLK', (0, 0))[0]
        gate_rows[gate_label(instance)] = {
            'port': port, 'level': 'root' if len(gates) == 1 else 'register',
            'enable_duty': activity.get('GATE', (0, 0.0))[1],
            'pass_fraction': gated / clock if clock else 0.0,
            'flops': sum(1 for _, (p, g, _) in tree.flops.items() if instance in g),
            'power_w': power.get(instance, 0.0)}
    return summary, dict(registers), gate_rows


def register_of(flop):
    name = re.sub(r'\$.*$', '', flop)
    return re.sub(r'\[\d+\]$', '', name)


def load_condition(netlist, cells, flop, flop_pins, pins):
    """The fraction of clocked cycles on which the flop loads, from the enable of a feedback mux on D.

    A flop whose D comes from a two-input mux with its own Q on one side loads
    when the select picks the other side. Any other flop loads on every edge.
    """
    q_net = flop_pins.get('Q')
    d_net = flop_pins.get('D')
    driver = netlist.drivers.get(d_net)
    if not driver or driver[0] == 'port' or q_net is None:
        return 1.0, ''
    instance, _ = driver
    cell_name, mux_pins = netlist.instances[instance]
    if not cell_name.startswith('sg13g2_mux2'):
        return 1.0, ''
    select = pins.get(instance, {}).get('S')
    if select is None:
        return 1.0, ''
    if mux_pins.get('A0') == q_net:
        return select[1], 'mux select high'
    if mux_pins.get('A1') == q_net:
        return 1.0 - select[1], 'mux select low'
    return 1.0, ''


# REPORT

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--load', action='append', required=True, help='NAME=PINS_SAIF,INSTANCE_TABLE')
    parser.add_argument('--slew-ns', type=float, default=0.15)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    def body():
        netlist, cells = netlists.load(arguments.netlist, arguments.liberty)
        tree = ClockTree(netlist, cells)
        units = cone_units(netlist, cells)
        energies = clock_pin_energies(arguments.liberty, arguments.slew_ns)
        result = {'netlist': arguments.netlist, 'slew_ns': arguments.slew_ns, 'loads': {}}
        lines = []
        for entry in arguments.load:
            name, _, paths = entry.partition('=')
            saif_path, _, table_path = paths.partition(',')
            duration, pins = read_pin_saif(saif_path)
            power, internal = read_instance_power(table_path)
            missing = [instance for instance in netlist.instances if instance not in power]
            if missing:
                raise checklib.CheckError(f'{table_path} lacks {len(missing)} instances, such as {missing[0]}')
            summary, registers, gates = analyse(netlist, cells, tree, units, energies, duration, pins, power, internal)
            result['loads'][name] = {
                'saif': saif_path, 'instances': table_path, 'duration_s': duration,
                'classes_mw': {kind: summary['classes'][kind] * 1e3 for kind in CLASSES},
                'units_mw': {unit: {kind: watts * 1e3 for kind, watts in kinds.items()}
                             for unit, kinds in sorted(summary['units'].items())},
                'clock_levels_mw': {level: watts * 1e3 for level, watts in sorted(summary['levels'].items())},
                'clock_domains_mw': {domain: watts * 1e3 for domain, watts in sorted(summary['domains'].items())},
                'flop_clock_pins_mw': summary['flop_clock_w'] * 1e3,
                'flop_data_mw': summary['flop_data_w'] * 1e3,
                'leaf_drivers': {cell: {key: (value * 1e3 if key.endswith('_w') else value) for key, value in row.items()}
                                 for cell, row in sorted(summary['leaf_drivers'].items())},
                'registers': {register: {key: (value * 1e3 if key.endswith('_w') else value)
                                         for key, value in row.items()}
                              for register, row in sorted(registers.items())},
                'gates': gates}
            total = sum(summary['classes'].values()) * 1e3
            lines.append(f'{name}: {total:.2f} mW, flop clock pins {summary["flop_clock_w"] * 1e3:.2f} mW, '
                         f'{len(registers)} registers, {len(gates)} clock gates')
        with open(arguments.out, 'w') as handle:
            json.dump(result, handle, indent=1)
        print('\n'.join(lines))
        return True, f'{len(tree.flops)} flops, {len(tree.nodes)} clock cells; {arguments.out}'

    checklib.run('power_causes', body)


if __name__ == '__main__':
    sys.exit(main())
