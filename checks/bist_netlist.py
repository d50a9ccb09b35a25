"""Write the file list of the BIST run on the top's netlist with the partition's netlist in every instance."""

import argparse
import sys
from pathlib import Path

import netlist
import scan_chains

CHECKS = Path(__file__).resolve().parent


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="the top's netlist")
    parser.add_argument("--partition", type=Path, required=True, help="the partition's netlist")
    parser.add_argument("--out", type=Path, required=True, help="folder for the run")
    parser.add_argument("--package", type=Path, required=True, help="the design's package, for the bench's sizes")
    parser.add_argument("--sram-models", type=Path, nargs="+", required=True)
    parser.add_argument("--partitions", type=int, default=8)
    arguments = parser.parse_args()

    for path in [arguments.netlist, arguments.partition, arguments.package, *arguments.sram_models]:
        if not path.is_file():
            print(f"FAIL bist: {path} is missing")
            return 1
    try:
        instances = netlist.partition_instances(arguments.netlist, arguments.partition)
    except ValueError as error:
        print(f"FAIL bist: {error}")
        return 1
    if instances != arguments.partitions:
        print(f"FAIL bist: the top's netlist holds {instances} partitions, expected {arguments.partitions}")
        return 1

    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "sim.log").unlink(missing_ok=True)
    try:
        models = scan_chains.write_models(scan_chains.PLATFORM / "verilog" / "stdcell", arguments.out)
    except scan_chains.ChainError as error:
        print(f"FAIL bist: {error}")
        return 1
    files = [*models, *[path.resolve() for path in arguments.sram_models], arguments.package.resolve(),
             arguments.partition.resolve(), arguments.netlist.resolve(), CHECKS / "bist_sram_monitor.sv",
             CHECKS / "bist_netlist_tb.sv"]
    (arguments.out / "files.f").write_text("\n".join(str(path) for path in files) + "\n")
    print(f"BIST run on {arguments.netlist} with {instances} x {arguments.partition}, files in "
          f"{arguments.out / 'files.f'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
