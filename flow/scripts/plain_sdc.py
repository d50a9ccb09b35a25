"""The timer's SDC of one mode, with commands that differ only in their ports joined."""

import argparse
import re
import sys
from pathlib import Path

PORTS = re.compile(r"\[get_ports \{([^}]*)\}\]")
PORT_LIST = re.compile(r"\[list((?:\s*\[get_ports \{[^}]*\}\])+)\s*\]")
TAIL_PORTS = re.compile(r"^(.*\S) \[get_ports \{([^}]*)\}\]$")
DRIVER_LIBRARY = re.compile(r"^(set_driving_cell) -library \S+ ")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;")
BIT = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)\[(\d+)\]$")
LINE_LENGTH = 100


def bus_widths(netlist):
    """Width of each bus port of the netlist's first module."""
    widths = {}
    with open(netlist) as text:
        for line in text:
            if line.startswith("endmodule"):
                break
            match = DECLARATION.match(line)
            if match and match.group(2) is not None:
                high, low = int(match.group(2)), int(match.group(3))
                widths[match.group(4)] = (min(high, low), max(high, low))
    if not widths:
        sys.exit(f"{netlist}: no bus port declared in its first module")
    return widths


def logical_lines(path):
    """The file's commands, each continued line joined into one."""
    lines = []
    pending = ""
    for raw in Path(path).read_text().splitlines():
        if raw.endswith("\\"):
            pending += raw[:-1].strip() + " "
            continue
        lines.append((pending + raw.strip()) if pending else raw)
        pending = ""
    if pending:
        sys.exit(f"{path}: ends inside a continued line")
    return lines


def join_port_lists(line):
    """[list [get_ports {a}] [get_ports {b}]] becomes [get_ports {a b}]."""
    def joined(match):
        return "[get_ports {" + " ".join(PORTS.findall(match.group(1))) + "}]"
    return PORT_LIST.sub(joined, line)


def collapse_buses(names, widths):
    """Whole buses as NAME[*], the rest bit by bit in order, each group where it first appears."""
    bits = {}
    first = {}
    for name in names:
        match = BIT.match(name)
        base = match.group(1) if match else name
        first.setdefault(base, len(first))
        if match:
            bits.setdefault(base, set()).add(int(match.group(2)))
    whole = {bus for bus, seen in bits.items()
             if bus in widths and seen == set(range(widths[bus][0], widths[bus][1] + 1))}
    result = []
    for name in names:
        match = BIT.match(name)
        if match and match.group(1) in whole:
            name = match.group(1) + "[*]"
        if name not in result:
            result.append(name)

    def order(name):
        match = BIT.match(name)
        return (first[match.group(1)], int(match.group(2))) if match else (first[name.removesuffix("[*]")], -1)
    return sorted(result, key=order)


def wrapped(prefix, names):
    """A command that ends in a port list, broken into continued lines where it is long."""
    line = f"{prefix} [get_ports {{{' '.join(names)}}}]"
    if len(line) <= LINE_LENGTH:
        return [line]
    rows = [f"{prefix} [get_ports {{\\"]
    row = "    "
    for name in names:
        if len(row) + len(name) + 1 > LINE_LENGTH - 2 and row.strip():
            rows.append(row.rstrip() + " \\")
            row = "    "
        row += name + " "
    rows.append(row.rstrip() + "}]")
    return rows


def plain(lines, widths):
    """Joined commands, each where its first line stood, and repeated lines dropped.

    set_driving_cell loses its library name, which is that of one corner's view only, so that the
    file reads the same at every corner.
    """
    commands = []
    groups = {}
    for line in lines:
        if line.startswith("#") or not line.strip():
            continue
        line = DRIVER_LIBRARY.sub(r"\1 ", join_port_lists(line))
        match = TAIL_PORTS.match(line)
        if match and "[get_ports" not in match.group(1) and "[list" not in match.group(1):
            prefix, names = match.group(1), match.group(2).split()
            if prefix not in groups:
                groups[prefix] = []
                commands.append(prefix)
            groups[prefix].extend(names)
        elif line not in commands:
            commands.append(line)
    output = []
    for command in commands:
        if command in groups:
            output.extend(wrapped(command, collapse_buses(groups[command], widths)))
        else:
            names = PORTS.findall(command)
            for found in names:
                short = " ".join(collapse_buses(found.split(), widths))
                command = command.replace("{" + found + "}", "{" + short + "}", 1)
            output.append(command)
    return output


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sdc", help="SDC written by the timer")
    parser.add_argument("--netlist", required=True, help="the level's netlist, for its bus widths")
    parser.add_argument("--title", required=True, help="first comment line of the output")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = logical_lines(args.sdc)
    if not any(line.startswith("create_clock") for line in lines):
        sys.exit(f"{args.sdc}: no create_clock, so no constraints were written")
    body = plain(lines, bus_widths(args.netlist))
    Path(args.out).write_text("\n".join([f"# {args.title}", *body]) + "\n")


if __name__ == "__main__":
    main()
