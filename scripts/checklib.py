import re
import sys
import traceback


class CheckError(Exception):
    pass


def run(name, body):
    """Runs body(), which returns (passed, figure), and prints the one summary line.

    Any exception, including a missing file or an unread report, is a failure
    of the check and never a pass.
    """
    try:
        passed, figure = body()
    except CheckError as error:
        print(f'error: {error}', file=sys.stderr)
        passed, figure = False, f'error: {error}'
    except Exception as error:
        traceback.print_exc()
        passed, figure = False, f'crash: {type(error).__name__}: {error}'
    figure = ' '.join(str(figure).split())
    print(f'CHECK {name} {"PASS" if passed else "FAIL"} {figure}', flush=True)
    sys.exit(0 if passed else 1)


def tool(command, script=None, environment=None, timeout=1800, log=None):
    """Runs a tool command line with an optional script, and returns its output.

    A non-zero exit, a time-out or a missing command is a CheckError.
    """
    import os
    import shlex
    import subprocess
    words = shlex.split(command) + ([script] if script else [])
    merged = dict(os.environ, **(environment or {}))
    try:
        result = subprocess.run(words, env=merged, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f'command not found: {words[0]}')
    except subprocess.TimeoutExpired:
        raise CheckError(f'{words[0]} ran past {timeout} s (log {log})')
    output = result.stdout + result.stderr
    if log:
        with open(log, 'w') as handle:
            handle.write(output)
    if result.returncode != 0:
        lines = output.strip().splitlines()
        errors = [line for line in lines if 'error' in line.lower()]
        cause = errors[0] if errors else lines[-1] if lines else 'no output'
        raise CheckError(f'{words[0]} ended with {result.returncode} (log {log}): {cause}')
    return output


def simulate(command, top, files, plusargs=(), extra='', timeout=1800, log=None):
    """Runs the simulator command line, in which {top} names the top module, on files and plusargs."""
    import shlex
    import time
    for path in files:
        try:
            open(path).close()
        except OSError as error:
            raise CheckError(f'cannot read {path}: {error}')
    words = [command.format(top=top), extra] + [shlex.quote(path) for path in files] + list(plusargs)
    started = time.time()
    output = tool(' '.join(word for word in words if word), timeout=timeout, log=log)
    return output, time.time() - started


def read_config(path):
    """A sign-off configuration with the files that it includes merged in.

    Included paths count from the project's root, as sign-off reads them.
    """
    import tomllib

    def merge(into, table):
        for key, value in table.items():
            if isinstance(value, dict) and isinstance(into.get(key), dict):
                merge(into[key], value)
            elif isinstance(value, list) and isinstance(into.get(key), list):
                into[key] = into[key] + value
            else:
                into[key] = value

    try:
        with open(path, 'rb') as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f'cannot read {path}: {error}')
    included = config.pop('include', [])
    merged = {}
    for name in [included] if isinstance(included, str) else included:
        merge(merged, read_config(name))
    merge(merged, config)
    return merged


def read_setting(path, name):
    """One variable of the flow's Tcl settings, as the flow sources them."""
    import subprocess
    # tclsh on a piped script reports an error and goes on with exit code 0, so the
    # script catches its own error and exits with 1.
    script = f'if {{[catch {{source {{{path}}}; puts [set {name}]}} message]}} {{ puts stderr $message; exit 1 }}\n'
    try:
        result = subprocess.run(['tclsh'], input=script, capture_output=True, text=True, timeout=60)
    except FileNotFoundError:
        raise CheckError('command not found: tclsh')
    except subprocess.TimeoutExpired:
        raise CheckError(f'tclsh ran past 60 s on {path}')
    if result.returncode != 0:
        lines = result.stderr.strip().splitlines()
        raise CheckError(f'cannot read {name} from {path}: {lines[0] if lines else "tclsh failed"}')
    return result.stdout.strip()


def spare_prefix(settings):
    """The prefix that names every spare cell. An empty one would make every cell a spare."""
    prefix = read_setting(settings, 'spare_prefix')
    if not re.fullmatch(r'[A-Za-z_][A-Za-z0-9_]*', prefix):
        raise CheckError(f'{settings} sets spare_prefix to {prefix!r}, which names no spare')
    return prefix


def read_used_spares(path, prefix, present, design):
    """The spares that a metal change has put to use, from a file of instance names, one a line.

    A '#' starts a comment. No file means that no spare is in use.
    """
    if not path:
        return set()
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f'cannot read the list of used spares {path}: {error}')
    first = {}
    for number, line in enumerate(lines, 1):
        words = line.split('#', 1)[0].split()
        if not words:
            continue
        if len(words) != 1:
            raise CheckError(f'{path} line {number} holds {len(words)} words, not one instance name')
        name = words[0]
        if not name.startswith(prefix):
            raise CheckError(f'{path} line {number}: {name} is no spare, since its name does not start with {prefix}')
        if name in first:
            raise CheckError(f'{path} line {number}: {name} is listed again, first on line {first[name]}')
        if name not in present:
            raise CheckError(f'{path} line {number}: spare {name} is not in {design}')
        first[name] = number
    return set(first)
