"""Trace every scan chain of a netlist and write the shift simulation that proves each one."""

import argparse
import os
import random
import re
import sys
from pathlib import Path

import netlist

SCAN_FLOP = re.compile(r"^SDF([HL])")
PLAIN_FLOP = re.compile(r"^DFF")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram7_128x64.lef"]
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
EXTRA_CYCLES = 128


class ChainError(Exception):
    pass


def trace(connectivity, port_bit):
    """Walk from a scan output back to a scan input: the flops, the inversions and the input reached."""
    flops = []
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
            flops.reverse()
            return driver[2], flops, inversions
        instance, pin, _ = driver
        if SCAN_FLOP.match(instance.cell) and pin == "QN":
            flops.append(instance)
            inversions += 1
            net = connectivity.net(instance.pins["SI"][0])
        elif BUFFER.match(instance.cell):
            net = connectivity.net(instance.pins["A"][0])
        elif INVERTER.match(instance.cell):
            inversions += 1
            net = connectivity.net(instance.pins["A"][0])
        else:
            raise ChainError(f"{port_bit}: {instance.cell} {instance.name} (pin {pin}) stands in the chain")


def check_enables(connectivity, flops, enable_sources):
    """Every flop of a chain takes its scan enable from scan_en, through buffers and inverter pairs."""
    faults = []
    for flop in flops:
        se = connectivity.net(flop.pins["SE"][0])
        if enable_sources.get(se) != "scan_en":
            faults.append(f"{flop.name}: SE is not fed from scan_en")
            if len(faults) > 4:
                break
    return faults


def source_port(connectivity, bit):
    """The input port that drives a net through buffers and inverters, and whether it comes inverted."""
    net = connectivity.net(bit)
    inverted = False
    for _ in range(200):
        driver = connectivity.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return f"~{driver[1]}" if inverted else driver[1]
        instance = driver[0]
        if INVERTER.match(instance.cell):
            inverted = not inverted
        elif not BUFFER.match(instance.cell):
            return None
        net = connectivity.net(instance.pins["A"][0])
    return None


def closed_gates(connectivity, flops, port_of):
    """Clock gates over chain flops whose test enable does not come from test_mode."""
    closed = {}
    seen = set()
    for flop in flops:
        net = connectivity.net(flop.pins["CLK"][0])
        for _ in range(1000):
            if net in seen:
                break
            seen.add(net)
            driver = connectivity.driver.get(net)
            if driver is None or driver[0] == "port":
                break
            instance = driver[0]
            if instance.cell.startswith("ICG"):
                if port_of(instance.pins["SE"][0]) != "test_mode":
                    source = connectivity.driver.get(connectivity.net(instance.pins["SE"][0]))
                    closed[instance.name] = source[0].cell if source and source[0] != "port" else "no driver"
                net = connectivity.net(instance.pins["CLK"][0])
            elif BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                net = connectivity.net(instance.pins["A"][0])
            else:
                break
    return closed


def check_order(flops):
    """Falling-edge flops may only end a chain, where each takes the bit before it half a cycle later."""
    edges = "".join(SCAN_FLOP.match(flop.cell).group(1) for flop in flops)
    if "LH" in edges:
        raise ChainError(f"a rising-edge flop follows a falling-edge one ({flops[edges.index('LH') + 1].name})")


def write_models(kit, out):
    """The kit's models are for RVT names only: LVT and SLVT get renamed run-time copies."""
    files = []
    for name in KIT_MODELS:
        source = kit / name
        if not source.is_file():
            raise ChainError(f"{source} is missing")
        files.append(source)
        text = source.read_text()
        for flavour in ("L", "SL"):
            copy = out / "models" / flavour / name
            copy.parent.mkdir(parents=True, exist_ok=True)
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            files.append(copy.resolve())
    return files


