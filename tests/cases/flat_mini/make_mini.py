#!/usr/bin/env python3
"""Small two-level stand-in of the design for the flat timing scripts, with lumped SPEF.

The top holds four copies of a partition with one core register path and the real partition's
PHY output stage (pin flops and forwarded clock chain on one tx_clk leaf, port buffers). The top's
band gives each port its PHY output stage: 18 pin flops on a delayed leaf of tx_clk behind the
partition's pins, the forwarded clock's chain on the same leaf, and port buffers. Each fault
makes one script miss:
  --slow-core-path   a core path of 90 buffers, far over the core period at SS
  --late-pin         phy<p>_data[5] through three buffers between its band flop and port buffer
  --skewed-clock     one core flop's clock through 14 buffers more than the others
  --drop-net         the partition's SPEF without the net core_path_0
  --slow-pin-path    phy_data[0] of port 0 through 69 buffers to its band flop, about 50 ps over tx_clk at SS
Usage: make_mini.py OUT_DIR [--slow-core-path] [--late-pin] [--skewed-clock] [--drop-net] [--slow-pin-path]
"""
import argparse
import os

OUTPUTS = {"Y", "QN", "L", "H"}
SLOW_PIN_BUFFERS = 69


def output(pin):
    return pin in OUTPUTS or pin.startswith(("core_out", "phy_", "fwd_clk"))


class Level:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.instances = []
        self.wires = set()

    def port(self, direction, name, width=None):
        self.ports.append((direction, name, width))

    def cell(self, master, name, **pins):
        self.instances.append((master, name, pins))
        for net in pins.values():
            if not net.startswith("1'b"):
                self.wires.add(net)

    def port_bits(self):
        bits = {}
        for direction, name, width in self.ports:
            for i in range(width or 1):
                bits[f"{name}[{i}]" if width else name] = direction
        return bits

    def verilog(self):
        lines = [f"module {self.name} ({', '.join(p[1] for p in self.ports)});"]
        for direction, name, width in self.ports:
            lines.append(f"  {direction} {'[%d:0] ' % (width - 1) if width else ''}{name};")
        ports = self.port_bits()
        for wire in sorted(self.wires):
            if wire not in ports:
                lines.append(f"  wire {wire};")
        for master, name, pins in self.instances:
            connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
            lines.append(f"  {master} \\{name} ({connections});")
        lines.append("endmodule\n")
        return "\n".join(lines)

    def spef(self):
        def escape(text):
            return text.replace("/", "\\/").replace("[", "\\[").replace("]", "\\]").replace(".", "\\.")

        ports = self.port_bits()

        def node(name, pin):
            return name if name in ports and pin is None else f"{escape(name)}:{pin}"

        lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{self.name}"', '*DATE "0"', '*VENDOR "none"',
                 '*PROGRAM "make_mini.py"', '*VERSION "1"', '*DESIGN_FLOW "NETLIST_TYPE_VERILOG"',
                 "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF",
                 "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
        connections = {}
        for master, name, pins in self.instances:
            for pin, net in pins.items():
                if not net.startswith("1'b"):
                    connections.setdefault(net, []).append((name, pin))

        # a star from the driver, 20 ohm and 0.6 fF a branch
        for net in sorted(self.wires):
            pins = connections.get(net, [])
            nodes = []
            if net in ports:
                nodes.append((net, None, ports[net] == "input"))
            for name, pin in pins:
                nodes.append((name, pin, output(pin)))
            drivers = [n for n in nodes if n[2]]
            if len(drivers) != 1:
                raise SystemExit(f"make_mini: net {net} has {len(drivers)} drivers")
            root = drivers[0]
            capacitance = 0.6 * len(nodes)
            name = net if net in ports else escape(net)
            lines += [f"*D_NET {name} {capacitance:.2f}", "*CONN"]
            for inst, pin, driving in nodes:
                direction = "O" if driving else "I"
                if pin is None:
                    direction = "I" if driving else "O"
                    lines.append(f"*P {inst} {direction}")
                else:
                    lines.append(f"*I {node(inst, pin)} {direction}")
            lines.append("*CAP")
            for index, (inst, pin, _) in enumerate(nodes, 1):
                lines.append(f"{index} {node(inst, pin)} 0.60")
            lines.append("*RES")
            branch = 1
            for inst, pin, driving in nodes:
                if (inst, pin) == root[:2]:
                    continue
                lines.append(f"{branch} {node(root[0], root[1])} {node(inst, pin)} 20.0")
                branch += 1
            lines.append("*END\n")
        return "\n".join(lines)


