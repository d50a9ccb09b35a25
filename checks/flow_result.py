"""A level's last flow reports against the open items: negative slack or router violations must be listed."""

import argparse
import re
import sys


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        sys.exit(f"FAIL flow {path}: cannot read ({error.strerror})")


def setup_slack(report, path):
    match = re.search(r"^worst slack max (-?[\d.]+)", report, re.MULTILINE)
    if not match:
        sys.exit(f"FAIL flow {path}: no 'worst slack max' line")
    return float(match.group(1))


def hold_slack(report, path):
    start = report.find("report_checks -path_delay min")
    match = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", report[start:], re.MULTILINE) if start >= 0 else None
    if not match:
        sys.exit(f"FAIL flow {path}: no hold path in the min-delay section")
    return float(match.group(1))


def router_violations(drc, path):
    if drc is None:
        return 0
    return len(re.findall(r"^violation type:", read(drc), re.MULTILINE))


def listed(pending, key):
    return any(line.split()[0] == key for line in pending.splitlines() if line.strip() and not line.startswith("#"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--drc")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    report = read(arguments.report)
    pending = read(arguments.pending)
    results = [
        ("setup", setup_slack(report, arguments.report), "slack"),
        ("hold", hold_slack(report, arguments.report), "slack"),
        ("router violations", -router_violations(arguments.drc, arguments.drc), "routing"),
    ]

    failed = 0
    for name, value, check in results:
        key = f"{arguments.level}:{check}"
        shown = f"{-value:.0f}" if check == "routing" else f"{value:+.2f} ps"
        if value >= 0:
            print(f"pass {arguments.level} {name} {shown}")
        elif listed(pending, key):
            print(f"listed miss {arguments.level} {name} {shown} ({key} in {arguments.pending})")
        else:
            print(f"FAIL flow {arguments.level} {name} {shown}, and {arguments.pending} has no row {key}")
            failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
