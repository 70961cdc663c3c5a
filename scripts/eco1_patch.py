#!/usr/bin/env python3
import argparse
import hashlib
import itertools
import math
import os
import random
import re
import subprocess
import sys

import checklib
import netlists
from checklib import CheckError


# CELL FUNCTIONS
# Every output of a combinational cell is a truth table over its inputs in
# Liberty order. Each permutation of the inputs is kept with its table, so
# that a gate can be written in one form whatever its pin order or size.

def truth_table(function, inputs):
    expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
    expression = re.sub(r'\s+', ' ', expression).strip()
    rows = 1 << len(inputs)
    mask = (1 << rows) - 1
    values = {}
    for index, name in enumerate(inputs):
        values[name] = sum(1 << row for row in range(rows) if row >> index & 1)
    try:
        return eval(expression, {'__builtins__': {}}, values) & mask
    except Exception as error:
        raise CheckError(f'cannot read the cell function {function!r}: {error}')


def permuted(table, order):
    rows = 1 << len(order)
    result = 0
    for row in range(rows):
        original = 0
        for position, source in enumerate(order):
            if row >> position & 1:
                original |= 1 << source
        if table >> original & 1:
            result |= 1 << row
    return result


class Library:
    def __init__(self, cells):
        self.cells = cells
        self.forms = {}

    def is_leaf(self, cell_name, pin):
        cell = self.cells[cell_name]
        return cell.flop or cell.latch or cell.clock_gate or pin not in cell.functions

    def variants(self, cell_name, pin):
        key = (cell_name, pin)
        if key not in self.forms:
            cell = self.cells[cell_name]
            table = truth_table(cell.functions[pin], cell.inputs)
            self.forms[key] = [(permuted(table, order), order)
                               for order in itertools.permutations(range(len(cell.inputs)))]
        return self.forms[key]


# STRUCTURE
# Nets of all three netlists are numbered in one table: equal numbers mean
# the same gates over the same registers, ports and macro pins. Buffers,
# delay cells and inverter pairs are looked through, so that a net of the
# routed database matches the synthesized net that it was built from.

BUFFER = 0b10
INVERTER = 0b01
PATTERNS = 8192
ALL = (1 << PATTERNS) - 1
MIXED = 64