def partition(args):
    level = Level("port_engine")
    level.port("input", "clk_core")
    level.port("input", "tx_clk")
    level.port("input", "core_in")
    level.port("input", "rst_core_n")
    level.port("input", "rst_tx_n")
    level.port("output", "core_out")
    level.port("output", "phy_data", 16)
    level.port("output", "phy_ctrl", 2)
    level.port("output", "fwd_clk")
    level.cell("BUFx4_ASAP7_75t_R", "clkbuf_core", A="clk_core", Y="clknet_core")
    level.cell("BUFx12_ASAP7_75t_L", "clkbuf_0_tx_clk", A="tx_clk", Y="clknet_0_tx_clk")
    level.cell("BUFx12_ASAP7_75t_L", "clkbuf_1_0__f_tx_clk", A="clknet_0_tx_clk", Y="clknet_tx")
    level.cell("BUFx12_ASAP7_75t_L", "u_phy_leaf", A="clknet_0_tx_clk", Y="u_phy_leaf_net")

    # core register path
    level.cell("DFFHQNx1_ASAP7_75t_R", "u_core/launch_reg", CLK="clknet_core", D="core_in", QN="core_launch")
    stages = 90 if args.slow_core_path else 2
    previous = "core_launch"
    for i in range(stages):
        level.cell("BUFx2_ASAP7_75t_R", f"u_core/path_buf_{i}", A=previous, Y=f"core_path_{i}")
        previous = f"core_path_{i}"
    capture_clock = "clknet_core"
    if args.skewed_clock:
        for i in range(14):
            level.cell("BUFx2_ASAP7_75t_R", f"u_core/late_clock_{i}", A=capture_clock, Y=f"core_late_clock_{i}")
            capture_clock = f"core_late_clock_{i}"
    level.cell("DFFHQNx1_ASAP7_75t_R", "u_core/capture_reg", CLK=capture_clock, D=previous, QN="core_out")

    # reset pins, whose exceptions are the partition's that the stand-in can match
    level.cell("DFFHQNx1_ASAP7_75t_R", "u_core_reset/reset_reg", CLK="clknet_core", D="rst_core_n",
               QN="core_reset_q")
    level.cell("DFFHQNx1_ASAP7_75t_R", "u_tx_reset/reset_reg", CLK="clknet_tx", D="rst_tx_n", QN="tx_reset_q")

    # PHY output stage: pin flops and the forwarded clock's chain on one leaf, port buffers
    outstage = "u_stream/u_tx/u_outstage"
    for i in range(18):
        pin = f"phy_data[{i}]" if i < 16 else f"phy_ctrl[{i - 16}]"
        stage = f"phy_data_{i}_stage" if i < 16 else f"phy_ctrl_{i - 16}_stage"
        level.cell("DFFHQNx1_ASAP7_75t_R", f"u_stream/u_tx/next_word_reg[{i}]", CLK="clknet_tx",
                   D=f"next_{i}", QN=f"next_{i}")
        level.cell("SDFHx1_ASAP7_75t_SL", f"{outstage}/g_pin[{i}].u_flop", CLK="u_phy_leaf_net", D=f"next_{i}",
                   SE="1'b0", SI="1'b0", QN=stage)
        level.cell("BUFx4f_ASAP7_75t_SL", f"u_outbuf_{pin.replace('[', '_').rstrip(']')}", A=stage, Y=pin)
    level.cell("INVx1_ASAP7_75t_SL", f"{outstage}/u_fwd_inv", A="u_phy_leaf_net", Y="fwd_clk_n")
    level.cell("HB3xp67_ASAP7_75t_SL", f"{outstage}/u_fwd_delay", A="fwd_clk_n", Y="fwd_clk_stage")
    level.cell("BUFx4f_ASAP7_75t_SL", "u_outbuf_fwd_clk", A="fwd_clk_stage", Y="fwd_clk")
    return level


