#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

import checklib
import netlists
import vcd

PORTS = ['clk', 'rst_n', 'din_valid', 'din_first', 'dout_valid', 'dout_first', 'dout_data',
         'hclk', 'hresetn', 'hsel', 'htrans', 'hwrite', 'haddr', 'hready', 'tck', 'tms']
SRAM_PINS = ['A_CLK', 'A_MEN', 'A_WEN', 'A_REN', 'A_BIST_EN', 'A_BIST_MEN', 'A_BIST_WEN', 'A_BIST_REN']


def macro_instances(netlist_path, macro):
    """Instance names of the macro in a flat netlist, without their escapes."""
    try:
        with open(netlist_path) as handle:
            text = handle.read()
    except OSError as error:
        raise checklib.CheckError(f'cannot read netlist {netlist_path}: {error}')
    names = re.findall(rf'^\s*{re.escape(macro)}\s+(\\\S+|\w+)\s*\(', text, re.M)
    if not names:
        raise checklib.CheckError(f'{netlist_path} holds no {macro}')
    return sorted((name[1:] if name.startswith('\\') else name for name in names), key=sram_order)


def census(netlist_path, prefix, used_spares=None, liberty=None):
    """One line with the cells of a flat netlist, the unused spares that the prefix names apart from the function.

    Unused spares hold tied inputs and open outputs, so an unknown value on one
    of them reaches nothing that the bench or a check reads. With the Liberty
    views the used spares are read from their list and counted as function.
    """
    if liberty:
        netlist, cells = netlists.load(netlist_path, liberty)
        used, unused = netlists.split_spares(netlist, cells, prefix, used_spares, netlist_path)
        return (f'{os.path.basename(netlist_path)}: {len(netlist.instances) - len(unused)} cells of the function '
                f'({len(used)} used spares among them), {len(unused)} spare cells ({prefix}*) apart')
    try:
        with open(netlist_path) as handle:
            text = handle.read()
    except OSError as error:
        raise checklib.CheckError(f'cannot read netlist {netlist_path}: {error}')
    names = re.findall(r'^\s*(?!module\b)[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_]\w*)\s*\(', text, re.M)
    if not names:
        raise checklib.CheckError(f'{netlist_path} holds no cell')
    spares = sum(1 for name in names if name.lstrip('\\').startswith(prefix))
    return (f'{os.path.basename(netlist_path)}: {len(names) - spares} cells of the function, '
            f'{spares} spare cells ({prefix}*) apart')


def sram_order(name):
    return [int(number) if number.isdigit() else number for number in re.split(r'(\d+)', name)]


def probe_source(top, instances, dump):
    """A top above the bench that dumps the probed signals and can end the run."""
    lines = ['module check_probe;', '  timeunit 1ps;', '  timeprecision 1ps;', '', f'  {top} bench ();', '',
             '  longint unsigned stop_ps;', '', '  initial begin', f'    $dumpfile("{dump}");',
             '    $dumpvars(0, ' + ', '.join(f'bench.dut.{port}' for port in PORTS) + ');']
    for instance in instances:
        lines.append('    $dumpvars(0, ' + ', '.join(f'bench.dut.\\{instance} .{pin}' for pin in SRAM_PINS) + ');')
    lines += ['    if ($value$plusargs("check_stop_ps=%d", stop_ps)) begin', '      #(stop_ps);',
              '      $display("CHECK PROBE stop at %0d ps", stop_ps);', '      $finish;', '    end',
              '  end', '', 'endmodule', '']
    return '\n'.join(lines)


def file_digest(paths, words):
    digest = hashlib.sha256()
    for word in words:
        digest.update(word.encode() + b'\0')
    for path in paths:
        try:
            with open(path, 'rb') as handle:
                digest.update(hashlib.sha256(handle.read()).digest())
        except OSError as error:
            raise checklib.CheckError(f'cannot read {path}: {error}')
    return digest.hexdigest()