class Structure:
    def __init__(self, library):
        self.library = library
        self.numbers = {}
        self.forms = []
        self.signatures = []

    def number(self, form):
        if form not in self.numbers:
            self.numbers[form] = len(self.forms)
            self.forms.append(form)
            self.signatures.append(self.simulate(form))
        return self.numbers[form]

    # Each net also gets its values under the same random patterns of every
    # register, port and macro output, so that logic which synthesis built
    # anew can still be matched by function.
    def simulate(self, form):
        if form[0] != 'gate':
            seed = hashlib.blake2b(repr(form).encode(), digest_size=16).digest()
            return random.Random(seed).getrandbits(PATTERNS)
        _, count, table, arguments = form
        return self.expand(table, [self.signatures[number] for number in arguments], count)

    def expand(self, table, values, count):
        if count == 0:
            return ALL if table & 1 else 0
        half = 1 << (count - 1)
        low = sum(1 << row for row in range(half) if table >> row & 1)
        high = sum(1 << row for row in range(half) if table >> (row + half) & 1)
        if low == high:
            return self.expand(low, values, count - 1)
        select = values[count - 1]
        return (self.expand(high, values, count - 1) & select) | (self.expand(low, values, count - 1) & ~select & ALL)

    def digest(self, number):
        return hashlib.blake2b(self.signatures[number].to_bytes(PATTERNS // 8, 'little'), digest_size=16).digest()

    # Signatures with few ones or few zeros fit too much logic to be worth a
    # proof, so such nets are matched by structure alone.
    def telling(self, number):
        ones = self.signatures[number].bit_count()
        return MIXED <= ones <= PATTERNS - MIXED

    def gate(self, cell_name, pin, inputs):
        best = None
        for table, order in self.library.variants(cell_name, pin):
            candidate = (table, tuple(inputs[source] for source in order))
            if best is None or candidate < best:
                best = candidate
        table, arguments = best
        if len(arguments) == 1 and table == BUFFER:
            return arguments[0]
        if len(arguments) == 1 and table == INVERTER:
            inner = self.forms[arguments[0]]
            if inner[0] == 'gate' and inner[1] == 1 and inner[2] == INVERTER:
                return inner[3][0]
        return self.number(('gate', len(arguments), table, arguments))

    def number_nets(self, netlist):
        cells = self.library.cells
        numbers = {}
        for net in set(netlist.drivers) | set(netlist.loads):
            if net in numbers:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in numbers:
                    stack.pop()
                    continue
                driver = netlist.drivers.get(current)
                if driver is None:
                    numbers[current] = self.number(('undriven', current))
                    stack.pop()
                    continue
                if driver[0] == 'port':
                    numbers[current] = self.number(('port', driver[1]))
                    stack.pop()
                    continue
                instance, pin = driver
                cell_name, pins = netlist.instances[instance]
                if self.library.is_leaf(cell_name, pin):
                    numbers[current] = self.number(('leaf', instance, pin))
                    stack.pop()
                    continue
                inputs = [pins.get(name) for name in cells[cell_name].inputs]
                if None in inputs:
                    raise CheckError(f'{instance} ({cell_name}) has an open input')
                waiting = [source for source in inputs if source not in numbers]
                if waiting:
                    if len(stack) > 200000:
                        raise CheckError(f'combinational loop through {instance}')
                    stack.extend(waiting)
                    continue
                numbers[current] = self.gate(cell_name, pin, [numbers[source] for source in inputs])
                stack.pop()
        return numbers


# END POINTS
# Every input of a register, clock gate or macro, and every output port.
# Clock pins of flops are compared apart, since the clock tree owns them.

def end_points(netlist, library, numbers):
    points = {}
    for instance, (cell_name, pins) in netlist.instances.items():
        cell = library.cells[cell_name]
        if not (cell.flop or cell.latch or cell.clock_gate or not cell.functions):
            continue
        for pin in cell.inputs:
            if pin in pins:
                points[(instance, pin)] = numbers[pins[pin]]
    for port, direction in netlist.ports.items():
        if direction == 'output':
            points[('port', port)] = numbers[netlist.net(port)]
    return points


# PROOF
# Points that synthesis built anew with equal values under the random
# patterns are proved equal as one miter by ABC. A point left undecided
# counts as changed, which costs cells but never function.

def prove_equal(structure, pairs, work, held=()):
    if not pairs:
        return []
    forms = structure.forms
    needed = set()
    stack = [number for pair in pairs for number in pair]
    while stack:
        number = stack.pop()
        if number in needed:
            continue
        needed.add(number)
        if forms[number][0] == 'gate':
            stack.extend(forms[number][3])
    inputs = sorted(number for number in needed if forms[number][0] != 'gate' and number not in held)
    os.makedirs(work, exist_ok=True)
    miter = os.path.join(work, 'miter.blif')
    proved = os.path.join(work, 'miter_proved.blif')
    with open(miter, 'w') as handle:
        handle.write('.model miter\n')
        handle.write('.inputs ' + ' '.join(f'n{number}' for number in inputs) + '\n')
        handle.write('.outputs ' + ' '.join(f'd{index}' for index in range(len(pairs))) + '\n')
        for number in sorted(needed):
            form = forms[number]
            if number in held:
                handle.write(f'.names n{number}\n')
                continue
            if form[0] != 'gate':
                continue
            _, count, table, arguments = form
            handle.write('.names ' + ' '.join([f'n{argument}' for argument in arguments] + [f'n{number}']) + '\n')
            for row in range(1 << count):
                if table >> row & 1:
                    handle.write(''.join(str(row >> bit & 1) for bit in range(count)) + (' 1\n' if count else '1\n'))
        for index, (old, new) in enumerate(pairs):
            handle.write(f'.names n{old} n{new} d{index}\n10 1\n01 1\n')
        handle.write('.end\n')
    command = ['yosys-abc', '-c', f'read_blif {miter}; strash; &get -n; &fraig -x; &put; write_blif {proved}']
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(proved):
        raise CheckError(f'ABC failed on the miter: {result.stdout[-500:]} {result.stderr[-500:]}')
    with open(proved) as handle:
        text = handle.read()
    zero = set(re.findall(r'^\.names (d\d+)\n 0$', text, re.M))
    return [f'd{index}' in zero for index in range(len(pairs))]


# PLACEMENT OF THE START DATABASE

def read_locations(def_path):
    locations = {}
    component = re.compile(r'^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \)')
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if inside:
                match = component.match(line)
                if match:
                    locations[match.group(1).replace('\\', '')] = (int(match.group(3)), int(match.group(4)))
    if not locations:
        raise CheckError(f'{def_path} places no components')
    return locations


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centre(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


# PATCH

class Patch:
    def __init__(self, library, structure, before, after, routed, locations, neighbours, work):
        self.work = work
        self.library = library
        self.structure = structure
        self.before = before
        self.after = after
        self.routed = routed
        self.locations = locations
        self.neighbours = neighbours
        self.numbers_before = structure.number_nets(before)
        self.numbers_after = structure.number_nets(after)
        self.numbers_routed = structure.number_nets(routed)
        self.routed_nets = {}
        self.routed_functions = {}
        for net, number in self.numbers_routed.items():
            if net in routed.drivers:
                self.routed_nets.setdefault(number, []).append(net)
                if structure.telling(number):
                    self.routed_functions.setdefault(structure.digest(number), []).append(net)
        self.new_cells = {}          # name: master
        self.new_nets = {}           # after net: new name
        self.connections = []        # (instance, pin, net of the patched database)
        self.reused = {}             # after net: candidate routed nets

    # Which points the change touches. A point whose logic synthesis built
    # anew is unchanged only where ABC proves it.
    def changed_points(self):
        points_before = end_points(self.before, self.library, self.numbers_before)
        points_after = end_points(self.after, self.library, self.numbers_after)
        changed = []
        rebuilt = []
        signatures = self.structure.signatures
        for point, number in sorted(points_after.items()):
            instance, pin = point
            if instance != 'port' and pin in self.library.cells[self.after.instances[instance][0]].clock_pins:
                continue
            old = points_before.get(point)
            if old == number:
                continue
            if old is not None and signatures[old] == signatures[number]:
                rebuilt.append((point, old, number))
                continue
            changed.append(point)
        proved = prove_equal(self.structure, [(old, new) for _, old, new in rebuilt], self.work)
        self.rebuilt = sum(proved)
        changed += [point for (point, _, _), equal in zip(rebuilt, proved) if not equal]
        changed.sort()
        dropped = sorted(point for point in points_before if point[0] not in self.after.instances
                         and point[0] != 'port')
        if dropped:
            raise CheckError(f'the change drops {len(dropped)} register or macro pins, such as {dropped[0]}; '
                             'the patch covers additions and changed logic only')
        return changed, points_before

    # How far the routed database still is the start netlist.
    def routed_mismatches(self, points_before):
        signatures = self.structure.signatures
        points_routed = end_points(self.routed, self.library, self.numbers_routed)
        return sorted(point for point, number in points_before.items()
                      if point in points_routed and signatures[points_routed[point]] != signatures[number])

    def need(self, net):
        """Marks the cone of a patched net, down to nets that the database has."""
        stack = [net]
        while stack:
            current = self.resolve(stack.pop())
            if current in self.new_nets or current in self.reused:
                continue
            number = self.numbers_after[current]
            candidates = self.routed_nets.get(number)
            if not candidates and self.structure.telling(number):
                candidates = self.proved_candidates(number)
            if candidates:
                self.reused[current] = candidates
                continue
            driver = self.after.drivers.get(current)
            if driver is None or driver[0] == 'port':
                raise CheckError(f'patched net {current} has no driver in the database')
            instance, pin = driver
            cell_name, pins = self.after.instances[instance]
            if self.library.is_leaf(cell_name, pin) and instance in self.routed.instances:
                raise CheckError(f'{instance}/{pin} is in the database but its net does not match')
            self.new_nets[current] = new_net_name(current)
            if instance not in self.new_cells:
                self.new_cells[instance] = cell_name
                for input_pin in self.library.cells[cell_name].inputs:
                    if input_pin in self.library.cells[cell_name].clock_pins:
                        continue
                    stack.append(pins[input_pin])

    # A net of the database that matches only by its values is taken once
    # ABC proves it equal, and until then counts as open.
    def proved_candidates(self, number):
        candidates = self.routed_functions.get(self.structure.digest(number), [])
        found = []
        for net in candidates:
            pair = (number, self.numbers_routed[net])
            if pair not in self.proofs:
                self.open_pairs.add(pair)
            elif self.proofs[pair]:
                found.append(net)
        return found

    # Buffers of the patched synthesis are left out, and the router's repair
    # buffers the new nets where they need it.
    def resolve(self, net):
        while True:
            driver = self.after.drivers.get(net)
            if driver is None or driver[0] == 'port':
                return net
            cell_name, pins = self.after.instances[driver[0]]
            cell = self.library.cells[cell_name]
            if self.library.is_leaf(cell_name, driver[1]) or len(cell.inputs) != 1:
                return net
            if truth_table(cell.functions[driver[1]], cell.inputs) != BUFFER:
                return net
            net = pins[cell.inputs[0]]

    def build(self):
        changed, points_before = self.changed_points()
        self.mismatches = self.routed_mismatches(points_before)
        for instance, pin in changed:
            if instance == 'port':
                raise CheckError(f'output port {pin} changes, and the patch reaches registers and macros only')
        self.changed = [(instance, pin) for instance, pin in changed if instance in self.routed.instances]
        self.proofs = {}
        while True:
            self.new_cells = {}
            self.new_nets = {}
            self.reused = {}
            self.open_pairs = set()
            for instance, pin in changed:
                if instance not in self.routed.instances:
                    self.new_cells[instance] = self.after.instances[instance][0]
                self.need(self.after.instances[instance][1][pin])
            if not self.open_pairs:
                break
            pairs = sorted(self.open_pairs)
            self.proofs.update(zip(pairs, prove_equal(self.structure, pairs, self.work)))
        for instance in list(self.new_cells):
            cell = self.library.cells[self.new_cells[instance]]
            if cell.clock_gate or cell.latch or not (cell.flop or cell.functions):
                raise CheckError(f'new cell {instance} ({cell.name}) is a clock gate, latch or macro')
        self.place_estimates()
        self.choose_nets()
        self.sweep()

    # Rough places of the new cells, only to choose between routed copies of
    # one net: each new cell goes to the mean of what it connects to.
    def place_estimates(self):
        fixed = {}
        links = {instance: [] for instance in self.new_cells}
        for instance in self.new_cells:
            cell_name, pins = self.after.instances[instance]
            for pin, net in pins.items():
                if pin in self.library.cells[cell_name].clock_pins:
                    continue
                net = self.resolve(net)
                if net in self.reused and len(self.reused[net]) == 1:
                    driver = self.routed.drivers[self.reused[net][0]]
                    if driver[0] != 'port' and driver[0] in self.locations:
                        links[instance].append(('at', self.locations[driver[0]]))
                if net in self.new_nets:
                    for other in self.loads_through(net) + [self.after.drivers[net][0]]:
                        if other in self.new_cells and other != instance:
                            links[instance].append(('cell', other))
                        elif other in self.locations and self.is_register(other):
                            links[instance].append(('at', self.locations[other]))
            group = self.neighbour_group(instance)
            if group:
                links[instance].append(('at', centre([self.locations[name] for name in group])))
        for instance in self.new_cells:
            anchors = [place for kind, place in links[instance] if kind == 'at']
            fixed[instance] = centre(anchors) if anchors else None
        known = [place for place in fixed.values() if place]
        if not known:
            raise CheckError('no new cell connects to anything placed')
        middle = centre(known)
        self.estimates = {instance: place or middle for instance, place in fixed.items()}
        for _ in range(50):
            estimates = {}
            for instance in self.new_cells:
                places = [place if kind == 'at' else self.estimates[place] for kind, place in links[instance]]
                estimates[instance] = centre(places) if places else self.estimates[instance]
            self.estimates = estimates

    # Only registers and macros keep their names from one synthesis to the
    # next, so other loads of the patched synthesis say nothing of places.
    def is_register(self, instance):
        cell = self.library.cells[self.after.instances[instance][0]]
        return cell.flop or cell.latch or cell.clock_gate or not cell.functions

    def loads_through(self, net):
        loads = []
        for instance, _ in self.after.loads.get(net, []):
            cell_name, pins = self.after.instances[instance]
            outputs = self.library.cells[cell_name].outputs
            if len(outputs) == 1 and outputs[0] in pins and self.resolve(pins[outputs[0]]) == net:
                loads += self.loads_through(pins[outputs[0]])
            else:
                loads.append(instance)
        return loads

    def neighbour_group(self, instance):
        for new_prefix, old_prefix in self.neighbours:
            if instance.startswith(new_prefix + '['):
                group = sorted(name for name in self.routed.instances if name.startswith(old_prefix + '['))
                if not group:
                    raise CheckError(f'no register {old_prefix}[*] in the database')
                return group
        return None

    # A reused net with several routed copies (a buffered reset, say) is taken
    # from the copy whose driver lies nearest, and never from behind a hold
    # delay cell where another copy exists.
    def choose_nets(self):
        for instance in sorted(self.new_cells):
            cell_name, pins = self.after.instances[instance]
            for pin, net in sorted(pins.items()):
                if pin in self.library.cells[cell_name].clock_pins:
                    continue
                if pin in self.library.cells[cell_name].outputs:
                    self.connections.append((instance, pin, self.new_nets[net]))
                    continue
                net = self.resolve(net)
                if net in self.new_nets:
                    self.connections.append((instance, pin, self.new_nets[net]))
                else:
                    self.connections.append((instance, pin, self.routed_net(net, self.estimates[instance])))
        for instance, pin in self.changed:
            net = self.resolve(self.after.instances[instance][1][pin])
            if net in self.new_nets:
                target = self.new_nets[net]
            else:
                target = self.routed_net(net, self.locations[instance])
            if target == self.routed.instances[instance][1].get(pin):
                raise CheckError(f'{instance}/{pin} changes, but its patched logic is its present net {target}')
            self.connections.append((instance, pin, target))

    def routed_net(self, net, place):
        candidates = self.reused[net]
        plain = [name for name in candidates if not self.behind_delay_cell(name)]
        candidates = plain or candidates

        def reach(name):
            driver = self.routed.drivers[name]
            if driver[0] == 'port' or driver[0] not in self.locations:
                return math.inf if len(candidates) > 1 else 0
            return distance(self.locations[driver[0]], place)
        return min(candidates, key=lambda name: (reach(name), name))

    def behind_delay_cell(self, net):
        driver = self.routed.drivers[net]
        return driver[0] != 'port' and self.routed.instances[driver[0]][0].startswith('sg13g2_dlygate')

    # Cells of the database that fed only the replaced logic.
    def sweep(self):
        moved_pins = {(instance, pin) for instance, pin, _ in self.connections if instance in self.routed.instances}
        reused = {net for _, _, net in self.connections}
        self.removed = {}
        loads = {net: [load for load in entries if load not in moved_pins]
                 for net, entries in self.routed.loads.items()}
        served = {}
        for instance, pin in self.changed:
            old = self.routed.instances[instance][1].get(pin)
            if old is not None:
                served.setdefault(old, set()).add(f'{instance}/{pin}')
        stack = sorted(served)
        while stack:
            net = stack.pop()
            if loads.get(net) or net in reused or self.routed.ports.get(net) == 'output':
                continue
            driver = self.routed.drivers.get(net)
            if driver is None or driver[0] == 'port':
                continue
            instance = driver[0]
            cell_name, pins = self.routed.instances[instance]
            cell = self.library.cells[cell_name]
            if cell.flop or cell.latch or cell.clock_gate or not cell.functions or instance in self.removed:
                continue
            if any(loads.get(pins[out]) or pins[out] in reused for out in cell.outputs if out in pins):
                continue
            self.removed[instance] = (cell_name, sorted(served.get(net, ())))
            for pin in cell.inputs:
                source = pins.get(pin)
                if source is None:
                    continue
                loads[source] = [load for load in loads.get(source, []) if load[0] != instance]
                served.setdefault(source, set()).update(served.get(net, ()))
                stack.append(source)

    def write(self, path, sources):
        flops = sorted(name for name in self.new_cells if self.library.cells[self.new_cells[name]].flop)
        with open(path, 'w') as handle:
            handle.write(f'# Generated by scripts/eco1_patch.py from {" ".join(sources)}\n')
            for name in sorted(self.new_cells):
                handle.write(f'cell {new_cell_name(name, self.library.cells[self.new_cells[name]])} '
                             f'{self.new_cells[name]}\n')
            for net in sorted(self.new_nets.values()):
                handle.write(f'net {net}\n')
            for instance, pin, net in self.connections:
                if instance in self.new_cells:
                    instance = new_cell_name(instance, self.library.cells[self.new_cells[instance]])
                handle.write(f'connect {instance} {pin} {net}\n')
            for flop in flops:
                handle.write(f'clock {flop} {" ".join(self.neighbour_group(flop) or [])}\n')
            for name, (cell_name, served) in sorted(self.removed.items()):
                handle.write(f'remove {name} {cell_name} fed only {", ".join(served)}\n')


def new_net_name(net):
    if re.fullmatch(r'_\d+_', net):
        return f'eco1_net{net.strip("_")}'
    return net


def new_cell_name(name, cell):
    if not cell.flop and re.fullmatch(r'_\d+_', name):
        return f'eco1_cell{name.strip("_")}'
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True, help='synthesized netlist of the start release')
    parser.add_argument('--after', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--routed', required=True, help='netlist of the routed start database')
    parser.add_argument('--def', dest='def_path', required=True, help='DEF of the routed start database')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--neighbour', action='append', default=[],
                        help='NEW=OLD: new register NEW[*] takes the clock of OLD[*]')
    parser.add_argument('--hold', action='append', default=[], help='input port held at 0 in the check')
    parser.add_argument('--work', required=True, help='folder for the miters')
    parser.add_argument('--out', required=True, help='patch to write, or to check with --check-only')
    parser.add_argument('--check-only', action='store_true')
    arguments = parser.parse_args()

    def body():
        cells = netlists.read_liberty(arguments.liberty)
        library = Library(cells)
        structure = Structure(library)
        netlist = {}
        for name in ('before', 'after', 'routed'):
            netlist[name] = netlists.read_verilog(getattr(arguments, name), cells)
            netlists.connect(netlist[name], cells)
        if not arguments.check_only:
            neighbours = [tuple(entry.split('=', 1)) for entry in arguments.neighbour]
            patch = Patch(library, structure, netlist['before'], netlist['after'], netlist['routed'],
                          read_locations(arguments.def_path), neighbours, arguments.work)
            patch.build()
            check_clocks(patch)
            patch.write(arguments.out, [arguments.before, arguments.after, arguments.routed])
            report(patch)
        return check_patch(arguments.out, library, structure, netlist['after'], netlist['routed'],
                           arguments.hold, arguments.work)

    checklib.run('eco1_patch', body)


# Each new flop must be clocked as its neighbours are in the patched
# synthesis, or the clock that the ECO gives it would not be the RTL's.
def check_clocks(patch):
    after = patch.after
    for name, master in patch.new_cells.items():
        cell = patch.library.cells[master]
        if not cell.flop:
            continue
        group = patch.neighbour_group(name)
        if group is None:
            raise CheckError(f'new register {name} has no neighbour; give one with --neighbour')
        clock = cell.clock_pins[0]
        own = patch.numbers_after[after.instances[name][1][clock]]
        for other in group:
            pins = after.instances.get(other, (None, {}))[1]
            other_clock = pins.get(clock)
            if other_clock is None or patch.numbers_after[other_clock] != own:
                raise CheckError(f'{name} is not clocked as its neighbour {other} in the patched synthesis')


def report(patch):
    flops = sorted(name for name in patch.new_cells if patch.library.cells[patch.new_cells[name]].flop)
    print(f'changed points: {len(patch.changed)}')
    for instance, pin in patch.changed:
        print(f'  {instance}/{pin}')
    print(f'points rebuilt by synthesis with unchanged function: {patch.rebuilt}')
    print(f'start points whose logic differs from the routed database: {len(patch.mismatches)}')
    for instance, pin in patch.mismatches:
        print(f'  {instance}/{pin}')
    masters = {}
    for master in patch.new_cells.values():
        masters[master] = masters.get(master, 0) + 1
    print(f'cells added: {len(patch.new_cells)} ({len(flops)} flops), '
          + ', '.join(f'{count} {master}' for master, count in sorted(masters.items())))
    print(f'nets reused from the database: {len(patch.reused)}')
    print(f'cells removed: {len(patch.removed)}')
    for name, (cell_name, served) in sorted(patch.removed.items()):
        print(f'  {name} ({cell_name}) fed only {", ".join(served)}')


# CHECK OF THE PATCH
# The written patch is applied to the routed netlist and every register,
# macro and port input of the patched synthesis is proved equal to its
# counterpart there, with the scan ports held off. Clock pins are left to
# the neighbour rule above and to the equivalence check of the layout.

def read_patch(path):
    patch = {'cell': [], 'net': [], 'connect': [], 'clock': [], 'remove': []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            if words[0] not in patch:
                raise CheckError(f'{path}:{number}: unknown record {words[0]}')
            patch[words[0]].append(words[1:])
    return patch


def check_patch(path, library, structure, after, routed, held_ports, work):
    patch = read_patch(path)
    instances = dict(routed.instances)
    for name, *_ in patch['remove']:
        if instances.pop(name, None) is None:
            raise CheckError(f'removed cell {name} is not in the database')
    for name, master in patch['cell']:
        if name in instances:
            raise CheckError(f'new cell {name} is already in the database')
        if master not in library.cells:
            raise CheckError(f'new cell {name} has no Liberty view {master}')
        instances[name] = (master, {})
    known = set(routed.drivers) | set(routed.loads) | {net for net, in patch['net']}
    for name, pin, net in patch['connect']:
        if name not in instances:
            raise CheckError(f'connection to {name}/{pin}, which is no cell')
        if net not in known:
            raise CheckError(f'connection of {name}/{pin} to {net}, which is no net')
        master, pins = instances[name]
        instances[name] = (master, {**pins, pin: net})
    for name, *neighbours in patch['clock']:
        if name not in instances or not neighbours or any(other not in routed.instances for other in neighbours):
            raise CheckError(f'clock record of {name} names no neighbour in the database')
        master, pins = instances[name]
        clock = library.cells[master].clock_pins[0]
        instances[name] = (master, {**pins, clock: routed.instances[neighbours[0]][1][clock]})

    patched = netlists.Netlist()
    patched.module = routed.module
    patched.ports = dict(routed.ports)
    patched.drivers = {port: ('port', port) for port, direction in routed.ports.items() if direction == 'input'}
    patched.aliases = dict(routed.aliases)
    patched.instances = {name: (master, dict(pins)) for name, (master, pins) in instances.items()}
    netlists.connect(patched, library.cells)
    numbers_patched = structure.number_nets(patched)
    numbers_after = structure.number_nets(after)

    points_after = end_points(after, library, numbers_after)
    points_patched = end_points(patched, library, numbers_patched)
    missing = []
    pairs = []
    names = []
    compared = 0
    for point, number in sorted(points_after.items()):
        instance, pin = point
        if instance != 'port' and pin in library.cells[after.instances[instance][0]].clock_pins:
            continue
        compared += 1
        if point not in points_patched:
            missing.append(point)
        elif points_patched[point] != number:
            pairs.append((number, points_patched[point]))
            names.append(point)
    if missing:
        raise CheckError(f'{len(missing)} points of the patched synthesis are not in the patched layout, '
                         f'such as {"/".join(missing[0])}')
    held = {structure.number(('port', port)) for port in held_ports}
    proved = prove_equal(structure, pairs, os.path.join(work, 'check'), held)
    failed = [f'{instance}/{pin}' for (instance, pin), equal in zip(names, proved) if not equal]
    for point in failed:
        print(f'not proved equal: {point}')
    figure = (f'{len(patch["cell"])} cells added, {len(patch["remove"])} removed, '
              f'{compared} points compared, {len(pairs)} of them by proof')
    if failed:
        figure += f', {len(failed)} not equal, such as {failed[0]}'
    return not failed, figure


if __name__ == '__main__':
    sys.exit(main())
