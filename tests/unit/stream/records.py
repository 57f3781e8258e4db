#!/usr/bin/env python3
"""Group records of the reference model's trace, one hex line per record, for the stream bench.

Usage: records.py CASE OUTDIR [MODEL_ROOT]
Writes OUTDIR/records<p>.hex for ports 0 to 3. Records follow the coding loop's output
order (slice A of group g, then slice B of group g), frame after frame, each packed as
{slice, sg_first, flat, ich, bp, bp_allowed, pad, last, idx[14:0], ps[11:0], cs[11:0], n[11:0],
q[98:0]}.
"""
import os
import subprocess
import sys


def pack(fields):
    value = 0
    for width, item in fields:
        value = (value << width) | (item & ((1 << width) - 1))
    return value


def parse(line):
    record = {}
    for token in line.split():
        key, _, text = token.partition("=")
        record[key] = text
    return record


def main():
    case, outdir = sys.argv[1], sys.argv[2]
    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
    if len(sys.argv) > 3:
        root = sys.argv[3]
    trace = subprocess.run([sys.executable, "model/hasel.py", "trace", case], cwd=root,
                           check=True, capture_output=True, text=True).stdout
    groups = {}
    for line in trace.splitlines():
        if not line.startswith("f="):
            continue
        record = parse(line)
        key = (int(record["f"]), int(record["s"]))
        groups.setdefault(key, []).append(record)

    os.makedirs(outdir, exist_ok=True)
    frames = sorted({f for f, _ in groups})
    for port in range(4):
        lines = []
        for frame in frames:
            slice_a = groups[(frame, 2 * port)]
            slice_b = groups[(frame, 2 * port + 1)]
            for index in range(len(slice_a)):
                for side, record in ((0, slice_a[index]), (1, slice_b[index])):
                    last = index == len(slice_a) - 1
                    idx = [max(0, int(v)) for v in record["idx"].split(",")]
                    ps = [int(v) for v in record["ps"].split(",")]
                    cs = [int(v) for v in record["cs"].split(",")]
                    n = [int(v) for v in record["n"].split(",")]
                    q = [[int(v) for v in part.split(",")] for part in record["q"].split("/")]
                    fields = [(1, side), (1, int(record["sg"])), (1, int(record["flat"])),
                              (1, int(record["ich"])), (1, int(record.get("bp", "0"))),
                              (1, int(record.get("bpa", "0"))), (1, int(record["pad"])), (1, int(last))]
                    fields += [(5, idx[k]) for k in (2, 1, 0)]
                    fields += [(4, ps[c]) for c in (2, 1, 0)]
                    fields += [(4, cs[c]) for c in (2, 1, 0)]
                    fields += [(4, n[c]) for c in (2, 1, 0)]
                    fields += [(11, q[c][k]) for c in (2, 1, 0) for k in (2, 1, 0)]
                    lines.append("%040x" % pack(fields))
        with open(os.path.join(outdir, "records%d.hex" % port), "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
