#!/usr/bin/env python3
"""Hold each level's placed layout and flow settings to the floorplan and scan targets."""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# starting utilization of the partition, and the most that placement may reach
START_UTILIZATION = 0.62
START_TOLERANCE = 0.02
PLACED_UTILIZATION = 0.75
CHANNEL_LIMIT = 12.0
CHAIN_LIMIT = 2000
ROW_HEIGHT = 0.27

LEVELS = {
    "shaping_partition": {
        "top_layer": "M5",
        "sides": {
            "north": [r"tx_block_", r"rx_block_", r"cfg_", r"bist_", r"core_clk$", r"core_rst_n$",
                      r"scan_en$", r"test_mode$"],
            "south": [r"tx_amp_", r"rx_amp_", r"scan_in\[", r"scan_out\["],
        },
        "ordered": ["tx_block_data", "rx_block_data", "tx_amp_data", "rx_amp_data"],
    },
    "kpalime_dm": {
        "top_layer": "M7",
        "sides": {
            "north": [r"tx_in_", r"rx_out_"],
            "south": [r"tx_out_", r"rx_in_"],
            "west": [r"core_clk$", r"core_rst_n$", r"tck$", r"tms$", r"tdi$", r"tdo$", r"trst_n$",
                     r"scan_", r"test_mode$"],
        },
        "ordered": ["tx_in_data", "rx_out_data", "tx_out_amp", "rx_in_amp"],
    },
}


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_settings(config):
    settings = {}
    for line in config.read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    interface = REPO / "flow" / "power_interface.mk"
    for line in interface.read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings.setdefault(match.group(1), match.group(2))
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = path.read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            masters[match.group(1)] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE", "pins": pins}
    return masters


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        found[name] = match.group(1) if match else ""
    return found


