#!/usr/bin/env python3
"""Early and late stage delays of candidate PHY output stages at SS and FF.

Usage: scripts/output_stage.py [work folder]

Each candidate is one port's whole stage (18 data pins and the forwarded clock) from the block's
tx_clk pin to its PHY pins, timed by OpenSTA on the kit's Liberty with the window, uncertainty and
5% derates of the constraints. The multiplexers' data inputs are driven like flop outputs rather
than held constant, so the timer takes the worst and best state of each arc and merges slews as
sign-off does. Wires are lumped loads of the size seen on run r6.
"""

import os
import re
import subprocess
import sys

LIBRARIES = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
VT_NAMES = {"R": "RVT", "SL": "SLVT"}
PINS = 18
UNCERTAINTY = 8.0

# lumped wire loads (fF)
SELECT_WIRE = 5.0
ENABLE_WIRE = 10.0
LOCAL_WIRE = 0.4
BOUNDARY_WIRE = 3.0
LEAF_WIRE = 6.0
PIN_LOAD = 10.0
DATA_SLEW = {"SS": 35.0, "FF": 18.0}

# (name, kind, flavour, band buffer at the top, window): a leaf candidate names its flop and the
# inverters on the forwarded clock's side. The last row is the partition's own check.
CHAIN = "INVx1,INVx1,INVxp67,INVxp67,INVxp67"
CANDIDATES = [
    ("r6: AND/NAND select gates, AO222, RVT", "ao222", "R", True, 25.0),
    ("r6 cells in SLVT", "ao222", "SL", True, 25.0),
    ("NAND multiplexer, inverter at each pin, SLVT", "inverter", "SL", True, 25.0),
    ("NAND multiplexer, two select drivers, SLVT", "dual", "SL", True, 25.0),
    ("the same in the top's band, SLVT", "dual", "SL", False, 25.0),
    ("scan flops on the clock's leaf, RVT", f"leaf:SDFHx1:{CHAIN}", "R", True, 25.0),
    ("scan flops on the clock's leaf, SLVT", f"leaf:SDFHx1:{CHAIN}", "SL", True, 25.0),
    ("the same, partition alone", f"leaf:SDFHx1:{CHAIN}", "SL", False, 22.0),
]


def cell(name, flavour):
    return f"{name}_ASAP7_75t_{flavour}"


def multiplexer(kind, flavour, pin, high, low):
    """Gates of one pin from its select nets to the net pin_mux."""
    nand2 = cell("NAND2x1", flavour)
    if kind == "ao222":
        return [f"{cell('AO222x2', flavour)} u_{pin}_mux (.A1({pin}_sh), .A2({high}), .B1({pin}_sl), "
                f".B2({low}), .C1({high}), .C2({low}), .Y({pin}_mux));"]
    select_n = f"{pin}_sl" if kind == "inverter" else "select_n"
    return [f"wire {pin}_n1, {pin}_n2, {pin}_n3;",
            f"{nand2} u_{pin}_n1 (.A(select), .B({high}), .Y({pin}_n1));",
            f"{nand2} u_{pin}_n2 (.A({select_n}), .B({low}), .Y({pin}_n2));",
            f"{nand2} u_{pin}_n3 (.A({high}), .B({low}), .Y({pin}_n3));",
            f"{cell('NAND3x1', flavour)} u_{pin}_mux (.A({pin}_n3), .B({pin}_n1), .C({pin}_n2), .Y({pin}_mux));"]


