"""Trace every scan chain of the top, through the partitions' netlists, and write its shift simulation."""

import argparse
import json
import random
import re
import sys
from pathlib import Path

import netlist
import scan_chains
from scan_chains import BUFFER, INVERTER, SCAN_FLOP, ChainError

CLOCK_GATE = re.compile(r"^ICG")
EXTRA_CYCLES = 128


def clock_port(connectivity, bit):
    """The input port that clocks a pin, through the tree's buffers, inverters and clock gates."""
    net = connectivity.net(bit)
    for _ in range(1000):
        driver = connectivity.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return driver[1]
        instance = driver[0]
        if CLOCK_GATE.match(instance.cell):
            net = connectivity.net(instance.pins["CLK"][0])
        elif BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
            net = connectivity.net(instance.pins["A"][0])
        else:
            return None
    return None


class GateWalk:
    """The first clock gate above a clock pin whose test enable does not come from test_mode, if any."""

    def __init__(self, connectivity):
        self.connectivity = connectivity
        self.closed = {}

    def closed_gate(self, bit):
        net = self.connectivity.net(bit)
        path = []
        gate = None
        for _ in range(1000):
            if net in self.closed:
                gate = self.closed[net]
                break
            path.append(net)
            driver = self.connectivity.driver.get(net)
            if driver is None or driver[0] == "port":
                break
            instance = driver[0]
            if CLOCK_GATE.match(instance.cell):
                enable = instance.pins["SE"][0]
                if scan_chains.source_port(self.connectivity, enable) != "test_mode":
                    source = self.connectivity.driver.get(self.connectivity.net(enable))
                    gate = (instance.name, source[0].cell if source and source[0] != "port" else str(source))
                    break
                net = self.connectivity.net(instance.pins["CLK"][0])
            elif BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                net = self.connectivity.net(instance.pins["A"][0])
            else:
                break
        for step in path:
            self.closed[step] = gate
        return gate


def gated_flops(walk, flops, chain):
    """Count the flops behind closed gates, and keep the first such gate as an example."""
    for flop in flops:
        gate = walk.closed_gate(flop.pins["CLK"][0])
        if gate is not None:
            chain["gated"] += 1
            chain.setdefault("gate", gate)


class Partition:
    """A partition's chains, traced in its own netlist, keyed by the bit of its scan_out port."""

    def __init__(self, path, masters):
        self.module = netlist.top_module(netlist.read_verilog(path))
        self.connectivity = netlist.Connectivity(self.module, masters)
        if self.connectivity.unknown_cells:
            raise ChainError(f"{path}: no pins known for " + ", ".join(sorted(self.connectivity.unknown_cells)[:5]))
        if "scan_out" not in self.module.ports or "scan_in" not in self.module.ports:
            raise ChainError(f"{path}: {self.module.name} has no scan ports")
        self.chains = {}
        self.faults = []
        enable_sources = {}
        on_chains = set()
        for instance in self.module.instances:
            if SCAN_FLOP.match(instance.cell):
                net = self.connectivity.net(instance.pins["SE"][0])
                if net not in enable_sources:
                    enable_sources[net] = scan_chains.source_port(self.connectivity, instance.pins["SE"][0])
        for bit in self.module.ports["scan_out"][1]:
            start, flops, inversions = scan_chains.trace(self.connectivity, bit)
            clocks = {clock_port(self.connectivity, flop.pins["CLK"][0]) for flop in flops}
            if clocks != {"core_clk"}:
                self.faults.append(f"partition {bit}: flops clocked from {', '.join(sorted(map(str, clocks)))}")
            self.faults += [f"partition {fault}" for fault in scan_chains.check_enables(self.connectivity, flops,
                                                                                      enable_sources)]
            for flop in flops:
                if flop.name in on_chains:
                    self.faults.append(f"partition {flop.name} is on two chains")
                on_chains.add(flop.name)
            self.chains[bit] = {"input": start, "flops": flops, "inversions": inversions}
        self.scan_flops = [instance for instance in self.module.instances if SCAN_FLOP.match(instance.cell)]
        off = [flop.name for flop in self.scan_flops if flop.name not in on_chains]
        if off:
            self.faults.append(f"{len(off)} partition scan flops on no chain, such as {off[0]}")
        self.closed = scan_chains.closed_gates(self.connectivity, self.scan_flops,
                                               lambda bit: scan_chains.source_port(self.connectivity, bit))
        walk = GateWalk(self.connectivity)
        for chain in self.chains.values():
            chain["gated"] = 0
            gated_flops(walk, chain["flops"], chain)

    def port_bit(self, port, position):
        return self.module.ports[port][1][position]


