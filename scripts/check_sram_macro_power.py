#!/usr/bin/env python3
import argparse
import json
import math
import sys

import checklib


def busiest(path, workload):
    """The SRAM with the highest access power in one workload, and every SRAM's figure."""
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        raise checklib.CheckError(f'cannot read {path}: {error}')
    entry = (data.get('workloads') or {}).get(workload) if isinstance(data, dict) else None
    srams = entry.get('srams') if isinstance(entry, dict) else None
    if not isinstance(srams, dict) or not srams:
        raise checklib.CheckError(f'{path} gives no SRAMs for the workload {workload}')
    milliwatts = {}
    for name, figures in srams.items():
        value = figures.get('mw') if isinstance(figures, dict) else None
        if not isinstance(value, (int, float)) or not math.isfinite(value) or value <= 0:
            raise checklib.CheckError(f'{path}: {workload} gives {figures!r} for {name}')
        milliwatts[name] = float(value)
    name = max(milliwatts, key=milliwatts.get)
    return name, milliwatts


def configured(path, cell):
    """The [power] macro_mw of the SRAM master in a sign-off configuration."""
    config = checklib.read_config(path)
    value = ((config.get('power') or {}).get('macro_mw') or {}).get(cell)
    if not isinstance(value, (int, float)):
        raise checklib.CheckError(f'{path} sets no [power] macro_mw.{cell}')
    return float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--sram-access', required=True, help='access power of each SRAM, from sram_power.py')
    parser.add_argument('--workload', default='full_load')
    parser.add_argument('--cell', required=True)
    parser.add_argument('--config', required=True)
    arguments = parser.parse_args()

    def body():
        name, milliwatts = busiest(arguments.sram_access, arguments.workload)

        # FIGURE
        # Sign-off adds one figure to every instance of the master, on top of
        # its own reading, so the busiest SRAM sets it. Rounded up to 10 uW.
        derived = math.ceil(milliwatts[name] * 100.0 - 1e-9) / 100.0
        value = configured(arguments.config, arguments.cell)
        print(f'{len(milliwatts)} SRAMs in {arguments.workload}, {sum(milliwatts.values()):.3f} mW from access '
              f'counts, busiest {name} at {milliwatts[name]:.3f} mW')
        for instance in sorted(milliwatts):
            print(f'    {instance:<40} {milliwatts[instance]:8.3f} mW')
        print(f'derived macro_mw.{arguments.cell} = {derived:.2f}, configured {value:.2f}')
        figure = (f'macro_mw {value:.2f} mW per SRAM, derived {derived:.2f} from {name} '
                  f'({milliwatts[name]:.3f} mW at full load)')
        return abs(value - derived) < 0.005, figure

    checklib.run('sram_macro_power', body)


if __name__ == '__main__':
    sys.exit(main())
