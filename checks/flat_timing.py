"""Flat timing across both levels: slack by where paths run, and clock skew through the hierarchy."""

import argparse
import sys
from pathlib import Path

CLASSES = [
    ("top", "inside the top"),
    ("top_to_partition", "top to partition"),
    ("partitions", "inside the partitions"),
    ("partition_to_top", "partition to top"),
    ("all", "all paths"),
]
CHECKS = ("setup", "hold")


class Corner:
    """The facts that one timing session wrote, a list of fields a line."""

    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.lines = []
        if path.is_file():
            self.lines = [line.rstrip("\n").split("\t") for line in path.read_text().splitlines() if line.strip()]

    def rows(self, kind):
        return [line[1:] for line in self.lines if line[0] == kind]

    def row(self, kind, *keys):
        for fields in self.rows(kind):
            if tuple(fields[:len(keys)]) == keys:
                return fields
        return None

    def log(self):
        return self.path.with_suffix(".log")


def short(pin):
    """A register's name without its clock or output pin."""
    for suffix in ("/CLK", "/QN", "/Q", "/clk"):
        if pin.endswith(suffix):
            return pin[: -len(suffix)]
    return pin


def integrity(corner, faults):
    """Inputs, link and parasitics: a corner whose design is not whole is not judged further."""
    if not corner.lines:
        faults.append(f"{corner.name}: no facts in {corner.path}, so the session did not run ({corner.log()})")
        return False
    for kind, path, present in corner.rows("input"):
        if present != "1":
            faults.append(f"{corner.name}: {kind.replace('_', ' ')} {path} is missing")
    stop = corner.rows("stop")
    if stop:
        faults.append(f"{corner.name}: the session stopped: {stop[0][0]} ({corner.log()})")
        return False
    if not corner.rows("end"):
        faults.append(f"{corner.name}: the session ended without its last section ({corner.log()})")
        return False
    link = corner.rows("link")
    if not link or link[0][0] != "1":
        faults.append(f"{corner.name}: the netlists do not link")
        return False
    sound = True
    for where, drivers, loaded, dangling, partial, first in corner.rows("annotation"):
        counted = int(drivers) - int(dangling)
        missing = int(loaded) + int(partial)
        if counted <= 0 or missing:
            share = (counted - missing) / counted if counted > 0 else 0.0
            source = "the top's parasitics" if where == "top" else f"the partition's parasitics under {where}"
            faults.append(f"{corner.name}: {source} annotate {share:.2%} of {max(counted, 0)} loaded drivers "
                          f"({loaded} without, {partial} in part, such as {first})")
            sound = False
    if not corner.rows("annotation"):
        faults.append(f"{corner.name}: no parasitics section")
        sound = False
    return sound


