#!/usr/bin/env python3
import argparse
import re
import sys

import checklib


def read_abstract(path):
    """Returns the macro's outline, its pins with direction, use and shapes, and its obstructions.

    Antenna figures are left out, since a new route changes them.
    """
    try:
        with open(path) as handle:
            lines = [line.strip() for line in handle]
    except OSError as error:
        raise checklib.CheckError(f'cannot read abstract {path}: {error}')
    macro = {'size': None, 'origin': '0 0', 'class': None, 'pins': {}, 'obstructions': []}
    pin = None
    layer = None
    in_obstruction = False
    macros = 0
    for number, line in enumerate(lines, 1):
        words = line.rstrip(';').split()
        if not words or words[0].startswith('#'):
            continue
        keyword = words[0]
        if keyword == 'MACRO':
            macros += 1
        elif keyword == 'SIZE':
            macro['size'] = ' '.join(words[1:])
        elif keyword == 'ORIGIN':
            macro['origin'] = ' '.join(words[1:])
        elif keyword == 'CLASS' and pin is None:
            macro['class'] = ' '.join(words[1:])
        elif keyword == 'PIN':
            pin = {'direction': None, 'use': None, 'shapes': []}
            macro['pins'][words[1]] = pin
        elif keyword == 'OBS':
            in_obstruction = True
        elif keyword == 'END' and len(words) > 1 and pin is not None and words[1] in macro['pins']:
            pin = None
            layer = None
        elif keyword == 'END' and len(words) == 1 and in_obstruction:
            in_obstruction = False
            layer = None
        elif keyword == 'DIRECTION' and pin is not None:
            pin['direction'] = words[1]
        elif keyword == 'USE' and pin is not None:
            pin['use'] = words[1]
        elif keyword == 'LAYER':
            layer = words[1]
        elif keyword == 'RECT':
            try:
                box = tuple(round(float(value), 3) for value in words[-4:])
            except ValueError:
                raise checklib.CheckError(f'{path} line {number}: a RECT without four numbers')
            if in_obstruction:
                macro['obstructions'].append((layer, box))
            elif pin is not None:
                pin['shapes'].append((layer, box))
            else:
                raise checklib.CheckError(f'{path} line {number}: a RECT outside a pin or obstruction')
        elif keyword.startswith('ANTENNA') or keyword in ('PORT', 'END', 'FOREIGN', 'VERSION', 'BUSBITCHARS',
                                                         'DIVIDERCHAR', 'UNITS', 'DATABASE', 'SYMMETRY',
                                                         'SITE', 'CLASS', 'SHAPE'):
            continue
        else:
            raise checklib.CheckError(f'{path} line {number}: unexpected {keyword}')
    if macros != 1 or macro['size'] is None or not macro['pins']:
        raise checklib.CheckError(f'{path} holds no single macro with an outline and pins')
    return macro


def compare(old, new, signals_only=False):
    faults = []
    if signals_only:
        old, new = ({**macro, 'obstructions': [], 'pins': {name: pin for name, pin in macro['pins'].items()
                                                         if pin['use'] not in ('POWER', 'GROUND')}}
                    for macro in (old, new))
    for key in ('size', 'origin', 'class'):
        if old[key] != new[key]:
            faults.append(f'{key} {new[key]} against {old[key]}')
    for name in sorted(set(old['pins']) ^ set(new['pins'])):
        faults.append(f'pin {name} is only in the {"reference" if name in old["pins"] else "new abstract"}')
    for name in sorted(set(old['pins']) & set(new['pins'])):
        before, after = old['pins'][name], new['pins'][name]
        for key in ('direction', 'use'):
            if before[key] != after[key]:
                faults.append(f'pin {name}: {key} {after[key]} against {before[key]}')
        if sorted(before['shapes']) != sorted(after['shapes']):
            faults.append(f'pin {name}: shapes {sorted(after["shapes"])[:2]} against {sorted(before["shapes"])[:2]}')
    if sorted(old['obstructions']) != sorted(new['obstructions']):
        faults.append('the obstructions differ')
    return faults