def write_bench(out, module, chains, period_ns, length):
    inputs = [(name, bits) for name, (direction, bits) in module.ports.items() if direction == "input"]
    outputs = [(name, bits) for name, (direction, bits) in module.ports.items() if direction == "output"]
    held = {"scan_en": 1, "test_mode": 1, "core_rst_n": 1}
    count = len(chains)
    in_order = ", ".join(chain["input"] for chain in reversed(chains))
    out_order = ", ".join(chain["output"] for chain in reversed(chains))
    lines = ["`timescale 1ns/1ps", "", "// Scan shift through every chain, written by checks/scan_chains.py", "module scan_tb;", ""]
    for name, bits in inputs + outputs:
        width = f"[{len(bits) - 1}:0] " if len(bits) > 1 or "[" in bits[0] else ""
        lines.append(f"  logic {width}{name};")
    lines += ["", f"  {module.name} dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for name, _ in inputs + outputs))
    lines += ["  );", ""]
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append("  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chain["flops"]) for chain in chains) + "};")
    lines.append("  localparam bit INVERTED [CHAINS] = '{"
                 + ", ".join(str(chain["inversions"] % 2) for chain in chains) + "};")
    lines.append("  localparam string NAME [CHAINS] = '{"
                 + ", ".join(f'"{chain["output"]}"' for chain in chains) + "};")
    lines += ["", f"  logic [CHAINS-1:0] pattern [{length}];", "  logic [CHAINS-1:0] sampled;",
              "  int early [CHAINS];", "  int mismatches [CHAINS];", "  int first [CHAINS];", "  int failed = 0;", ""]
    lines.append(f"  always #{period_ns / 2:g} core_clk = ~core_clk;")
    lines += ["", "  initial begin"]
    for name, bits in inputs:
        if name == "core_clk":
            lines.append("    core_clk = 1'b0;")
        elif name != "scan_in":
            lines.append(f"    {name} = '{held.get(name, 0)};")
    lines += ['    $readmemb("patterns.mem", pattern);',
              "    for (int chain = 0; chain < CHAINS; chain++) begin",
              "      early[chain] = 0;",
              "      mismatches[chain] = 0;",
              "      first[chain] = -1;",
              "    end", "",
              "    // a bit enters each chain every cycle, and each output is read before the next rising edge",
              "    for (int cycle = 0; cycle < $size(pattern); cycle++) begin",
              "      #0.5;",
              "      scan_in = 'x;",
              f"      {{{in_order}}} = pattern[cycle];",
              f"      #{period_ns - 0.6:g};",
              f"      sampled = {{{out_order}}};",
              "      for (int chain = 0; chain < CHAINS; chain++) begin",
              "        if (cycle < LENGTH[chain] - 1) begin",
              "          if (!$isunknown(sampled[chain])) early[chain]++;",
              "        end else if (sampled[chain] !== (pattern[cycle - LENGTH[chain] + 1][chain] ^ INVERTED[chain])) begin",
              "          if (mismatches[chain] == 0) first[chain] = cycle;",
              "          mismatches[chain]++;",
              "        end",
              "      end",
              "      #0.1;",
              "    end", "",
              "    // one line a chain",
              "    for (int chain = 0; chain < CHAINS; chain++) begin",
              "      if (early[chain] == 0 && mismatches[chain] == 0) begin",
              '        $display("%s: %0d flops, the pattern comes out after %0d edges", NAME[chain], LENGTH[chain], LENGTH[chain]);',
              "      end else begin",
              "        failed++;",
              '        $error("%s: %0d flops, %0d bits known too early, %0d of %0d bits wrong from cycle %0d", NAME[chain], '
              "LENGTH[chain], early[chain], mismatches[chain], $size(pattern) - LENGTH[chain] + 1, first[chain]);",
              "      end",
              "    end",
              '    $display("%0d of %0d chains shift, %0d cycles at %0d ps", CHAINS - failed, CHAINS, $size(pattern), '
              f"{round(period_ns * 1000)});",
              '    if (failed == 0) $display("SCAN PASS");',
              "    $finish;",
              "  end", "", "endmodule", ""]
    (out / "scan_tb.sv").write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="the netlist with stitched chains")
    parser.add_argument("--out", type=Path, required=True, help="folder for the bench and its files")
    parser.add_argument("--top", help="the module under test (default: the netlist's top)")
    parser.add_argument("--sram-models", type=Path, nargs="*", default=[])
    parser.add_argument("--period-ns", type=float, default=5.0)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    try:
        if not arguments.netlist.is_file():
            raise ChainError(f"{arguments.netlist} is missing")
        masters = netlist.read_lef_pins([PLATFORM / "lef" / name for name in LEFS])
        module = netlist.top_module(netlist.read_verilog(arguments.netlist), arguments.top)
        connectivity = netlist.Connectivity(module, masters)
        if connectivity.unknown_cells:
            raise ChainError("no pins known for " + ", ".join(sorted(connectivity.unknown_cells)[:5]))
        outputs = module.ports.get("scan_out")
        if outputs is None or outputs[0] != "output":
            raise ChainError(f"{module.name} has no scan_out port")

        chains = []
        on_chains = set()
        enable_sources = {}
        for instance in module.instances:
            if SCAN_FLOP.match(instance.cell):
                net = connectivity.net(instance.pins["SE"][0])
                if net not in enable_sources:
                    enable_sources[net] = source_port(connectivity, instance.pins["SE"][0])
        faults = []
        for bit in outputs[1]:
            start, flops, inversions = trace(connectivity, bit)
            for flop in flops:
                if flop.name in on_chains:
                    faults.append(f"{flop.name} is on two chains")
                on_chains.add(flop.name)
            faults += check_enables(connectivity, flops, enable_sources)
            check_order(flops)
            chains.append({"output": bit, "input": start, "flops": len(flops), "inversions": inversions})
        scan_flops = [instance for instance in module.instances if SCAN_FLOP.match(instance.cell)]
        off = [flop.name for flop in scan_flops if flop.name not in on_chains]
        plain = [instance for instance in module.instances if PLAIN_FLOP.match(instance.cell)]
        if off:
            faults.append(f"{len(off)} scan flops on no chain, such as {off[0]}")
        if len({chain["input"] for chain in chains}) != len(chains):
            faults.append("two chains share a scan input")
        if not chains or min(chain["flops"] for chain in chains) == 0:
            faults.append("a chain without flops")
    except (netlist.NetlistError, ChainError) as error:
        print(f"FAIL scan: {error}")
        return 1

    print(f"netlist: {arguments.netlist} ({module.name})")
    print(f"{'output':<14} {'input':<14} {'flops':>6} {'inversions':>11}")
    for chain in chains:
        print(f"{chain['output']:<14} {chain['input']:<14} {chain['flops']:>6} {chain['inversions']:>11}")
    print(f"{len(on_chains)} scan flops on {len(chains)} chains; {len(plain)} plain flops stay off them")
    closed = closed_gates(connectivity, scan_flops, lambda bit: source_port(connectivity, bit))
    if closed:
        name, driver = next(iter(closed.items()))
        print(f"note: {len(closed)} clock gates over chain flops take their test enable from elsewhere than "
              f"test_mode (such as {name}, from {driver}); the simulation shows whether they open")
    if faults:
        print("FAIL scan: " + "; ".join(faults[:6]))
        return 1

    # patterns and bench
    arguments.out.mkdir(parents=True, exist_ok=True)
    length = max(chain["flops"] for chain in chains) + EXTRA_CYCLES
    generator = random.Random(arguments.seed)
    rows = ["".join(str(generator.getrandbits(1)) for _ in chains) for _ in range(length)]
    (arguments.out / "patterns.mem").write_text("\n".join(row[::-1] for row in rows) + "\n")
    write_bench(arguments.out, module, chains, arguments.period_ns, length)
    try:
        models = write_models(PLATFORM / "verilog" / "stdcell", arguments.out)
    except ChainError as error:
        print(f"FAIL scan: {error}")
        return 1
    files = [*models, *[path.resolve() for path in arguments.sram_models], arguments.netlist.resolve(),
             (arguments.out / "scan_tb.sv").resolve()]
    (arguments.out / "files.f").write_text("\n".join(str(path) for path in files) + "\n")
    print(f"bench written to {arguments.out / 'scan_tb.sv'}, {length} shift cycles at {arguments.period_ns:g} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
