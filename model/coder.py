"""Slice coder of the reference model: colour conversion, prediction, history, rate control."""

import os
import re

COMPONENT_BITS = (10, 11, 11)
MAX_VALUES = tuple((1 << bits) - 1 for bits in COMPONENT_BITS)


def _package_constants():
    path = os.path.join(os.path.dirname(__file__), "..", "rtl", "dsc_pkg.sv")
    with open(path) as handle:
        text = handle.read()
    constants = {}
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text):
        constants[name] = int(value)
    for name in ("ICH_ENTRIES", "MAX_SE_BITS", "MUX_WORD_BITS", "RB_WORDS", "MAX_QP",
                 "MAXQP_GROUP_BITS"):
        if name not in constants:
            raise RuntimeError("dsc_pkg.sv does not define " + name)
    return constants


PKG = _package_constants()
ICH_ENTRIES = PKG["ICH_ENTRIES"]
ICH_IDX_BITS = max(1, (ICH_ENTRIES - 1).bit_length())
MAX_SE_BITS = PKG["MAX_SE_BITS"]
MUX_WORD_BITS = PKG["MUX_WORD_BITS"]
RB_WORDS = PKG["RB_WORDS"]
MAX_QP = PKG["MAX_QP"]
MAXQP_GROUP_BITS = PKG["MAXQP_GROUP_BITS"]
BP_VECTOR_MIN = 3
BP_VECTOR_MAX = 10
BP_FIRST_X = 9


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def rgb_to_ycocg(red, green, blue):
    co = red - blue
    t = blue + (co >> 1)
    cg = green - t
    y = t + (cg >> 1)
    return (y, co + 1024, cg + 1024)


def qlevels(qp):
    return (qp >> 1, min(10, (qp + 1) >> 1), min(10, (qp + 1) >> 1))


def chunk_size(width, bpp16):
    return (width * bpp16 + 127) // 128


def quantize(error, ql):
    bias = ((1 << ql) - 1) >> 1
    if error >= 0:
        return (error + bias) >> ql
    return -((-error + bias) >> ql)


def signed_bits(value):
    if value == 0:
        return 0
    n = 1
    while not (-(1 << (n - 1)) <= value <= (1 << (n - 1)) - 1):
        n += 1
    return n


def to_bits(value, width):
    if width == 0:
        return ""
    return format(value & ((1 << width) - 1), "0%db" % width)


def unit_bits(ps, cs, n, q):
    prefix = "1" * (cs - ps) + ("" if cs == n else "0")
    return prefix + "".join(to_bits(value, cs) for value in q)


def blended_above(above, i, ql):
    width = len(above)

    def at(k):
        return above[clamp(k, 0, width - 1)]

    filtered = (at(i - 1) + 2 * at(i) + at(i + 1) + 2) >> 2
    limit = (1 << ql) >> 1
    return at(i) + clamp(filtered - at(i), -limit, limit)


def mmap_residuals(orig, a, above, x0, ql, maxval):
    """P-mode quantized residuals and reconstruction of one component of a group."""
    q = [0, 0, 0]
    recon = [0, 0, 0]
    residual = [0, 0, 0]
    if above is None:
        for k in range(3):
            if k == 0:
                prediction = a
            else:
                prediction = clamp(a + sum(residual[:k]), 0, maxval)
            q[k] = quantize(orig[k] - prediction, ql)
            residual[k] = q[k] << ql
            recon[k] = clamp(prediction + residual[k], 0, maxval)
        return q, recon

    c = blended_above(above, x0 - 1, ql)
    b = blended_above(above, x0, ql)
    d = blended_above(above, x0 + 1, ql)
    e = blended_above(above, x0 + 2, ql)
    for k in range(3):
        if k == 0:
            prediction = clamp(a + b - c, min(a, b), max(a, b))
        elif k == 1:
            prediction = clamp(a + d - c + residual[0], min(a, b, d), max(a, b, d))
        else:
            prediction = clamp(a + e - c + residual[0] + residual[1],
                               min(a, b, d, e), max(a, b, d, e))
        q[k] = quantize(orig[k] - prediction, ql)
        residual[k] = q[k] << ql
        recon[k] = clamp(prediction + residual[k], 0, maxval)
    return q, recon


def block_residuals(orig, predictions, ql, maxval):
    q = []
    recon = []
    for value, prediction in zip(orig, predictions):
        level = quantize(value - prediction, ql)
        q.append(level)
        recon.append(clamp(prediction + (level << ql), 0, maxval))
    return q, recon


