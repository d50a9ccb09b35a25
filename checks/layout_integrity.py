"""A finished layout's constraints, macros, rows, supplies and routes, from the logs of layout_integrity.tcl."""

import argparse
import re
import sys

UNMATCHED = re.compile(r"^\[WARNING STA-\d+\] .*(not found|does nothing)")
UNCONSTRAINED = re.compile(r"^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.")
SCAN_DATA = re.compile(r"/(SI|scan_in\[\d+\])$")
FIGURE = re.compile(r"^integrity (macros|placement|rows|supply_pins|supply_nets|nets) (.*)$")


def read(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL integrity {path}: cannot read ({error.strerror})")


def section(lines, name, mode, path):
    begin = f"integrity mark {name} {mode} begin"
    end = f"integrity mark {name} {mode} end"
    if begin not in lines or end not in lines:
        sys.exit(f"FAIL integrity {path}: no {name} section for mode {mode}")
    return lines[lines.index(begin) + 1:lines.index(end)]


def misses(lines, mode, path, geometry, scan_off):
    found = []
    for line in lines:
        if line.startswith(("Error", "[ERROR")):
            sys.exit(f"FAIL integrity {path}: {line[:200]}")
    unmatched = [line for line in section(lines, "sdc", mode, path) if UNMATCHED.match(line)]
    if unmatched:
        found.append((f"sdc-{mode}", f"{len(unmatched)} constraints match nothing, first: {unmatched[0][:160]}"))
    count = 0
    endpoints = []
    for line in section(lines, "unconstrained", mode, path):
        match = UNCONSTRAINED.match(line)
        if match:
            count = int(match.group(1))
        elif count and line.startswith("  "):
            endpoints.append(line.strip())
    if len(endpoints) != count:
        sys.exit(f"FAIL integrity {path}: {count} unconstrained endpoints announced, {len(endpoints)} listed")
    # With scan_en held low, a scan data input carries nothing and a macro's model drops its check.
    if mode in scan_off:
        scan_data = [name for name in endpoints if SCAN_DATA.search(name)]
        if scan_data:
            print(f"note {mode}: {len(scan_data)} unconstrained scan data inputs set aside, since {mode} holds scan_en low")
        endpoints = [name for name in endpoints if not SCAN_DATA.search(name)]
    if endpoints:
        found.append((f"unconstrained-{mode}", f"{len(endpoints)} unconstrained endpoints, first {endpoints[0]}"))

    if not geometry:
        return found
    figures = {}
    for line in lines:
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = match.group(2).split()
    if "integrity done" not in lines or len(figures) != 6:
        sys.exit(f"FAIL integrity {path}: the log ends before every figure was written")
    checks = [
        ("macros", figures["macros"], 2, "illegal macros"),
        ("placement", figures["placement"], 1, "standard-cell placement check failed"),
        ("rows", figures["rows"], 2, "empty row spans"),
        ("supply", figures["supply_pins"], 1, "supply pins on no supply net"),
        ("supply", figures["supply_nets"], 2, "supply nets without wires"),
        ("unrouted", figures["nets"], 2, "signal nets without wires"),
    ]
    for name, words, position, text in checks:
        try:
            value = int(words[position])
        except (IndexError, ValueError):
            sys.exit(f"FAIL integrity {path}: cannot parse '{' '.join(words)}'")
        if value:
            example = " ".join(words[position + 1:])
            found.append((name, f"{value} {text}" + (f", first {example}" if example else "")))
    return found


def listed(pending, key):
    return any(line.split()[0] == key for line in pending if line.strip() and not line.startswith("#"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--logs", nargs="+", required=True, help="MODE=LOG for each mode; the first also for the layout")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--scan-off", nargs="*", default=[], help="modes that hold scan_en low")
    arguments = parser.parse_args()

    pending = read(arguments.pending)
    failed = 0
    for number, entry in enumerate(arguments.logs):
        mode, _, path = entry.partition("=")
        lines = read(path)
        found = misses(lines, mode, path, number == 0, arguments.scan_off)
        for name, text in found:
            key = f"integrity:{arguments.level}:{name}"
            if listed(pending, key):
                print(f"listed miss {arguments.level} {mode}: {text} ({key} in {arguments.pending})")
            else:
                print(f"FAIL integrity {arguments.level} {mode}: {text}")
                failed += 1
        if not found:
            print(f"pass integrity {arguments.level} {mode}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
