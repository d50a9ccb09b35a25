"""Share of flops behind clock gates at each level and over the whole design, and the gates' levels."""

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

import netlist

FLOP = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|INV|HB\d|CKINV)")
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram7_128x64.lef"]


class Level:
    """One netlist, with the clock source of every flop, gate and block clock pin."""

    def __init__(self, path, masters):
        self.module = netlist.top_module(netlist.read_verilog(path))
        self.connectivity = netlist.Connectivity(self.module, masters)
        if self.connectivity.unknown_cells:
            raise netlist.NetlistError(f"{path}: no pins known for "
                                       + ", ".join(sorted(self.connectivity.unknown_cells)[:5]))
        self.sources = {}

    def source(self, bit):
        """The gate whose GCLK, or the port, that drives a clock net through repeaters."""
        net = self.connectivity.net(bit)
        seen = []
        while net not in self.sources:
            seen.append(net)
            driver = self.connectivity.driver.get(net)
            if driver is None:
                found = ("undriven", net)
                break
            if driver[0] == "port":
                found = ("port", driver[1])
                break
            instance = driver[0]
            if GATE.match(instance.cell):
                found = ("gate", instance)
                break
            if REPEATER.match(instance.cell) and "A" in instance.pins and len(seen) < 1000:
                net = self.connectivity.net(instance.pins["A"][0])
                continue
            found = ("other", instance)
            break
        else:
            found = self.sources[net]
        for net in seen:
            self.sources[net] = found
        return found

    def gate_chain(self, bit):
        """Gates from the clock pin up to the level's port, nearest first, and the port reached."""
        chain = []
        found = self.source(bit)
        while found[0] == "gate":
            gate = found[1]
            if gate in chain:
                return chain, ("loop", gate.name)
            chain.append(gate)
            found = self.source(gate.pins["CLK"][0])
        return chain, found

    def flops(self):
        return [instance for instance in self.module.instances if FLOP.match(instance.cell)]

    def gates(self):
        return [instance for instance in self.module.instances if GATE.match(instance.cell)]


def describe(found):
    kind, value = found
    if kind == "port":
        return f"port {value}"
    if kind == "other":
        return f"{value.cell} {value.name}"
    return f"{kind} {value}"


