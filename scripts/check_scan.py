#!/usr/bin/env python3
import argparse
import os
import re
import sys

import checklib
import netlists
import scan_chains


def read_lengths(path):
    """Expected flops per chain, from a tab-separated table with the header line 'chain<TAB>flops'."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise checklib.CheckError(f'cannot read the chain lengths {path}: {error}')
    if not lines or lines[0].split('\t') != ['chain', 'flops']:
        raise checklib.CheckError(f'{path} does not begin with the header line chain<TAB>flops')
    lengths = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        if len(fields) != 2 or not all(re.fullmatch(r'\d+', field) for field in fields):
            raise checklib.CheckError(f'{path} line {number} is not a chain number and a flop count: {line!r}')
        chain, flops = int(fields[0]), int(fields[1])
        if chain in lengths:
            raise checklib.CheckError(f'{path} line {number} gives chain {chain} again')
        lengths[chain] = flops
    return lengths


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
    parser.add_argument('--used-spares', help='the spares that a metal change has put to use, one a line')
    parser.add_argument('--lengths', help='table of the expected flops per chain')
    arguments = parser.parse_args()

    def body():
        os.makedirs(arguments.out, exist_ok=True)
        prefix = checklib.spare_prefix(arguments.settings)
        netlist, cells = netlists.load(arguments.netlist, arguments.liberty)
        used, unused, fault = netlists.sort_spares(netlist, cells, prefix, arguments.used_spares, arguments.netlist)
        chains, spares = scan_chains.trace(netlist, cells, arguments.chains, unused)

        # A fault of the spare list is raised after the trace, because a flop
        # off every chain names the cause more closely.
        if fault:
            raise checklib.CheckError(fault)
        with open(os.path.join(arguments.out, 'chains.txt'), 'w') as handle:
            for chain, (flops, inverted) in enumerate(chains):
                handle.write(f'chain {chain} length {len(flops)} inverted {int(inverted)} '
                             f'first {flops[0]} last {flops[-1]}\n')
            for spare in spares:
                handle.write(f'spare {spare}\n')
        print(f'{len(spares)} unused spare flops ({prefix}*) with the clock tied low, kept off the chains')
        chained_spares = {}
        for chain, (flops, _) in enumerate(chains):
            for place, flop in enumerate(flops):
                if flop in used:
                    chained_spares[flop] = chain
                    before = flops[place - 1] if place else f'scan_in[{chain}]'
                    print(f'used spare flop {flop} on chain {chain} as flop {place + 1} of {len(flops)}, after {before}')

        # LENGTHS AGAINST THE TABLE
        if arguments.lengths:
            expected = read_lengths(arguments.lengths)
            traced = {chain: len(flops) for chain, (flops, _) in enumerate(chains)}
            differences = [f'chain {chain} traced with {traced[chain]} flops, {arguments.lengths} gives {expected[chain]}'
                           for chain in sorted(traced) if chain in expected and traced[chain] != expected[chain]]
            differences += [f'chain {chain} traced with {traced[chain]} flops is not in {arguments.lengths}'
                            for chain in sorted(set(traced) - set(expected))]
            differences += [f'{arguments.lengths} gives chain {chain} with {expected[chain]} flops, which the netlist lacks'
                            for chain in sorted(set(expected) - set(traced))]
            if differences:
                raise checklib.CheckError(', '.join(differences))
            print(f'every chain length equals {arguments.lengths}')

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
                  f'flops ({total} in all) shifted in {seconds:.0f} s, {len(spares)} spare flops on no chain, '
                  f'{len(chained_spares)} used spare flops on chains')
        if arguments.lengths:
            figure += f', lengths as {arguments.lengths}'
        if failed:
            figure += f', wrong bits on chains {", ".join(map(str, failed))}'
        return not failed, figure

    checklib.run('scan_shift', body)


if __name__ == '__main__':
    sys.exit(main())