def summarize(dump, instances, output, window):
    signals, end, unit_ps = vcd.read(dump)
    top = None
    for name in signals:
        if name.endswith('.dut.clk'):
            top = name[:-len('.clk')]   # the design's scope
    if top is None:
        raise checklib.CheckError(f'{dump} has no clock of the design')

    def signal(name):
        if name not in signals:
            raise checklib.CheckError(f'{dump} lacks {name}')
        return signals[name]

    def ps(time):
        return int(round(time * unit_ps))

    clk = signal(f'{top}.clk')
    rst_n = signal(f'{top}.rst_n')
    edges = clk.rising_edges()
    if len(edges) < 3:
        raise checklib.CheckError(f'{dump} shows fewer than three clock edges')
    periods = sorted(later - earlier for earlier, later in zip(edges, edges[1:]))
    releases = [time for time in rst_n.rising_edges()]
    if not releases:
        raise checklib.CheckError('the core reset never ends in the run')

    def out_of_reset(time):
        return time > releases[0] and rst_n.bit_before(time) == '1'

    # GATES AND OUTPUT HEADERS
    din_valid, din_first = signal(f'{top}.din_valid'), signal(f'{top}.din_first')
    dout_valid, dout_first, dout_data = (signal(f'{top}.{name}') for name in ('dout_valid', 'dout_first', 'dout_data'))
    gates = []
    headers = []
    for time in edges:
        if din_valid.bit_before(time) == '1' and din_first.bit_before(time) == '1':
            gates.append(ps(time))
        if dout_valid.bit_before(time) == '1' and dout_first.bit_before(time) == '1':
            headers.append((ps(time), dout_data.before(time)))
    unknown_outputs = sum(1 for time in edges if out_of_reset(time) and
                          (dout_valid.bit_before(time) not in '01' or dout_first.bit_before(time) not in '01'))

    # HOST TRANSFERS
    hclk = signal(f'{top}.hclk')
    hsel, htrans, hwrite, haddr, hready = (signal(f'{top}.{name}') for name in ('hsel', 'htrans', 'hwrite', 'haddr', 'hready'))
    transfers = []
    for time in hclk.rising_edges():
        if hsel.bit_before(time) == '1' and htrans.before(time)[0] == '1' and hready.bit_before(time) == '1':
            address = haddr.before(time)
            transfers.append((ps(time), int(address, 2) if set(address) <= set('01') else None,
                              hwrite.bit_before(time)))

    # SRAM PINS
    macros = {}
    for instance in instances:
        pins = {pin: signal(f'{top}.{instance}.{pin}') for pin in SRAM_PINS}
        counts = {'reads': 0, 'writes': 0, 'idle_enables': 0, 'unknown_enables': 0, 'both': 0,
                  'bist_reads': 0, 'bist_writes': 0, 'bist_first': None, 'bist_last': None, 'edges': 0,
                  'idle_times': []}
        for time in pins['A_CLK'].rising_edges():
            if not out_of_reset(time):
                continue
            if window and not window[0] <= ps(time) < window[1]:
                continue
            counts['edges'] += 1
            value = {pin: pins[pin].bit_before(time) for pin in SRAM_PINS[1:]}
            bist = value['A_BIST_EN']
            for enable, write, read, port_in_use, prefix in (
                    ('A_MEN', 'A_WEN', 'A_REN', '0', ''),
                    ('A_BIST_MEN', 'A_BIST_WEN', 'A_BIST_REN', '1', 'bist_')):
                if value[enable] == '0':
                    continue
                if value[enable] != '1' or bist not in '01' or value[write] not in '01' or value[read] not in '01':
                    counts['unknown_enables'] += 1
                elif bist != port_in_use or (value[write] == '0' and value[read] == '0'):
                    counts['idle_enables'] += 1
                    if len(counts['idle_times']) < 5:
                        counts['idle_times'].append(f'{enable} at {ps(time)} ps')
                elif value[write] == '1' and value[read] == '1':
                    counts['both'] += 1
                else:
                    counts[prefix + ('writes' if value[write] == '1' else 'reads')] += 1
                    if prefix:
                        counts['bist_first'] = counts['bist_first'] or ps(time)
                        counts['bist_last'] = ps(time)
        macros[instance] = counts

    verdict = 'fail'
    if re.search(r'^BENCH PASS\s*$', output, re.M) and not re.search(r'BENCH FAIL', output):
        verdict = 'pass'
    return {'bench': verdict, 'end_ps': ps(end), 'clock_ps': ps(periods[len(periods) // 2]),
            'reset_release_ps': ps(releases[0]), 'gates': gates, 'headers': headers,
            'unknown_outputs': unknown_outputs, 'transfers': transfers, 'macros': macros}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--simulate', required=True, help='simulator command line with {top}')
    parser.add_argument('--activity', help='simulator options for activity with {saif}, {scope} and {start}')
    parser.add_argument('--design', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--model', action='append', required=True, help='cell models and the SRAM core model')
    parser.add_argument('--sram-model', required=True, help='the kit model of the SRAM, unless the bench has its own')
    parser.add_argument('--macro', required=True)
    parser.add_argument('--test', required=True)
    parser.add_argument('--window', help='start and stop in ps, for activity')
    parser.add_argument('--out', required=True)
    parser.add_argument('--timeout', type=int, default=3600)
    parser.add_argument('--settings', default='flow/settings.tcl', help='the flow settings that name the spares')
    parser.add_argument('--liberty', action='append', required=True, help='cell and SRAM Liberty views')
    parser.add_argument('--used-spares', help='the spares that a metal change has put to use, one a line')
    arguments = parser.parse_args()

    def body():
        print(census(arguments.netlist, checklib.spare_prefix(arguments.settings), arguments.used_spares,
                     arguments.liberty))
        summary = run(arguments)
        figure = (f'{arguments.test}: bench {summary["bench"]}, {len(summary["gates"])} gates, '
                  f'{len(summary["headers"])} headers, {summary["end_ps"] / 1e6:.1f} us in {summary["seconds"]:.0f} s')
        return True, figure

    checklib.run('gate_sim', body)


def bench_of(design_path):
    try:
        with open(design_path) as handle:
            design = json.load(handle)
        bench = design['bench']
        return bench['top'], list(bench['files']), list(bench.get('inc') or []), list(bench.get('plusargs') or [])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise checklib.CheckError(f'cannot read the bench from {design_path}: {error}')


def run(arguments):
    """Runs one simulation unless an identical one is on disk, and returns its summary."""
    os.makedirs(arguments.out, exist_ok=True)
    top, bench_files, includes, plusarg_sets = bench_of(arguments.design)
    plusargs = next((entry.split() for entry in plusarg_sets if f'+test={arguments.test}' in entry.split()),
                    [f'+test={arguments.test}'])
    window = [int(value) for value in arguments.window.split(',')] if arguments.window else None
    if window and (len(window) != 2 or window[0] >= window[1]):
        raise checklib.CheckError(f'bad window {arguments.window}')

    # FILES
    own_sram = False
    for path in bench_files:
        try:
            with open(path) as handle:
                own_sram = own_sram or re.search(rf'^\s*module\s+{arguments.macro}\b', handle.read(), re.M) is not None
        except OSError as error:
            raise checklib.CheckError(f'cannot read bench file {path}: {error}')
    files = list(arguments.model) + ([] if own_sram else [arguments.sram_model])
    files += [arguments.netlist] + bench_files
    instances = macro_instances(arguments.netlist, arguments.macro)

    dump = os.path.join(arguments.out, 'probe.vcd')
    probe = os.path.join(arguments.out, 'probe.sv')
    with open(probe, 'w') as handle:
        handle.write(probe_source(top, instances, dump))
    extra = ' '.join(f'+incdir+{path}' for path in includes)
    saif = os.path.join(arguments.out, 'activity.saif')
    if window:
        if not arguments.activity:
            raise checklib.CheckError('a window needs the activity options')
        extra += ' ' + arguments.activity.format(saif=saif, scope='check_probe.bench.dut', start=window[0])
        plusargs = plusargs + [f'+check_stop_ps={window[1]}']

    command = arguments.simulate
    key = file_digest(files + [probe], [command, extra] + plusargs)
    summary_path = os.path.join(arguments.out, 'summary.json')
    if os.path.exists(summary_path):
        with open(summary_path) as handle:
            old = json.load(handle)
        if old.get('key') == key and (not window or os.path.exists(saif)):
            return old

    # RUN
    for stale in (summary_path, dump, saif):
        if os.path.exists(stale):
            os.remove(stale)
    output, seconds = checklib.simulate(command, 'check_probe', files + [probe], plusargs, extra=extra,
                                        timeout=arguments.timeout, log=os.path.join(arguments.out, 'run.log'))
    if window and f'CHECK PROBE stop at {window[1]} ps' not in output:
        raise checklib.CheckError(f'the {arguments.test} run ended before the end of its window')
    if window and not os.path.exists(saif):
        raise checklib.CheckError(f'the {arguments.test} run wrote no activity')
    summary = summarize(dump, instances, output, window)
    summary.update({'key': key, 'test': arguments.test, 'netlist': arguments.netlist, 'window': window,
                    'seconds': seconds})
    with open(summary_path, 'w') as handle:
        json.dump(summary, handle, indent=1)
    return summary


if __name__ == '__main__':
    sys.exit(main())