def top(args):
    level = Level("hasel_dsc")
    level.port("input", "clk_core")
    for p in range(4):
        level.port("input", f"tx_clk{p}")
    level.port("input", "core_in")
    level.port("input", "rst_core_n")
    for p in range(4):
        level.port("input", f"rst_tx{p}_n")
    level.port("output", "core_out")
    for p in range(4):
        level.port("output", f"phy{p}_data", 16)
        level.port("output", f"phy{p}_ctrl", 2)
        level.port("output", f"fwd_clk{p}")
    level.cell("BUFx4_ASAP7_75t_R", "clkbuf_top", A="clk_core", Y="clknet_top")
    level.cell("HB1xp67_ASAP7_75t_R", "u_top/hold_0", A="core_in", Y="core_in_held_0")
    level.cell("HB1xp67_ASAP7_75t_R", "u_top/hold_1", A="core_in_held_0", Y="core_in_held_1")
    level.cell("DFFHQNx1_ASAP7_75t_R", "u_top/stage_reg", CLK="clknet_top", D="core_in_held_1", QN="chain_0")

    # partitions, their forwarded clock pins open
    for p in range(4):
        pins = {"clk_core": "clknet_top", "tx_clk": f"tx_clk{p}", "core_in": f"chain_{p}",
                "rst_core_n": "rst_core_n", "rst_tx_n": f"rst_tx{p}_n",
                "core_out": "core_out" if p == 3 else f"chain_{p + 1}"}
        for i in range(18):
            pins[f"phy_data[{i}]" if i < 16 else f"phy_ctrl[{i - 16}]"] = f"port{p}_pin_{i}"
        level.instances.append(("port_engine", f"u_port{p}", pins))
        level.wires.update(pins.values())

    # band output stages: leaf delayed to the partition's insertion, pin flops, forwarded clock chain
    for p in range(4):
        band = f"u_band{p}"
        level.cell("BUFx4_ASAP7_75t_R", f"{band}/u_leaf_delay1", A=f"tx_clk{p}", Y=f"band{p}_leaf_delay1")
        level.cell("BUFx12_ASAP7_75t_L", f"{band}/u_leaf", A=f"band{p}_leaf_delay1", Y=f"band{p}_leaf_clock")
        for i in range(18):
            port = f"phy{p}_data[{i}]" if i < 16 else f"phy{p}_ctrl[{i - 16}]"
            stage = f"phy{p}_data_{i}_stage" if i < 16 else f"phy{p}_ctrl_{i - 16}_stage"
            # The slow pin path misses the next tx_clk edge by about 50 ps at SS.
            word = f"port{p}_pin_{i}"
            if args.slow_pin_path and p == 0 and i == 0:
                for k in range(SLOW_PIN_BUFFERS):
                    level.cell("BUFx2_ASAP7_75t_R", f"{band}/slow_{k}", A=word, Y=f"band{p}_slow_{k}")
                    word = f"band{p}_slow_{k}"
            level.cell("INVx2_ASAP7_75t_SL", f"{band}/word_inv_{i}", A=word, Y=f"band{p}_word_n_{i}")
            level.cell("SDFHx1_ASAP7_75t_SL", f"{band}/g_pin[{i}].u_flop", CLK=f"band{p}_leaf_clock",
                       D=f"band{p}_word_n_{i}", SE="1'b0", SI="1'b0", QN=stage)
            if args.late_pin and i == 5:
                for k in range(3):
                    level.cell("BUFx2_ASAP7_75t_R", f"{band}/late_{k}", A=stage, Y=f"band{p}_late_{k}")
                    stage = f"band{p}_late_{k}"
            level.cell("BUFx4f_ASAP7_75t_SL", f"u_outbuf_{port.replace('[', '_').rstrip(']')}", A=stage, Y=port)

        # The design's chain (INVx2, HB3xp67) lands 9 ps late on the lumped wires, so the stand-in
        # takes INVx1 and HB2xp67, which centre its window.
        level.cell("INVx1_ASAP7_75t_SL", f"{band}/u_fwd_inv", A=f"band{p}_leaf_clock", Y=f"band{p}_fwd_clk_n")
        level.cell("HB2xp67_ASAP7_75t_SL", f"{band}/u_fwd_delay", A=f"band{p}_fwd_clk_n", Y=f"fwd_clk{p}_stage")
        level.cell("BUFx4f_ASAP7_75t_SL", f"u_outbuf_fwd_clk{p}", A=f"fwd_clk{p}_stage", Y=f"fwd_clk{p}")
    return level


def bus_verilog(level):
    """Verilog of a level whose partition pins are single bits of a bus, as .phy_data({...})."""
    text = level.verilog()
    if level.name != "hasel_dsc":
        return text
    lines = []
    for line in text.splitlines():
        if line.startswith("  port_engine"):
            master, name, pins = next(i for i in level.instances if line.startswith(f"  port_engine \\{i[1]} "))
            scalar = {k: v for k, v in pins.items() if "[" not in k}
            parts = [f".{pin}({net})" for pin, net in scalar.items()]
            parts.append(".phy_data({" + ", ".join(pins[f"phy_data[{i}]"] for i in range(15, -1, -1)) + "})")
            parts.append(".phy_ctrl({" + ", ".join(pins[f"phy_ctrl[{i}]"] for i in range(1, -1, -1)) + "})")
            line = f"  port_engine {name} ({', '.join(parts)});"
        lines.append(line)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--slow-core-path", action="store_true")
    parser.add_argument("--late-pin", action="store_true")
    parser.add_argument("--skewed-clock", action="store_true")
    parser.add_argument("--drop-net", action="store_true")
    parser.add_argument("--slow-pin-path", action="store_true")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for level, stem in ((partition(args), "partition"), (top(args), "top")):
        with open(os.path.join(args.out, f"{stem}.v"), "w") as handle:
            handle.write("// generated by tests/cases/flat_mini/make_mini.py\n" + bus_verilog(level))
        spef = level.spef()
        if args.drop_net and stem == "partition":
            start = spef.index("*D_NET core_path_0 ")
            spef = spef[:start] + spef[spef.index("*END", start) + 5:]
        with open(os.path.join(args.out, f"{stem}.spef"), "w") as handle:
            handle.write(spef)


if __name__ == "__main__":
    main()
