#!/usr/bin/env python3
import argparse
import os
import re
import sys

import checklib


# The bench reads the IDCODE once all resets have acted and again after each reset alone.
IDCODE_READS = ('after all resets', 'after rst_n', 'after hresetn', 'after trst_n')


def number(text):
    return int(text, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--simulate', required=True, help='simulator command line with {top}')
    parser.add_argument('--rtl', action='append', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--model', action='append', required=True, help='cell and macro models')
    parser.add_argument('--bench', required=True)
    parser.add_argument('--lanes', type=int, required=True, help='as the identification register gives it')
    parser.add_argument('--version', type=number, required=True, help='version field of the ID register, [15:8]')
    parser.add_argument('--idcode-version', type=number, required=True, help='version field of the IDCODE, [31:28]')
    parser.add_argument('--out', required=True)
    parser.add_argument('--timeout', type=int, default=1800)
    arguments = parser.parse_args()
    expected_id = f'dd5a{arguments.version:02x}{arguments.lanes:02x}'
    expected_idcode = f'{arguments.idcode_version:x}dd5a001'

    def run(name, design):
        output, seconds = checklib.simulate(arguments.simulate, 'reset_known_tb',
                                            arguments.model + design + [arguments.bench],
                                            timeout=arguments.timeout, log=os.path.join(arguments.out, f'{name}.log'))
        for line in re.findall(r'^UNKNOWN .*$', output, re.M):
            print(f'{name}: {line}')
        identification = re.findall(r'^ID ([0-9a-fx]{8}) error (\S)$', output, re.M)
        idcode = re.findall(r'^IDCODE (.*) ([0-9a-fx]{8})$', output, re.M)
        result = re.findall(r'^KNOWN samples (\d+) unknown (\d+)$', output, re.M)
        if len(result) != 1 or len(identification) != 1 or [when for when, _ in idcode] != list(IDCODE_READS):
            raise checklib.CheckError(f'the {name} run ended without its result lines')
        if identification[0] != (expected_id, '0'):
            raise checklib.CheckError(f'the {name} run read ID {identification[0][0]} with error '
                                      f'{identification[0][1]}, expected {expected_id} with error 0')
        for when, value in idcode:
            if value != expected_idcode:
                raise checklib.CheckError(f'the {name} run read IDCODE {value} {when}, expected {expected_idcode}')
        samples, unknown = map(int, result[0])
        if samples == 0:
            raise checklib.CheckError(f'the {name} run judged no sample')
        print(f'{name}: {samples} samples, {unknown} unknown, {seconds:.0f} s')
        return samples, unknown

    def body():
        for option, value, top in (('--lanes', arguments.lanes, 255), ('--version', arguments.version, 255),
                                   ('--idcode-version', arguments.idcode_version, 15)):
            if not 0 <= value <= top:
                raise checklib.CheckError(f'{option} {value} does not fit its field of 0 to {top}')
        os.makedirs(arguments.out, exist_ok=True)
        rtl = run('rtl', arguments.rtl)
        gates = run('netlist', [arguments.netlist])
        passed = rtl[1] == 0 and gates[1] == 0
        return passed, (f'{rtl[1]} unknown of {rtl[0]} samples on the RTL, {gates[1]} of {gates[0]} on '
                        f'{os.path.basename(arguments.netlist)}')

    checklib.run('reset_known', body)


if __name__ == '__main__':
    sys.exit(main())
