#!/usr/bin/env python3
"""Hasel-DSC reference model: traces, vectors, decoder check and rate-buffer occupancy."""

import argparse
import filecmp
import os
import random
import signal
import sys
import tempfile
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from coder import code_slice  # noqa: E402
from decoder import decode_frame  # noqa: E402
from coder import MAXQP_GROUP_BITS  # noqa: E402
from occupancy import (LARGEST_GROUP_BITS, MUX_WORD_BITS, USABLE_BITS, commit_check,  # noqa: E402
                       occupancy_bound, simulate)
from pictures import (SLICES, case_names, frame_params, frame_pictures, load_case,  # noqa: E402
                      load_presets, slice_content)
from stream import PAD, SliceStream, phy_words, slice_bytes  # noqa: E402
import vectors  # noqa: E402


def code_case(name):
    """Code every frame of a case. Returns a list of frames with params, pictures, records, streams."""
    case = load_case(name)
    presets = load_presets()
    frames = []
    for index, frame in enumerate(case["frames"]):
        params = frame_params(frame, presets)
        pictures = frame_pictures(frame, index)
        records = [code_slice(params, pictures[s], s) for s in range(SLICES)]
        streams = [SliceStream(r) for r in records]
        data = []
        cut = []
        for stream in streams:
            payload, was_cut = slice_bytes(stream, params)
            data.append(payload)
            cut.append(was_cut)
        phy = [phy_words(data[2 * p], data[2 * p + 1], params) for p in range(SLICES // 2)]
        frames.append({"params": params, "pictures": pictures, "records": records,
                       "streams": streams, "bytes": data, "cut": cut, "phy": phy,
                       "case": case})
    return frames


def order_text(entries):
    return ",".join("P" if s == PAD else "%d.%d" % (s, k) for s, k in entries) or "-"


def trace_line(frame_index, record, entries):
    def triple(values):
        return ",".join(str(v) for v in values)

    q = "/".join(triple(record["q"][c]) for c in range(3))
    recon = "/".join(triple(record["recon"][k][c] for k in range(3)) for c in range(3))
    return ("f=%d s=%d g=%d y=%d x0=%d qp=%d ich=%d bpa=%d bp=%d v=%d idx=%s ps=%s cs=%s n=%s "
            "q=%s rec=%s flat=%d sg=%d bits=%d pad=%d ord=%s"
            % (frame_index, record["slice"], record["g"], record["y"], record["x0"], record["qp"],
               record["ich"], record["bp_allowed"], record["bp"], record["vector"],
               triple(record["idx"]), triple(record["ps"]), triple(record["cs"]),
               triple(record["n"]), q, recon, record["flat"], record["sg_first"], record["bits"],
               record["pad"], order_text(entries)))


def command_trace(args):
    frames = code_case(args.case)
    for frame_index, frame in enumerate(frames):
        if args.frame is not None and frame_index != args.frame:
            continue
        for s in range(SLICES):
            if args.slice is not None and s != args.slice:
                continue
            stream = frame["streams"][s]
            for record, entries in zip(frame["records"][s], stream.group_entries):
                print(trace_line(frame_index, record, entries))
    return 0


def command_modes(args):
    print("%-12s %7s %7s %7s %7s %9s" % ("case", "groups", "history", "block", "MMAP", "midpoint"))
    for name in args.cases or case_names():
        counts = [0, 0, 0, 0, 0]
        enabled = False
        for frame in code_case(name):
            enabled = enabled or bool(frame["params"].get("bp_enable", 0))
            for records in frame["records"]:
                for record in records:
                    counts[0] += 1
                    if record["ich"]:
                        counts[1] += 1
                        continue
                    counts[2 if record["bp"] else 3] += 1
                    counts[4] += sum(1 for c in range(3) if record["cs"][c] == record["n"][c])
        block = str(counts[2]) if enabled else "off"
        print("%-12s %7d %7d %7s %7d %9d" % (name, counts[0], counts[1], block, counts[3], counts[4]))
    return 0


def check_frame(frame, args):
    """Consistency checks of one coded frame. Returns a list of failure strings."""
    failures = []
    params = frame["params"]
    if not commit_check(params):
        failures.append("the register file would refuse the parameter set")
    for s in range(SLICES):
        if frame["cut"][s]:
            failures.append("slice %d stream longer than its budget" % s)

    decoded = decode_frame(params, frame["phy"])
    for s in range(SLICES):
        expected = [[None] * params["slice_width"] for _ in range(params["slice_height"])]
        for record in frame["records"][s]:
            for k in range(3):
                expected[record["y"]][record["x0"] + k] = tuple(record["recon"][k])
        if decoded[s] != expected:
            failures.append("slice %d decodes to other pixels than the coder reconstructed" % s)

    result = simulate(params, frame["streams"], pixel_rate=getattr(args, "pixel_rate", False))
    frame["occupancy"] = result
    if result["deadlock"]:
        failures.append("rate buffers deadlock (lines sent %s)" % result["lines_sent"])
    return failures


def command_check(args):
    names = args.cases or case_names()
    failed = 0
    passed = 0
    for name in names:
        start = time.time()
        frames = code_case(name)
        failures = []
        notes = []
        for index, frame in enumerate(frames):
            for failure in check_frame(frame, args):
                failures.append("frame %d: %s" % (index, failure))
            occupancy = frame["occupancy"]
            notes.append("high water %d words, stall %.0f ns, idle in chunk %d"
                         % (max(occupancy["high_water"]), max(occupancy["stall_ns"]),
                            max(occupancy["idle_in_chunk"])))
        status = "FAIL" if failures else "ok"
        print("%-14s %-4s %5.1f s  %s" % (name, status, time.time() - start, "; ".join(notes)))
        for failure in failures:
            print("    " + failure)
        if failures:
            failed += 1
        else:
            passed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


def command_vectors(args):
    names = args.cases or case_names()
    if args.verify:
        with tempfile.TemporaryDirectory() as scratch:
            out = args.out
            args.out = scratch
            status = command_vectors_write(args, names)
            args.out = out
            differing = []
            for name in names:
                for file_name in sorted(os.listdir(os.path.join(scratch, name))):
                    fresh = os.path.join(scratch, name, file_name)
                    kept = os.path.join(out, name, file_name)
                    if not os.path.exists(kept) or not filecmp.cmp(fresh, kept, shallow=False):
                        differing.append(os.path.join(name, file_name))
            for path in differing:
                print("differs from the generator: " + path)
            print("%d passed, %d failed" % (len(names) - len({p.split(os.sep)[0] for p in differing}),
                                            len({p.split(os.sep)[0] for p in differing})))
            return 1 if status or differing else 0
    return command_vectors_write(args, names)


def command_vectors_write(args, names):
    for name in names:
        frames = code_case(name)
        failures = []
        for index, frame in enumerate(frames):
            failures.extend("frame %d: %s" % (index, f) for f in check_frame(frame, args))
        if failures:
            print("%s: not written, model checks fail" % name)
            for failure in failures:
                print("    " + failure)
            return 1
        path = vectors.write_case(args.out, name, frames)
        print("%s: %s" % (name, path))
    return 0


SIZING_CONTENT = [
    ("noisy beside black", [{"kind": "noise", "amplitude": 500}, {"kind": "black"}] * 4),
    ("full-range noise", [{"kind": "noise", "amplitude": 600}]),
    ("grey noise", [{"kind": "grey_noise", "amplitude": 600}]),
    ("constant Co", [{"kind": "co_flat", "amplitude": 600}]),
    ("noise blocks", [{"kind": "noise_blocks", "amplitudes": [0, 3, 30, 200, 500]}]),
    ("shading", [{"kind": "image", "noise": 4}]),
]

# 8 bpp sets that deadlock in line 0: a large model with a long delay, and a release threshold
# beyond the buffer that a large initial offset cannot pay for
UNSAFE_SETS = [{"rc_model_size": 4096, "initial_offset": 3072, "first_line_bpg_offset": 12,
                "initial_xmit_delay": 512},
               {"release_threshold": 6000, "initial_offset": 4800}]


def sizing_run(preset, overrides, slices, width, height, pixel_rate=False):
    presets = load_presets()
    frame = {"preset": preset, "overrides": overrides, "width": width, "height": height,
             "slices": slices}
    params = frame_params(frame, presets)
    pictures = frame_pictures(frame, 0)
    records = [code_slice(params, pictures[s], s) for s in range(SLICES)]
    streams = [SliceStream(r) for r in records]
    result = simulate(params, streams, pixel_rate=pixel_rate)
    result["buffer_measured"] = max(r["buffer"] for slice_records in records for r in slice_records)
    result["bound"] = occupancy_bound(params)
    result["commit_ok"] = commit_check(params)
    return result


def command_sizing(args):
    width, height = 960, args.lines
    print("%-22s %-6s %8s %8s %10s %10s %10s %6s %s"
          % ("content", "set", "BF max", "BF bound", "wait max", "bound A", "bound B", "commit", "result"))
    runs = [("bpp8", {}, "8 bpp"), ("bpp12", {}, "12 bpp")]
    failed = 0
    for preset, overrides, label in runs:
        for name, slices in SIZING_CONTENT:
            result = sizing_run(preset, overrides, slices, width, height)
            bound = result["bound"]
            wait = max(result["waiting_high_water"]) * MUX_WORD_BITS
            ok = (not result["deadlock"] and result["commit_ok"]
                  and wait <= max(bound["release"], bound["holes"]) <= USABLE_BITS)
            failed += 0 if ok else 1
            print("%-22s %-6s %8d %8d %10d %10d %10d %6s %s"
                  % (name, label, result["buffer_measured"], bound["buffer_max"], wait,
                     bound["release"], bound["holes"], "yes" if result["commit_ok"] else "no",
                     "deadlock" if result["deadlock"] else "ok"))
    for overrides in UNSAFE_SETS:
        result = sizing_run("bpp8", overrides, SIZING_CONTENT[0][1], width, height)
        bound = result["bound"]
        print("%-22s %-6s %8d %8d %10d %10d %10d %6s %s"
              % (SIZING_CONTENT[0][0], "unsafe", result["buffer_measured"], bound["buffer_max"],
                 max(result["waiting_high_water"]) * MUX_WORD_BITS, bound["release"], bound["holes"],
                 "yes" if result["commit_ok"] else "no", "deadlock" if result["deadlock"] else "ok"))
        if not result["deadlock"] or result["commit_ok"]:
            failed += 1
    rows = 2 * len(SIZING_CONTENT) + len(UNSAFE_SETS)

    print()
    print("%-22s %-6s %10s %10s %12s" % ("content", "set", "FIFO max", "idle words", "stall ns"))
    for preset, label in (("bpp12", "12 bpp"), ("bpp8", "8 bpp")):
        result = sizing_run(preset, {}, [{"kind": "noise", "amplitude": 600}], width, height,
                            pixel_rate=True)
        print("%-22s %-6s %10d %10d %12.0f" % ("full-range noise", label, max(result["fifo_high_water"]),
                                             max(result["idle_in_chunk"]), max(result["stall_ns"])))
    print("%d passed, %d failed" % (rows - failed, failed))
    return 1 if failed else 0


RANDOM_CONTENT = [
    {"kind": "noise", "amplitude": 600},
    {"kind": "black"},
    {"kind": "grey_noise", "amplitude": 500},
    {"kind": "co_flat", "amplitude": 400},
    {"kind": "noise_blocks", "amplitudes": [0, 3, 30, 200, 500]},
    {"kind": "image", "noise": 4},
    {"kind": "flat_areas", "flat_amplitude": 2, "busy_amplitude": 300},
    {"kind": "dither", "colours": [[500, 500, 500], [520, 500, 480]], "line_shift": 2},
]


def random_params(rng, presets, block_prediction=None):
    """A random slice pair setting that meets the fit conditions, or None."""
    width = 12 * rng.randint(1, 80)
    height = rng.randint(1, 6) if width <= 240 else rng.randint(1, 3)
    overrides = {"bpp16": rng.randint(96, 192), "initial_qp": rng.randint(0, 19),
                 "flatness_qp": rng.randint(0, 19), "rc_tgt_offset_hi": rng.randint(0, 15),
                 "rc_tgt_offset_lo": rng.randint(0, 15),
                 "flatness_thresh": rng.choice([0, 2, 8, 64]),
                 "initial_xmit_delay": rng.choice([41, 64, 128, 200]),
                 "rc_model_size": rng.choice([1024, 1792, 2240]),
                 "initial_offset": rng.choice([512, 1024, 2000]),
                 "first_line_bpg_offset": rng.randint(0, 3),
                 "bp_enable": rng.randint(0, 1) if block_prediction is None else block_prediction}
    frame = {"preset": rng.choice(["bpp8", "bpp12"]), "width": width, "height": height,
             "overrides": overrides}
    params = frame_params(frame, presets)
    groups = width // 3 * height
    group_excess = LARGEST_GROUP_BITS - MAXQP_GROUP_BITS
    if params["initial_xmit_delay"] * params["bpp16"] < 16 * (params["final_offset"] - group_excess):
        return None
    if (height * params["chunk_size"] * 8
            < MAXQP_GROUP_BITS * groups + params["final_offset"] - group_excess - MUX_WORD_BITS):
        return None
    if not commit_check(params):
        return None
    return params


def command_random(args):
    rng = random.Random(args.seed)
    presets = load_presets()
    passed = 0
    failed = 0
    while passed + failed < args.count:
        params = random_params(rng, presets, {"on": 1, "off": 0, "random": None}[args.bp])
        if params is None:
            continue
        spec = rng.choice(RANDOM_CONTENT)
        width, height = params["slice_width"], params["slice_height"]
        pictures = [slice_content(spec, width, height, rng.randint(0, 999)) for _ in range(2)]
        records = [code_slice(params, pictures[s], s) for s in range(2)]
        streams = [SliceStream(r) for r in records]
        data = [slice_bytes(stream, params) for stream in streams]
        problem = None
        if any(cut for _, cut in data):
            problem = "stream longer than its budget"
        else:
            decoded = decode_frame(params, [phy_words(data[0][0], data[1][0], params)])
            for s in range(2):
                expected = [[None] * width for _ in range(height)]
                for record in records[s]:
                    for k in range(3):
                        expected[record["y"]][record["x0"] + k] = tuple(record["recon"][k])
                if decoded[s] != expected:
                    problem = "slice %d decodes to other pixels" % s
        if problem:
            failed += 1
            print("%s: W %d H %d bpp16 %d %s" % (problem, width, height, params["bpp16"], spec["kind"]))
        else:
            passed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


def main():
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)
    parser = argparse.ArgumentParser(prog="hasel.py")
    sub = parser.add_subparsers(dest="command", required=True)

    trace = sub.add_parser("trace", help="one line per coded group")
    trace.add_argument("case")
    trace.add_argument("--frame", type=int)
    trace.add_argument("--slice", type=int)

    check = sub.add_parser("check", help="decode every case and simulate its rate buffers")
    check.add_argument("cases", nargs="*")
    check.add_argument("--pixel-rate", action="store_true")

    write = sub.add_parser("vectors", help="write testbench vectors")
    write.add_argument("cases", nargs="*")
    write.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tb", "vectors"))
    write.add_argument("--verify", action="store_true",
                       help="compare the committed vectors with freshly generated ones")

    modes = sub.add_parser("modes", help="groups of every case by coding mode")
    modes.add_argument("cases", nargs="*")

    sizing = sub.add_parser("sizing", help="rate-buffer occupancy against its bounds")
    sizing.add_argument("--lines", type=int, default=4)

    randomized = sub.add_parser("random", help="code and decode random slice pairs")
    randomized.add_argument("--count", type=int, default=200)
    randomized.add_argument("--seed", type=int, default=1)
    randomized.add_argument("--bp", choices=["on", "off", "random"], default="random",
                            help="block prediction in the random parameter sets")

    args = parser.parse_args()
    handlers = {"modes": command_modes, "trace": command_trace, "check": command_check, "vectors": command_vectors,
                "sizing": command_sizing, "random": command_random}
    return handlers[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