def summarize(label, level, outside=None):
    """Flops behind a gate of this level, and, with the clock pin's gates above, behind any gate."""
    flops = level.flops()
    own = 0
    anywhere = 0
    ungated = Counter()
    for flop in flops:
        chain, found = level.gate_chain(flop.pins["CLK"][0])
        if chain:
            own += 1
            anywhere += 1
            continue
        ungated[describe(found)] += 1
        if outside is not None and found[0] == "port" and outside(found[1]):
            anywhere += 1
    return {"label": label, "flops": len(flops), "own": own, "anywhere": anywhere, "ungated": ungated}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("partition", type=Path, help="the partition's gate-level netlist")
    parser.add_argument("top", type=Path, help="the top's gate-level netlist, with the partitions as cells")
    parser.add_argument("--partition-cell", default="shaping_partition")
    parser.add_argument("--partition-clock", default="core_clk")
    parser.add_argument("--limit", type=float, default=0.95)
    arguments = parser.parse_args()

    try:
        masters = netlist.read_lef_pins([PLATFORM / "lef" / name for name in LEFS])
        for path in (arguments.partition, arguments.top):
            if not path.is_file():
                raise netlist.NetlistError(f"{path} is missing")
        partition = Level(arguments.partition, masters)
        masters[arguments.partition_cell] = netlist.masters_from_module(partition.module)
        top = Level(arguments.top, masters)
    except netlist.NetlistError as error:
        print(f"FAIL gating: {error}")
        return 1

    # partition clock pins in the top
    blocks = [instance for instance in top.module.instances if instance.cell == arguments.partition_cell]
    root_gates = {}
    block_chains = {}
    for block in blocks:
        chain, found = top.gate_chain(block.pins[arguments.partition_clock][0])
        block_chains[block.name] = (chain, found)
        if chain:
            root_gates[block.name] = chain[0]
    all_blocks_gated = bool(blocks) and len(root_gates) == len(blocks)

    partition_figures = summarize(arguments.partition_cell, partition,
                                  outside=lambda port: port == arguments.partition_clock and all_blocks_gated)
    top_figures = summarize(f"{top.module.name} (own flops)", top)

    # roles of the partition's gates
    over_gates = set()
    over_flops = Counter()
    for gate in partition.gates():
        chain, _ = partition.gate_chain(gate.pins["CLK"][0])
        over_gates.update(chain)
    for flop in partition.flops():
        chain, _ = partition.gate_chain(flop.pins["CLK"][0])
        for gate in chain:
            if gate in over_gates:
                over_flops[gate.name] += 1
    leaf_gates = {partition.gate_chain(flop.pins["CLK"][0])[0][0].name
                  for flop in partition.flops() if partition.gate_chain(flop.pins["CLK"][0])[0]}
    top_leaf_gates = {top.gate_chain(flop.pins["CLK"][0])[0][0].name
                      for flop in top.flops() if top.gate_chain(flop.pins["CLK"][0])[0]}

    copies = len(blocks)
    whole_flops = copies * partition_figures["flops"] + top_figures["flops"]
    whole_own = copies * partition_figures["own"] + top_figures["own"]
    whole_any = copies * partition_figures["anywhere"] + top_figures["own"]

    print(f"partition: {arguments.partition}")
    print(f"top:       {arguments.top}")
    print("Flops are DFF* and SDF* cells. A clock pin is traced through buffers and inverters to the GCLK")
    print("of a clock gate or to a port, and on from each gate's CLK in the same way.")
    print()
    print(f"{'level':<30} {'flops':>9} {'behind a gate':>14} {'share':>8}")
    rows = [(f"{partition_figures['label']}, its own gates", partition_figures["flops"], partition_figures["own"]),
            (top_figures["label"], top_figures["flops"], top_figures["own"]),
            (f"whole ({copies} + top), own gates", whole_flops, whole_own),
            ("whole, with the root gates", whole_flops, whole_any)]
    for label, flops, gated in rows:
        print(f"{label:<30} {flops:>9} {gated:>14} {gated / max(flops, 1):>8.2%}")
    print()
    for figures in (partition_figures, top_figures):
        for source, number in figures["ungated"].most_common(6):
            print(f"not behind a gate in {figures['label']}: {number} flops from {source}")
    print()
    print("gates by level:")
    print(f"  partition root gates in the top: {len(root_gates)} of {copies} partition clock pins "
          f"({', '.join(sorted({gate.cell for gate in root_gates.values()}))})")
    for name, (chain, found) in sorted(block_chains.items()):
        if not chain:
            print(f"    {name}: clock from {describe(found)}, no gate")
    print(f"  gates with further gates behind them in the partition: {len(over_gates)}")
    for gate in sorted(over_gates, key=lambda gate: gate.name):
        print(f"    {gate.name}: {over_flops[gate.name]} flops behind it")
    print(f"  gates that clock flops: {len(leaf_gates)} in the partition, {len(top_leaf_gates)} in the top")
    other_gates = [gate for gate in partition.gates() if gate not in over_gates and gate.name not in leaf_gates]
    print(f"  gates in the partition that clock neither flops nor gates (macro clocks): {len(other_gates)}")

    faults = []
    if copies == 0:
        faults.append(f"the top holds no {arguments.partition_cell}")
    if whole_flops == 0:
        faults.append("no flops")
    share = whole_own / max(whole_flops, 1)
    if share < arguments.limit:
        faults.append(f"whole design {share:.2%} behind gates of their own level, under {arguments.limit:.0%}")
    if not all_blocks_gated:
        faults.append(f"{copies - len(root_gates)} partition clock pins without a root gate")
    if not over_gates:
        faults.append("no engine-level gate (a gate with gates behind it) in the partition")
    if not leaf_gates:
        faults.append("no register gates in the partition")
    print()
    if faults:
        print("FAIL gating: " + "; ".join(faults))
        return 1
    print(f"PASS gating: {share:.2%} of {whole_flops} flops behind gates of their own level "
          f"({whole_any / whole_flops:.2%} with the root gates), gates at three levels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
