import re

import checklib

SAIF_TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def escape(name):
    return re.sub(r'([^A-Za-z0-9_])', r'\\\1', name)


def read_net_saif(path, scope):
    """Returns (timescale, duration, {net: (t0, t1, tx, tc)}) of the nets in the scope, a list of names."""
    try:
        with open(path) as handle:
            tokens = SAIF_TOKEN.findall(handle.read())
    except OSError as error:
        raise checklib.CheckError(f'cannot read activity {path}: {error}')
    position = 0
    header = {}
    nets = {}
    stack = []
    found_scope = False

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            raise checklib.CheckError(f'{path}: expected {token!r} at token {position}')
        position += 1

    expect('(')
    if tokens[position] != 'SAIFILE':
        raise checklib.CheckError(f'{path} is not a SAIF file')
    position += 1
    while position < len(tokens):
        token = tokens[position]
        if token == ')':
            if not stack:
                break
            stack.pop()
            position += 1
            continue
        expect('(')
        keyword = tokens[position]
        position += 1
        if keyword == 'INSTANCE':
            stack.append(unescape(tokens[position]))
            position += 1
        elif keyword == 'NET':
            inside = stack == scope
            found_scope = found_scope or inside
            while tokens[position] == '(':
                position += 1
                name = unescape(tokens[position])
                position += 1
                values = {}
                while tokens[position] == '(':
                    values[tokens[position + 1]] = int(tokens[position + 2])
                    position += 4
                expect(')')
                if inside:
                    nets[name] = tuple(values.get(key, 0) for key in ('T0', 'T1', 'TX', 'TC'))
            expect(')')
        elif keyword in ('SAIFVERSION', 'DIRECTION', 'DESIGN', 'DATE', 'VENDOR', 'PROGRAM_NAME', 'VERSION',
                         'DIVIDER', 'TIMESCALE', 'DURATION'):
            words = []
            while tokens[position] != ')':
                words.append(tokens[position])
                position += 1
            header[keyword] = words
            expect(')')
        else:
            raise checklib.CheckError(f'{path}: unexpected {keyword}')
    if not found_scope:
        raise checklib.CheckError(f'{path} has no nets in scope {"/".join(scope)}')
    if 'DURATION' not in header or 'TIMESCALE' not in header:
        raise checklib.CheckError(f'{path} gives no duration or time scale')
    return ' '.join(header['TIMESCALE']), int(header['DURATION'][0]), nets


def write_pin_saif(path, scope, timescale, duration, nets, netlist, cells):
    """Writes every connected cell pin and port with the activity of its net.

    Returns (pins written, pins whose net had no activity).
    """
    written = 0
    missing = []

    def entry(name, values):
        t0, t1, tx, tc = values
        return f'({escape(name)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))'

    with open(path, 'w') as handle:
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
        handle.write(f'(TIMESCALE {timescale})\n(DURATION {duration})\n')
        for level in scope:
            handle.write(f'(INSTANCE {escape(level)}\n')
        handle.write('(PORT\n')
        for port in netlist.ports:
            net = netlist.net(port)
            if net in nets or port in nets:
                handle.write(entry(port, nets.get(port, nets.get(net))) + '\n')
                written += 1
            else:
                missing.append(port)
        handle.write(')\n')
        for instance, (cell_name, pins) in netlist.instances.items():
            lines = []
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    continue
                if net in nets:
                    lines.append(entry(pin, nets[net]))
                    written += 1
                else:
                    missing.append(f'{instance}/{pin}')
            if lines:
                handle.write(f'(INSTANCE {escape(instance)}\n(PORT\n' + '\n'.join(lines) + '\n)\n)\n')
        handle.write(')\n' * len(scope) + ')\n')
    return written, missing