def block_vector(recon_line, x0):
    """Vector with the smallest SAD over the group two back, smallest vector on ties."""
    best = None
    best_sad = None
    for vector in range(BP_VECTOR_MIN, BP_VECTOR_MAX + 1):
        if x0 - 6 - vector < 0:
            break
        sad = 0
        for k in range(3):
            here = recon_line[x0 - 6 + k]
            there = recon_line[x0 - 6 + k - vector]
            sad += sum(abs(here[c] - there[c]) for c in range(3))
        if best_sad is None or sad < best_sad:
            best = vector
            best_sad = sad
    return best


def midpoint_residuals(orig, a, bits, ql, n):
    maxval = (1 << bits) - 1
    midpoint = (1 << (bits - 1)) + (a & ((1 << ql) - 1))
    q = []
    recon = []
    for value in orig:
        level = clamp(quantize(value - midpoint, ql), -(1 << (n - 1)), (1 << (n - 1)) - 1)
        q.append(level)
        recon.append(clamp(midpoint + (level << ql), 0, maxval))
    return q, recon


def history_search(history, pixels):
    """Best valid entry per pixel (smallest sum of absolute differences, lowest index)."""
    choice = []
    for pixel in pixels:
        best = None
        best_cost = None
        for index, entry in enumerate(history):
            if entry is None:
                continue
            cost = sum(abs(pixel[c] - entry[c]) for c in range(3))
            if best_cost is None or cost < best_cost:
                best = index
                best_cost = cost
        choice.append(best)
    return choice


def history_update(history, pixels):
    for pixel in pixels:
        pixel = tuple(pixel)
        if pixel in history:
            history.remove(pixel)
        else:
            history.pop()
        history.insert(0, pixel)


def supergroup_flat(line, x0, threshold):
    start = x0 - x0 % 12
    for c in range(3):
        values = [line[x][c] for x in range(start, start + 12)]
        if max(values) - min(values) > threshold:
            return False
    return True


class RateControl:
    """Buffer model, QP selection and PAD insertion of one slice."""

    def __init__(self, params):
        self.p = params
        width = params["slice_width"]
        height = params["slice_height"]
        self.groups_per_line = width // 3
        self.total_groups = self.groups_per_line * height
        self.budget_bits = height * chunk_size(width, params["bpp16"]) * 8
        self.bpg16 = 3 * params["bpp16"]
        self.buffer16 = 0
        self.offset16 = 16 * params["initial_offset"]
        self.qp_prev = params["initial_qp"]
        self.stream_bits = 0
        self.pixel_count = 0
        self.prev_bits = 0

    def group_qp(self, g, flat):
        p = self.p
        if g == 0:
            qp = p["initial_qp"]
            fullness = p["initial_offset"]
        else:
            fullness = (self.buffer16 + self.offset16) >> 4
            index = sum(1 for t in p["rc_buf_thresh"] if fullness >= 64 * t)
            low, high, bpg_offset = p["rc_range"][index]
            target = (self.bpg16 >> 4) + bpg_offset
            qp = self.qp_prev
            if self.prev_bits > target + p["rc_tgt_offset_hi"]:
                qp += 1
            elif self.prev_bits < target - p["rc_tgt_offset_lo"]:
                qp -= 1
            qp = clamp(qp, low, high)

        if flat and qp > p["flatness_qp"]:
            qp = p["flatness_qp"]
        if fullness + MAXQP_GROUP_BITS > p["rc_model_size"]:
            qp = MAX_QP
        remaining = self.total_groups - g
        if self.budget_bits - self.stream_bits < remaining * MAXQP_GROUP_BITS + p["final_offset"]:
            qp = MAX_QP

        self.qp_prev = qp
        return qp

    def group_done(self, bits, y):
        self.buffer16 += 16 * bits
        self.pixel_count += 3
        if self.pixel_count > self.p["initial_xmit_delay"]:
            self.buffer16 -= self.bpg16
        pad = 1 if self.buffer16 < 0 else 0
        if pad:
            self.buffer16 += 16 * MUX_WORD_BITS
        if y == 0:
            self.offset16 -= 16 * self.p["first_line_bpg_offset"]
        else:
            self.offset16 += self.p["nfl_bpg_offset"]
        self.stream_bits += bits + MUX_WORD_BITS * pad
        self.prev_bits = bits
        return pad


