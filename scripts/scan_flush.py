#!/usr/bin/env python3
"""Scan shift flush of a scan-inserted netlist in Icarus, with the kit's cell models.

Each chain is traced from its scan input to its scan output through scan flops (SI in, QN out),
buffers, inverters and, at the top, the partitions' own chains. The netlist is then shifted
with scan_en and test_mode at 1, every reset released and every clock pin on one 10 ns shift
clock, and every chain must return its random pattern after the delay and with the polarity
that the trace predicts. A chain longer than the limit, a scan flop on no chain, or a chain
that can't be traced fails as well.
Usage: scan_flush.py OUT_DIR TOP_MODULE NETLIST... (the partition's netlist after the top's)
"""
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACROS = ["rtl/macros/fakeregfile_64x64.sv", "rtl/macros/fakeram_256x128.sv", "rtl/macros/fakeregfile_128x64.sv"]
CHAIN_LIMIT = 700
PERIOD = 10.0
CLOCK = re.compile(r"^(clk_\w+|pclk|tx_clk\d*)$")
RESET = re.compile(r"^rst_\w*_n$")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_\w+$")


class Miss(Exception):
    pass


class Design:
    def __init__(self, modules):
        self.modules = modules
        self.views = {}
        self.chains = {}

    def view(self, name):
        """Connections of a module: net aliases, and the pins on each net."""
        if name in self.views:
            return self.views[name]
        module = self.modules[name]
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.assigns:
            for a, b in zip(left, right):
                parent[find(a)] = find(b)
        pins = {}
        for index, (master, inst, connections) in enumerate(module.instances):
            ports = None
            if master in self.modules:
                ports = {}
                for port in self.modules[master].ports:
                    ports[port] = self.modules[master].bits(port)
            for pin, bits in connections.items():
                names = ports[pin] if ports is not None else [pin] * len(bits)
                if ports is not None and len(names) != len(bits):
                    raise Miss(f"{inst}.{pin} has {len(bits)} bits, {master} has {len(names)}")
                for pin_bit, net in zip(names, bits):
                    pins.setdefault(find(net), []).append((index, pin_bit))
        self.views[name] = (find, pins)
        return self.views[name]

    def output_net(self, module, index, pin):
        find, _ = self.view(module.name)
        _, _, connections = module.instances[index]
        bits = connections.get(pin, [])
        if len(bits) != 1:
            return None
        return find(bits[0])

    def trace(self, name, chain_in, chain_out):
        """Elements of the chain from port bit chain_in to port bit chain_out: (kind, falling, inverts)."""
        key = (name, chain_in)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[name]
        find, pins = self.view(name)
        elements = []
        net = find(chain_in)
        end = find(chain_out)
        while True:
            found = []
            seen = {net}
            queue = [(net, 0)]
            while queue:
                current, parity = queue.pop()
                if current == end:
                    found.append(("end", None, parity))
                for index, pin in pins.get(current, []):
                    master = module.instances[index][0]
                    if pin == "SI" and master.startswith("SDF"):
                        found.append(("flop", index, parity))
                    elif master in self.modules and pin.startswith("scan_in["):
                        found.append(("block", (index, pin), parity))
                    elif pin == "A" and PASS_THROUGH.match(master):
                        following = self.output_net(module, index, "Y")
                        if following is not None and following not in seen:
                            seen.add(following)
                            queue.append((following, parity ^ master.startswith("INV")))
            if len(found) != 1:
                raise Miss(f"{name}: chain from {chain_in} reaches {len(found)} scan elements after "
                           f"{sum(1 for e in elements if e[0] == 'flop')} flops")
            kind, what, parity = found[0]
            if parity:
                elements.append(("inverter", False, True))
            if kind == "end":
                break
            if kind == "flop":
                master = module.instances[what][0]
                elements.append(("flop", master.startswith("SDFL"), master.startswith("SDF")))
                following = self.output_net(module, what, "QN")
                if following is None:
                    raise Miss(f"{name}: scan flop {module.instances[what][1]} has no QN net")
            else:
                index, pin = what
                master, inst, _ = module.instances[index]
                bit = pin[len("scan_in"):]
                elements += self.trace(master, f"scan_in{bit}", f"scan_out{bit}")
                following = self.output_net_bit(module, index, f"scan_out{bit}")
            if sum(1 for e in elements if e[0] == "flop") > 100000 or following is None:
                raise Miss(f"{name}: chain from {chain_in} does not end")
            net = following
        self.chains[key] = elements
        return elements

    def output_net_bit(self, module, index, port_bit):
        find, _ = self.view(module.name)
        master, _, connections = module.instances[index]
        for pin, bits in connections.items():
            names = self.modules[master].bits(pin)
            if port_bit in names:
                return find(bits[names.index(port_bit)])
        return None

    def scan_flops(self, name):
        module = self.modules[name]
        count = 0
        for master, _, _ in module.instances:
            if master.startswith("SDF"):
                count += 1
            elif master in self.modules:
                count += self.scan_flops(master)
        return count


