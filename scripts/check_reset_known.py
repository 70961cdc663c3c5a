#!/usr/bin/env python3
import argparse
import os
import re
import sys

import checklib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--simulate', required=True, help='simulator command line with {top}')
    parser.add_argument('--rtl', action='append', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--model', action='append', required=True, help='cell and macro models')
    parser.add_argument('--bench', required=True)
    parser.add_argument('--lanes', type=int, required=True, help='as the identification register gives it')
    parser.add_argument('--version', type=int, required=True, help='release field of the identification register')
    parser.add_argument('--out', required=True)
    parser.add_argument('--timeout', type=int, default=1800)
    arguments = parser.parse_args()

    def run(name, design):
        output, seconds = checklib.simulate(arguments.simulate, 'reset_known_tb',
                                            arguments.model + design + [arguments.bench],
                                            timeout=arguments.timeout, log=os.path.join(arguments.out, f'{name}.log'))
        for line in re.findall(r'^UNKNOWN .*$', output, re.M):
            print(f'{name}: {line}')
        identification = re.findall(r'^ID ([0-9a-fx]{8}) error (\S)$', output, re.M)
        idcode = re.findall(r'^IDCODE ([0-9a-fx]{8})$', output, re.M)
        result = re.findall(r'^KNOWN samples (\d+) unknown (\d+)$', output, re.M)
        if len(result) != 1 or not identification or not idcode:
            raise checklib.CheckError(f'the {name} run ended without its result lines')
        if identification[0] != (f'dd5a{arguments.version:02x}{arguments.lanes:02x}', '0') or idcode[0] != '1dd5a001':
            raise checklib.CheckError(f'the {name} run read ID {identification[0][0]} and IDCODE {idcode[0]}, '
                                      'so it never reached the registers')
        samples, unknown = map(int, result[0])
        if samples == 0:
            raise checklib.CheckError(f'the {name} run judged no sample')
        print(f'{name}: {samples} samples, {unknown} unknown, {seconds:.0f} s')
        return samples, unknown

    def body():
        os.makedirs(arguments.out, exist_ok=True)
        rtl = run('rtl', arguments.rtl)
        gates = run('netlist', [arguments.netlist])
        passed = rtl[1] == 0 and gates[1] == 0
        return passed, (f'{rtl[1]} unknown of {rtl[0]} samples on the RTL, {gates[1]} of {gates[0]} on '
                        f'{os.path.basename(arguments.netlist)}')

    checklib.run('reset_known', body)


if __name__ == '__main__':
    sys.exit(main())
