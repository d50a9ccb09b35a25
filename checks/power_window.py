"""A testbench run's power window, from its RTL run, and the check of the netlist run over that window."""

import argparse
import re
import sys
from pathlib import Path

FAILED = re.compile(r"^(BENCH FAIL|%Error|Error|.*\berror:)", re.M)


class WindowError(Exception):
    pass


def figure(text, name, path):
    found = re.findall(rf"^FIGURE {name} (\d+(?:\.\d+)?)$", text, re.M)
    if len(found) != 1:
        raise WindowError(f"{path}: {len(found)} lines 'FIGURE {name}', expected one")
    return float(found[0])


def reference(path, name):
    """Start and end of the window in ps, from a passing RTL run."""
    if not path.is_file():
        raise WindowError(f"{path} is missing")
    text = path.read_text()
    if FAILED.search(text) or text.rstrip().splitlines()[-1:] != ["BENCH PASS"]:
        raise WindowError(f"{path}: the RTL run did not pass")
    start = figure(text, f"{name}_start_ns", path)
    end = figure(text, f"{name}_end_ns", path)
    if end <= start:
        raise WindowError(f"{path}: the window ends at {end} ns, before its start at {start} ns")
    return round(start * 1000), round(end * 1000)


def verify(log, status, name, start_ps, end_ps, period_ps):
    """The netlist run stopped at the window's end, passed every check until then, and opened the window
    in the same cycle as the RTL run."""
    for path in (log, status):
        if not path.is_file():
            raise WindowError(f"{path} is missing")
    text = log.read_text()
    failed = FAILED.search(text)
    if failed:
        raise WindowError(f"{log}: {failed.group(0)[:120]}")
    started = figure(text, f"{name}_start_ns", log)
    if round(started * 1000) != start_ps:
        raise WindowError(f"{log}: the window opens at {started} ns, and at {start_ps / 1000} ns in the RTL run")
    words = status.read_text().split()
    if len(words) != 4 or words[2] != "timeout":
        raise WindowError(f"{status}: the run did not stop at the window's end ({' '.join(words)})")
    stopped = int(words[3])
    if not end_ps - period_ps < stopped <= end_ps:
        raise WindowError(f"{status}: the run stopped at {stopped} ps, not in the cycle before {end_ps} ps")
    return started


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", type=Path, required=True, help="log of the RTL run")
    parser.add_argument("--name", required=True, help="window name, as in FIGURE NAME_start_ns")
    parser.add_argument("--netlist-log", type=Path, help="log of the netlist run")
    parser.add_argument("--status", type=Path, help="status file of the netlist run")
    parser.add_argument("--period-ps", type=float, default=709.0)
    arguments = parser.parse_args()

    try:
        start_ps, end_ps = reference(arguments.reference, arguments.name)
        if arguments.netlist_log is None:
            print(start_ps, end_ps)
            return 0
        verify(arguments.netlist_log, arguments.status, arguments.name, start_ps, end_ps, arguments.period_ps)
    except WindowError as error:
        print(f"FAIL power window {arguments.name}: {error}")
        return 1
    print(f"{arguments.name}: netlist run from {start_ps / 1000:.1f} to {end_ps / 1000:.1f} ns "
          f"({(end_ps - start_ps) / arguments.period_ps:.0f} cycles), as the RTL run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
