#!/usr/bin/env python3
import argparse
import re
import sys

import checklib


def enable(expression, bin_number, valid, index):
    """Evaluates a base bin's fold enable, as the RTL writes it, for one valid bit and read index."""
    text = expression.replace('6\'(b)', str(bin_number)).replace("8'd", '').replace('&&', ' and ')
    text = text.replace('fold_read_index[5:0]', str(index & 63)).replace('fold_read_index', str(index))
    text = text.replace('fold_read_valid', str(valid))
    return bool(eval(text, {'__builtins__': {}}))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--rtl', required=True)
    parser.add_argument('--bin', type=int, required=True)
    parser.add_argument('--bound', type=int, required=True, help='the read index bound of the mutant')
    arguments = parser.parse_args()

    def body():
        with open(arguments.rtl) as handle:
            found = re.findall(r'assign fold_enable = (.*);', handle.read())
        if len(found) != 1 or "8'd192" not in found[0]:
            raise checklib.CheckError(f'{arguments.rtl} has no single fold enable with the bound 192')
        original = found[0]
        mutant = original.replace("8'd192", f"8'd{arguments.bound}")
        differ = [(valid, index) for valid in (0, 1) for index in range(256)
                  if enable(original, arguments.bin, valid, index) != enable(mutant, arguments.bin, valid, index)]
        return not differ, (f'base bin {arguments.bin}: bound {arguments.bound} against 192 differs on '
                            f'{len(differ)} of 512 inputs' + (f', first at index {differ[0][1]}' if differ else ''))

    checklib.run('fold_enable', body)


if __name__ == '__main__':
    sys.exit(main())
