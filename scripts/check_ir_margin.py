#!/usr/bin/env python3
import argparse
import json
import re
import sys

import checklib


def figure(entry):
    """A figure of the report, stored either as a number or as a record with its value."""
    value = entry.get('value') if isinstance(entry, dict) else entry
    if not isinstance(value, (int, float)):
        raise checklib.CheckError(f'the report holds {entry!r} where a number belongs')
    return float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--report', required=True)
    parser.add_argument('--scale', type=float, required=True, help='power over full-load power')
    parser.add_argument('--max-pct', type=float, required=True)
    arguments = parser.parse_args()

    def body():
        try:
            with open(arguments.report) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            raise checklib.CheckError(f'cannot read {arguments.report}: {error}')
        checks = report.get('checks') or {}
        for name in ('power', 'ir'):
            if name not in checks:
                raise checklib.CheckError(f'the sign-off report has no {name} check')
            if checks[name].get('status') not in ('pass', 'fail'):
                raise checklib.CheckError(f'the sign-off {name} check ended as {checks[name].get("status")}')
        if checks['power']['status'] != 'pass':
            raise checklib.CheckError('the sign-off power check did not pass, so its workload is not known')
        power = (checks['power'].get('figures') or {}).get('power_mw', (report.get('figures') or {}).get('power_mw'))
        if power is None:
            raise checklib.CheckError('the sign-off report gives no power_mw')

        # DROP PER RAIL
        # Static drop is linear in the load current, so the drop at the scaled
        # power is the sign-off drop times the scale.
        rails = {}
        for item in checks['ir'].get('items') or []:
            match = re.fullmatch(r'drop/(\S+)', item.get('name', ''))
            if not match:
                continue
            found = re.match(r'([\d.eE+-]+) %.*?([\d.eE+-]+) mV', item.get('text', ''))
            if not found:
                raise checklib.CheckError(f'cannot read the drop of {match.group(1)}: {item.get("text")!r}')
            rails[match.group(1)] = (float(found.group(1)), float(found.group(2)))
        if len(rails) < 2:
            raise checklib.CheckError(f'the sign-off report gives the drop of {len(rails)} rails, not of power and ground')
        worst = max(share for share, _ in rails.values())
        if 'ir_drop_pct' in (checks['ir'].get('figures') or {}):
            reported = figure(checks['ir']['figures']['ir_drop_pct'])
            if abs(reported - worst) > 1e-3 * max(1.0, worst):
                raise checklib.CheckError(f'the rails give {worst}% but the report {reported}%')

        parts = []
        passed = True
        for rail, (share, millivolts) in sorted(rails.items()):
            scaled = arguments.scale * share
            print(f'{rail}: {share:.3f}% ({millivolts:.2f} mV) at full load, {scaled:.3f}% '
                  f'({arguments.scale * millivolts:.2f} mV) at {arguments.scale:g} times')
            parts.append(f'{rail} {scaled:.2f}%')
            passed = passed and scaled <= arguments.max_pct
        return passed, (f'{", ".join(parts)} at {arguments.scale:g} times the full-load power of '
                        f'{figure(power):.1f} mW (at most {arguments.max_pct:g}%), scaled from the sign-off drop')

    checklib.run('ir_margin', body)


if __name__ == '__main__':
    sys.exit(main())
