import bisect
import re

import checklib


class Signal:
    def __init__(self, width):
        self.width = width
        self.times = []
        self.values = []

    def before(self, time):
        """The value that the signal held just before the given time."""
        index = bisect.bisect_left(self.times, time) - 1
        return self.values[index] if index >= 0 else 'x' * self.width

    def bit_before(self, time):
        return self.before(time)[-1]

    def rising_edges(self):
        edges = []
        previous = 'x'
        for time, value in zip(self.times, self.values):
            if value[-1] == '1' and previous != '1':
                edges.append(time)
            previous = value[-1]
        return edges


def read(path):
    """Returns ({full name: Signal}, end time, time unit in ps)."""
    try:
        handle = open(path)
    except OSError as error:
        raise checklib.CheckError(f'cannot read {path}: {error}')
    names = {}
    by_code = {}
    scope = []
    unit_ps = None
    time = 0
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == '$enddefinitions':
                break
            if words[0] == '$scope':
                scope.append(words[2])
            elif words[0] == '$upscope':
                scope.pop()
            elif words[0] == '$timescale':
                text = ' '.join(words[1:]) if len(words) > 1 else next(handle)
                match = re.search(r'(\d+)\s*(fs|ps|ns|us|ms|s)\b', text)
                if not match:
                    raise checklib.CheckError(f'{path}: unreadable time scale {text.strip()}')
                scale = {'fs': 1e-3, 'ps': 1, 'ns': 1e3, 'us': 1e6, 'ms': 1e9, 's': 1e12}[match.group(2)]
                unit_ps = int(match.group(1)) * scale
            elif words[0] == '$var':
                width, code, name = int(words[2]), words[3], words[4]
                full = '.'.join(scope + [name.lstrip('\\')])
                if code not in by_code:
                    by_code[code] = Signal(width)
                names[full] = by_code[code]
        if unit_ps is None:
            raise checklib.CheckError(f'{path} has no time scale')
        for line in handle:
            line = line.strip()
            if not line or line.startswith('$'):
                continue
            first = line[0]
            if first == '#':
                time = int(line[1:])
                continue
            if first in 'bBrR':
                value, code = line[1:].split()
            else:
                value, code = first, line[1:]
            signal = by_code.get(code)
            if signal is None:
                raise checklib.CheckError(f'{path}: value change of unknown code {code!r}')
            value = value.lower()
            if len(value) < signal.width:
                pad = value[0] if value[0] in 'xz' else '0'
                value = pad * (signal.width - len(value)) + value
            if signal.times and signal.times[-1] == time:
                signal.values[-1] = value
            else:
                signal.times.append(time)
                signal.values.append(value)
    return names, time, unit_ps
