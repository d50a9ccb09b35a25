"""Write the file list of the testbench's power runs on the top's netlist with the partition's in every instance."""

import argparse
import re
import sys
from pathlib import Path

import netlist
import scan_chains


def write_hold(arguments):
    """The module that holds bit 48 of every engine's root search word at one until its first load.

    Between blocks the root search picks between two equal address candidates with a compare of the
    word register, which has no reset. The RTL keeps the address known, but the gates turn an
    unknown word into an unknown address, the read returns an unknown word and the engine never
    recovers. A word bit 48 of one passes no index, which is what the first load replaces.
    """
    partitions = re.findall(r"^\s*shaping_partition\s+(\\\S+ |\w+)\s*\(", arguments.top.read_text(), re.M)
    flops = {}
    pattern = r"^\s*\w+\s+(\\g_engine\[(\d+)\]\.u_engine\.u_matcher\.u_root_search\.word\[48\]\S* )\s*\(([^;]*);"
    for name, engine, pins in re.findall(pattern, arguments.partition.read_text(), re.M):
        if ".QN(" not in pins or ".CLK(" not in pins:
            raise ValueError(f"root word flop {name.strip()} has no QN and CLK pins")
        flops[int(engine)] = name
    if len(partitions) != arguments.partitions or sorted(flops) != list(range(arguments.engines)):
        raise ValueError(f"found {len(partitions)} partitions and root word flops of engines {sorted(flops)}")

    lines = ["`timescale 1ns/1ps", "", "// Written by checks/power_netlist.py", f"module {arguments.hold_module};", ""]
    for partition in partitions:
        for engine in range(arguments.engines):
            flop = f"{arguments.bench_top}.dut.{partition}.{flops[engine]}"
            lines += ["  initial begin",
                      f"    force {flop}.QN = 1'b0;",
                      f"    wait ({arguments.bench_top}.dut.core_rst_n === 1'b1);",
                      f"    @(posedge {flop}.CLK);",
                      f"    @(negedge {flop}.CLK);",
                      f"    release {flop}.QN;",
                      "  end", ""]
    lines.append("endmodule")
    path = arguments.out / f"{arguments.hold_module}.sv"
    path.write_text("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", type=Path, required=True, help="the top's netlist")
    parser.add_argument("--partition", type=Path, required=True, help="the partition's netlist")
    parser.add_argument("--package", type=Path, required=True, help="the design's package, for the bench's sizes")
    parser.add_argument("--sram-models", type=Path, nargs="+", required=True)
    parser.add_argument("--bench", type=Path, nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True, help="folder for the runs")
    parser.add_argument("--bench-top", required=True, help="the testbench's top module, whose DUT is named dut")
    parser.add_argument("--hold-module", required=True, help="module name of the root word hold")
    parser.add_argument("--partitions", type=int, default=8)
    parser.add_argument("--engines", type=int, default=5)
    arguments = parser.parse_args()

    for path in [arguments.top, arguments.partition, arguments.package, *arguments.sram_models, *arguments.bench]:
        if not path.is_file():
            print(f"FAIL power: {path} is missing")
            return 1
    try:
        instances = netlist.partition_instances(arguments.top, arguments.partition)
    except ValueError as error:
        print(f"FAIL power: {error}")
        return 1
    if instances != arguments.partitions:
        print(f"FAIL power: the top's netlist holds {instances} partitions, expected {arguments.partitions}")
        return 1

    arguments.out.mkdir(parents=True, exist_ok=True)
    try:
        models = scan_chains.write_models(scan_chains.PLATFORM / "verilog" / "stdcell", arguments.out)
    except scan_chains.ChainError as error:
        print(f"FAIL power: {error}")
        return 1
    try:
        hold = write_hold(arguments)
    except ValueError as error:
        print(f"FAIL power: {error}")
        return 1
    files = [*models, *[path.resolve() for path in arguments.sram_models], arguments.package.resolve(),
             arguments.partition.resolve(), arguments.top.resolve(), *[path.resolve() for path in arguments.bench],
             hold.resolve()]
    (arguments.out / "files.f").write_text("\n".join(str(path) for path in files) + "\n")
    print(f"power runs on {arguments.top} with {instances} x {arguments.partition}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