def trace_top(connectivity, partition, port_bit):
    """Walk from a top scan output back to a scan input, into a partition's chain wherever one drives it."""
    segments = []
    inversions = 0
    net = connectivity.net(port_bit)
    seen = set()
    while True:
        if net in seen:
            raise ChainError(f"{port_bit}: the chain loops at {net}")
        seen.add(net)
        driver = connectivity.driver.get(net)
        if driver is None:
            raise ChainError(f"{port_bit}: net {net} has no driver")
        if driver[0] == "port":
            if not driver[2].startswith("scan_in["):
                raise ChainError(f"{port_bit}: the chain starts at port {driver[2]}, not a scan input")
            segments.reverse()
            return driver[2], segments, inversions
        instance, pin, position = driver
        if instance.cell == partition.module.name:
            if pin != "scan_out":
                raise ChainError(f"{port_bit}: {instance.name} pin {pin} stands in the chain")
            inner = partition.chains[partition.port_bit("scan_out", position)]
            segments.append(("partition", instance, partition.port_bit("scan_out", position), inner))
            inversions += inner["inversions"]
            entry = partition.module.ports["scan_in"][1].index(inner["input"])
            net = connectivity.net(instance.pins["scan_in"][entry])
        elif SCAN_FLOP.match(instance.cell) and pin == "QN":
            segments.append(("flop", instance))
            inversions += 1
            net = connectivity.net(instance.pins["SI"][0])
        elif BUFFER.match(instance.cell):
            net = connectivity.net(instance.pins["A"][0])
        elif INVERTER.match(instance.cell):
            inversions += 1
            net = connectivity.net(instance.pins["A"][0])
        else:
            raise ChainError(f"{port_bit}: {instance.cell} {instance.name} (pin {pin}) stands in the chain")


def describe(connectivity, walk, bit, start, segments, inversions):
    top_flops = [segment[1] for segment in segments if segment[0] == "flop"]
    inner = [segment for segment in segments if segment[0] == "partition"]
    chain = {"output": bit, "input": start, "inversions": inversions, "top_flops": top_flops, "gated": 0,
             "segments": [(instance.name, inner_bit) for _, instance, inner_bit, _ in inner]}
    clocks = {clock_port(connectivity, flop.pins["CLK"][0]) for flop in top_flops}
    gated_flops(walk, top_flops, chain)
    for _, instance, _, segment in inner:
        clocks.add(clock_port(connectivity, instance.pins["core_clk"][0]))
        gate = walk.closed_gate(instance.pins["core_clk"][0])
        if gate is not None:
            chain["gated"] += len(segment["flops"])
            chain.setdefault("gate", gate)
        elif segment["gated"]:
            chain["gated"] += segment["gated"]
            chain.setdefault("gate", (f"{instance.name}.{segment['gate'][0]}", segment["gate"][1]))
    chain["flops"] = len(top_flops) + sum(len(segment["flops"]) for _, _, _, segment in inner)
    chain["clocks"] = clocks
    chain["clock"] = next(iter(clocks)) if len(clocks) == 1 else None
    return chain