def delay_of(elements):
    """Shift cycles from a bit's input to the sample that shows it, on the test clock below."""
    time = 2.5
    for kind, falling, _ in elements:
        if kind != "flop":
            continue
        # rising edges at 10k + 5, falling at 10k + 10
        phase = 10.0 if falling else 5.0
        time = phase + PERIOD * (int((time - phase) // PERIOD) + 1)
    # samples at 10k + 2, just before the next input
    return int((time - 2.0) // PERIOD) + 1


def testbench(module, width, cycles, folder):
    lines = ["`timescale 1ns/1ps", "module scan_flush_tb;", "  reg shift_clk = 0;",
             f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];", f"  reg [{width - 1}:0] scan_in_drive = 0;",
             f"  wire [{width - 1}:0] scan_out_seen;", "  integer cycle, file;",
             "  always #5 shift_clk = !shift_clk;", ""]
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port == "scan_in":
            connections.append(".scan_in(scan_in_drive)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out_seen)")
        elif direction != "input":
            connections.append(f".{port}()")
        elif CLOCK.match(port):
            connections.append(f".{port}(shift_clk)")
        elif RESET.match(port) or port in ("scan_en", "test_mode"):
            connections.append(f".{port}(1'b1)")
        else:
            connections.append(f".{port}('0)")
    lines.append(f"  {module.name} dut (\n    " + ",\n    ".join(connections) + "\n  );\n")
    lines += ["  initial begin",
              f"    $readmemb(\"{folder}/pattern.txt\", pattern);",
              f"    file = $fopen(\"{folder}/seen.txt\", \"w\");",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      #2.0 $fdisplay(file, \"%b\", scan_out_seen);",
              "      #0.5 scan_in_drive = pattern[cycle];",
              "      #7.5;",
              "    end",
              "    $fclose(file);",
              "    $display(\"SCAN_FLUSH DONE\");",
              "    $finish;",
              "  end",
              "endmodule"]
    return "\n".join(lines) + "\n"


def main(out, top, paths):
    os.makedirs(out, exist_ok=True)
    out = os.path.abspath(out)
    for path in paths:
        if not os.path.isfile(path):
            raise Miss(f"no netlist {path}")
    modules = netlist.read(paths)
    if top not in modules:
        raise Miss(f"no module {top} in {' '.join(paths)}")
    module = modules[top]
    if "scan_in" not in module.ranges or "scan_out" not in module.ranges:
        raise Miss(f"{top} has no scan_in and scan_out buses")
    design = Design(modules)
    width = len(module.bits("scan_in"))

    # trace
    chains = []
    for bit in range(width):
        elements = design.trace(top, f"scan_in[{bit}]", f"scan_out[{bit}]")
        flops = sum(1 for e in elements if e[0] == "flop")
        inversions = sum(1 for e in elements if e[2]) % 2
        falling = sum(1 for e in elements if e[0] == "flop" and e[1])
        chains.append((bit, flops, falling, inversions, delay_of(elements)))
    on_chains = sum(c[1] for c in chains)
    total = design.scan_flops(top)

    # shift
    cycles = max(c[4] for c in chains) + 64
    generator = random.Random(20261223)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    with open(os.path.join(out, "pattern.txt"), "w") as handle:
        for row in pattern:
            handle.write("".join(str(b) for b in reversed(row)) + "\n")
    with open(os.path.join(out, "scan_flush_tb.v"), "w") as handle:
        handle.write(testbench(module, width, cycles, out))
    cells = os.path.join(out, "asap7_cells.v")
    subprocess.run([sys.executable, os.path.join(ROOT, "scripts/sim_cells.py"), cells], check=True)
    image = os.path.join(out, "scan_flush.vvp")
    sources = [cells] + [os.path.join(ROOT, m) for m in MACROS] + paths + [os.path.join(out, "scan_flush_tb.v")]
    with open(os.path.join(out, "compile.log"), "w") as log:
        compiled = subprocess.run(["iverilog", "-g2012", "-s", "scan_flush_tb", "-o", image] + sources,
                                  stdout=log, stderr=subprocess.STDOUT)
    if compiled.returncode != 0:
        raise Miss(f"iverilog stopped with {compiled.returncode}, see {out}/compile.log")
    with open(os.path.join(out, "sim.log"), "w") as log:
        try:
            simulated = subprocess.run(["vvp", "-n", image], stdout=log, stderr=subprocess.STDOUT, timeout=5400)
        except subprocess.TimeoutExpired:
            raise Miss(f"vvp ran out of time, see {out}/sim.log")
    if simulated.returncode != 0 or "SCAN_FLUSH DONE" not in open(os.path.join(out, "sim.log")).read():
        raise Miss(f"simulation did not finish (exit {simulated.returncode}), see {out}/sim.log")
    seen = [line.strip() for line in open(os.path.join(out, "seen.txt")) if line.strip()]
    if len(seen) != cycles or any(len(line) != width for line in seen):
        raise Miss(f"{len(seen)} output samples of {cycles} in {out}/seen.txt")

    # compare
    results = []
    for bit, flops, falling, inversions, delay in chains:
        column = [line[width - 1 - bit] for line in seen]
        wrong = 0
        for k in range(cycles - delay):
            if column[k + delay] != str(pattern[k][bit] ^ inversions):
                wrong += 1
        compared = cycles - delay
        ok = wrong == 0 and flops <= CHAIN_LIMIT and flops > 0
        results.append((bit, flops, falling, inversions, delay, compared, wrong, ok))

    failed = [r for r in results if not r[7]]
    unchained = total - on_chains
    with open(os.path.join(out, "scan_flush.rst"), "w") as report:
        report.write(f"Scan shift flush of {top}\n" + "=" * (len(f"Scan shift flush of {top}")) + "\n\n")
        report.write(f"Icarus Verilog on {', '.join(paths)} with the kit's cell models, scan_en and test_mode at 1, "
                     f"every reset released and every clock pin on one {PERIOD:.0f} ns shift clock, "
                     f"{cycles} shift cycles of a random pattern. Scan flops: {total}, on chains: {on_chains}.\n\n")
        report.write(".. list-table::\n   :header-rows: 1\n\n")
        report.write("   * - Chain\n     - Flops\n     - Falling-edge flops\n     - Inverted\n"
                     "     - Delay (cycles)\n     - Bits compared\n     - Bits wrong\n     - Result\n")
        for bit, flops, falling, inversions, delay, compared, wrong, ok in results:
            report.write(f"   * - ``scan_in[{bit}]``\n     - {flops}\n     - {falling}\n     - {'yes' if inversions else 'no'}\n"
                         f"     - {delay}\n     - {compared}\n     - {wrong}\n     - {'PASS' if ok else 'FAIL'}\n")
    longest = max(r[1] for r in results)
    verdict = "PASS" if not failed and unchained == 0 else "FAIL"
    print(f"scan_flush: {verdict}, {top} {len(results) - len(failed)} of {len(results)} chains shift clean, "
          f"longest {longest} flops (at most {CHAIN_LIMIT}), {unchained} scan flops on no chain ({out}/scan_flush.rst)")
    return verdict == "PASS"


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit(__doc__.strip().splitlines()[-1])
    try:
        passed = main(sys.argv[1], sys.argv[2], [os.path.abspath(p) for p in sys.argv[3:]])
    except (Miss, netlist.NetlistError, OSError, subprocess.CalledProcessError) as error:
        print(f"scan_flush: FAIL, {error}")
        sys.exit(1)
    sys.exit(0 if passed else 1)
