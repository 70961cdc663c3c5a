#!/usr/bin/env python3
import argparse
import re
import sys

UNIT = re.compile(r'^\*C_UNIT\s+(\S+)\s+(\S+)\s*$')


class SpefError(Exception):
    pass


def scaled(value, factor, where):
    try:
        return f'{float(value) * factor:.6g}'
    except ValueError:
        raise SpefError(f'{where}: {value!r} is not a capacitance')


def scale(source, target, factor):
    """Writes the capacitances times the factor, under the same unit of 1 PF."""
    section = None
    unit_seen = False
    nets = 0
    with open(source) as reader, open(target, 'w') as writer:
        for number, line in enumerate(reader, 1):
            where = f'{source} line {number}'
            words = line.split()
            if not words:
                section = None
                writer.write(line)
                continue
            head = words[0]
            if head == '*C_UNIT':
                match = UNIT.match(line)
                if not match or float(match.group(1)) != 1.0 or match.group(2).upper() != 'PF':
                    raise SpefError(f'{where}: the capacitance unit is {line.strip()!r}, not 1 PF')
                unit_seen = True
            elif head == '*D_NET':
                if len(words) != 3:
                    raise SpefError(f'{where}: cannot read {line.strip()!r}')
                line = f'*D_NET {words[1]} {scaled(words[2], factor, where)}\n'
                nets += 1
                section = 'net'
            elif head == '*CAP':
                section = 'cap'
            elif head in ('*RES', '*CONN', '*END', '*INDUC'):
                section = head
            elif head in ('*R_NET', '*D_PNET', '*R_PNET'):
                raise SpefError(f'{where}: {head} is not expected in this extraction')
            elif section == 'cap':
                if len(words) == 3:
                    line = f'{words[0]} {words[1]} {scaled(words[2], factor, where)}\n'
                elif len(words) == 4:
                    line = f'{words[0]} {words[1]} {words[2]} {scaled(words[3], factor, where)}\n'
                else:
                    raise SpefError(f'{where}: cannot read the capacitance {line.strip()!r}')
            writer.write(line)
    if not unit_seen:
        raise SpefError(f'{source} gives no *C_UNIT')
    if not nets:
        raise SpefError(f'{source} holds no *D_NET')
    return nets


def first_net(path):
    """Unit, name, total and first capacitance of the first net, read without the writer's code."""
    unit = None
    with open(path) as reader:
        lines = iter(reader)
        for line in lines:
            if line.startswith('*C_UNIT'):
                unit = line.split()[1:]
            if line.startswith('*D_NET'):
                name, total = line.split()[1:3]
                for entry in lines:
                    if entry.startswith('*CAP'):
                        first = next(lines).split()
                        return unit, name, float(total), float(first[-1])
    raise SpefError(f'{path} holds no net with capacitances')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--typical', required=True)
    parser.add_argument('--factor', type=float, required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()
    try:
        nets = scale(arguments.typical, arguments.out, arguments.factor)

        # READ BACK
        typical = first_net(arguments.typical)
        written = first_net(arguments.out)
        if written[0] != ['1', 'PF']:
            raise SpefError(f'{arguments.out} has the unit {" ".join(written[0] or [])}, not 1 PF')
        if written[1] != typical[1]:
            raise SpefError(f'{arguments.out} starts with net {written[1]}, the typical file with {typical[1]}')
        for label, before, after in (('total', typical[2], written[2]), ('first', typical[3], written[3])):
            if abs(after - before * arguments.factor) > 1e-5 * abs(before * arguments.factor):
                raise SpefError(f'net {written[1]}: {label} capacitance {after} pF is not {arguments.factor} '
                                f'times {before} pF')
    except (OSError, SpefError) as error:
        print(f'scale_spef: {error}')
        return 1
    print(f'{arguments.out}: {nets} nets at {arguments.factor} times the typical capacitance; net {written[1]} '
          f'{typical[2]} pF typical, {written[2]} pF here, unit 1 PF')
    return 0


if __name__ == '__main__':
    sys.exit(main())
