#!/usr/bin/env python3
"""Writes the coding-pipeline unit bench's vectors for one case from the reference model.

Usage: make_vectors.py CASE[:FRAME] OUT_DIR [--then CASE[:FRAME] ...] [--port P]
CASE is a case name of tests/cases or the path of a case file of the same form; every --then adds
a frame, which the bench starts once the pipeline is idle, with that frame's parameters.

Files (one hex value per line, for $readmemh):
  cfg.hex    the active parameters of each frame in the order of the bench's cfg array
  pix.hex    one line per FIFO word: {y[11:0], x[9:0], B rgb[29:0], A rgb[29:0]}
  grp.hex    expected records of slice A then slice B, see record() for the packing
  wb.hex     expected reconstructed pixels of slice A then slice B, in x order per line
  count.hex  words, groups per slice, then the first word after each frame
"""

import argparse
import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from coder import ICH_IDX_BITS, code_slice  # noqa: E402
from pictures import frame_params, frame_pictures, load_case, load_presets  # noqa: E402


def rgb30(pixel):
    red, green, blue = pixel
    return (red << 20) | (green << 10) | blue


def pack_pixel(p):
    return (p[0] << 22) | (p[1] << 11) | p[2]


def record(r, last_y, last_x0):
    """{bp_allowed, bp, ich, flat, sg_first, last, pad, bits[7:0], y[11:0], x0[9:0], ps[11:0], cs[11:0],
    n[11:0], idx[14:0], q[98:0]}"""
    value = r.get("bp_allowed", 0)
    value = (value << 1) | r.get("bp", 0)
    value = (value << 1) | r["ich"]
    value = (value << 1) | r["flat"]
    value = (value << 1) | r["sg_first"]
    value = (value << 1) | int(r["y"] == last_y and r["x0"] == last_x0)
    value = (value << 1) | r["pad"]
    value = (value << 8) | r["bits"]
    value = (value << 12) | r["y"]
    value = (value << 10) | r["x0"]
    for field in ("ps", "cs", "n"):
        packed = 0
        for c in range(3):
            packed |= r[field][c] << (4 * c)
        value = (value << 12) | packed
    idx = 0
    for k in range(3):
        j = r["idx"][k]
        idx |= ((j if j >= 0 else 0) & ((1 << ICH_IDX_BITS) - 1)) << (5 * k)
    value = (value << 15) | idx
    q = 0
    for c in range(3):
        for k in range(3):
            q |= (r["q"][c][k] & 0x7FF) << ((3 * c + k) * 11)
    value = (value << 99) | q
    return value


def load(spec):
    """CASE or CASE:FRAME, CASE a name of tests/cases or a case file."""
    name, _, frame = spec.partition(":")
    if name.endswith(".json"):
        with open(name) as handle:
            case = json.load(handle)
    else:
        case = load_case(name)
    return case, int(frame or 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", help="CASE[:FRAME]; more frames follow with --then")
    parser.add_argument("out")
    parser.add_argument("--then", action="append", default=[], help="a further frame, CASE[:FRAME]")
    parser.add_argument("--port", type=int, default=0)
    args = parser.parse_args()

    presets = load_presets()
    slices = (2 * args.port, 2 * args.port + 1)
    frames = []
    for spec in [args.case] + args.then:
        case, index = load(spec)
        frame = case["frames"][index]
        params = frame_params(frame, presets)
        pictures = frame_pictures(frame, index)
        records = [code_slice(params, pictures[s], s) for s in slices]
        frames.append((params, pictures, records))
    os.makedirs(args.out, exist_ok=True)

    cfg_handle = open(os.path.join(args.out, "cfg.hex"), "w")
    pix_handle = open(os.path.join(args.out, "pix.hex"), "w")
    words = []
    for params, pictures, records in frames:
        width = params["slice_width"]
        height = params["slice_height"]
        cfg = [
            width, height, params["bpp16"], params["chunk_size"], params["initial_xmit_delay"],
            params["initial_offset"], params["rc_model_size"], params["first_line_bpg_offset"],
            params["nfl_bpg_offset"], params["final_offset"], params["initial_qp"],
            params["flatness_qp"], params["flatness_thresh"], params["rc_tgt_offset_hi"],
            params["rc_tgt_offset_lo"],
        ]
        thresholds = 0
        for k, t in enumerate(params["rc_buf_thresh"]):
            thresholds |= t << (8 * k)
        ranges = 0
        for k, (low, high, offset) in enumerate(params["rc_range"]):
            ranges |= (((offset & 0x3F) << 10) | (high << 5) | low) << (16 * k)
        for value in cfg + [thresholds, ranges, params.get("bp_enable", 0)]:
            cfg_handle.write("%x\n" % value)
        for y in range(height):
            for x in range(width):
                a = rgb30(pictures[slices[0]][y][x])
                b = rgb30(pictures[slices[1]][y][x])
                pix_handle.write("%x\n" % ((y << 70) | (x << 60) | (b << 30) | a))
        words.append(width * height)
    cfg_handle.close()
    pix_handle.close()

    with open(os.path.join(args.out, "grp.hex"), "w") as handle:
        for s in range(2):
            for params, _, records in frames:
                for r in records[s]:
                    handle.write("%x\n" % record(r, params["slice_height"] - 1, params["slice_width"] - 3))

    with open(os.path.join(args.out, "wb.hex"), "w") as handle:
        for s in range(2):
            for _, _, records in frames:
                for r in records[s]:
                    for k in range(3):
                        handle.write("%x\n" % pack_pixel(r["recon"][k]))

    with open(os.path.join(args.out, "count.hex"), "w") as handle:
        handle.write("%x\n%x\n" % (sum(words), sum(len(f[2][0]) for f in frames)))
        first = 0
        for count in words:
            first += count
            handle.write("%x\n" % first)


if __name__ == "__main__":
    main()
