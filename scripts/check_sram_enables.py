#!/usr/bin/env python3
import argparse
import os
import re
import sys
import types

import checklib
import gate_sim

# SRAM numbers of the interface document
PING = range(0, 8)
PONG = range(8, 16)
SCORE = (16, 17)
OUTPUT = (18, 19)
SCORE_LO = 0x018
FREEZE = 0x010
MARCH_ACCESSES = 1280                         # reads, and again writes, of one March C- run on 256 words


def sram_number(instance):
    match = re.match(r'sram\[(\d+)\]\.', instance)
    if not match:
        raise checklib.CheckError(f'cannot tell the SRAM number of {instance}')
    return int(match.group(1))


def expected_accesses(summary):
    """Reads and writes that the specification's table gives for the gates of one run, and which of them are exact."""
    reads = {number: 0 for number in range(20)}
    writes = {number: 0 for number in range(20)}
    exact_writes = {number: True for number in range(20)}
    for _, word in summary['headers']:
        if set(word) - set('01'):
            raise checklib.CheckError('a gate header holds unknown bits')
        value = int(word, 2)
        gate, count, short = value & 0xFFFF, (value >> 16) & 0xF, (value >> 20) & 1
        bank = PING if gate % 2 == 0 else PONG
        for number in bank:
            if short:
                exact_writes[number] = False
            else:
                writes[number] += 256
            reads[number] += 4 * count
        for number in SCORE:
            writes[number] += 16 * count
        for number in OUTPUT:
            writes[number] += 16 * count
            reads[number] += 16 * count
    score_reads = sum(1 for _, address, write in summary['transfers'] if address == SCORE_LO and write == '0')
    if any(address == FREEZE and write == '1' for _, address, write in summary['transfers']):
        for number in SCORE:
            exact_writes[number] = False
    return reads, writes, exact_writes, score_reads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--simulate', required=True)
    parser.add_argument('--design', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--model', action='append', required=True)
    parser.add_argument('--sram-model', required=True)
    parser.add_argument('--macro', required=True)
    parser.add_argument('--test', action='append', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--timeout', type=int, default=3600)
    parser.add_argument('--settings', default='flow/settings.tcl', help='the flow settings that name the spares')
    arguments = parser.parse_args()

    def body():
        print(gate_sim.census(arguments.netlist, checklib.spare_prefix(arguments.settings)))
        failures = []
        totals = []
        for test in arguments.test:
            summary = gate_sim.run(types.SimpleNamespace(
                simulate=arguments.simulate, activity=None, design=arguments.design, netlist=arguments.netlist,
                model=arguments.model, sram_model=arguments.sram_model, macro=arguments.macro, test=test,
                timeout=arguments.timeout, window=None, out=os.path.join(arguments.out, 'runs', test)))
            if summary['bench'] != 'pass':
                failures.append(f'{test}: the bench fails on the netlist')
            macros = {sram_number(name): (name, counts) for name, counts in summary['macros'].items()}
            if sorted(macros) != list(range(20)):
                raise checklib.CheckError(f'the {test} run probes SRAMs {sorted(macros)}, not 0 to 19')
            reads, writes, exact_writes, score_reads = expected_accesses(summary)

            # ENABLES AND ACCESSES
            print(f'{test}: SRAM  reads  writes  BIST reads  BIST writes  enabled without access')
            bist_runs = macros[0][1]['bist_writes'] // MARCH_ACCESSES
            idle_total = 0
            for number in range(20):
                name, counts = macros[number]
                idle = counts['idle_enables'] + counts['unknown_enables'] + counts['both']
                idle_total += idle
                print(f'{test}: {number:4d}  {counts["reads"]:5d}  {counts["writes"]:6d}  {counts["bist_reads"]:10d}  '
                      f'{counts["bist_writes"]:11d}  {idle}')
                if idle:
                    failures.append(f'{test}: SRAM {number} enabled {counts["idle_enables"]} times without access, '
                                    f'{counts["unknown_enables"]} times unknown, {counts["both"]} times for both '
                                    f'({", ".join(counts["idle_times"])})')
                wanted_reads = reads[number] + (score_reads if number in SCORE else 0)
                if counts['reads'] > wanted_reads or (number not in SCORE and counts['reads'] != wanted_reads):
                    failures.append(f'{test}: SRAM {number} read {counts["reads"]} times, the table gives {wanted_reads}')
                if counts['writes'] != writes[number] and (exact_writes[number] or counts['writes'] > writes[number]):
                    failures.append(f'{test}: SRAM {number} written {counts["writes"]} times, the table gives {writes[number]}')
                if counts['bist_reads'] != bist_runs * MARCH_ACCESSES or counts['bist_writes'] != bist_runs * MARCH_ACCESSES:
                    failures.append(f'{test}: SRAM {number} has {counts["bist_reads"]} BIST reads and '
                                    f'{counts["bist_writes"]} BIST writes, not {bist_runs} March runs')
            accesses = sum(counts['reads'] + counts['writes'] + counts['bist_reads'] + counts['bist_writes']
                           for _, counts in macros.values())
            totals.append(f'{test} {accesses}')
            print(f'{test}: {len(summary["headers"])} gates, {score_reads} score readbacks, {bist_runs} BIST runs, '
                  f'{idle_total} enables without access')

        for failure in failures:
            print(f'FAIL {failure}')
        figure = (f'{len(failures)} faults, accesses per run {", ".join(totals)}, '
                  f'on {os.path.basename(arguments.netlist)}')
        return not failures, figure

    checklib.run('sram_enables', body)


if __name__ == '__main__':
    sys.exit(main())
