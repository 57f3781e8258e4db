#!/usr/bin/env python3
"""Cell count and flavour mix of a synthesized netlist (yosys write_verilog, uniquified)."""
import collections
import re
import sys

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL)|fake\w+|port_engine)\s+\S+\s*\(", re.M)


def main(path):
    text = open(path).read()
    kinds = collections.Counter()
    flavours = collections.Counter()
    for match in CELL.finditer(text):
        name, flavour = match.group(1), match.group(2)
        kinds[re.sub(r"x\w*_ASAP7_75t_\w+$", "", name)] += 1
        flavours[flavour or "macro"] += 1
    total = sum(kinds.values())
    buffers = sum(count for kind, count in kinds.items() if kind.startswith(("BUF", "HB")))
    ties = kinds["TIEHI"] + kinds["TIELO"]
    flops = sum(count for kind, count in kinds.items() if kind.startswith(("DFF", "SDF")))
    cells = total - flavours["macro"]
    print(f"cells {cells} (logic {cells - buffers - ties}, buffers {buffers}, ties {ties}, flops {flops})")
    print(f"macros {flavours['macro']}")
    for flavour in ("R", "L", "SL"):
        print(f"flavour {flavour} {flavours[flavour]} ({100.0 * flavours[flavour] / max(cells, 1):.1f}%)")


if __name__ == "__main__":
    main(sys.argv[1])