def netlist(kind, flavour, band):
    ports = ["input tx_clk", "input test_mode"]
    body = ["wire select, select_n, enable, enable_n, leaf;",
            f"{cell('INVx2', flavour)} u_enable_inv (.A(test_mode), .Y(enable_n));",
            f"{cell('BUFx4f', flavour)} u_enable (.A(enable_n), .Y(enable));"]
    if kind == "dual":
        body += [f"{cell('BUFx12f', flavour)} u_select (.A(tx_clk), .Y(select));",
                 f"{cell('INVx6', flavour)} u_select_n (.A(tx_clk), .Y(select_n));"]
    elif kind.startswith("leaf"):
        body.append(f"{cell('BUFx12f', flavour)} u_leaf (.A(tx_clk), .Y(leaf));")
    else:
        body.append(f"{cell('BUFx12f', flavour)} u_select (.A(tx_clk), .Y(select));")
    for pin in [f"d{bit}" for bit in range(PINS)] + ["fwd_clk"]:
        data = pin != "fwd_clk"
        ports.append(f"output {pin}")
        body.append(f"wire {pin}_sh, {pin}_sl, {pin}_mux, {pin}_part;")
        if data:
            ports += [f"input {pin}_high", f"input {pin}_low"]
        high, low = (f"{pin}_high", f"{pin}_low") if data else ("1'b0", "1'b1")
        if kind.startswith("leaf"):
            # data from a rising-edge flop on the leaf, the clock through a chain of inverters
            _, flop, chain = kind.split(":")
            chain = chain.split(",")
            if data:
                scan = ", .SE(1'b0), .SI(1'b0)" if flop.startswith("SDF") else ""
                body.append(f"{cell(flop, flavour)} u_{pin}_flop (.CLK(leaf), .D({pin}_low){scan}, .QN({pin}_mux));")
            else:
                source = "leaf"
                for step, gate in enumerate(chain):
                    target = f"{pin}_mux" if step == len(chain) - 1 else f"{pin}_i{step}"
                    if target != f"{pin}_mux":
                        body.append(f"wire {target};")
                    body.append(f"{cell(gate, flavour)} u_{pin}_inv{step} (.A({source}), .Y({target}));")
                    source = target
        else:
            if kind == "ao222":
                enable = "enable" if data else "1'b1"
                body += [f"{cell('AND2x2', flavour)} u_{pin}_sh (.A(select), .B({enable}), .Y({pin}_sh));",
                         f"{cell('NAND2x2', flavour)} u_{pin}_sl (.A(select), .B({enable}), .Y({pin}_sl));"]
            elif kind == "inverter":
                body.append(f"{cell('INVx1', flavour)} u_{pin}_inv (.A(select), .Y({pin}_sl));")
            body += multiplexer(kind, flavour, pin, high, low)
        last = f"{pin}_part" if band else pin
        body.append(f"{cell('BUFx4f', flavour)} u_{pin}_port (.A({pin}_mux), .Y({last}));")
        if band:
            body.append(f"{cell('BUFx4f', flavour)} u_{pin}_band (.A({pin}_part), .Y({pin}));")
    return "module stage (" + ", ".join(ports) + ");\n" + "\n".join(body) + "\nendmodule\n"


def script(flavour, corner, window):
    lines = []
    for vt in sorted({flavour, "R"}):
        lines.append(f"foreach file [glob {LIBRARIES}/asap7sc7p5t_*_{VT_NAMES[vt]}_{corner}_nldm_2*] "
                     "{ read_liberty $file }")
    lines += ["read_verilog stage.v",
              "link_design stage",
              "create_clock -name tx_clk -period 2469 [get_ports tx_clk]",
              "create_generated_clock -name fwd_clk -source [get_ports tx_clk] -divide_by 1 -invert [get_ports fwd_clk]",
              f"set_clock_uncertainty {UNCERTAINTY} [get_clocks fwd_clk]",
              "set_propagated_clock [all_clocks]",
              "set_case_analysis 0 [get_ports test_mode]",
              "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {tx_clk test_mode}]",
              f"set_input_transition {DATA_SLEW[corner]} [get_ports {{*_high *_low}}]",
              f"set_load {PIN_LOAD} [all_outputs]",
              f"set_load {SELECT_WIRE} [get_nets -quiet {{select select_n}}]",
              f"set_load {ENABLE_WIRE} [get_nets enable]",
              f"set_load {LEAF_WIRE} [get_nets -quiet leaf]",
              f"set_load {LOCAL_WIRE} [get_nets -quiet {{*_s? *_n? *_i? *_mux}}]",
              f"set_load {BOUNDARY_WIRE} [get_nets -quiet *_part]",
              "set_timing_derate -early 0.95 -cell_delay",
              "set_timing_derate -late 1.05 -cell_delay",
              "set_timing_derate -early 0.95 -net_delay",
              "set_timing_derate -late 1.05 -net_delay",
              "set data [get_ports -regexp {d[0-9]+}]",
              "set_input_delay 0 -clock tx_clk [get_ports {*_high *_low}]",
              f"set_output_delay -clock fwd_clk -clock_fall -max -{window} $data",
              f"set_output_delay -clock fwd_clk -clock_fall -min {window} $data",
              "set_multicycle_path 0 -setup -to $data",
              "set_multicycle_path -1 -hold -to $data",
              "set_false_path -fall_from [get_clocks tx_clk] -to $data",
              "set_false_path -through [get_pins -quiet {*_mux/A2 *_mux/B2 *_mux/C1 *_mux/C2 *_n1/B *_n2/B *_n3/*}]"]
    # one report for each data edge and check: the data path and the forwarded clock's path
    for check in ("max", "min"):
        for edge in ("rise", "fall"):
            lines.append(f"puts \"report {check} {edge}\"")
            lines.append(f"report_checks -{edge}_to [get_ports d0] -path_delay {check} -digits 2 "
                         "-format full_clock_expanded")
    return "\n".join(lines) + "\n"


