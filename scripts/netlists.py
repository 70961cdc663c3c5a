import re

import checklib
from checklib import CheckError


# LIBERTY

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\n|[{}();:,]|[^\s{}();:,"]+')


def liberty_tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    return LIBERTY_TOKEN.findall(text)


def parse_liberty_group(tokens, position):
    """Reads the body of a group after its '{' and returns (children, attributes, position).

    A simple attribute ends at its semicolon or, as some kit views have it, at
    the end of its line.
    """
    children = []
    attributes = {}
    while position < len(tokens):
        token = tokens[position]
        if token == '}':
            return children, attributes, position + 1
        if token in (';', '\n'):
            position += 1
            continue
        name = token
        position += 1
        while position < len(tokens) and tokens[position] == '\n':
            position += 1
        if position >= len(tokens):
            break
        if tokens[position] == ':':
            value = []
            position += 1
            while tokens[position] not in (';', '\n', '}'):
                value.append(tokens[position].strip('"'))
                position += 1
            attributes[name] = ' '.join(value)
        elif tokens[position] == '(':
            arguments = []
            position += 1
            while tokens[position] != ')':
                if tokens[position] not in (',', '\n'):
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            while position < len(tokens) and tokens[position] == '\n':
                position += 1
            if position < len(tokens) and tokens[position] == '{':
                sub_children, sub_attributes, position = parse_liberty_group(tokens, position + 1)
                children.append((name, arguments, sub_children, sub_attributes))
            else:
                attributes.setdefault(name, arguments)
        else:
            raise CheckError(f'Liberty: unexpected token {tokens[position]!r} after {name!r}')
    raise CheckError('Liberty: a group is not closed')


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.clock_pins = []
        self.functions = {}
        self.flop = False
        self.latch = False
        self.clock_gate = False
        self.buses = {}

    @property
    def buffer_or_inverter(self):
        if self.flop or self.latch or self.clock_gate or len(self.inputs) != 1 or len(self.outputs) != 1:
            return False
        function = self.functions.get(self.outputs[0], '').replace(' ', '')
        source = self.inputs[0]
        return function in (source, f'!{source}', f'({source})', f'!({source})', f"{source}'")

    @property
    def tie_value(self):
        """'0' or '1' for a tie cell, else None."""
        if self.inputs or len(self.outputs) != 1 or self.flop or self.latch:
            return None
        function = self.functions.get(self.outputs[0], '').strip()
        return function if function in ('0', '1') else None


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            with open(path) as handle:
                tokens = liberty_tokens(handle.read())
        except OSError as error:
            raise CheckError(f'cannot read Liberty {path}: {error}')
        words = [token for token in tokens[:20] if token != '\n']
        if not words or words[0] != 'library' or '{' not in tokens:
            raise CheckError(f'{path} is not a Liberty library')
        library, _, _ = parse_liberty_group(tokens, tokens.index('{') + 1)
        for kind, arguments, children, attributes in library:
            if kind != 'cell':
                continue
            cell = Cell(arguments[0])
            cell.clock_gate = 'clock_gating_integrated_cell' in attributes
            for child_kind, child_arguments, grand_children, child_attributes in children:
                if child_kind in ('ff', 'ff_bank'):
                    cell.flop = True
                if child_kind in ('latch', 'latch_bank'):
                    cell.latch = True
                if child_kind == 'pin':
                    add_pin(cell, child_arguments[0], child_attributes)
                if child_kind == 'bus':
                    name = child_arguments[0]
                    width = bus_width(library, child_attributes)
                    cell.buses[name] = width
                    for index in range(width):
                        add_pin(cell, f'{name}[{index}]', child_attributes)
            cells[cell.name] = cell
    if not cells:
        raise CheckError('no cells in the Liberty files')
    return cells


def bus_width(library, attributes):
    bus_type = attributes.get('bus_type')
    for kind, arguments, children, type_attributes in library:
        if kind == 'type' and arguments and arguments[0] == bus_type:
            return int(type_attributes['bit_width'])
    raise CheckError(f'Liberty: bus type {bus_type} is not defined')


def add_pin(cell, name, attributes):
    direction = attributes.get('direction')
    if direction == 'input':
        cell.inputs.append(name)
    elif direction == 'output':
        cell.outputs.append(name)
        if 'function' in attributes:
            cell.functions[name] = attributes['function']
    elif direction == 'inout':
        cell.inputs.append(name)
        cell.outputs.append(name)
    if attributes.get('clock') == 'true':
        cell.clock_pins.append(name)


# VERILOG

VERILOG_TOKEN = re.compile(
    r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}            # bit name: direction
        self.instances = {}        # instance name: (cell name, {pin bit: net bit})
        self.drivers = {}          # net bit: (instance, pin) or ('port', name)
        self.loads = {}            # net bit: [(instance, pin)]
        self.aliases = {}          # net bit: net bit, from assign statements

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def strip_name(token):
    return token[1:] if token.startswith('\\') else token


def constant_bits(token):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_]+)", token)
    width = int(match.group(1)) if match.group(1) else 32
    base = {'b': 2, 'o': 8, 'd': 10, 'h': 16}[match.group(2).lower()]
    digits = match.group(3).replace('_', '')
    if re.search('[xXzZ]', digits):
        raise CheckError(f'netlist: unknown constant {token}')
    value = int(digits, base)
    return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0
        self.ranges = {}

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise CheckError('netlist: unexpected end of file')
        if expected is not None and token != expected:
            raise CheckError(f'netlist: expected {expected!r}, found {token!r}')
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ';':
            pass

    def range(self):
        self.take('[')
        high = int(self.take())
        self.take(':')
        low = int(self.take())
        self.take(']')
        return high, low

    def expression(self):
        """Returns the bits of a connection, most significant first."""
        token = self.peek()
        if token == '{':
            self.take()
            bits = []
            while True:
                bits += self.expression()
                if self.take() == '}':
                    return bits
        if token == ')':
            return []
        token = self.take()
        if "'" in token:
            return constant_bits(token)
        name = strip_name(token)
        if self.peek() == '[':
            self.take()
            high = int(self.take())
            if self.peek() == ':':
                self.take()
                low = int(self.take())
                self.take(']')
                step = -1 if high >= low else 1
                return [f'{name}[{bit}]' for bit in range(high, low + step, step)]
            self.take(']')
            return [f'{name}[{high}]']
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f'{name}[{bit}]' for bit in range(high, low + step, step)]
        return [name]


