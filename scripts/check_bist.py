#!/usr/bin/env python3
import argparse
import os
import re
import sys
import types

import checklib
import gate_sim

MARCH_ACCESSES = 1280                         # reads, and again writes, of one March C- run on 256 words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--simulate', required=True)
    parser.add_argument('--design', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--model', action='append', required=True)
    parser.add_argument('--sram-model', required=True)
    parser.add_argument('--macro', required=True)
    parser.add_argument('--test', required=True, help='the bench run that starts BIST through the TAP')
    parser.add_argument('--srams', type=int, required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--timeout', type=int, default=3600)
    parser.add_argument('--settings', default='flow/settings.tcl', help='the flow settings that name the spares')
    parser.add_argument('--liberty', action='append', required=True, help='cell and SRAM Liberty views')
    parser.add_argument('--used-spares', help='the spares that a metal change has put to use, one a line')
    arguments = parser.parse_args()

    def body():
        print(gate_sim.census(arguments.netlist, checklib.spare_prefix(arguments.settings), arguments.used_spares,
                              arguments.liberty))
        summary = gate_sim.run(types.SimpleNamespace(
            simulate=arguments.simulate, activity=None, design=arguments.design, netlist=arguments.netlist,
            model=arguments.model, sram_model=arguments.sram_model, macro=arguments.macro, test=arguments.test,
            timeout=arguments.timeout, window=None, out=os.path.join(arguments.out, 'runs', arguments.test)))
        with open(os.path.join(arguments.out, 'runs', arguments.test, 'run.log')) as handle:
            for line in handle:
                if re.search(r'BENCH|FAIL|[Ee]rror', line):
                    print(line.rstrip())

        # MARCH ACCESSES PER SRAM
        tested = []
        for name, counts in sorted(summary['macros'].items(), key=lambda item: gate_sim.sram_order(item[0])):
            print(f'{name}: {counts["bist_reads"]} BIST reads, {counts["bist_writes"]} BIST writes')
            if counts['bist_reads'] >= MARCH_ACCESSES and counts['bist_writes'] >= MARCH_ACCESSES:
                tested.append(name)
        if len(summary['macros']) != arguments.srams:
            raise checklib.CheckError(f'the netlist holds {len(summary["macros"])} SRAMs, not {arguments.srams}')
        passed = summary['bench'] == 'pass' and len(tested) == arguments.srams
        verdict = 'passes' if summary['bench'] == 'pass' else 'fails'
        return passed, (f'bench {arguments.test} run {verdict} on {os.path.basename(arguments.netlist)}, '
                        f'{len(tested)} of {arguments.srams} SRAMs with a whole March test, '
                        f'{summary["end_ps"] / 1e6:.0f} us simulated in {summary["seconds"]:.0f} s')

    checklib.run('bist', body)


if __name__ == '__main__':
    sys.exit(main())
