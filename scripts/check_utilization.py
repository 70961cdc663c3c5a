#!/usr/bin/env python3
import argparse
import re
import sys

import checklib
import netlists


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--layout-command', required=True)
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--target-pct', type=float, required=True)
    parser.add_argument('--tolerance-pct', type=float, required=True)
    parser.add_argument('--log')
    parser.add_argument('--settings', default='flow/settings.tcl', help='the flow settings that name the spares')
    parser.add_argument('--used-spares', help='the spares that a metal change has put to use, one a line')
    arguments = parser.parse_args()

    def body():
        prefix = checklib.spare_prefix(arguments.settings)
        liberty = netlists.read_liberty(checklib.read_setting(arguments.settings, 'slow_libs').split())
        connections = netlists.read_def(arguments.layout, liberty)
        used, _ = netlists.split_spares(connections, liberty, prefix, arguments.used_spares, arguments.layout)

        output = checklib.tool(arguments.layout_command, 'scripts/utilization.tcl',
                               {'CHECK_DEF': arguments.layout, 'CHECK_USED_SPARES': arguments.used_spares or ''},
                               timeout=600, log=arguments.log)
        found = re.findall(r'^utilization core_um2 ([\d.]+) cells (\d+) cell_um2 ([\d.]+) '
                           r'macros (\d+) macro_um2 ([\d.]+) unplaced (\d+) spares (\d+) spare_um2 ([\d.]+) '
                           r'used (\d+) used_um2 ([\d.]+)$', output, re.M)
        if len(found) != 1:
            raise checklib.CheckError('the layout session printed no utilization line')
        core, cells, cell_area, macros, macro_area, unplaced, spares, spare_area, used_count, used_area = found[0]
        if int(used_count) != len(used):
            raise checklib.CheckError(f'the layout session found {used_count} of the {len(used)} used spares')
        core, cell_area, macro_area, spare_area = float(core), float(cell_area), float(macro_area), float(spare_area)
        if core <= 0 or int(cells) == 0 or int(macros) == 0:
            raise checklib.CheckError(f'the layout has {cells} cells, {macros} macros and a core of {core} um2')
        if int(unplaced):
            raise checklib.CheckError(f'{unplaced} instances are not placed')
        print(f'core {core:.0f} um2, {cells} cells {cell_area:.0f} um2, {macros} macros {macro_area:.0f} um2')
        print(f'spares: {spares} unused of the cells, {spare_area:.0f} um2 ({100 * spare_area / cell_area:.2f}% of the '
              f'cell area), {used_count} used ones of {float(used_area):.0f} um2 counted as function')

        # The limit holds the utilization with the unused spares.
        share = 100.0 * (cell_area + macro_area) / core
        without = 100.0 * (cell_area - spare_area + macro_area) / core
        passed = abs(share - arguments.target_pct) <= arguments.tolerance_pct
        return passed, (f'{share:.1f}% of the core with {spares} spare cells, {without:.1f}% without them '
                        f'and {used_count} used spares among the cells '
                        f'(cells {100 * cell_area / core:.1f}% of which spares {100 * spare_area / core:.1f}%, '
                        f'macros {100 * macro_area / core:.1f}%), target {arguments.target_pct:g} '
                        f'+/- {arguments.tolerance_pct:g} points')

    checklib.run('utilization', body)


if __name__ == '__main__':
    sys.exit(main())
