"""Substream multiplexing, slice stream, chunks and PHY words of the reference model."""

from coder import MAX_SE_BITS, MUX_WORD_BITS, chunk_size

PAD = 3
CTRL_DATA = 1
CTRL_FIRST = 2
CTRL_ODD = 3


class SliceStream:
    """Mux words of one slice in decoder-model order, with completion points for the rate buffer."""

    def __init__(self, records):
        substreams = ["", "", ""]
        ends = [[], [], []]
        for record in records:
            for s in range(3):
                substreams[s] += record["elements"][s]
                ends[s].append(len(substreams[s]))
        self.substreams = substreams

        # decoder model
        full = [0, 0, 0]
        count = [0, 0, 0]
        order = []
        group_entries = []
        for g, record in enumerate(records):
            entries = []
            for s in range(3):
                if full[s] < MAX_SE_BITS:
                    entries.append((s, count[s]))
                    count[s] += 1
                    full[s] += MUX_WORD_BITS
            for s in range(3):
                size = len(record["elements"][s])
                if size > full[s]:
                    raise AssertionError("syntax element of %d bits exceeds the decoder buffer" % size)
                full[s] -= size
            if record["pad"]:
                entries.append((PAD, 0))
            group_entries.append(entries)
            order.extend((entry, g) for entry in entries)

        # every substream is covered by the words already requested
        for s in range(3):
            if count[s] * MUX_WORD_BITS < len(substreams[s]):
                raise AssertionError("substream %d not covered at the end of the slice" % s)
        self.group_entries = group_entries
        self.order = order
        self.word_count = count

        # write order: a full word at the group that fills it, the rest at the end-of-slice flush
        last = len(records)
        complete = [[], [], []]
        for s in range(3):
            g = 0
            for k in range(count[s]):
                needed = (k + 1) * MUX_WORD_BITS
                while g < last and ends[s][g] < needed:
                    g += 1
                complete[s].append(g)
        requested = {}
        for (s, k), g in order:
            requested[(s, k)] = g
        for s in range(3):
            for k in range(count[s]):
                if requested[(s, k)] > complete[s][k]:
                    raise AssertionError("word %d of substream %d written before its request" % (k, s))
        writes = [(complete[s][k], s, k) for s in range(3) for k in range(count[s])]
        self.writes = sorted(writes)

    def word(self, s, k):
        bits = self.substreams[s][k * MUX_WORD_BITS:(k + 1) * MUX_WORD_BITS]
        return int(bits.ljust(MUX_WORD_BITS, "0"), 2)

    def words(self):
        result = []
        for (s, k), _ in self.order:
            result.append(0 if s == PAD else self.word(s, k))
        return result


def slice_bytes(stream, params):
    """The slice's bytes, zero-filled or cut to the slice budget. Returns (bytes, cut)."""
    budget = params["slice_height"] * chunk_size(params["slice_width"], params["bpp16"])
    data = bytearray()
    for word in stream.words():
        data.extend(word.to_bytes(MUX_WORD_BITS // 8, "big"))
    cut = len(data) > budget
    data = data[:budget]
    data.extend(bytes(budget - len(data)))
    return bytes(data), cut


def phy_words(bytes_a, bytes_b, params):
    """Non-idle PHY words (ctrl, data) of one port for one frame."""
    size = chunk_size(params["slice_width"], params["bpp16"])
    words = []
    per_chunk = (size + 1) // 2
    for y in range(params["slice_height"]):
        base = y * size
        for k in range(per_chunk):
            for data in (bytes_a, bytes_b):
                first = data[base + 2 * k]
                if 2 * k + 1 < size:
                    value = (first << 8) | data[base + 2 * k + 1]
                    ctrl = CTRL_FIRST if (k == 0 and data is bytes_a) else CTRL_DATA
                else:
                    value = first << 8
                    ctrl = CTRL_ODD
                words.append((ctrl, value))
    return words


def phy_to_chunks(words, params):
    """Split a port's PHY words back into the two slices' bytes, checking the framing."""
    size = chunk_size(params["slice_width"], params["bpp16"])
    per_chunk = (size + 1) // 2
    height = params["slice_height"]
    if len(words) != 2 * per_chunk * height:
        raise ValueError("PHY word count %d, expected %d" % (len(words), 2 * per_chunk * height))
    slices = [bytearray(), bytearray()]
    position = 0
    for y in range(height):
        for k in range(per_chunk):
            for side in range(2):
                ctrl, value = words[position]
                position += 1
                last_odd = 2 * k + 1 >= size
                expected = CTRL_ODD if last_odd else (CTRL_FIRST if k == 0 and side == 0 else CTRL_DATA)
                if ctrl != expected:
                    raise ValueError("line %d word %d: ctrl %d, expected %d" % (y, k, ctrl, expected))
                if last_odd:
                    if value & 0xFF:
                        raise ValueError("line %d: odd byte word has a non-zero low byte" % y)
                    slices[side].append(value >> 8)
                else:
                    slices[side].extend((value >> 8, value & 0xFF))
    return bytes(slices[0]), bytes(slices[1])