def check_plan(chains, blocks, partitions, per_partition, own_chains, clock_chains, limit):
    """Chain count, ports and lengths against the plan: one top chain for each partition chain on the
    first ports, then the top's own core chains, and a chain for each named clock on the last ports."""
    faults = []
    if len(blocks) != partitions:
        faults.append(f"{len(blocks)} partitions, the plan has {partitions}")
    expected = partitions * per_partition + own_chains + len(clock_chains)
    if len(chains) != expected:
        faults.append(f"{len(chains)} chains, the plan has {expected}")
    by_port = sorted(chains, key=lambda chain: int(re.search(r"\[(\d+)\]", chain["output"]).group(1)))
    carried = {}
    for index, chain in enumerate(by_port):
        if chain["input"] != chain["output"].replace("scan_out", "scan_in"):
            faults.append(f"{chain['output']} starts at {chain['input']}")
        if chain["flops"] == 0:
            faults.append(f"{chain['output']} holds no flop")
        if chain["flops"] > limit:
            faults.append(f"{chain['output']} holds {chain['flops']} flops, over {limit}")
        if chain["clock"] is None:
            faults.append(f"{chain['output']} mixes clocks {', '.join(sorted(map(str, chain['clocks'])))}")
        for segment in chain["segments"]:
            if segment in carried:
                faults.append(f"{segment[0]} {segment[1]} is carried by {carried[segment]} and {chain['output']}")
            carried[segment] = chain["output"]
        if index < partitions * per_partition:
            if len(chain["segments"]) != 1 or chain["top_flops"]:
                faults.append(f"{chain['output']} should carry one partition chain alone, carries "
                              f"{len(chain['segments'])} and {len(chain['top_flops'])} top flops")
        elif index < partitions * per_partition + own_chains:
            if chain["segments"] or chain["clock"] in clock_chains:
                faults.append(f"{chain['output']} should hold the top's own core flops")
        else:
            wanted = clock_chains[index - partitions * per_partition - own_chains] \
                if index - partitions * per_partition - own_chains < len(clock_chains) else None
            if chain["segments"] or chain["clock"] != wanted:
                faults.append(f"{chain['output']} should hold the {wanted} flops alone")
    if len(carried) != partitions * per_partition:
        faults.append(f"{len(carried)} partition chains reach the top's ports, the plan has "
                      f"{partitions * per_partition}")
    return faults


