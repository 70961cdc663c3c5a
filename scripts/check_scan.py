#!/usr/bin/env python3
import argparse
import os
import re
import sys

import checklib
import netlists
import scan_chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--simulate', required=True, help='simulator command line with {top}')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--model', action='append', required=True, help='cell and macro models')
    parser.add_argument('--bench', required=True)
    parser.add_argument('--chains', type=int, required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--timeout', type=int, default=1800)
    parser.add_argument('--settings', default='flow/settings.tcl', help='the flow settings that name the spares')
    arguments = parser.parse_args()

    def body():
        os.makedirs(arguments.out, exist_ok=True)
        prefix = checklib.spare_prefix(arguments.settings)
        netlist, cells = netlists.load(arguments.netlist, arguments.liberty)
        chains, spares = scan_chains.trace(netlist, cells, arguments.chains, prefix)
        with open(os.path.join(arguments.out, 'chains.txt'), 'w') as handle:
            for chain, (flops, inverted) in enumerate(chains):
                handle.write(f'chain {chain} length {len(flops)} inverted {int(inverted)} '
                             f'first {flops[0]} last {flops[-1]}\n')
            for spare in spares:
                handle.write(f'spare {spare}\n')
        print(f'{len(spares)} spare flops ({prefix}*) with the clock tied low, kept off the chains')

        # SHIFT SIMULATION
        plusargs = []
        for chain, (flops, inverted) in enumerate(chains):
            plusargs += [f'+length{chain}={len(flops)}', f'+inverted{chain}={int(inverted)}']
        output, seconds = checklib.simulate(arguments.simulate, 'scan_shift_tb',
                                            arguments.model + [arguments.netlist, arguments.bench], plusargs,
                                            timeout=arguments.timeout, log=os.path.join(arguments.out, 'shift.log'))

        # RESULT
        results = {int(chain): (int(length), int(checked), int(wrong)) for chain, length, checked, wrong in
                   re.findall(r'^SCAN chain (\d+) length (\d+) checked (\d+) wrong (\d+)$', output, re.M)}
        if 'SCAN done' not in output or sorted(results) != list(range(arguments.chains)):
            raise checklib.CheckError('the shift simulation did not report every chain')
        failed = []
        for chain, (flops, _) in enumerate(chains):
            length, checked, wrong = results[chain]
            print(f'chain {chain:2d}: {length} flops, {checked} bits checked, {wrong} wrong')
            if length != len(flops) or checked == 0 or wrong:
                failed.append(chain)
        total = sum(len(flops) for flops, _ in chains)
        figure = (f'{arguments.chains} chains of {min(len(f) for f, _ in chains)} to {max(len(f) for f, _ in chains)} '
                  f'flops ({total} in all) shifted in {seconds:.0f} s, {len(spares)} spare flops on no chain')
        if failed:
            figure += f', wrong bits on chains {", ".join(map(str, failed))}'
        return not failed, figure

    checklib.run('scan_shift', body)


if __name__ == '__main__':
    sys.exit(main())
