#!/usr/bin/env python3
"""Rise and fall delay of a PHY output multiplexer after the select edge, per select-gate choice.

Usage: scripts/select_gates.py [work folder]

Each choice drives AO222x2's A1 and B1 from tx_clk through a pair of gates of its own, the
multiplexer loaded with the 10 fF of the constraints and ideal wires. A pin that rises goes through A1, one that falls
(and the forwarded clock) through B1, so the difference is the skew between them.
"""

import os
import subprocess
import sys

LIBRARIES = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
CHOICES = [
    ("wire and INVx2", None, "INVx2"),
    ("BUFx2 and INVx2", "BUFx2", "INVx2"),
    ("AND2x2 and NAND2x1", "AND2x2", "NAND2x1"),
    ("AND2x2 and NAND2x1p5", "AND2x2", "NAND2x1p5"),
    ("AND2x2 and NAND2x2", "AND2x2", "NAND2x2"),
    ("AND2x4 and NAND2x2", "AND2x4", "NAND2x2"),
]


def netlist():
    ports = ["input clk", "input enable", "input one", "input zero"]
    body = []
    for index, (_, high, low) in enumerate(CHOICES):
        ports += [f"output rise{index}", f"output fall{index}"]
        two_input = ", .B(enable)"
        for name, data_high, data_low in (("rise", "one", "zero"), ("fall", "zero", "one")):
            if high is None:
                high_net = "clk"
            else:
                high_net = f"{name}_high{index}"
                inputs = two_input if high.startswith("AND") else ""
                body.append(f"{high}_ASAP7_75t_R u_{name}_high{index} (.A(clk){inputs}, .Y({high_net}));")
            inputs = two_input if low.startswith("NAND") else ""
            body.append(f"{low}_ASAP7_75t_R u_{name}_low{index} (.A(clk){inputs}, .Y({name}_low{index}));")
            body.append(
                f"AO222x2_ASAP7_75t_R u_{name}{index} (.A1({high_net}), .A2({data_high}), "
                f".B1({name}_low{index}), .B2({data_low}), .C1({data_high}), .C2({data_low}), "
                f".Y({name}{index}));")
    return "module select_gates (" + ", ".join(ports) + ");\n" + "\n".join(body) + "\nendmodule\n"


def script(corner):
    lines = [f"foreach file [glob {LIBRARIES}/asap7sc7p5t_*_RVT_{corner}_*] {{ read_liberty $file }}",
             "read_verilog select_gates.v",
             "link_design select_gates",
             "create_clock -name tx_clk -period 2469 [get_ports clk]",
             "set_input_transition 20 [get_ports clk]",
             "set_case_analysis 1 [get_ports {enable one}]",
             "set_case_analysis 0 [get_ports zero]",
             "set_load 10 [all_outputs]",
             "set_propagated_clock [all_clocks]",
             # property queries crash on a timing graph that is not built yet
             "report_checks -unconstrained > /dev/null"]
    for index in range(len(CHOICES)):
        lines.append(f"puts \"{index} [get_property [get_pins u_rise{index}/Y] arrival_max_rise]"
                     f" [get_property [get_pins u_fall{index}/Y] arrival_max_fall]\"")
    return "\n".join(lines) + "\n"


def main():
    work = sys.argv[1] if len(sys.argv) > 1 else "/tmp/select_gates"
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, "select_gates.v"), "w") as out:
        out.write(netlist())
    print(f"{'select gates':24s} {'corner':>6s} {'rise':>7s} {'fall':>7s} {'skew':>7s}")
    for corner in ("SS", "TT", "FF"):
        with open(os.path.join(work, f"{corner}.tcl"), "w") as out:
            out.write(script(corner))
        result = subprocess.run(["sta", "-no_init", "-exit", f"{corner}.tcl"], cwd=work,
                                capture_output=True, text=True)
        rows = {}
        for line in result.stdout.splitlines():
            fields = line.split()
            if len(fields) == 3 and fields[0].isdigit():
                rows[int(fields[0])] = (float(fields[1]), float(fields[2]))
        if result.returncode != 0 or len(rows) != len(CHOICES):
            sys.exit(f"select_gates: sta failed at {corner} (exit {result.returncode})")
        for index, (name, _, _) in enumerate(CHOICES):
            rise, fall = rows[index]
            print(f"{name:24s} {corner:>6s} {rise:7.1f} {fall:7.1f} {rise - fall:7.1f}")


if __name__ == "__main__":
    main()
