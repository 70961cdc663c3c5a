#!/usr/bin/env python3
import argparse
import sys

import checklib
import ir_grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--layout-command', required=True)
    parser.add_argument('--database', required=True)
    parser.add_argument('--config', required=True, help='sign-off configuration with the supply taps')
    parser.add_argument('--power', required=True, help='instance power of the workload, in watts')
    parser.add_argument('--sram-access', required=True, help='SRAM power from access counts')
    parser.add_argument('--workload', default='full_load')
    parser.add_argument('--voltage', type=float, required=True)
    parser.add_argument('--scale', type=float, required=True, help='power over full-load power')
    parser.add_argument('--max-pct', type=float, required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    def body():
        taps = ir_grid.read_taps(arguments.config)
        powers = ir_grid.read_instance_power(arguments.power)
        milliwatts = ir_grid.read_sram_access(arguments.sram_access, arguments.workload)
        merged = ir_grid.with_sram_access(powers, milliwatts)
        result = ir_grid.solve(arguments.layout_command, arguments.database,
                               ir_grid.scaled(merged, arguments.scale), taps, arguments.voltage, arguments.out)
        ir_grid.check_sram_names(milliwatts, result['srams'])

        liberty = sum(powers[name] for name in milliwatts) * 1e3
        print(f'{len(milliwatts)} SRAMs at {sum(milliwatts.values()):.2f} mW from access counts, '
              f'{liberty:.2f} mW in the power file; {sum(merged.values()) * 1e3:.2f} mW in all at full load, '
              f'solved at {arguments.scale:g} times')
        passed = True
        parts = []
        for rail in ir_grid.RAILS:
            found = result['rails'][rail]
            share = 100.0 * found['drop_v'] / arguments.voltage
            sram, distance = ir_grid.nearest_sram(found['x'], found['y'], result['srams'])
            print(f'{rail}: {found["drop_v"] * 1e3:.2f} mV ({share:.3f}%) at ({found["x"]:.2f}, {found["y"]:.2f}) '
                  f'{found["instance"]}, {distance:.0f} um from {sram}')
            for (layer, x, y), current in zip(taps[rail], found['tap_current_a']):
                print(f'  tap {layer} ({x:.2f}, {y:.2f}): {current * 1e3:.2f} mA')
            parts.append(f'{rail} {share:.2f}%')
            passed = passed and share <= arguments.max_pct
        return passed, (f'estimate: {", ".join(parts)} at {arguments.scale:g} times {arguments.workload} with the '
                        f'SRAMs at their access-count power ({sum(milliwatts.values()):.1f} mW) drawn at their '
                        f'own pins (at most {arguments.max_pct:g}% of {arguments.voltage:g} V)')

    checklib.run('ir_sram', body)


if __name__ == '__main__':
    sys.exit(main())
