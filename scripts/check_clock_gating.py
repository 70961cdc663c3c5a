#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import checklib
import netlists


def clock_source(netlist, cells, net, known):
    """Follows a clock net back through buffers and inverters to a clock gate or a port."""
    path = []
    while net not in known:
        path.append(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            raise checklib.CheckError(f'clock net {net} has no driver')
        if driver[0] == 'port':
            known[net] = (False, driver[1])
            break
        instance, pin = driver
        cell_name, pins = netlist.instances[instance]
        cell = cells[cell_name]
        if cell.clock_gate:
            known[net] = (True, instance)
            break
        if not cell.buffer_or_inverter:
            raise checklib.CheckError(
                f'clock net {net} is driven by {instance} ({cell_name}), which is neither a buffer, '
                'an inverter nor a clock gate')
        if cell.inputs[0] not in pins:
            raise checklib.CheckError(f'{instance} on clock net {net} has its input open')
        net = pins[cell.inputs[0]]
        if len(path) > 200:
            raise checklib.CheckError(f'clock path through {net} does not end')
    for step in path:
        known[step] = known[net]
    return known[net]


def register_name(instance):
    name = instance.split('.')[-1] if '.' in instance else instance
    name = re.sub(r'\$.*$', '', name)
    return re.sub(r'\[\d+\]$', '', name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--min-pct', type=float, required=True)
    parser.add_argument('--settings', default='flow/settings.tcl', help='the flow settings that name the spares')
    parser.add_argument('--used-spares', help='the spares that a metal change has put to use, one a line')
    arguments = parser.parse_args()

    def body():
        prefix = checklib.spare_prefix(arguments.settings)
        netlist, cells = netlists.load(arguments.netlist, arguments.liberty)
        used, unused, fault = netlists.sort_spares(netlist, cells, prefix, arguments.used_spares, arguments.netlist)
        spares = netlists.spare_flops(netlist, cells, unused)
        used_flops = netlists.spare_flops(netlist, cells, used)
        known = {}
        gated = 0
        ungated = {}
        flops = 0
        for instance, (cell_name, pins) in sorted(netlist.instances.items()):
            cell = cells[cell_name]
            if not cell.flop or instance in spares:
                continue
            flops += 1
            if len(cell.clock_pins) != 1 or cell.clock_pins[0] not in pins:
                raise checklib.CheckError(f'flop {instance} ({cell_name}) has no single connected clock pin')
            clock = pins[cell.clock_pins[0]]

            # A tied clock is allowed on an unused spare alone.
            tied = netlists.tied_value(netlist, cells, clock)
            if tied is not None and instance in used:
                raise checklib.CheckError(f'used spare flop {instance} has its clock tied to {tied}')
            if tied is not None:
                raise checklib.CheckError(f'flop {instance} ({cell_name}) has its clock tied to {tied} '
                                          f'and is no spare, since its name does not start with {prefix}')
            behind_gate, source = clock_source(netlist, cells, clock, known)
            if behind_gate:
                gated += 1
            else:
                ungated.setdefault(netlists.hierarchy(instance), []).append((instance, source))
        if flops == 0:
            raise checklib.CheckError('the netlist has no flops')

        # A fault of the spare list is raised after the flops, because a tied
        # flop outside the prefix names the cause more closely.
        if fault:
            raise checklib.CheckError(fault)

        # UNGATED FLOPS BY HIERARCHY
        print(f'{flops} flops, {gated} behind a clock gate, {flops - gated} on a free clock')
        print(f'{len(spares)} unused spare flops ({prefix}*) with the clock tied low, counted apart')
        print(f'{len(used_flops)} used spare flops judged by their clock like the others, '
              f'{len(used) - len(used_flops)} other used spare cells')
        for scope, members in sorted(ungated.items(), key=lambda item: (-len(item[1]), item[0])):
            clocks = sorted({source for _, source in members})
            names = collections.Counter(register_name(instance) for instance, _ in members).most_common()
            shown = ', '.join(f'{name} {count}' for name, count in names[:12])
            if len(names) > 12:
                shown += f' and {len(names) - 12} more'
            print(f'  {len(members):6d}  {scope}  (clock {", ".join(clocks)}): {shown}')

        # Unused spare flops count as flops without a clock gate in the second figure.
        share = 100.0 * gated / flops
        with_spares = 100.0 * gated / (flops + len(spares))
        passed = share >= arguments.min_pct and with_spares >= arguments.min_pct
        return passed, (f'{share:.1f}% of {flops} flops behind a clock gate, {with_spares:.1f}% of '
                        f'{flops + len(spares)} with the {len(spares)} spare flops still unused '
                        f'(each at least {arguments.min_pct:g}%), {len(used_flops)} used spare flops among the function')

    checklib.run('clock_gating', body)


if __name__ == '__main__':
    sys.exit(main())
