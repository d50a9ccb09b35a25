"""Share of SLVT cells among the standard-cell instances of each level and of the whole design."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import netlist

THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R)$")
NOT_COUNTED = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")


def masters_of(path):
    if path.suffix == ".def" or path.name.endswith(".def.gz"):
        return [master for _, master in netlist.read_def_components(path)]
    module = netlist.top_module(netlist.read_verilog(path))
    return [instance.cell for instance in module.instances]


def tally(masters):
    count = Counter()
    others = Counter()
    for master in masters:
        match = THRESHOLD.search(master)
        if match is None:
            others[master] += 1
        elif NOT_COUNTED.match(master):
            count["fill and tap"] += 1
        else:
            count[match.group(1)] += 1
    return count, others


def line(label, count):
    counted = count["SL"] + count["L"] + count["R"]
    share = count["SL"] / counted if counted else 0.0
    print(f"{label:<24} {count['SL']:>9} {count['L']:>9} {count['R']:>9} {counted:>10} {share:>8.2%}")
    return counted, share


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("partition", type=Path, help="the partition's netlist or DEF")
    parser.add_argument("top", type=Path, help="the top's netlist or DEF")
    parser.add_argument("--partition-cell", default="shaping_partition")
    parser.add_argument("--limit", type=float, default=0.28)
    arguments = parser.parse_args()

    try:
        for path in (arguments.partition, arguments.top):
            if not path.is_file():
                raise netlist.NetlistError(f"{path} is missing")
        partition, partition_others = tally(masters_of(arguments.partition))
        top_masters = masters_of(arguments.top)
        top, top_others = tally(top_masters)
    except netlist.NetlistError as error:
        print(f"FAIL slvt: {error}")
        return 1

    copies = top_others.get(arguments.partition_cell, 0)
    print(f"partition: {arguments.partition}")
    print(f"top:       {arguments.top} ({copies} instances of {arguments.partition_cell})")
    print("Counted: every ASAP7 standard cell (logic, flops, clock gates, buffers, ties), by its name's")
    print("suffix (_SL, _L, _R). Not counted: fill, decap and tap cells, macros and the partitions.")
    print()
    print(f"{'level':<24} {'SLVT':>9} {'LVT':>9} {'RVT':>9} {'counted':>10} {'SLVT':>8}")
    whole = Counter()
    for _ in range(copies):
        whole.update({key: partition[key] for key in ("SL", "L", "R")})
    whole.update({key: top[key] for key in ("SL", "L", "R")})
    partition_counted, _ = line("shaping_partition", partition)
    top_counted, _ = line("kpalime_dm (own cells)", top)
    whole_counted, whole_share = line(f"whole ({copies} + top)", whole)
    print()
    for label, count, others in (("partition", partition, partition_others), ("top", top, top_others)):
        left_out = ", ".join(f"{master} {number}" for master, number in sorted(others.items()))
        print(f"left out of the {label}: fill and tap {count['fill and tap']}; {left_out or 'no macros'}")

    faults = []
    if copies == 0:
        faults.append(f"the top holds no {arguments.partition_cell}")
    if partition_counted == 0 or top_counted == 0:
        faults.append("a level has no standard cells")
    if whole_share > arguments.limit:
        faults.append(f"whole design {whole_share:.2%} over {arguments.limit:.0%}")
    print()
    if faults:
        print("FAIL slvt: " + "; ".join(faults))
        return 1
    print(f"PASS slvt: {whole_share:.2%} of {whole_counted} instances, at most {arguments.limit:.0%}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
