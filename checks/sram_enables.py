"""SRAM chip enables and clock edges in the idle, partial-load and full-load power windows."""

import argparse
import re
import sys
from pathlib import Path

from saif import Activity, SaifError

MACRO = re.compile(r"g_partition\[(\d+)\][./]u_partition[./]g_engine\[(\d+)\][./]u_engine[./]"
                   r"u_(root|exact|bounded)_sram[./]u_macro$")
SRAMS = ("root", "exact", "bounded")


class EnableError(Exception):
    pass


def sram_activity(path, partitions, engines, period_ps):
    """Cycles with the chip enable high and rising clock edges of every SRAM macro in one window."""
    activity = Activity(path)
    found = {}
    for scope, net, low, high, unknown, toggles in activity.entries():
        if net not in ("ce_in", "clk"):
            continue
        place = MACRO.search("/".join(scope))
        if place is None:
            continue
        key = (int(place.group(1)), int(place.group(2)), place.group(3))
        found.setdefault(key, {})[net] = (high, unknown, toggles)
    expected = {(partition, engine, sram) for partition in range(partitions) for engine in range(engines)
                for sram in SRAMS}
    if set(found) != expected:
        missing = sorted(expected - set(found))
        raise EnableError(f"{path}: {len(found)} SRAM macros found, expected {len(expected)}"
                          + (f" (first missing: partition {missing[0][0]} engine {missing[0][1]} {missing[0][2]})"
                             if missing else ""))
    scale_ps = activity.duration_s * 1e12 / activity.duration
    counts = {}
    for key, nets in found.items():
        if set(nets) != {"ce_in", "clk"}:
            raise EnableError(f"{path}: partition {key[0]} engine {key[1]} {key[2]} SRAM lacks ce_in or clk")
        enable_high, enable_unknown, _ = nets["ce_in"]
        _, clock_unknown, clock_toggles = nets["clk"]
        if enable_unknown or clock_unknown:
            raise EnableError(f"{path}: partition {key[0]} engine {key[1]} {key[2]} SRAM has unknown ce_in or clk "
                              f"in the window")
        counts[key] = (round(enable_high * scale_ps / period_ps), clock_toggles // 2)
    cycles = round(activity.duration_s * 1e12 / period_ps)
    return cycles, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--full", type=Path, required=True, help="activity of the full-load window")
    parser.add_argument("--partial", type=Path, required=True, help="activity of the partial-load window")
    parser.add_argument("--idle", type=Path, required=True, help="activity of the idle window")
    parser.add_argument("--partial-engines", type=int, nargs="+", required=True,
                        help="engines of each partition that the partial-load mask enables")
    parser.add_argument("--partitions", type=int, default=8)
    parser.add_argument("--engines", type=int, default=5)
    parser.add_argument("--period-ps", type=float, default=709.0)
    parser.add_argument("--out", type=Path, help="summary file")
    arguments = parser.parse_args()

    windows = {}
    try:
        for label, path in (("full", arguments.full), ("partial", arguments.partial), ("idle", arguments.idle)):
            windows[label] = sram_activity(path, arguments.partitions, arguments.engines, arguments.period_ps)
    except (SaifError, EnableError) as error:
        print(f"FAIL sram-enable: {error}")
        return 1

    lines = ["SRAM macros with the chip enable high (cycles) and rising clock edges, summed over the",
             "root, exact and bounded SRAM of each engine, as enabled/clocked.", ""]
    lines.append(f"{'window':<8} {'cycles':>6}  partition  " + "  ".join(f"{f'engine {e}':>13}"
                                                                          for e in range(arguments.engines)))
    for label, (cycles, counts) in windows.items():
        for partition in range(arguments.partitions):
            cells = []
            for engine in range(arguments.engines):
                enabled = sum(counts[(partition, engine, sram)][0] for sram in SRAMS)
                clocked = sum(counts[(partition, engine, sram)][1] for sram in SRAMS)
                cells.append(f"{enabled}/{clocked}")
            lines.append(f"{label if partition == 0 else '':<8} {cycles if partition == 0 else '':>6}  "
                         f"{partition:>9}  " + "  ".join(f"{cell:>13}" for cell in cells))
    lines.append("")

    faults = []
    for label, (cycles, counts) in windows.items():
        active = sum(1 for enabled, clocked in counts.values() if enabled or clocked)
        lines.append(f"{label}: {active} of {len(counts)} SRAMs enabled or clocked in {cycles} cycles")
        for (partition, engine, sram), (enabled, clocked) in sorted(counts.items()):
            place = f"partition {partition} engine {engine} {sram} SRAM"
            wanted = label == "full" or (label == "partial" and engine in arguments.partial_engines)
            if wanted and not enabled:
                faults.append(f"{label}: {place} is never enabled, so the window shows no load")
            if not wanted and (enabled or clocked):
                faults.append(f"{label}: {place} enabled in {enabled} cycles and clocked {clocked} times")
    text = "\n".join(lines) + "\n"
    if faults:
        text += "".join(f"  {fault}\n" for fault in faults[:10])
        text += f"FAIL sram-enable: {len(faults)} faults, first: {faults[0]}\n"
    else:
        text += ("PASS sram-enable: no SRAM enabled or clocked in idle, and at partial load only engines "
                 f"{', '.join(map(str, arguments.partial_engines))} of each partition\n")
    print(text, end="")
    if arguments.out:
        arguments.out.write_text(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
