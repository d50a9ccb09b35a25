#!/usr/bin/env python3
"""Delay per um of a repeated trunk, timed in OpenSTA on repeaters joined by uniform RC lines"""
import argparse
import os
import re
import subprocess
import tempfile

CHAIN = 8
SEGMENTS = 20


def chain_netlist(buffer):
    lines = ["module trunk (clock_in, clock_out);", "  input clock_in;", "  output clock_out;"]
    lines += [f"  wire n{index};" for index in range(CHAIN + 1)]
    lines.append("  assign n0 = clock_in;")
    for index in range(CHAIN):
        lines.append(f"  {buffer} r{index} (.A(n{index}), .Y(n{index + 1}));")
    lines.append(f"  assign clock_out = n{CHAIN};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def chain_spef(length, ohm_per_um, ff_per_um):
    # each repeater's output net is a line of SEGMENTS equal pieces to the next repeater's input
    piece_ohm = ohm_per_um * length / SEGMENTS
    piece_pf = ff_per_um * length / SEGMENTS / 1000.0
    out = ['*SPEF "IEEE 1481-1998"', '*DESIGN "trunk"', '*DATE "0"', '*VENDOR "none"',
           '*PROGRAM "trunk_stage.py"', '*VERSION "1"', '*DESIGN_FLOW ""', "*DIVIDER /",
           "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 PF",
           "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for index in range(1, CHAIN):
        net = f"n{index}"
        driver = f"r{index - 1}:Y"
        load = f"r{index}:A"
        nodes = [driver] + [f"{net}:{k}" for k in range(1, SEGMENTS)] + [load]
        total = piece_pf * SEGMENTS
        out += [f"*D_NET {net} {total:.6g}", "*CONN", f"*I {driver} O", f"*I {load} I", "*CAP"]
        for k, node in enumerate(nodes):
            share = piece_pf / 2 if k in (0, SEGMENTS) else piece_pf
            out.append(f"{k + 1} {node} {share:.6g}")
        out.append("*RES")
        for k in range(SEGMENTS):
            out.append(f"{k + 1} {nodes[k]} {nodes[k + 1]} {piece_ohm:.6g}")
        out += ["*END", ""]
    return "\n".join(out)


def stage_delay(sta, liberty, buffer, length, ohm_per_um, ff_per_um, folder):
    with open(os.path.join(folder, "trunk.v"), "w") as handle:
        handle.write(chain_netlist(buffer))
    with open(os.path.join(folder, "trunk.spef"), "w") as handle:
        handle.write(chain_spef(length, ohm_per_um, ff_per_um))
    first, last = 2, CHAIN - 2
    script = "\n".join([f"read_liberty {lib}" for lib in liberty] + [
        f"read_verilog {folder}/trunk.v", "link_design trunk",
        f"read_spef {folder}/trunk.spef",
        "create_clock -name clock -period 1000 [get_ports clock_in]",
        "set_propagated_clock [all_clocks]",
        "set_input_transition 20 [get_ports clock_in]",
        f"report_arrival r{first}/A",
        f"report_arrival r{last}/A",
    ])
    with open(os.path.join(folder, "trunk.tcl"), "w") as handle:
        handle.write(script + "\nexit\n")
    result = subprocess.run([sta, "-no_init", "-exit", os.path.join(folder, "trunk.tcl")],
                            capture_output=True, text=True, check=True)
    # late arrivals of the rising and the falling edge at each of the two inputs
    rises = [float(late) for late in re.findall(r"\(clock \^\) r [\d.]+:([\d.]+) f ---:---", result.stdout)]
    falls = [float(late) for late in re.findall(r"\(clock v\) r ---:--- f [\d.]+:([\d.]+)", result.stdout)]
    if len(rises) != 2 or len(falls) != 2:
        raise SystemExit(f"unread arrivals for a stage of {length} um:\n{result.stdout}{result.stderr}")
    rise = (rises[1] - rises[0]) / (last - first)
    fall = (falls[1] - falls[0]) / (last - first)
    return (rise + fall) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--buffer", required=True)
    parser.add_argument("--ohm-per-um", type=float, required=True)
    parser.add_argument("--ff-per-um", type=float, required=True)
    parser.add_argument("--stage", type=float, nargs="+", required=True)
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()
    with tempfile.TemporaryDirectory() as folder:
        print(f"{args.buffer}, {args.ohm_per_um} ohm/um, {args.ff_per_um} fF/um")
        print("stage um   delay ps   ps/um")
        for length in args.stage:
            delay = stage_delay(args.sta, args.liberty, args.buffer, length, args.ohm_per_um,
                                args.ff_per_um, folder)
            print(f"{length:8.1f}   {delay:8.2f}   {delay / length:.4f}")


if __name__ == "__main__":
    main()