def read_verilog(path, cells):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f'cannot read netlist {path}: {error}')
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    tokens = VERILOG_TOKEN.findall(text)
    reader = Reader(tokens)
    netlist = Netlist()
    modules = 0
    while reader.peek() is not None:
        if reader.take() != 'module':
            continue
        modules += 1
        if modules > 1:
            raise CheckError(f'{path}: more than one module, and the check reads flat netlists only')
        netlist.module = strip_name(reader.take())
        reader.skip_statement()
        read_module_body(reader, netlist, cells)
    if netlist.module is None:
        raise CheckError(f'{path}: no module')
    return netlist


def read_module_body(reader, netlist, cells):
    while True:
        token = reader.take()
        if token == 'endmodule':
            return
        if token in ('input', 'output', 'inout', 'wire'):
            bounds = reader.range() if reader.peek() == '[' else None
            names = []
            while True:
                names.append(strip_name(reader.take()))
                if reader.take() == ';':
                    break
            for name in names:
                bits = [name]
                if bounds:
                    reader.ranges[name] = bounds
                    high, low = bounds
                    step = -1 if high >= low else 1
                    bits = [f'{name}[{bit}]' for bit in range(high, low + step, step)]
                if token != 'wire':
                    for bit in bits:
                        netlist.ports[bit] = token
                        if token == 'input':
                            netlist.drivers[bit] = ('port', bit)
            continue
        if token == 'assign':
            left = reader.expression()
            reader.take('=')
            right = reader.expression()
            reader.take(';')
            if len(left) != len(right):
                raise CheckError(f'netlist: assign of {len(right)} bits to {len(left)}')
            for target, source in zip(left, right):
                netlist.aliases[target] = source
            continue
        cell_name = strip_name(token)
        if cell_name not in cells:
            raise CheckError(f'netlist: cell {cell_name} has no Liberty view')
        cell = cells[cell_name]
        if reader.peek() == '#':
            raise CheckError(f'netlist: parameters on instance of {cell_name}')
        instance = strip_name(reader.take())
        reader.take('(')
        pins = {}
        while reader.peek() != ')':
            reader.take('.')
            pin = reader.take()
            reader.take('(')
            bits = reader.expression()
            reader.take(')')
            if pin in cell.buses:
                width = cell.buses[pin]
                if len(bits) != width:
                    raise CheckError(f'netlist: {instance}/{pin} has {len(bits)} bits, not {width}')
                for index, bit in zip(range(width - 1, -1, -1), bits):
                    pins[f'{pin}[{index}]'] = bit
            elif len(bits) == 1:
                pins[pin] = bits[0]
            elif bits:
                raise CheckError(f'netlist: {instance}/{pin} has {len(bits)} bits')
            if reader.peek() == ',':
                reader.take()
        reader.take(')')
        reader.take(';')
        netlist.instances[instance] = (cell_name, pins)