def code_slice(params, pixels, slice_index=0):
    """Code one slice. pixels[y][x] = (R, G, B). Returns one record per group."""
    width = params["slice_width"]
    height = params["slice_height"]
    rate = RateControl(params)
    records = []
    above = None
    g = 0

    for y in range(height):
        line = [rgb_to_ycocg(*pixels[y][x]) for x in range(width)]
        recon_line = [None] * width
        history = [None] * ICH_ENTRIES
        prev_size = [0, 0, 0]
        prev_ql = [0, 0, 0]

        for x0 in range(0, width, 3):
            sg_first = x0 % 12 == 0
            flat = supergroup_flat(line, x0, params["flatness_thresh"])
            qp = rate.group_qp(g, flat)
            ql = qlevels(qp)
            orig = [[line[x0 + k][c] for k in range(3)] for c in range(3)]

            # block prediction vector
            bp_allowed = bool(params.get("bp_enable", 0)) and x0 >= BP_FIRST_X
            vector = block_vector(recon_line, x0) if bp_allowed else 0

            # MMAP and block prediction paths per component
            ps = [0, 0, 0]
            n = [0, 0, 0]
            paths = {"mmap": ([0, 0, 0], [None] * 3, [None] * 3),
                     "bp": ([0, 0, 0], [None] * 3, [None] * 3)}
            for c in range(3):
                bits = COMPONENT_BITS[c]
                n[c] = bits - ql[c]
                if x0 == 0:
                    a = above[0][c] if above is not None else 1 << (bits - 1)
                else:
                    a = recon_line[x0 - 1][c]
                if x0 > 0:
                    ps[c] = clamp(prev_size[c] + prev_ql[c] - ql[c], 0, n[c] - 1)
                above_c = [pixel[c] for pixel in above] if above is not None else None
                candidates = {"mmap": mmap_residuals(orig[c], a, above_c, x0, ql[c], MAX_VALUES[c])}
                if bp_allowed:
                    predictions = [recon_line[x0 + k - vector][c] for k in range(3)]
                    candidates["bp"] = block_residuals(orig[c], predictions, ql[c], MAX_VALUES[c])
                for mode, (q_c, recon_c) in candidates.items():
                    cs_path, q_path, recon_path = paths[mode]
                    size = max(signed_bits(v) for v in q_c)
                    if size >= n[c]:
                        q_c, recon_c = midpoint_residuals(orig[c], a, bits, ql[c], n[c])
                        cs_path[c] = n[c]
                    else:
                        cs_path[c] = max(size, ps[c])
                    q_path[c] = q_c
                    recon_path[c] = recon_c
            units = {}
            for mode in ("mmap", "bp") if bp_allowed else ("mmap",):
                cs_path, q_path, _ = paths[mode]
                units[mode] = [unit_bits(ps[c], cs_path[c], n[c], q_path[c]) for c in range(3)]
            mmap_bits = sum(len(u) for u in units["mmap"])
            bp_bits = sum(len(u) for u in units["bp"]) if bp_allowed else None

            # history
            pixels_orig = [tuple(orig[c][k] for c in range(3)) for k in range(3)]
            index = history_search(history, pixels_orig)
            allowed = all(j is not None for j in index)
            if allowed:
                for k in range(3):
                    entry = history[index[k]]
                    for c in range(3):
                        if abs(pixels_orig[k][c] - entry[c]) > (1 << ql[c]) - 1:
                            allowed = False
            ich_bits = 3 * ICH_IDX_BITS
            ich = allowed and ich_bits <= mmap_bits and (not bp_allowed or ich_bits <= bp_bits)
            bp = not ich and bp_allowed and bp_bits < mmap_bits
            mode = "bp" if bp else "mmap"
            cs, q, recon_p = paths[mode]

            if ich:
                recon = [history[index[k]] for k in range(3)]
                elements = [to_bits(index[s], ICH_IDX_BITS) for s in range(3)]
            else:
                recon = [tuple(recon_p[c][k] for c in range(3)) for k in range(3)]
                elements = list(units[mode])
                prev_size = list(cs)
                prev_ql = list(ql)
            head = ("1" if flat else "0") if sg_first else ""
            flags = head + ("1" if ich else "0")
            if bp_allowed and not ich:
                flags += "1" if bp else "0"
            elements[0] = flags + elements[0]
            history_update(history, recon)
            for k in range(3):
                recon_line[x0 + k] = recon[k]

            bits = sum(len(e) for e in elements)
            if max(len(e) for e in elements) > MAX_SE_BITS:
                raise AssertionError("syntax element longer than MAX_SE_BITS at group %d" % g)
            if qp == MAX_QP and bits > MAXQP_GROUP_BITS:
                raise AssertionError("QP %d group of %d bits at group %d" % (qp, bits, g))
            pad = rate.group_done(bits, y)
            records.append({
                "slice": slice_index, "g": g, "y": y, "x0": x0, "qp": qp, "ql": ql,
                "ich": int(ich), "bp_allowed": int(bp_allowed), "bp": int(bp),
                "vector": vector, "mmap_bits": mmap_bits, "bp_bits": bp_bits, "idx": [-1 if j is None else j for j in index],
                "ps": ps, "cs": cs, "n": n, "q": q, "recon": recon,
                "flat": int(flat), "sg_first": int(sg_first), "bits": bits, "pad": pad,
                "elements": elements, "buffer": rate.buffer16 >> 4,
            })
            g += 1
        above = recon_line
    return records