def read_spacings(path):
    """The largest spacing of each layer of a technology LEF, its wide-metal table included."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise checklib.CheckError(f'cannot read technology LEF {path}: {error}')
    spacings = {}
    for match in re.finditer(r'^LAYER\s+(\S+)(.*?)^END\s+\1\b', text, re.M | re.S):
        name, body = match.groups()
        values = [float(value) for value in re.findall(r'^\s*SPACING\s+([0-9.]+)', body, re.M)]
        for table in re.findall(r'SPACINGTABLE(.*?);', body, re.S):
            for row in re.findall(r'WIDTH((?:\s+[0-9.]+)+)', table):
                values.extend(float(value) for value in row.split()[1:])
        if values:
            spacings[name] = max(values)
    if not spacings:
        raise checklib.CheckError(f'{path} gives no layer spacing')
    return spacings


def overlap(one, other):
    return min(one[2], other[2]) - max(one[0], other[0]) > 1e-6 and min(one[3], other[3]) - max(one[1], other[1]) > 1e-6


def coordinates(box):
    return ' '.join(f'{value:g}' for value in box)


def supply_reach(macro, spacings):
    """Faults of supply pins that a chip strap cannot reach from the nearest edge of the outline.

    The strap comes in on the pin's own layer, in a channel from the pin to
    the edge that is wider than the pin by the layer's largest spacing on each
    side. No obstruction and no pin of another net may lie in that channel.
    """
    if macro['origin'].split() != ['0', '0']:
        raise checklib.CheckError(f'the abstract has origin {macro["origin"]}; only 0 0 is read')
    try:
        width, height = (float(word) for word in macro['size'].split(' BY '))
    except ValueError:
        raise checklib.CheckError(f'cannot read the outline {macro["size"]}')
    faults, shapes = [], 0
    for name, pin in sorted(macro['pins'].items()):
        if pin['use'] not in ('POWER', 'GROUND'):
            continue
        for layer, box in pin['shapes']:
            shapes += 1
            if layer not in spacings:
                raise checklib.CheckError(f'the technology LEF gives no spacing for {layer} of pin {name}')
            space = spacings[layer]
            x1, y1, x2, y2 = box
            gaps = {'west': x1, 'east': width - x2, 'south': y1, 'north': height - y2}
            edge = min(gaps, key=gaps.get)
            channel = {'north': (x1 - space, y1, x2 + space, height), 'south': (x1 - space, 0, x2 + space, y2),
                       'east': (x1, y1 - space, width, y2 + space), 'west': (0, y1 - space, x2, y2 + space)}[edge]
            blockers = [f'the obstruction {coordinates(other)}' for other_layer, other in macro['obstructions']
                        if other_layer == layer and overlap(channel, other)]
            blockers += [f'pin {other_name} at {coordinates(other)}' for other_name, other_pin in sorted(macro['pins'].items())
                         if other_name != name for other_layer, other in other_pin['shapes']
                         if other_layer == layer and overlap(channel, other)]
            if blockers:
                more = f' and {len(blockers) - 1} more' if len(blockers) > 1 else ''
                faults.append(f'supply pin {name} at {coordinates(box)} on {layer} cannot be reached from the {edge} edge: '
                              f'its channel {coordinates(channel)} meets {blockers[0]}{more}')
    if not shapes:
        raise checklib.CheckError('the abstract has no supply pin')
    return faults, shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--abstract', required=True, help='the new abstract')
    parser.add_argument('--tech', required=True, help="the kit's technology LEF, for the spacing of each layer")
    parser.add_argument('--reference', help='the abstract that the chip holds, to compare with')
    parser.add_argument('--signals-only', action='store_true',
                        help='compare the outline and the signal pins alone, for a release that moves the supply pins')
    arguments = parser.parse_args()

    def body():
        new = read_abstract(arguments.abstract)
        faults, shapes = supply_reach(new, read_spacings(arguments.tech))
        figure = f'{shapes - len(faults)} of {shapes} supply pin shapes reachable from the edge'
        if arguments.reference:
            old = read_abstract(arguments.reference)
            differences = compare(old, new, arguments.signals_only)
            faults += differences
            pins = len(old['pins'])
            supply = sum(pin['use'] in ('POWER', 'GROUND') for pin in old['pins'].values())
            if arguments.signals_only:
                figure += (f', {len(differences)} differences in outline and {pins - supply} signal pins, '
                           f'supply pins and obstructions left out, antenna figures left out')
            else:
                figure += (f', {len(differences)} differences in outline, {pins} pins ({supply} supply pins) and '
                           f'{len(old["obstructions"])} obstructions, antenna figures left out')
        for fault in faults[:20]:
            print(fault)
        return not faults, figure

    checklib.run('abstract', body)


if __name__ == '__main__':
    sys.exit(main())
