"""Decoder of the reference model: PHY words back to reconstructed pixels.

It uses only the PHY words and the parameter set, and shares no coding function with
the coder, so a stream that it decodes to the coder's reconstruction is decodable.
"""

from coder import (COMPONENT_BITS, ICH_ENTRIES, ICH_IDX_BITS, MAX_QP, MAX_SE_BITS,
                   MAXQP_GROUP_BITS, MUX_WORD_BITS)
from stream import phy_to_chunks


class BitBuffer:
    def __init__(self):
        self.bits = ""
        self.position = 0
        self.consumed = 0

    def fill(self, word):
        self.bits = self.bits[self.position:] + format(word, "0%db" % MUX_WORD_BITS)
        self.position = 0

    def level(self):
        return len(self.bits) - self.position

    def read(self, count):
        if count > self.level():
            raise ValueError("substream buffer underflow")
        value = self.bits[self.position:self.position + count]
        self.position += count
        self.consumed += count
        return int(value, 2) if count else 0

    def read_signed(self, count):
        value = self.read(count)
        if count and value >> (count - 1):
            value -= 1 << count
        return value


def _limit(value, low, high):
    return max(low, min(high, value))


def decode_slice(params, data):
    width = params["slice_width"]
    height = params["slice_height"]
    bpp16 = params["bpp16"]
    chunk = (width * bpp16 + 127) // 128
    budget_bits = height * chunk * 8
    groups_per_line = width // 3
    total_groups = groups_per_line * height
    bpg16 = 3 * bpp16

    words = [int.from_bytes(data[i:i + 6], "big") for i in range(0, len(data) - len(data) % 6, 6)]
    word_pointer = 0
    buffers = [BitBuffer(), BitBuffer(), BitBuffer()]

    fullness16 = 0
    offset16 = 16 * params["initial_offset"]
    qp_prev = params["initial_qp"]
    stream_bits = 0
    pixel_count = 0
    last_bits = 0

    picture = []
    above = None
    g = 0
    for y in range(height):
        line = []
        history = []
        last_size = [0, 0, 0]
        last_level = [0, 0, 0]
        flat = False
        for x0 in range(0, width, 3):
            # decoder model requests
            for s in range(3):
                if buffers[s].level() < MAX_SE_BITS:
                    buffers[s].fill(words[word_pointer] if word_pointer < len(words) else 0)
                    word_pointer += 1
            before = sum(b.consumed for b in buffers)

            if x0 % 12 == 0:
                flat = buffers[0].read(1) == 1

            # group QP
            if g == 0:
                qp = params["initial_qp"]
                fullness = params["initial_offset"]
            else:
                fullness = (fullness16 + offset16) >> 4
                r = len([t for t in params["rc_buf_thresh"] if fullness >= 64 * t])
                low, high, offset = params["rc_range"][r]
                target = (bpg16 >> 4) + offset
                qp = qp_prev
                if last_bits > target + params["rc_tgt_offset_hi"]:
                    qp = qp + 1
                elif last_bits < target - params["rc_tgt_offset_lo"]:
                    qp = qp - 1
                qp = _limit(qp, low, high)
            if flat:
                qp = min(qp, params["flatness_qp"])
            if fullness + MAXQP_GROUP_BITS > params["rc_model_size"]:
                qp = MAX_QP
            if budget_bits - stream_bits < (total_groups - g) * MAXQP_GROUP_BITS + params["final_offset"]:
                qp = MAX_QP
            qp_prev = qp
            levels = [qp // 2, min(10, (qp + 1) // 2), min(10, (qp + 1) // 2)]

            history_mode = buffers[0].read(1) == 1
            block_mode = False
            shift = 0
            if params.get("bp_enable", 0) and x0 >= 9 and not history_mode:
                block_mode = buffers[0].read(1) == 1
            if block_mode:
                # vector from the group two back: smallest SAD, smallest vector on ties
                costs = []
                for v in range(3, 11):
                    if x0 - 6 - v < 0:
                        continue
                    cost = 0
                    for i in range(x0 - 6, x0 - 3):
                        cost += sum(abs(line[i][c] - line[i - v][c]) for c in range(3))
                    costs.append((cost, v))
                shift = min(costs)[1]
            if history_mode:
                group = [history[buffers[s].read(ICH_IDX_BITS)] for s in range(3)]
            else:
                columns = []
                for c in range(3):
                    depth = COMPONENT_BITS[c]
                    top = (1 << depth) - 1
                    ql = levels[c]
                    n = depth - ql
                    predicted = 0
                    if x0 > 0:
                        predicted = _limit(last_size[c] + last_level[c] - ql, 0, n - 1)
                    size = predicted
                    while size < n and buffers[c].read(1) == 1:
                        size += 1
                    residuals = [buffers[c].read_signed(size) for _ in range(3)]
                    last_size[c] = size
                    last_level[c] = ql

                    if x0 > 0:
                        left = line[x0 - 1][c]
                    elif above is not None:
                        left = above[0][c]
                    else:
                        left = 1 << (depth - 1)

                    if size == n:
                        centre = (1 << (depth - 1)) + left % (1 << ql)
                        columns.append([_limit(centre + r * (1 << ql), 0, top) for r in residuals])
                        continue

                    steps = [r * (1 << ql) for r in residuals]
                    if block_mode:
                        columns.append([_limit(line[x0 + k - shift][c] + steps[k], 0, top)
                                        for k in range(3)])
                        continue
                    if above is None:
                        guesses = [left,
                                   _limit(left + steps[0], 0, top),
                                   _limit(left + steps[0] + steps[1], 0, top)]
                    else:
                        row = [p[c] for p in above]
                        half = (1 << ql) // 2

                        def smooth(i):
                            i0 = _limit(i - 1, 0, width - 1)
                            i1 = _limit(i, 0, width - 1)
                            i2 = _limit(i + 1, 0, width - 1)
                            filtered = (row[i0] + 2 * row[i1] + row[i2] + 2) // 4
                            return row[i1] + _limit(filtered - row[i1], -half, half)

                        c_ = smooth(x0 - 1)
                        b_ = smooth(x0)
                        d_ = smooth(x0 + 1)
                        e_ = smooth(x0 + 2)
                        guesses = [
                            _limit(left + b_ - c_, min(left, b_), max(left, b_)),
                            _limit(left + d_ - c_ + steps[0], min(left, b_, d_), max(left, b_, d_)),
                            _limit(left + e_ - c_ + steps[0] + steps[1],
                                   min(left, b_, d_, e_), max(left, b_, d_, e_)),
                        ]
                    columns.append([_limit(guesses[k] + steps[k], 0, top) for k in range(3)])
                group = [tuple(columns[c][k] for c in range(3)) for k in range(3)]

            line.extend(group)
            for pixel in group:
                if pixel in history:
                    history.remove(pixel)
                history.insert(0, pixel)
                del history[ICH_ENTRIES:]

            # buffer model
            last_bits = sum(b.consumed for b in buffers) - before
            fullness16 += 16 * last_bits
            pixel_count += 3
            if pixel_count > params["initial_xmit_delay"]:
                fullness16 -= bpg16
            pad = fullness16 < 0
            if pad:
                fullness16 += 16 * MUX_WORD_BITS
                if word_pointer < len(words) and words[word_pointer] != 0:
                    raise ValueError("PAD word is not zero at group %d" % g)
                word_pointer += 1
            offset16 += -16 * params["first_line_bpg_offset"] if y == 0 else params["nfl_bpg_offset"]
            stream_bits += last_bits + MUX_WORD_BITS * pad
            g += 1
        picture.append(line)
        above = line

    if any(words[word_pointer:]) or any(data[6 * len(words):]):
        raise ValueError("non-zero data after the end of the slice stream")
    return picture


def decode_frame(params, phy):
    """phy: the PHY words (ctrl, data) of each port. Returns the pictures of all slices."""
    pictures = []
    for words in phy:
        slice_a, slice_b = phy_to_chunks(words, params)
        pictures.append(decode_slice(params, slice_a))
        pictures.append(decode_slice(params, slice_b))
    return pictures