def write_bench(out, module, chains, periods):
    inputs = [(name, bits) for name, (direction, bits) in module.ports.items() if direction == "input"]
    outputs = [(name, bits) for name, (direction, bits) in module.ports.items() if direction == "output"]
    held = {"scan_en": 1, "test_mode": 1, "core_rst_n": 1, "trst_n": 1, "tms": 1}
    lines = ["`timescale 1ns/1ps", "", "// Scan shift through every chain of the top, written by checks/scan_top.py",
             "module scan_top_tb;", ""]
    for name, bits in inputs + outputs:
        width = f"[{len(bits) - 1}:0] " if len(bits) > 1 or "[" in bits[0] else ""
        lines.append(f"  logic {width}{name};")
    lines += ["", f"  {module.name} dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for name, _ in inputs + outputs))
    lines += ["  );", "", "  int failed = 0;", ""]
    for clock, period in periods.items():
        lines.append(f"  always #{period / 2:g} {clock} = ~{clock};")

    # one shift task a clock
    for clock, period in periods.items():
        members = [chain for chain in chains if chain["clock"] == clock]
        count = len(members)
        length = max(chain["flops"] for chain in members) + EXTRA_CYCLES
        (out / f"patterns_{clock}.mem").write_text(patterns(count, length, clock))
        ports = ", ".join(re.search(r"\[(\d+)\]", chain["output"]).group(1) for chain in members)
        lines += [
            "", f"  // chains on {clock}",
            f"  localparam int {clock}_port [{count}] = '{{{ports}}};",
            f"  localparam int {clock}_length [{count}] = '{{" + ", ".join(str(chain["flops"]) for chain in members)
            + "};",
            f"  localparam bit {clock}_inverted [{count}] = '{{"
            + ", ".join(str(chain["inversions"] % 2) for chain in members) + "};",
            f"  localparam string {clock}_name [{count}] = '{{" + ", ".join(f'"{label(chain)}"' for chain in members)
            + "};",
            f"  logic [{count - 1}:0] {clock}_pattern [{length}];",
            "",
            f"  // A bit enters each chain every cycle, and each output is read before the next rising edge.",
            f"  task automatic shift_{clock}();",
            f"    int early [{count}];",
            f"    int mismatches [{count}];",
            f"    int first [{count}];",
            f"    logic [{count - 1}:0] sampled;",
            f'    $readmemb("patterns_{clock}.mem", {clock}_pattern);',
            f"    for (int chain = 0; chain < {count}; chain++) begin",
            "      early[chain] = 0;",
            "      mismatches[chain] = 0;",
            "      first[chain] = -1;",
            "    end",
            f"    for (int cycle = 0; cycle < {length}; cycle++) begin",
            "      #0.5;",
            f"      for (int chain = 0; chain < {count}; chain++) "
            f"scan_in[{clock}_port[chain]] = {clock}_pattern[cycle][chain];",
            f"      #{period - 0.6:g};",
            f"      for (int chain = 0; chain < {count}; chain++) sampled[chain] = scan_out[{clock}_port[chain]];",
            f"      for (int chain = 0; chain < {count}; chain++) begin",
            f"        if (cycle < {clock}_length[chain] - 1) begin",
            "          if (!$isunknown(sampled[chain])) early[chain]++;",
            f"        end else if (sampled[chain] !== ({clock}_pattern[cycle - {clock}_length[chain] + 1][chain] "
            f"^ {clock}_inverted[chain])) begin",
            "          if (mismatches[chain] == 0) first[chain] = cycle;",
            "          mismatches[chain]++;",
            "        end",
            "      end",
            "      #0.1;",
            "    end",
            "",
            "    // one line a chain",
            f"    for (int chain = 0; chain < {count}; chain++) begin",
            "      if (early[chain] == 0 && mismatches[chain] == 0) begin",
            f'        $display("%s: %0d flops, the pattern comes out after %0d edges", {clock}_name[chain], '
            f"{clock}_length[chain], {clock}_length[chain]);",
            "      end else begin",
            "        failed++;",
            f'        $display("FAIL %s: %0d flops, %0d bits known too early, %0d of %0d bits wrong from cycle %0d", '
            f"{clock}_name[chain], {clock}_length[chain], early[chain], mismatches[chain], "
            f"{length} - {clock}_length[chain] + 1, first[chain]);",
            "      end",
            "    end",
            f'    $display("{clock}: {count} chains, {length} cycles at {round(period * 1000)} ps");',
            "  endtask"]

    # all clocks at once
    lines += ["", "  initial begin"]
    for name, _ in inputs:
        if name in periods:
            lines.append(f"    {name} = 1'b0;")
        elif name != "scan_in":
            lines.append(f"    {name} = '{held.get(name, 0)};")
    lines += ["    scan_in = 'x;", "    fork"]
    lines += [f"      shift_{clock}();" for clock in periods]
    lines += ["    join",
              f'    $display("%0d of %0d chains shift", {len(chains)} - failed, {len(chains)});',
              '    if (failed == 0) $display("SCAN PASS");',
              "    $finish;",
              "  end", "", "endmodule", ""]
    (out / "scan_top_tb.sv").write_text("\n".join(lines))


def label(chain):
    if chain["segments"]:
        return f"{chain['output']} ({' '.join(' '.join(segment) for segment in chain['segments'])})"
    return f"{chain['output']} (top, {chain['clock']})"


def patterns(width, length, seed_text):
    generator = random.Random(f"{seed_text}:{width}:{length}")
    rows = ["".join(str(generator.getrandbits(1)) for _ in range(width)) for _ in range(length)]
    return "\n".join(row[::-1] for row in rows) + "\n"


def kind(chain):
    if chain["segments"]:
        return "partition"
    return "top " + str(chain["clock"])


def verdict(out):
    """The simulation's lines a chain, against the table of chains that the trace wrote."""
    chains = json.loads((out / "chains.json").read_text())
    log = out / "sim.log"
    text = log.read_text(errors="replace") if log.is_file() else ""
    shifted = set(re.findall(r"^(scan_out\[\d+\]) .*the pattern comes out", text, re.M))
    failed = set(re.findall(r"^FAIL (scan_out\[\d+\]) .*bits known too early", text, re.M))
    if not re.search(r"^\d+ of \d+ chains shift", text, re.M):
        print(f"FAIL scan-top: the simulation did not run to its end ({log})")
        return 1
    silent = [chain["output"] for chain in chains if chain["output"] not in shifted | failed]
    if silent:
        print(f"FAIL scan-top: the simulation reported nothing on {', '.join(silent[:4])}")
        return 1
    groups = {}
    for chain in chains:
        groups.setdefault(kind(chain), []).append(chain)
    parts = []
    for name, members in sorted(groups.items()):
        good = sum(chain["output"] in shifted for chain in members)
        parts.append(f"{good} of {len(members)} {name} chain{'s' if len(members) > 1 else ''}")
    print(f"{len(shifted)} of {len(chains)} chains shift: {', '.join(parts)}")
    if not failed:
        print("SCAN TOP PASS")
        return 0
    lines = re.findall(r"^FAIL scan_out.*$", text, re.M)
    for line in lines[:8]:
        print(line)
    if len(lines) > 8:
        print(f"... and {len(lines) - 8} more chains ({log})")
    losers = [chain for chain in chains if chain["output"] in failed]
    gated = [chain for chain in losers if chain["gated"]]
    line = f"FAIL scan-top: {len(failed)} of {len(chains)} chains do not shift."
    if gated:
        example = gated[0]
        line += (f" {len(gated)} of them hold flops behind clock gates whose test enable is not test_mode "
                 f"({sum(chain['gated'] for chain in gated)} flops in all). On {label(example)}, "
                 f"{example['gated']} of the {example['flops']} flops are behind such gates, one of them "
                 f"{example['gate'][0]} with its test enable from {example['gate'][1]}.")
    if len(gated) < len(losers):
        other = next(chain for chain in losers if not chain["gated"])
        line += f" {len(losers) - len(gated)} fail with every gate open, such as {label(other)}."
    print(line)
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, nargs="?", help="the top's netlist with stitched chains")
    parser.add_argument("--partition", type=Path, help="the partition's netlist")
    parser.add_argument("--out", type=Path, required=True, help="folder for the bench and its files")
    parser.add_argument("--verdict", action="store_true", help="judge the simulation's log in --out")
    parser.add_argument("--sram-models", type=Path, nargs="*", default=[])
    parser.add_argument("--partitions", type=int, default=8)
    parser.add_argument("--partition-chains", type=int, default=12)
    parser.add_argument("--own-chains", type=int, default=7, help="the top's own chains on core_clk")
    parser.add_argument("--clock-chains", nargs="*", default=["tck"], help="clocks with a chain of their own")
    parser.add_argument("--limit", type=int, default=2000, help="flops a chain at most")
    parser.add_argument("--period", action="append", default=[], metavar="CLOCK=NS",
                        help="shift period of a clock (default core_clk=5 tck=40)")
    arguments = parser.parse_args()
    if arguments.verdict:
        return verdict(arguments.out)
    if arguments.netlist is None or arguments.partition is None:
        parser.error("the top's and the partition's netlists are needed")
    periods = {"core_clk": 5.0, "tck": 40.0}
    for item in arguments.period:
        clock, _, value = item.partition("=")
        periods[clock] = float(value)
    arguments.out.mkdir(parents=True, exist_ok=True)
    for old in [*arguments.out.glob("patterns_*.mem"), *(arguments.out / name for name in ("sim.log", "chains.json",
                                                                             "chains.txt"))]:
        old.unlink(missing_ok=True)

    try:
        for path in (arguments.netlist, arguments.partition):
            if not path.is_file():
                raise ChainError(f"{path} is missing")
        masters = netlist.read_lef_pins([scan_chains.PLATFORM / "lef" / name for name in scan_chains.LEFS])
        partition = Partition(arguments.partition, masters)
        masters[partition.module.name] = netlist.masters_from_module(partition.module)
        module = netlist.top_module(netlist.read_verilog(arguments.netlist))
        connectivity = netlist.Connectivity(module, masters)
        if connectivity.unknown_cells:
            raise ChainError("no pins known for " + ", ".join(sorted(connectivity.unknown_cells)[:5]))
        outputs = module.ports.get("scan_out")
        if outputs is None or outputs[0] != "output":
            raise ChainError(f"{module.name} has no scan_out port")
        blocks = [instance for instance in module.instances if instance.cell == partition.module.name]

        # chains, from each scan output back
        chains = []
        faults = list(partition.faults)
        on_chains = set()
        walk = GateWalk(connectivity)
        for bit in outputs[1]:
            start, segments, inversions = trace_top(connectivity, partition, bit)
            chain = describe(connectivity, walk, bit, start, segments, inversions)
            for flop in chain["top_flops"]:
                if flop.name in on_chains:
                    faults.append(f"{flop.name} is on two chains")
                on_chains.add(flop.name)
            scan_chains.check_order(chain["top_flops"])
            chains.append(chain)
        chains.sort(key=lambda chain: int(re.search(r"\[(\d+)\]", chain["output"]).group(1)))
        faults += check_plan(chains, blocks, arguments.partitions, arguments.partition_chains, arguments.own_chains,
                             arguments.clock_chains, arguments.limit)

        # scan enables, test mode and the partitions' clocks
        for flop in (flop for chain in chains for flop in chain["top_flops"]):
            if scan_chains.source_port(connectivity, flop.pins["SE"][0]) != "scan_en":
                faults.append(f"{flop.name}: SE is not fed from scan_en")
                break
        for block in blocks:
            for pin in ("scan_en", "test_mode"):
                if scan_chains.source_port(connectivity, block.pins[pin][0]) != pin:
                    faults.append(f"{block.name}: {pin} is not fed from the top's {pin}")
            if clock_port(connectivity, block.pins["core_clk"][0]) != "core_clk":
                faults.append(f"{block.name}: core_clk is not clocked from the top's core_clk")
        scan_flops = [instance for instance in module.instances if SCAN_FLOP.match(instance.cell)]
        off = [flop.name for flop in scan_flops if flop.name not in on_chains]
        if off:
            faults.append(f"{len(off)} top scan flops on no chain, such as {off[0]}")
        missing = {chain["clock"] for chain in chains} - set(periods) - {None}
        if missing:
            faults.append(f"no shift period for {', '.join(sorted(missing))}")
    except (netlist.NetlistError, ChainError) as error:
        print(f"FAIL scan-top: {error}")
        return 1

    # table of chains, and a line for each kind
    table = [f"{'output':<14} {'input':<14} {'flops':>6} {'top':>5} {'gated':>6} {'clock':<9} partition chain"]
    for chain in chains:
        inner = " ".join(" ".join(segment) for segment in chain["segments"])
        table.append(f"{chain['output']:<14} {chain['input']:<14} {chain['flops']:>6} {len(chain['top_flops']):>5} "
                     f"{chain['gated']:>6} {str(chain['clock']):<9} {inner}")
    (arguments.out / "chains.txt").write_text("\n".join(table) + "\n")
    print(f"netlist: {arguments.netlist} ({module.name}) with {len(blocks)} x {arguments.partition} "
          f"({partition.module.name}); chains in {arguments.out / 'chains.txt'}")
    groups = {}
    for chain in chains:
        groups.setdefault(kind(chain), []).append(chain)
    for name, members in sorted(groups.items()):
        lengths = sorted(chain["flops"] for chain in members)
        ports = sorted(int(re.search(r"\[(\d+)\]", chain["output"]).group(1)) for chain in members)
        where = f"scan_out[{ports[0]}] to [{ports[-1]}]" if len(ports) > 1 else f"scan_out[{ports[0]}]"
        size = f"{lengths[0]} to {lengths[-1]}" if lengths[0] != lengths[-1] else f"{lengths[0]}"
        print(f"{len(members)} {name} chain{'s' if len(members) > 1 else ''} on {where}, {size} flops, "
              f"{sum(chain['gated'] for chain in members)} flops behind gates that test_mode does not open")
    total = len(on_chains) + len(blocks) * len(partition.scan_flops)
    print(f"{total} scan flops on {len(chains)} chains: {len(on_chains)} of the top's own and "
          f"{len(partition.scan_flops)} in each of {len(blocks)} partitions")

    # clock gates that test_mode does not open
    top_flops = [flop for chain in chains for flop in chain["top_flops"]]
    closed = scan_chains.closed_gates(connectivity, top_flops, lambda bit: scan_chains.source_port(connectivity, bit))
    block_clocks = [netlist.Instance(block.name, "", {"CLK": block.pins["core_clk"]}) for block in blocks]
    closed.update(scan_chains.closed_gates(connectivity, block_clocks,
                                           lambda bit: scan_chains.source_port(connectivity, bit)))
    for where, gates in (("the top", closed), ("each partition", partition.closed)):
        if gates:
            name, driver = next(iter(gates.items()))
            print(f"note: {len(gates)} clock gates over chain flops in {where} take their test enable from "
                  f"elsewhere than test_mode (such as {name}, from {driver}); the flops behind them shift only if "
                  f"the simulation shows those gates open")
    if faults:
        print("FAIL scan-top: " + "; ".join(faults[:6]))
        return 1

    # patterns and bench
    write_bench(arguments.out, module, chains, {clock: periods[clock] for clock in periods
                                                if any(chain["clock"] == clock for chain in chains)})
    try:
        models = scan_chains.write_models(scan_chains.PLATFORM / "verilog" / "stdcell", arguments.out)
    except ChainError as error:
        print(f"FAIL scan-top: {error}")
        return 1
    files = [*models, *[path.resolve() for path in arguments.sram_models], arguments.partition.resolve(),
             arguments.netlist.resolve(), (arguments.out / "scan_top_tb.sv").resolve()]
    (arguments.out / "files.f").write_text("\n".join(str(path) for path in files) + "\n")
    table = [{key: chain.get(key) for key in ("output", "input", "flops", "gated", "gate", "clock", "segments")}
             for chain in chains]
    (arguments.out / "chains.json").write_text(json.dumps(table, indent=1) + "\n")
    print(f"bench written to {arguments.out / 'scan_top_tb.sv'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
