"""Markers of the named deck rules against the layout's SRAM outlines: each must lie wholly inside one."""

import argparse
import os
import re
import sys

import klayout.db as db

NUMBER = r"-?\d+(?:\.\d+)?"
MARKER = re.compile(rf"^(\S+) ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})$")
SRAM_PREFIX = "fakeram"


def fail(message):
    sys.exit(f"FAIL drc-sram: {message}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"{path}: cannot read ({error.strerror})")


def read_markers(path, rules):
    markers = {rule: [] for rule in rules}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = MARKER.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line '{line[:80]}'")
        if match.group(1) in markers:
            markers[match.group(1)].append(tuple(float(value) for value in match.groups()[1:]))

    for rule, found in markers.items():
        if not found:
            fail(f"{path}: no section of rule {rule}")
    return markers


# The outline is the LEF's SIZE with the layout's origin at its lower left corner, so a macro
# with an ORIGIN or a FOREIGN offset is refused rather than placed wrongly.
def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.MULTILINE | re.DOTALL):
            size = re.search(rf"^\s*SIZE ({NUMBER}) BY ({NUMBER}) ;", body, re.MULTILINE)
            foreign = re.search(rf"^\s*FOREIGN \S+ ({NUMBER}) ({NUMBER}) ;", body, re.MULTILINE)
            if not size:
                fail(f"{path}: macro {name} has no SIZE")
            offset = foreign and (float(foreign[1]), float(foreign[2])) != (0.0, 0.0)
            if offset or re.search(r"^\s*ORIGIN ", body, re.MULTILINE):
                fail(f"{path}: macro {name} has an ORIGIN or a FOREIGN offset")
            sizes[name] = (float(size[1]), float(size[2]))
    return sizes


# Only the cell tree is read, no shapes, which keeps a whole die's GDS within a few hundred MB.
def sram_outlines(path, sizes):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    options.create_other_layers = False
    try:
        layout.read(path, options)
    except RuntimeError as error:
        fail(f"{path}: cannot read ({error})")

    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top cells, one expected")

    outlines = []
    for cell in layout.each_cell():
        if not cell.name.startswith(SRAM_PREFIX):
            continue
        if cell.name not in sizes:
            fail(f"{path}: no LEF outline for SRAM cell {cell.name}")
        instances = db.RecursiveInstanceIterator(layout, tops[0])
        instances.targets = [cell.cell_index()]
        while not instances.at_end():
            transform = instances.dtrans() * instances.inst_dtrans()
            outlines.append((transform * db.DBox(0, 0, *sizes[cell.name])).to_itype(layout.dbu))
            instances.next()

    if not outlines:
        fail(f"{path}: no instance of a {SRAM_PREFIX}* cell under {tops[0].name}")
    return outlines, layout.dbu


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc", required=True, help="the sign-off run's drc folder")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the SRAMs' LEF views")
    parser.add_argument("--rules", nargs="+", required=True)
    arguments = parser.parse_args()

    markers = read_markers(os.path.join(arguments.drc, "violations.txt"), arguments.rules)
    outlines, unit = sram_outlines(arguments.gds, read_sizes(arguments.lef))

    failed = False
    for rule, found in markers.items():
        outside = 0
        for x1, y1, x2, y2 in found:
            box = db.DBox(x1, y1, x2, y2).to_itype(unit)
            if not any(box.inside(outline) for outline in outlines):
                outside += 1
                print(f"FAIL drc-sram: {rule} marker ({x1}, {y1}) to ({x2}, {y2}) lies outside every SRAM outline")
        if outside:
            failed = True
            print(f"FAIL drc-sram {rule}: {outside} of {len(found)} markers outside the {len(outlines)} SRAM outlines")
        else:
            print(f"pass drc-sram {rule}: {len(found)} markers, each inside one of {len(outlines)} SRAM outlines")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