def read_def(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    parts = sections(text)
    components = {}
    for record in parts["COMPONENTS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                          record, re.S)
        if match:
            components[match.group(1)] = {
                "master": match.group(2), "status": match.group(3),
                "x": float(match.group(4)) / units, "y": float(match.group(5)) / units,
                "orient": match.group(6)}
        elif unplaced := re.search(r"-\s+(\S+)\s+(\S+)", record):
            components[unplaced.group(1)] = {"master": unplaced.group(2), "status": "UNPLACED",
                                             "x": 0.0, "y": 0.0, "orient": "N"}
    pins = {}
    for record in parts["PINS"].split(";"):
        name = re.search(r"-\s+(\S+)", record)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", record)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        use = re.search(r"\+\s+USE\s+(\w+)", record)
        if name:
            pins[name.group(1)] = {
                "layer": layer.group(1) if layer else None,
                "x": float(place.group(1)) / units if place else None,
                "y": float(place.group(2)) / units if place else None,
                "use": use.group(1) if use else "SIGNAL"}
    nets = {}
    for record in parts["NETS"].split(";"):
        name = re.search(r"-\s+(\S+)", record)
        if name:
            nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record.split("+")[0])
    rows = [(float(x) / units, float(y) / units, int(count), float(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0",
                                                text, re.M)]
    special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)\b", parts["SPECIALNETS"]))
    return {"die": die, "components": components, "pins": pins, "nets": nets, "rows": rows,
            "special_layers": special_layers, "units": units}


def bbox(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def netlist_area(path, masters):
    area = 0.0
    text = path.read_text()
    for master in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M):
        if master in masters and masters[master]["class"] == "CORE":
            area += masters[master]["width"] * masters[master]["height"]
    return area


def pin_side(pin, die, tolerance=0.5):
    x, y = pin["x"], pin["y"]
    if x is None:
        return None
    if abs(y - die[3]) < tolerance:
        return "north"
    if abs(y - die[1]) < tolerance:
        return "south"
    if abs(x - die[0]) < tolerance:
        return "west"
    if abs(x - die[2]) < tolerance:
        return "east"
    return "inside"


def check_pins(level, design, results):
    rules = LEVELS[level]
    die = design["die"]
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    wrong = []
    unplaced = [name for name, pin in signal_pins.items() if pin["x"] is None]
    for name, pin in signal_pins.items():
        wanted = [side for side, patterns in rules["sides"].items()
                  if any(re.match(pattern, name) for pattern in patterns)]
        if not wanted:
            wrong.append(f"{name} has no side")
        elif pin_side(pin, die) != wanted[0]:
            wrong.append(f"{name} on {pin_side(pin, die)}, not {wanted[0]}")
    results.check("pins placed", not unplaced, f"{len(unplaced)} unplaced" if unplaced else f"{len(signal_pins)} pins")
    results.check("pin sides", not wrong, "; ".join(wrong[:5]))

    disorder = []
    for bus in rules["ordered"]:
        bits = sorted((int(match.group(1)), pin["x"]) for name, pin in signal_pins.items()
                      if (match := re.fullmatch(rf"{bus}\[(\d+)\]", name)) and pin["x"] is not None)
        if not bits or any(later[1] <= earlier[1] for earlier, later in zip(bits, bits[1:])):
            disorder.append(bus)
    results.check("bit order from west to east", not disorder, ", ".join(disorder))

    top_index = LAYERS.index(rules["top_layer"])
    high = [name for name, pin in signal_pins.items()
            if pin["layer"] is None or LAYERS.index(pin["layer"]) > top_index]
    results.check(f"pins at or below {rules['top_layer']}", not high, ", ".join(high[:5]))


def check_partition_macros(design, masters, settings, results):
    macros = {name: component for name, component in design["components"].items()
              if masters[component["master"]]["class"] == "BLOCK"}
    results.check("15 SRAMs placed and fixed", len(macros) == 15 and all(
        component["status"] in ("FIXED", "FIRM") for component in macros.values()), f"{len(macros)} found")
    boxes = {name: bbox(component, masters) for name, component in macros.items()}

    columns = {}
    for name, box in boxes.items():
        columns.setdefault(round(box[0], 2), []).append(name)
    faults = []
    for west, names in sorted(columns.items()):
        names.sort(key=lambda name: -boxes[name][1])
        orients = {macros[name]["orient"] for name in names}
        if len(orients) != 1:
            faults.append(f"column at {west} mixes orientations")
        if macros[names[0]]["master"] != "fakeram_256x64":
            faults.append(f"column at {west} does not start with the root SRAM at its north end")
        exact = [index for index, name in enumerate(names) if "exact" in name.lower()]
        bounded = [index for index, name in enumerate(names) if "bounded" in name.lower()]
        if exact and bounded and exact[0] > bounded[0]:
            faults.append(f"column at {west} has the bounded SRAM north of the exact one")
        for name in names:
            box = boxes[name]
            orient = macros[name]["orient"]
            if orient not in ("N", "FN"):
                faults.append(f"{name} is {orient}")
                continue
            # pins on the west edge unmirrored, on the east edge mirrored
            face = (box[0] - 2.0, box[1], box[0], box[3]) if orient == "N" else (box[2], box[1], box[2] + 2.0, box[3])
            blocked = [other for other, other_box in boxes.items() if other != name and overlaps(face, other_box)]
            core = [float(value) for value in settings["CORE_AREA"].split()]
            if blocked or face[0] < core[0] - 0.01 or face[2] > core[2] + 0.01:
                faults.append(f"{name} faces {'another SRAM' if blocked else 'the core edge'}")
    results.check("SRAM columns and orientation", len(columns) == 5 and not faults,
                  f"{len(columns)} columns; " + "; ".join(faults[:4]) if faults or len(columns) != 5 else "5 columns")

    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    keepouts = [(box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y) for box in boxes.values()]
    intruders = [name for name, component in design["components"].items()
                 if masters[component["master"]]["class"] == "CORE"
                 and any(overlaps(bbox(component, masters), keepout) for keepout in keepouts)]
    results.check("SRAM keep-outs free of cells", not intruders, ", ".join(intruders[:5]))


def check_top_macros(design, masters, settings, results):
    partitions = {name: component for name, component in design["components"].items()
                  if masters[component["master"]]["class"] == "BLOCK"}
    ordered = sorted(partitions.items(), key=lambda item: int(re.search(r"\[(\d+)\\?\]", item[0]).group(1)))
    boxes = [bbox(component, masters) for _, component in ordered]
    faults = []
    if len(ordered) != 8:
        faults.append(f"{len(ordered)} partitions")
    if any(component["orient"] != "N" or component["status"] not in ("FIXED", "FIRM") for _, component in ordered):
        faults.append("a partition is mirrored, turned or not fixed")
    if len({box[1] for box in boxes}) > 1:
        faults.append("partitions not in one row")
    gaps = [later[0] - earlier[2] for earlier, later in zip(boxes, boxes[1:])]
    if any(gap <= 0 or gap > CHANNEL_LIMIT for gap in gaps):
        faults.append(f"channels {min(gaps):.2f} to {max(gaps):.2f} um")
    results.check("partitions in one row, west to east", not faults,
                  "; ".join(faults) if faults else f"channels {max(gaps):.2f} um")

    row_band = (boxes[0][0] - float(settings["MACRO_ROWS_HALO_X"]), boxes[0][1],
                boxes[-1][2] + float(settings["MACRO_ROWS_HALO_X"]), boxes[0][3])
    intruders = [name for name, component in design["components"].items()
                 if masters[component["master"]]["class"] == "CORE" and overlaps(bbox(component, masters), row_band)]
    results.check("no cells in the channels or beside the row", not intruders, ", ".join(intruders[:5]))


def check_utilization(level, design, masters, netlist, results):
    free = sum(count * step * ROW_HEIGHT for _, _, count, step in design["rows"])
    placed = sum(masters[component["master"]]["width"] * masters[component["master"]]["height"]
                 for component in design["components"].values()
                 if masters[component["master"]]["class"] == "CORE")
    if free <= 0:
        results.check("rows", False, "no rows")
        return
    results.check(f"placed utilization at most {PLACED_UTILIZATION:.0%}", placed / free <= PLACED_UTILIZATION,
                  f"{placed / free:.1%} of {free:.0f} um2")
    if level == "shaping_partition":
        if not netlist.is_file():
            results.check("starting utilization", False, f"{netlist} is missing")
            return
        start = netlist_area(netlist, masters) / free
        results.check(f"starting utilization {START_UTILIZATION:.0%}",
                      abs(start - START_UTILIZATION) <= START_TOLERANCE, f"{start:.1%} from the synthesized netlist")


def check_chains(level, design, masters, settings, results):
    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    loads = {}
    for net, connections in nets.items():
        for component, pin in connections:
            pin_net[(component, pin)] = net
    drivers = {}
    for net, connections in nets.items():
        for component, pin in connections:
            if component == "PIN":
                continue
            master = masters.get(components.get(component, {}).get("master"), {})
            if master.get("pins", {}).get(pin) == "OUTPUT":
                drivers[net] = (component, pin)

    def is_scan(component):
        return re.match(r"SDF[HL]", components[component]["master"]) is not None

    scan_flops = {name for name in components if is_scan(name)}
    visited = set()
    lengths = {}
    faults = []
    through = 0
    for port in sorted((name for name in design["pins"] if name.startswith("scan_out[")),
                       key=lambda name: int(re.search(r"\d+", name).group(0))):
        index = int(re.search(r"\d+", port).group(0))
        net = pin_net.get(("PIN", port))
        length = 0
        reached = None
        for _ in range(100000):
            if net is None:
                break
            if ("PIN", f"scan_in[{index}]") in nets[net]:
                reached = "scan_in"
                break
            driver = drivers.get(net)
            if driver is None:
                break
            component, _ = driver
            master = masters[components[component]["master"]]
            if is_scan(component):
                if component in visited:
                    faults.append(f"{component} is on two chains")
                    break
                visited.add(component)
                length += 1
                net = pin_net.get((component, "SI"))
            elif master["class"] == "BLOCK":
                reached = "partition"
                through += 1
                break
            else:
                inputs = [pin for pin, direction in master["pins"].items()
                          if direction == "INPUT" and (component, pin) in pin_net]
                if len(inputs) != 1:
                    break
                net = pin_net[(component, inputs[0])]
        if reached is None:
            faults.append(f"chain {index} does not reach scan_in[{index}]")
        elif reached == "scan_in":
            lengths[index] = length
    missed = scan_flops - visited
    scan_ports = [name for name in design["pins"] if name.startswith("scan_out[")]
    expected = len(scan_ports) - through
    results.check(f"{expected} chains stitched on the free scan ports", len(lengths) == expected and not faults,
                  "; ".join(faults[:3]) if faults else f"{len(lengths)} chains, {through} through partitions")
    longest = max(lengths.values(), default=0)
    results.check(f"chains of at most {CHAIN_LIMIT} flops", 0 < longest <= CHAIN_LIMIT,
                  f"{min(lengths.values(), default=0)} to {longest} flops")
    results.check("every scan flop on a chain", not missed and bool(scan_flops),
                  f"{len(missed)} of {len(scan_flops)} off the chains")
    first_stages = [name for name in scan_flops if re.search(r"sync.*stage1", name)]
    results.check("no synchronizer first stage on a chain", not first_stages, ", ".join(first_stages[:3]))

    unplaced = [name for name, component in components.items() if component["status"] not in ("PLACED", "FIXED", "FIRM")]
    results.check("every instance placed", not unplaced, f"{len(unplaced)} unplaced")


def check_settings(level, design, settings, results):
    top = LEVELS[level]["top_layer"]
    results.check(f"routing layers up to {top}", settings.get("MAX_ROUTING_LAYER") == top,
                  f"MAX_ROUTING_LAYER = {settings.get('MAX_ROUTING_LAYER')}")
    supply_top = "M5" if level == "shaping_partition" else "M9"
    high = [layer for layer in design["special_layers"] if LAYERS.index(layer) > LAYERS.index(supply_top)]
    results.check(f"supply wires up to {supply_top}", not high and bool(design["special_layers"]),
                  ", ".join(sorted(high)) if high else ", ".join(sorted(design["special_layers"])))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(LEVELS), action="append")
    parser.add_argument("--def", dest="def_file", type=Path, help="placed DEF (one level only)")
    parser.add_argument("--config", type=Path, help="flow settings (one level only)")
    parser.add_argument("--netlist", type=Path, help="synthesized netlist (one level only)")
    parser.add_argument("--partition-lef", type=Path, help="the partition's abstract, for the top")
    arguments = parser.parse_args()

    results = Results()
    for level in arguments.level or sorted(LEVELS, reverse=True):
        print(f"{level}:")
        base = REPO / "build" / "flow" / level / "results" / "asap7" / level / "base"
        def_file = arguments.def_file or base / "3_place.def"
        config = arguments.config or REPO / "flow" / level / "config.mk"
        netlist = arguments.netlist or REPO / "build" / "synth" / level / f"{level}.v"
        partition_base = REPO / "build" / "flow" / "shaping_partition" / "results" / "asap7" / "shaping_partition" / "base"
        lefs = [PLATFORM / "lef" / name for name in (
            "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram7_128x64.lef")]
        if level == "kpalime_dm":
            lefs.append(arguments.partition_lef or partition_base / "shaping_partition.lef")
        missing = [str(path) for path in [def_file, config, *lefs] if not path.is_file()]
        if missing:
            results.check("inputs", False, "missing " + ", ".join(missing))
            continue
        settings = read_settings(config)
        masters = read_lefs(lefs)
        design = read_def(def_file)
        unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
        if unknown:
            results.check("masters", False, "no LEF for " + ", ".join(unknown[:5]))
            continue
        check_settings(level, design, settings, results)
        check_pins(level, design, results)
        if level == "shaping_partition":
            check_partition_macros(design, masters, settings, results)
        else:
            check_top_macros(design, masters, settings, results)
        check_utilization(level, design, masters, netlist, results)
        check_chains(level, design, masters, settings, results)

    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed or not results.passed else 0


if __name__ == "__main__":
    sys.exit(main())