def connect(netlist, cells):
    """Fills drivers and loads once every alias is known."""
    for instance, (cell_name, pins) in netlist.instances.items():
        cell = cells[cell_name]
        for pin, bit in pins.items():
            if bit.startswith("1'b"):
                continue
            net = netlist.net(bit)
            pins[pin] = net
            if pin in cell.outputs:
                if net in netlist.drivers and netlist.drivers[net] != ('port', net):
                    raise CheckError(f'netlist: net {net} has two drivers')
                netlist.drivers[net] = (instance, pin)
            elif pin in cell.inputs:
                netlist.loads.setdefault(net, []).append((instance, pin))
            else:
                raise CheckError(f'netlist: {cell_name} has no pin {pin}')


def load(netlist_path, liberty_paths):
    cells = read_liberty(liberty_paths)
    netlist = read_verilog(netlist_path, cells)
    connect(netlist, cells)
    return netlist, cells


def hierarchy(instance):
    """The instance path above a register, without the register's own name."""
    parts = re.split(r'\.(?![^\[]*\])', instance)
    return '.'.join(parts[:-1]) if len(parts) > 1 else '(top)'


# SPARE CELLS

def tied_value(netlist, cells, net):
    """The constant on a net that a tie cell or a literal drives, else None."""
    if net.startswith("1'b"):
        return net[3:]
    driver = netlist.drivers.get(net)
    if driver is None or driver[0] == 'port':
        return None
    return cells[netlist.instances[driver[0]][0]].tie_value


def spare_cells(netlist, prefix):
    return {instance for instance in netlist.instances if instance.startswith(prefix)}


def spare_use(netlist, cells, prefix, instance, port_nets):
    """Why a spare cell is in use, or None while it is still tied off.

    A flop is in use once its clock pin is on a net that is not tied low, and
    any cell once an output drives a load. An open pin is no use. Ties drive
    the inputs of spares by design, so a tie is in use only when it drives a
    cell that is no spare.
    """
    cell_name, pins = netlist.instances[instance]
    cell = cells[cell_name]
    if cell.flop:
        clock = pins.get(cell.clock_pins[0]) if len(cell.clock_pins) == 1 else None
        tied = tied_value(netlist, cells, clock) if clock else None
        if clock and tied == '1':
            return 'its clock is tied high'
        if clock and tied is None:
            return f'its clock is on {clock}'
    for output in cell.outputs:
        net = pins.get(output)
        if net is None:
            continue
        loads = netlist.loads.get(net, [])
        if cell.tie_value is not None:
            loads = [load for load in loads if not load[0].startswith(prefix)]
        if loads:
            return f'{output} drives {loads[0][0]}/{loads[0][1]}'
        if net in port_nets:
            return f'{output} drives the port on {net}'
    return None


