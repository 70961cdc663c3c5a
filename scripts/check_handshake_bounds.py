#!/usr/bin/env python3
import argparse
import os
import re
import sys

import checklib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--layout-command', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', default='ddma_sep')
    parser.add_argument('--sdc', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    def paths(form):
        table = os.path.join(arguments.out, f'{form}.tsv')
        output = checklib.tool(arguments.layout_command, 'scripts/handshake_bounds.tcl',
                               {'CHECK_NETLIST': arguments.netlist, 'CHECK_TOP': arguments.top,
                                'CHECK_SDC': arguments.sdc, 'CHECK_FORM': form, 'CHECK_OUT': table},
                               timeout=3600, log=os.path.join(arguments.out, f'{form}.log'))
        if not re.search(r'^starts [1-9]\d*$', output, re.M):
            raise checklib.CheckError(f'the {form} session found no hclk register')
        found = {}
        with open(table) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip('\n').split('\t')
                if len(fields) != 3:
                    raise checklib.CheckError(f'{table} line {number} is not a start, an end and a bound')
                found[(fields[0], fields[1])] = float(fields[2])
        if not found:
            raise checklib.CheckError(f'the {form} form gives no path from hclk into clk')
        return found

    def body():
        os.makedirs(arguments.out, exist_ok=True)
        register, clock = paths('register'), paths('clock')
        only_register = sorted(set(register) - set(clock))
        only_clock = sorted(set(clock) - set(register))
        different = sorted(key for key in set(register) & set(clock) if abs(register[key] - clock[key]) > 1e-3)
        for name, keys in (('only in the register form', only_register), ('only in the clock form', only_clock),
                           ('bounded differently', different)):
            for start, end in keys[:5]:
                print(f'{name}: {start} to {end}: {register.get((start, end))} ns against {clock.get((start, end))} ns')
        passed = not (only_register or only_clock or different)
        bounds = sorted(set(register.values()))
        return passed, (f'{len(register)} paths from hclk into clk in the register form and {len(clock)} in the '
                        f'clock form, {len(different)} bounded differently; bounds {", ".join(f"{b:g}" for b in bounds[:4])} ns')

    checklib.run('handshake_bounds', body)


if __name__ == '__main__':
    sys.exit(main())
