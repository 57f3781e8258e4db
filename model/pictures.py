"""Test cases: parameter sets and synthetic slice content."""

import json
import math
import os
import random

from coder import chunk_size

CASE_DIR = os.path.join(os.path.dirname(__file__), "..", "tests", "cases")
SLICES = 8
MAX_COMPONENT = 1023


def load_presets():
    with open(os.path.join(CASE_DIR, "presets.json")) as handle:
        return json.load(handle)


def case_names():
    names = []
    for name in sorted(os.listdir(CASE_DIR)):
        if name.endswith(".json") and name != "presets.json":
            names.append(name[:-5])
    return names


def load_case(name):
    with open(os.path.join(CASE_DIR, name + ".json")) as handle:
        return json.load(handle)


def frame_params(frame, presets):
    params = dict(presets[frame["preset"]])
    params.update(frame.get("overrides", {}))
    params["slice_width"] = frame["width"]
    params["slice_height"] = frame["height"]
    params["rc_range"] = [tuple(entry) for entry in params["rc_range"]]
    params["chunk_size"] = chunk_size(params["slice_width"], params["bpp16"])
    if params.get("rc_buf_thresh") == "auto":
        params["rc_buf_thresh"] = buffer_thresholds(params["rc_model_size"])
    if params.get("nfl_bpg_offset") == "auto":
        params["nfl_bpg_offset"] = next_line_offset(params)
    return params


# range boundaries as fractions of the model, in 1/8192
THRESHOLD_FRACTIONS = (896, 1792, 2688, 3584, 4480, 5376, 6272, 6720, 7168, 7616, 7744, 7872, 8000, 8064)


def buffer_thresholds(model_size):
    """rc_buf_thresh in units of 64 bits for a model of model_size bits."""
    return [min(255, fraction * model_size // (8192 * 64)) for fraction in THRESHOLD_FRACTIONS]


def next_line_offset(params):
    """nfl_bpg_offset (1/16 bit a group) that brings the offset to rc_model_size - delay x bpp."""
    groups = params["slice_width"] // 3
    lines = params["slice_height"]
    if lines < 2:
        return 0
    end = 16 * params["rc_model_size"] - params["initial_xmit_delay"] * params["bpp16"]
    rise = end - 16 * params["initial_offset"] + 16 * params["first_line_bpg_offset"] * groups
    per_group = -(-rise // (groups * (lines - 1)))
    return max(0, min(4095, per_group))


def _clip(value):
    return max(0, min(MAX_COMPONENT, int(value)))


def _noise_pixel(rng, centre, amplitude):
    return tuple(_clip(centre[c] + rng.randint(-amplitude, amplitude)) for c in range(3))


def slice_content(spec, width, height, seed):
    """pixels[y][x] = (R, G, B) for one slice."""
    kind = spec["kind"]
    rng = random.Random(seed * 7919 + spec.get("seed", 0))
    pixels = []

    if kind == "black":
        return [[(0, 0, 0)] * width for _ in range(height)]

    if kind == "noise":
        amplitude = spec["amplitude"]
        centre = spec.get("centre", (512, 512, 512))
        return [[_noise_pixel(rng, centre, amplitude) for _ in range(width)] for _ in range(height)]

    if kind == "grey_noise":
        amplitude = spec["amplitude"]
        for _ in range(height):
            line = []
            for _ in range(width):
                value = _clip(512 + rng.randint(-amplitude, amplitude))
                line.append((value, value, value))
            pixels.append(line)
        return pixels

    if kind == "co_flat":
        # red equal to blue keeps Co constant, so substream 1 carries one bit a group
        amplitude = spec["amplitude"]
        for _ in range(height):
            line = []
            for _ in range(width):
                red = _clip(512 + rng.randint(-amplitude, amplitude))
                green = _clip(512 + rng.randint(-amplitude, amplitude))
                line.append((red, green, red))
            pixels.append(line)
        return pixels

    if kind == "noise_blocks":
        amplitudes = spec["amplitudes"]
        for _ in range(height):
            line = []
            for _ in range(width // 3):
                amplitude = rng.choice(amplitudes)
                centre = tuple(rng.randint(200, 820) for _ in range(3))
                line.extend(_noise_pixel(rng, centre, amplitude) for _ in range(3))
            pixels.append(line)
        return pixels

    if kind == "dither":
        colours = [tuple(c) for c in spec["colours"]]
        for y in range(height):
            shift = (y * spec.get("line_shift", 1)) % 4
            line = [colours[((x + shift) % 4) // 2] for x in range(width)]
            pixels.append(line)
        return pixels

    if kind == "flat_areas":
        # supergroup-wide tiles, each either flat (small noise) or busy
        busy = spec["busy_amplitude"]
        quiet = spec["flat_amplitude"]
        for y in range(height):
            line = []
            for tile in range(width // 12):
                centre = tuple(rng.randint(100, 900) for _ in range(3))
                amplitude = quiet if (tile + y) % 3 else busy
                line.extend(_noise_pixel(rng, centre, amplitude) for _ in range(12))
            pixels.append(line)
        return pixels

    if kind == "pattern":
        # a random colour pattern repeating every 3 to 10 pixels, with noise above the
        # history's error limit, and a quiet tile at the end of each line for the history
        amplitude = spec["amplitude"]
        quiet = spec.get("quiet_pixels", 0)
        for y in range(height):
            period = 3 + (y + seed) % 8
            colours = [tuple(rng.randint(0, MAX_COMPONENT) for _ in range(3)) for _ in range(period)]
            line = [_noise_pixel(rng, colours[x % period], amplitude) for x in range(width - quiet)]
            grey = tuple(rng.randint(100, 900) for _ in range(3))
            line.extend([grey] * quiet)
            pixels.append(line)
        return pixels

    if kind == "line_edges":
        # A red step after the first pixel and another at the last pixel of every line, so
        # the above-line filter sees a chroma edge at both ends of each line. Green noise keeps
        # the history from matching.
        red, green, blue = spec["colour"]
        noise = spec.get("noise", 0)
        for _ in range(height):
            line = []
            for x in range(width):
                step = spec["first_step"] if x >= 1 else 0
                if x == width - 1:
                    step += spec["last_step"]
                line.append((_clip(red + step), _clip(green + rng.randint(-noise, noise)), blue))
            pixels.append(line)
        return pixels

    if kind == "image":
        # smooth shading with edges and light noise
        noise = spec.get("noise", 4)
        for y in range(height):
            line = []
            for x in range(width):
                base = 400 + 300 * math.sin((x + 3 * seed) / 17.0) * math.cos(y / 5.0)
                edge = 250 if (x // 20 + y // 3) % 2 else 0
                red = base + edge + rng.randint(-noise, noise)
                green = 0.8 * base + rng.randint(-noise, noise)
                blue = 900 - base + rng.randint(-noise, noise)
                line.append((_clip(red), _clip(green), _clip(blue)))
            pixels.append(line)
        return pixels

    raise ValueError("unknown content kind " + kind)


def frame_pictures(frame, frame_index):
    specs = frame["slices"]
    if len(specs) == 1:
        specs = specs * SLICES
    if len(specs) != SLICES:
        raise ValueError("a frame needs one content for every slice or eight")
    return [slice_content(specs[s], frame["width"], frame["height"], 100 * frame_index + s)
            for s in range(SLICES)]
