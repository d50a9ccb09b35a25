"""Idle and partial-load standard-cell power against full load, from the power sessions' facts."""

import argparse
import json
import math
import sys
from pathlib import Path

CELL_GROUPS = ("Sequential", "Combinational", "Clock")
OTHER_GROUPS = ("Macro", "Pad")
PARTS = ("internal", "switching", "leakage", "total")


class PowerError(Exception):
    pass


def read_facts(path, label, min_annotated):
    if not path.is_file():
        raise PowerError(f"{label}: {path} is missing")
    facts = {}
    annotation = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("\t")
        if words[0] == "annotation" and len(words) == 3:
            annotation[words[1]] = int(words[2])
        elif words[0] in ("design", "window", "blocks", "groups", "stop", "end", "input", "step"):
            facts.setdefault(words[0], []).append(words[1:])
        else:
            raise PowerError(f"{label}: {path}:{number}: cannot read '{line[:80]}'")
    if "stop" in facts:
        raise PowerError(f"{label}: the power session stopped: {facts['stop'][0][0]}")
    if "end" not in facts or "groups" not in facts:
        raise PowerError(f"{label}: the power session did not finish ({path})")
    try:
        groups = json.loads(facts["groups"][0][0])
        power = {group: {part: float(groups[group][part]) * 1000.0 for part in PARTS}
                 for group in CELL_GROUPS + OTHER_GROUPS + ("Total",)}
    except (ValueError, KeyError, TypeError) as error:
        raise PowerError(f"{label}: cannot read the power groups in {path} ({error})")
    summed = sum(power[group]["total"] for group in CELL_GROUPS + OTHER_GROUPS)
    if not math.isclose(summed, power["Total"]["total"], rel_tol=1e-4, abs_tol=1e-9):
        raise PowerError(f"{label}: the groups in {path} add up to {summed} mW, not the total")
    cells = {part: sum(power[group][part] for group in CELL_GROUPS) for part in PARTS}

    # Pins that the activity file left out would take a default activity and skew the ratio.
    read = annotation.get("saif", 0)
    pins = sum(annotation.values())
    if not annotation or pins == 0:
        raise PowerError(f"{label}: no activity annotation counts in {path}")
    if read < min_annotated * pins:
        raise PowerError(f"{label}: the activity annotates {read} of {pins} pins, under {min_annotated:.0%}")
    window = facts.get("window", [["-"]])[0][0]
    return {"window": window, "groups": power, "cells": cells, "annotated": read / pins}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--full", type=Path, required=True, help="facts of the full-load window")
    parser.add_argument("--partial", type=Path, required=True, help="facts of the partial-load window")
    parser.add_argument("--idle", type=Path, required=True, help="facts of the idle window")
    parser.add_argument("--idle-limit", type=float, default=0.15)
    parser.add_argument("--partial-limit", type=float, default=0.50)
    parser.add_argument("--min-annotated", type=float, default=0.95)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--out", type=Path, help="summary file")
    arguments = parser.parse_args()

    runs = {}
    try:
        for label, path in (("full", arguments.full), ("partial", arguments.partial), ("idle", arguments.idle)):
            runs[label] = read_facts(path, label, arguments.min_annotated)
    except PowerError as error:
        print(f"FAIL power: {error}")
        return 1

    lines = [f"Standard-cell power in mW at the {arguments.corner} corner with both levels' extracted parasitics,",
             "SRAM macros left out.", "",
             f"{'load':<8} {'window':<9} {'sequential':>10} {'combinational':>13} {'clock':>8} {'internal':>9} "
             f"{'switching':>9} {'leakage':>8} {'total':>8} {'annotated':>9} {'of full':>8}"]
    full = runs["full"]["cells"]["total"]
    for label, run in runs.items():
        groups = run["groups"]
        cells = run["cells"]
        ratio = cells["total"] / full if full > 0 else math.inf
        lines.append(f"{label:<8} {run['window']:<9} {groups['Sequential']['total']:>10.2f} "
                     f"{groups['Combinational']['total']:>13.2f} {groups['Clock']['total']:>8.2f} "
                     f"{cells['internal']:>9.2f} {cells['switching']:>9.2f} {cells['leakage']:>8.2f} "
                     f"{cells['total']:>8.2f} {run['annotated']:>9.1%} {ratio:>8.1%}")
    lines.append("")

    faults = []
    for label, limit in (("idle", arguments.idle_limit), ("partial", arguments.partial_limit)):
        ratio = runs[label]["cells"]["total"] / full if full > 0 else math.inf
        verdict = "within" if ratio <= limit else "over"
        lines.append(f"{label}: {runs[label]['cells']['total']:.2f} mW is {ratio:.1%} of full load, {verdict} "
                     f"{limit:.0%}")
        if ratio > limit:
            faults.append(f"{label} power {ratio:.1%} of full load, over {limit:.0%}")
    text = "\n".join(lines) + "\n"
    text += f"FAIL power: {'; '.join(faults)}\n" if faults else "PASS power\n"
    print(text, end="")
    if arguments.out:
        arguments.out.write_text(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