STAGE_LINE = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([v^])\s+(\S+)\s*(\(\S+\))?")


def parse(text):
    """Per report: the data path's and the clock path's stages and the slack."""
    reports = {}
    for block in text.split("report ")[1:]:
        check, edge = block.split()[:2]
        part, stages, slack = "data", {"data": [], "clock": []}, None
        for line in block.splitlines():
            if "data arrival time" in line:
                part = "between"
            elif "clock fwd_clk" in line:
                part = "clock"
            elif "slack" in line:
                slack = float(line.split()[0])
            found = STAGE_LINE.match(line)
            if found and part in stages:
                stages[part].append((found.group(4), found.group(5) or "", float(found.group(1))))
        if slack is None:
            sys.exit(f"output_stage: no slack in the {check} {edge} report")
        reports[(check, edge)] = (stages, slack)
    return reports


def main():
    work = sys.argv[1] if len(sys.argv) > 1 else "/tmp/output_stage"
    summary = []
    for index, (name, kind, flavour, band, window) in enumerate(CANDIDATES):
        folder = os.path.join(work, f"candidate{index}")
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "stage.v"), "w") as out:
            out.write(netlist(kind, flavour, band))
        print(f"{name}")
        for corner in ("SS", "FF"):
            with open(os.path.join(folder, f"{corner}.tcl"), "w") as out:
                out.write(script(flavour, corner, window))
            result = subprocess.run(["sta", "-no_init", "-exit", f"{corner}.tcl"], cwd=folder,
                                    capture_output=True, text=True)
            with open(os.path.join(folder, f"{corner}.log"), "w") as out:
                out.write(result.stdout + result.stderr)
            if result.returncode != 0:
                sys.exit(f"output_stage: sta failed on {folder}/{corner}.tcl (exit {result.returncode})")
            reports = parse(result.stdout)
            setup = min(reports[("max", edge)][1] for edge in ("rise", "fall"))
            hold = min(reports[("min", edge)][1] for edge in ("rise", "fall"))

            # the forwarded clock's own path, early (setup report) and late (hold report)
            early = reports[("max", "fall")][0]["clock"]
            late = reports[("min", "fall")][0]["clock"]
            print(f"  {corner}: window slack setup {setup:.1f} ps, hold {hold:.1f} ps")
            print(f"    {'forwarded clock stage':48s} {'early':>7s} {'late':>7s}")
            for (pin, cell_name, early_delay), (_, _, late_delay) in zip(early, late):
                print(f"    {pin + ' ' + cell_name:48s} {early_delay:7.1f} {late_delay:7.1f}")
            for edge in ("rise", "fall"):
                data_late = reports[("max", edge)][0]["data"]
                data_early = reports[("min", edge)][0]["data"]
                print(f"    {'data stage, pin ' + edge:48s} {'early':>7s} {'late':>7s}")
                for (pin, cell_name, late_delay), (_, _, early_delay) in zip(data_late, data_early):
                    print(f"    {pin + ' ' + cell_name:48s} {early_delay:7.1f} {late_delay:7.1f}")
            path = sum(delay for _, _, delay in late) / 1.05
            spread = sum(delay for _, _, delay in late) - sum(delay for _, _, delay in early)
            longest = (window - UNCERTAINTY) * path / spread
            print(f"    path {path:.1f} ps, late less early {spread:.1f} ps, longest path within "
                  f"{window - UNCERTAINTY:.0f} ps at this spread {longest:.1f} ps")
            summary.append((name, corner, setup, hold, path, spread))
    print()
    print(f"{'candidate':48s} {'corner':>6s} {'setup':>7s} {'hold':>7s} {'path':>7s} {'spread':>7s}")
    for name, corner, setup, hold, path, spread in summary:
        print(f"{name:48s} {corner:>6s} {setup:7.1f} {hold:7.1f} {path:7.1f} {spread:7.1f}")


if __name__ == "__main__":
    main()
