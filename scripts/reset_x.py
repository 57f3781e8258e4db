#!/usr/bin/env python3
"""Four-state reset simulation of the top in Icarus, on gate-level netlists with the kit's cell models.

Usage: reset_x.py OUT_DIR NETLIST... (the top's netlist, then the partition's)
"""
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACROS = ["rtl/macros/fakeregfile_64x64.sv", "rtl/macros/fakeram_256x128.sv", "rtl/macros/fakeregfile_128x64.sv"]
LINE = re.compile(r"^RESET_X (\S+)\s+(PASS|FAIL) first_known_ns (\S+) last_unknown_ns (\S+) unknown_samples (\d+)$")


def fail(message):
    print(f"reset_x: FAIL, {message}")
    sys.exit(1)


def main(out, netlists):
    os.makedirs(out, exist_ok=True)
    for netlist in netlists:
        if not os.path.isfile(netlist):
            fail(f"no netlist {netlist}")
    cells = os.path.join(out, "asap7_cells.v")
    subprocess.run([sys.executable, os.path.join(ROOT, "scripts/sim_cells.py"), cells], check=True)

    # compile
    image = os.path.join(out, "reset_x.vvp")
    sources = [cells] + [os.path.join(ROOT, m) for m in MACROS] + netlists + [os.path.join(ROOT, "scripts/reset_x_tb.sv")]
    with open(os.path.join(out, "compile.log"), "w") as log:
        compiled = subprocess.run(["iverilog", "-g2012", "-s", "reset_x_tb", "-o", image] + sources,
                                  stdout=log, stderr=subprocess.STDOUT)
    if compiled.returncode != 0:
        fail(f"iverilog stopped with {compiled.returncode}, see {out}/compile.log")

    # simulate
    with open(os.path.join(out, "sim.log"), "w") as log:
        try:
            simulated = subprocess.run(["vvp", "-n", image], stdout=log, stderr=subprocess.STDOUT, timeout=3600)
        except subprocess.TimeoutExpired:
            fail(f"vvp ran out of time, see {out}/sim.log")
    text = open(os.path.join(out, "sim.log")).read()
    if simulated.returncode != 0 or "RESET_X DONE" not in text:
        fail(f"simulation did not finish (exit {simulated.returncode}), see {out}/sim.log")

    # results
    rows = []
    for line in text.splitlines():
        if line.startswith("RESET_X ") and not line.startswith(("RESET_X samples", "RESET_X DONE")):
            match = LINE.match(line)
            if not match:
                fail(f"unparsed line: {line}")
            rows.append(match.groups())
    samples = re.search(r"^RESET_X samples (\d+)", text, re.M)
    if len(rows) != 42 or not samples or int(samples.group(1)) == 0:
        fail(f"{len(rows)} outputs reported of 42, see {out}/sim.log")
    failed = [row for row in rows if row[1] != "PASS"]

    with open(os.path.join(out, "reset_x.rst"), "w") as report:
        report.write("Reset simulation, four-state\n============================\n\n")
        report.write(f"Icarus Verilog on {', '.join(netlists)} with the kit's cell models. Every reset is held "
                     "for its minimum length from time zero with every clock running and every input idle, and "
                     f"each output is sampled after every clock edge from the last release on "
                     f"({samples.group(1)} samples).\n\n")
        report.write(".. list-table::\n   :header-rows: 1\n\n")
        report.write("   * - Output\n     - Result\n     - First known (ns)\n     - Last X or Z (ns)\n"
                     "     - Samples X or Z\n")
        for output, verdict, known, unknown, count in rows:
            unknown_text = "never" if float(unknown) < 0 else unknown
            known_text = "never" if float(known) < 0 else known
            report.write(f"   * - ``{output}``\n     - {verdict}\n     - {known_text}\n     - {unknown_text}\n"
                         f"     - {count}\n")
    verdict = "PASS" if not failed else "FAIL"
    names = " ".join(row[0] for row in failed[:6])
    print(f"reset_x: {verdict}, {len(rows) - len(failed)} of {len(rows)} outputs known after reset"
          + (f", X or Z on {names}" if failed else "") + f" ({out}/reset_x.rst)")
    sys.exit(0 if not failed else 1)


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit(__doc__.strip().splitlines()[-1])
    main(sys.argv[1], [os.path.abspath(n) for n in sys.argv[2:]])
