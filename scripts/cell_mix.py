#!/usr/bin/env python3
"""Cell count and flavour mix of a gate-level netlist (Yosys's uniquified one, or OpenROAD's from a database).

Usage: cell_mix.py NETLIST [--slvt-limit PERCENT] [--report FILE]
With a limit, it also holds flops to RVT (the PHY pin flops aside) and clock-tree buffers to LVT, and
exits 1 on a miss.
"""
import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL)|fake\w+|port_engine)\s+(\S+)\s*\(", re.M)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--slvt-limit", type=float)
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        print(f"cell_mix: FAIL, {error}")
        return 1
    kinds = collections.Counter()
    flavours = collections.Counter()
    physical = 0
    fast_flops = []
    other_clock_cells = []
    for match in CELL.finditer(text):
        name, flavour, instance = match.groups()
        if name.startswith(PHYSICAL):
            physical += 1
            continue
        kind = re.sub(r"x\w*_ASAP7_75t_\w+$", "", name)
        kinds[kind] += 1
        flavours[flavour or "macro"] += 1
        # the PHY output stages' pin flops, the partition's and the top's band's, are SLVT by design
        stage_flop = re.search(r"(u_outstage|u_band\d)/g_pin\\?\[\d+\\?\]\.u_flop$", instance)
        if flavour in ("L", "SL") and kind.startswith(("DFF", "SDF", "ICG", "DHL", "DLL")) and not stage_flop:
            fast_flops.append(instance)
        if flavour != "L" and instance.lstrip("\\").startswith(("clkbuf_", "clkload")):
            other_clock_cells.append(instance)
    total = sum(kinds.values())
    buffers = sum(count for kind, count in kinds.items() if kind.startswith(("BUF", "HB")))
    ties = kinds["TIEHI"] + kinds["TIELO"]
    flops = sum(count for kind, count in kinds.items() if kind.startswith(("DFF", "SDF")))
    cells = total - flavours["macro"]
    lines = [f"cells {cells} (logic {cells - buffers - ties}, buffers {buffers}, ties {ties}, flops {flops})",
             f"macros {flavours['macro']}"]
    if physical:
        lines.append(f"physical-only cells {physical} (not counted)")
    for flavour in ("R", "L", "SL"):
        lines.append(f"flavour {flavour} {flavours[flavour]} ({100.0 * flavours[flavour] / max(cells, 1):.1f}%)")
    print("\n".join(lines))
    if args.slvt_limit is None:
        return 0

    # held to the limit
    share = 100.0 * flavours["SL"] / max(cells, 1)
    misses = []
    if cells == 0:
        misses.append("no standard cell read")
    if share > args.slvt_limit:
        misses.append("SLVT over the limit")
    if fast_flops:
        misses.append(f"{len(fast_flops)} flops or clock gates not RVT ({fast_flops[0]} ...)")
    if other_clock_cells:
        misses.append(f"{len(other_clock_cells)} clock-tree buffers not LVT ({other_clock_cells[0]} ...)")
    verdict = "FAIL" if misses else "PASS"
    if args.report:
        with open(args.report, "w") as report:
            title = f"Cell flavours of {args.netlist}"
            report.write(f"{title}\n{'=' * len(title)}\n\n")
            report.write("Standard cells of this level only, fill, tap and decap cells left out. Flops, clock gates "
                         "and latches must be RVT, except the PHY output stages' pin flops, and the clock tree's buffers (clkbuf and clkload cells) LVT.\n\n")
            report.write("=======  =======  =======\nFlavour  Cells    Share\n=======  =======  =======\n")
            for flavour in ("R", "L", "SL"):
                report.write(f"{flavour:<7}  {flavours[flavour]:>7}  {100.0 * flavours[flavour] / max(cells, 1):6.1f}%\n")
            report.write("=======  =======  =======\n\n")
            report.write(f"SLVT limit {args.slvt_limit:g}%. Flops or gates not RVT: {len(fast_flops)}. "
                         f"Clock-tree buffers not LVT: {len(other_clock_cells)}. Result: {verdict}.\n")
    print(f"cell_mix: {verdict}, SLVT {share:.1f}% of {cells} cells (at most {args.slvt_limit:g}%)"
          + (", " + ", ".join(misses) if misses else ""))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
