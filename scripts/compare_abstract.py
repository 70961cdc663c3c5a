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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--reference', required=True, help='the abstract that the chip holds')
    parser.add_argument('--abstract', required=True, help='the new abstract')
    arguments = parser.parse_args()

    def body():
        old = read_abstract(arguments.reference)
        new = read_abstract(arguments.abstract)
        faults = []
        for key in ('size', 'origin', 'class'):
            if old[key] != new[key]:
                faults.append(f'{key} {new[key]} against {old[key]}')
        for name in sorted(set(old['pins']) ^ set(new['pins'])):
            faults.append(f'pin {name} is only in the {"reference" if name in old["pins"] else "new abstract"}')
        supply = 0
        for name in sorted(set(old['pins']) & set(new['pins'])):
            before, after = old['pins'][name], new['pins'][name]
            supply += before['use'] in ('POWER', 'GROUND')
            for key in ('direction', 'use'):
                if before[key] != after[key]:
                    faults.append(f'pin {name}: {key} {after[key]} against {before[key]}')
            if sorted(before['shapes']) != sorted(after['shapes']):
                faults.append(f'pin {name}: shapes {sorted(after["shapes"])[:2]} against {sorted(before["shapes"])[:2]}')
        if sorted(old['obstructions']) != sorted(new['obstructions']):
            faults.append('the obstructions differ')
        for fault in faults[:20]:
            print(fault)
        pins = len(old['pins'])
        return not faults, (f'{len(faults)} differences in outline, {pins} pins ({supply} supply pins) and '
                            f'{len(old["obstructions"])} obstructions, antenna figures left out')

    checklib.run('abstract', body)


if __name__ == '__main__':
    sys.exit(main())
