"""Copy a netlist for the equivalence run, less the ports the RTL lacks, and fill in its job file."""

import argparse
import re
import sys
from pathlib import Path


def without_ports(text, ports, path):
    for port in ports:
        header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
        if header is None:
            raise ValueError(f"{path}: no module header")
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            raise ValueError(f"{path}: no port {port}")
        kept = ",\n    ".join(name for name in names if name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
        text, count = re.subn(rf"\b(output)(\s+(\[\d+:\d+\]\s+)?\\?{re.escape(port)}\s*;)", r"wire\2", text, count=1)
        if count != 1:
            raise ValueError(f"{path}: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--job", type=Path, required=True)
    parser.add_argument("--job-out", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--constants", default="", help="NAME=VALUE words")
    parser.add_argument("--libraries", nargs="+", required=True)
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    arguments = parser.parse_args()

    try:
        if not arguments.netlist.is_file():
            raise ValueError(f"{arguments.netlist} is missing")
        text = arguments.netlist.read_text()
        arguments.out.write_text(without_ports(text, arguments.remove_port, arguments.netlist))
        constants = [word.split("=") for word in arguments.constants.split()]
        if any(len(pair) != 2 for pair in constants):
            raise ValueError(f"constants '{arguments.constants}' are not NAME=VALUE")
        fields = {
            "TOP": arguments.top,
            "LIBRARIES": ", ".join(f"'{library}'" for library in arguments.libraries),
            "CLOCKS": ", ".join(f"'{clock}'" for clock in arguments.clocks),
            "THREADS": str(arguments.threads),
            "WALL": str(arguments.wall),
            "CONTROL_RULE": "on" if len(arguments.clocks) == 1 else "off",
            "CONSTANTS": ", ".join(f"{name}: {value}" for name, value in constants),
        }
        job = arguments.job.read_text()
        for name, value in fields.items():
            job = job.replace(f"@{name}@", value)
        left = re.findall(r"@\w+@", job)
        if left:
            raise ValueError(f"{arguments.job}: no value for {', '.join(left)}")
        arguments.job_out.write_text(job)
    except (OSError, ValueError) as error:
        print(f"FAIL equivalence inputs: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
