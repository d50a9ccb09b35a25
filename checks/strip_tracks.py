"""Share of a layer's tracks that signal wires take in horizontal bands of a routed DEF."""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def wires(path, layer):
    """Horizontal segments (y, x1, x2) of regular nets on the layer, in DEF units."""
    segments = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            words = line.replace("+ ROUTED", "NEW").replace("+ FIXED", "NEW").replace("+ COVER", "NEW").split("NEW")
            for part in words[1:]:
                fields = part.split()
                if not fields or fields[0] != layer:
                    continue
                points = POINT.findall(part)
                previous = None
                for x, y in points:
                    if previous is not None:
                        x = previous[0] if x == "*" else int(x)
                        y = previous[1] if y == "*" else int(y)
                        if y == previous[1] and x != previous[0]:
                            segments.append((y, min(x, previous[0]), max(x, previous[0])))
                    else:
                        x, y = int(x), int(y)
                    previous = (x, y)
    return segments


def units(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
            if line.startswith("COMPONENTS"):
                break
    sys.exit(f"{path}: no UNITS DISTANCE MICRONS line")


def tracks(path, layer):
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"TRACKS Y (\d+) DO (\d+) STEP (\d+) LAYER {layer}\b", line)
            if match:
                return tuple(int(value) for value in match.groups())
            if line.startswith("COMPONENTS"):
                break
    sys.exit(f"{path}: no horizontal tracks on {layer}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--band", nargs=3, action="append", metavar=("NAME", "Y_LOW_UM", "Y_HIGH_UM"), required=True)
    parser.add_argument("--x", nargs=2, type=float, metavar=("X_LOW_UM", "X_HIGH_UM"), required=True)
    arguments = parser.parse_args()

    scale = units(arguments.def_file)
    start, count, step = tracks(arguments.def_file, arguments.layer)
    segments = wires(arguments.def_file, arguments.layer)
    if not segments:
        sys.exit(f"{arguments.def_file}: no routed wire on {arguments.layer}")
    x_low, x_high = (round(value * scale) for value in arguments.x)
    for name, low, high in arguments.band:
        y_low, y_high = round(float(low) * scale), round(float(high) * scale)
        rows = [start + k * step for k in range(count) if y_low <= start + k * step <= y_high]
        capacity = len(rows) * (x_high - x_low)
        used = sum(max(0, min(x2, x_high) - max(x1, x_low)) for y, x1, x2 in segments if y_low <= y <= y_high)
        print(f"{name}: {arguments.layer} {len(rows)} tracks over {(x_high - x_low) / scale:.1f} um, "
              f"{used / scale:.0f} um of wire, {100.0 * used / max(capacity, 1):.1f}% of the track length")


if __name__ == "__main__":
    main()