def sort_spares(netlist, cells, prefix, used_path, design):
    """The listed spares, the unlisted ones that are still tied off, and any fault between the list and the netlist.

    A spare in use that the list lacks, and a listed one that is still tied
    off, are faults, so that the list cannot fall behind the layout.
    """
    used = checklib.read_used_spares(used_path, prefix, netlist.instances, design)
    port_nets = {netlist.net(port) for port, direction in netlist.ports.items() if direction != 'input'}
    unused = set()
    unlisted = []
    idle = []
    for instance in sorted(spare_cells(netlist, prefix)):
        reason = spare_use(netlist, cells, prefix, instance, port_nets)
        if reason and instance not in used:
            unlisted.append(f'{instance} ({reason})')
        if not reason and instance in used:
            idle.append(instance)
        if not reason and instance not in used:
            unused.add(instance)
    fault = None
    if unlisted:
        shown = ', '.join(unlisted[:8]) + (f' and {len(unlisted) - 8} more' if len(unlisted) > 8 else '')
        source = used_path or 'no list given'
        fault = f'{len(unlisted)} spares in {design} are in use but not listed as used ({source}): {shown}'
    elif idle:
        shown = ', '.join(idle[:8]) + (f' and {len(idle) - 8} more' if len(idle) > 8 else '')
        fault = f'{len(idle)} spares listed as used in {used_path} are still tied off in {design}: {shown}'
    return used, unused, fault


def split_spares(netlist, cells, prefix, used_path, design):
    """The used and the unused spares, or a CheckError on any fault of the list."""
    used, unused, fault = sort_spares(netlist, cells, prefix, used_path, design)
    if fault:
        raise CheckError(fault)
    return used, unused


def spare_flops(netlist, cells, spares):
    return {instance for instance in spares if cells[netlist.instances[instance][0]].flop}


# DEF

def unescape(name):
    return name.replace('\\', '')


def from_layout(components, nets, pins, cells):
    """A netlist from a layout: components {name: master}, nets {net: [(instance or 'PIN', pin)]}
    and signal pins {name: (direction, net)}."""
    netlist = Netlist()
    for name, master in components.items():
        if master not in cells:
            raise CheckError(f'layout: cell {master} of {name} has no Liberty view')
        netlist.instances[name] = (master, {})
    for name, (direction, net) in pins.items():
        direction = direction.lower()
        netlist.ports[name] = direction
        if net != name:
            netlist.aliases[name] = net
        if direction == 'input':
            netlist.drivers[net] = ('port', net)
    for net, members in nets.items():
        for instance, pin in members:
            if instance == 'PIN':
                continue
            if instance not in netlist.instances:
                raise CheckError(f'layout: net {net} reaches {instance}, which is no component')
            netlist.instances[instance][1][pin] = net
    connect(netlist, cells)
    return netlist


def read_def(path, cells):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f'cannot read layout {path}: {error}')

    def statements(section):
        start = text.find(f'\n{section} ')
        end = text.find(f'\nEND {section}', start)
        if start < 0 or end < 0:
            raise CheckError(f'{path} has no {section} section')
        for statement in text[start:end].split(';')[1:]:
            words = statement.split('+', 1)[0].split()
            if len(words) >= 2 and words[0] == '-':
                yield words, statement

    components = {unescape(words[1]): words[2] for words, _ in statements('COMPONENTS') if len(words) >= 3}
    pins = {}
    for words, statement in statements('PINS'):
        details = statement.split()
        if 'USE' in details and details[details.index('USE') + 1] in ('POWER', 'GROUND'):
            continue
        if 'NET' not in details or 'DIRECTION' not in details:
            raise CheckError(f'{path}: pin {words[1]} has no net or direction')
        pins[unescape(words[1])] = (details[details.index('DIRECTION') + 1],
                                    unescape(details[details.index('NET') + 1]))
    nets = {}
    for words, _ in statements('NETS'):
        members = []
        for at in range(2, len(words), 4):
            if words[at] != '(' or at + 3 >= len(words) or words[at + 3] != ')':
                raise CheckError(f'{path}: cannot read the connections of net {words[1]}')
            members.append((unescape(words[at + 1]), unescape(words[at + 2])))
        nets[unescape(words[1])] = members
    return from_layout(components, nets, pins, cells)