def missing_sections(corner):
    needed = [("unit_ps",), ("registers",), ("sinks", "all"), ("pair", "setup"), ("pair", "hold"), ("reference",)]
    needed += [("worst", check, key) for check in CHECKS for key, _ in CLASSES]
    return [" ".join(keys) for keys in needed if corner.row(*keys) is None]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", required=True, help="NAME=FACTS, the slow corner first")
    parser.add_argument("--skew-limit-ps", type=float, default=120.0)
    parser.add_argument("--out", type=Path, help="file for the summary")
    arguments = parser.parse_args()

    corners = []
    for word in arguments.corner:
        name, _, path = word.partition("=")
        corners.append(Corner(name, Path(path)))

    faults = []
    judged = [corner for corner in corners if integrity(corner, faults)]
    for corner in judged:
        for section in missing_sections(corner):
            faults.append(f"{corner.name}: no '{section}' section")
    judged = [corner for corner in judged if not missing_sections(corner)]

    text = []
    first = next((corner for corner in corners if corner.lines), None)
    if first is not None:
        design = first.row("design") or ["?", "?"]
        mode = (first.row("corner") or ["?", "?"])[1]
        blocks = first.rows("block")
        text.append(f"Flat timing of {design[0]} with {len(blocks)} instances of {design[1]}, mode {mode}")
        inputs = {}
        for corner in corners:
            for kind, path, _ in corner.rows("input"):
                inputs.setdefault(kind, []).append((corner.name, path))
        for kind in ("top_netlist", "partition_netlist", "top_spef", "partition_spef", "constraints"):
            paths = sorted({path for _, path in inputs.get(kind, [])})
            note = ", read under each instance" if kind == "partition_spef" else ""
            text.append(f"  {kind.replace('_', ' ').replace('spef', 'parasitics'):<22} {', '.join(paths)}{note}")
        for corner in corners:
            folders = {}
            for name, path in inputs.get("liberty", []):
                if name == corner.name:
                    folders.setdefault(str(Path(path).parent), []).append(Path(path).name)
            parts = []
            for folder, names in folders.items():
                shown = ", ".join(names) if len(names) <= 3 else f"{names[0]} and {len(names) - 1} more"
                parts.append(f"{len(names)} in {folder} ({shown})")
            text.append(f"  {corner.name + ' libraries':<22} {'; '.join(parts)}")
        link = first.row("link")
        if link and link[0] == "1":
            sizes = sorted({int(count) for _, count in blocks})
            each = " and ".join(f"{size:,}" for size in sizes)
            text.append(f"Linked: {int(link[2]):,} cells in the top and {each} in each partition instance.")

    for corner in judged:
        dangling = sum(int(fields[3]) for fields in corner.rows("annotation"))
        drivers = sum(int(fields[1]) for fields in corner.rows("annotation"))
        text.append(f"Parasitics at {corner.name}: every loaded driver of {drivers - dangling:,} annotated "
                    f"({dangling:,} outputs without a load have no wire).")

    if judged:
        text.append("")
        text.append("Worst slack in ps, with the number of failing endpoints")
        header = f"{'':<24}" + "".join(f"{corner.name + ' ' + check:>18}" for corner in judged for check in CHECKS)
        text.append(header)
        for key, label in CLASSES:
            cells = []
            for corner in judged:
                for check in CHECKS:
                    slack, failing = corner.row("worst", check, key)[2:4]
                    cells.append("none" if slack == "none" else f"{float(slack):.1f} ({failing})")
            text.append(f"{label:<24}" + "".join(f"{cell:>18}" for cell in cells))

        text.append("")
        text.append("Worst path of each kind (ps; clock arrival at launch and capture register)")
        for corner in judged:
            for check in CHECKS:
                for key, label in CLASSES[:-1]:
                    path = corner.row("path", check, key, "1")
                    if path is None:
                        continue
                    slack, start, end, launch, capture = path[3:8]
                    text.append(f"  {corner.name} {check} {label}: {float(slack):.1f} from {short(start)} "
                                f"({launch}) to {short(end)} ({capture})")

        text.append("")
        clock = judged[0].row("registers")[0]
        text.append(f"{clock} arrival at every register, midway between early and late (ps)")
        for corner in judged:
            count, mean, low, low_pin, high, high_pin = corner.row("sinks", "all")[1:7]
            spread = float(high) - float(low)
            text.append(f"  {corner.name}: {int(count):,} registers, spread {spread:.1f}, "
                        f"earliest {float(low):.1f} at {short(low_pin)}, latest {float(high):.1f} at {short(high_pin)}")
            levels = {fields[0]: fields for fields in corner.rows("sinks") if fields[0] != "all"}
            if "top" in levels:
                top = levels["top"]
                text.append(f"    top {float(top[3]):.1f} to {float(top[5]):.1f} (mean {float(top[2]):.1f})")
            parts = [fields for where, fields in levels.items() if where != "top"]
            if parts:
                lows = [float(fields[3]) for fields in parts]
                highs = [float(fields[5]) for fields in parts]
                means = [float(fields[2]) for fields in parts]
                text.append(f"    partitions {min(lows):.1f} to {max(highs):.1f} (means {min(means):.1f} to "
                            f"{max(means):.1f}, each spread {min(h - l for l, h in zip(lows, highs)):.1f} to "
                            f"{max(h - l for l, h in zip(lows, highs)):.1f})")
            macros = corner.row("macro_sinks")
            if macros:
                text.append(f"    SRAM clock pins {float(macros[1]):.1f} to {float(macros[2]):.1f}, not counted")
            reference = corner.row("reference")
            if reference[0] != "-":
                note = ""
                if "top" in levels and reference[1] != "-":
                    note = f", {float(reference[1]) - float(levels['top'][2]):+.1f} from the mean of the top's own"
                text.append(f"    port budgets count from {short(reference[0])} at {reference[1]}{note}")
            for check in CHECKS:
                skew, source, source_pin, target, target_pin, uncertainty, crpr = corner.row("pair", check)[1:8]
                text.append(f"    worst related pair for {check} by the timer: {float(skew):.1f} from {short(source_pin)} "
                            f"({float(source):.1f}) to {short(target_pin)} ({-float(target):.1f}), "
                            f"uncertainty {float(uncertainty):.1f}, CRPR {float(crpr):.1f} and OCV included")

    steps = [(corner.name, corner.rows("step")) for corner in corners if corner.rows("step")]
    if steps:
        text.append("")
        text.append("Run: " + "; ".join(f"{name} {rows[-1][1]} s, peak {rows[-1][2]} MB" for name, rows in steps))

    # verdict
    for corner in judged:
        if float(corner.row("unit_ps")[0]) != 1.0:
            faults.append(f"{corner.name}: times are not in ps, so no figure is judged")
    for corner in judged:
        clock, unclocked, falling = corner.row("registers")
        if int(unclocked) or int(falling):
            faults.append(f"{corner.name}: {unclocked} {clock} registers without a clock arrival and {falling} "
                          "on the falling edge, which the skew leaves out")
    for corner in judged:
        low, high = (float(value) for value in corner.row("sinks", "all")[3:6:2])
        if high - low > arguments.skew_limit_ps:
            faults.append(f"{judged[0].row('registers')[0]} skew through the hierarchy {high - low:.1f} ps at "
                          f"{corner.name}, over {arguments.skew_limit_ps:g} ps")
    for corner in judged:
        for check in CHECKS:
            fields = corner.row("worst", check, "all")
            if fields[2] != "none" and float(fields[2]) < 0:
                path = corner.row("path", check, "all", "1")
                faults.append(f"{corner.name} {check} {float(fields[2]):.1f} ps at {fields[3]} endpoints, "
                              f"worst {short(path[4])} to {short(path[5])}")
    if len(judged) < len(corners) and not faults:
        faults.append("a corner was not judged")

    text.append("")
    if faults:
        text.append("FAIL flat: " + "; ".join(faults))
    else:
        text.append(f"PASS flat: slack met and skew within {arguments.skew_limit_ps:g} ps at "
                    + " and ".join(corner.name for corner in corners))
    summary = "\n".join(text) + "\n"
    print(summary, end="")
    if arguments.out is not None:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text(summary)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
