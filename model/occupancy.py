"""Rate-buffer occupancy, release and PHY timing of one frame."""

from coder import MAX_SE_BITS, MAXQP_GROUP_BITS, MUX_WORD_BITS, RB_WORDS, chunk_size
from stream import PAD

CORE_PERIOD_NS = 1.111
TX_PERIOD_NS = 2.469
PIXEL_PERIOD_NS = 3.922
CYCLES_PER_GROUP = 9
FIFO_WORDS = 64
WORD_BYTES = MUX_WORD_BITS // 8


RESERVE_WORDS = 16
LARGEST_GROUP_BITS = 2 + 3 * 10 + 10 + 2 * (3 * 11 + 11)
AHEAD_BITS = 3 * (MAX_SE_BITS + MUX_WORD_BITS - 1)
HOLE_GROUPS = MAX_SE_BITS + MUX_WORD_BITS
CAPACITY_BITS = RB_WORDS * MUX_WORD_BITS


def occupancy_bound(params):
    """Worst-case rate-buffer occupancy in bits while the transmitter waits, by the two causes."""
    groups = params["slice_width"] // 3
    offset_low = min(params["initial_offset"],
                     params["initial_offset"] - params["first_line_bpg_offset"] * groups)
    delay_groups = params["initial_xmit_delay"] // 3
    buffer_max = (params["rc_model_size"] - offset_low + LARGEST_GROUP_BITS - MAXQP_GROUP_BITS
                  + MAXQP_GROUP_BITS * delay_groups)
    reserve = RESERVE_WORDS * MUX_WORD_BITS
    release = buffer_max + params["release_threshold"] + AHEAD_BITS + MUX_WORD_BITS + reserve
    holes = buffer_max + HOLE_GROUPS * 3 * params["bpp16"] / 16 + 3 * MUX_WORD_BITS + reserve
    return {"buffer_max": buffer_max, "release": release, "holes": holes}


def commit_check(params, width_max=960):
    """The register file's check: no division, conservative for every slice width."""
    base = (params["rc_model_size"] + (width_max // 3) * params["first_line_bpg_offset"]
            + 5 * params["initial_xmit_delay"])
    limit_release = (CAPACITY_BITS - RESERVE_WORDS * MUX_WORD_BITS - AHEAD_BITS - MUX_WORD_BITS
                     - LARGEST_GROUP_BITS + MAXQP_GROUP_BITS)
    limit_holes = 16 * (CAPACITY_BITS - RESERVE_WORDS * MUX_WORD_BITS - 3 * MUX_WORD_BITS
                        - LARGEST_GROUP_BITS + MAXQP_GROUP_BITS)
    release_ok = base + params["release_threshold"] <= params["initial_offset"] + limit_release
    holes_ok = 16 * base + 3 * HOLE_GROUPS * params["bpp16"] <= 16 * params["initial_offset"] + limit_holes
    return release_ok and holes_ok, limit_release, limit_holes


class SliceBuffer:
    """One slice's rate buffer: words in write order, freed behind the oldest unread one."""

    def __init__(self, stream):
        self.stream = stream
        self.groups = len(stream.group_entries)
        self.write_index = {}
        writes_by_group = {}
        for g, s, k in stream.writes:
            writes_by_group.setdefault(g, []).append((s, k))
        self.writes_by_group = writes_by_group
        self.position = {}
        for j, ((s, k), g) in enumerate(stream.order):
            if s != PAD:
                self.position[(s, k)] = j
        self.issued = 0
        self.available = []
        self.written = 0
        self.freed = 0
        self.read = []
        self.high_water = 0
        self.complete = False

    def group_done(self, g):
        for _ in self.stream.group_entries[g]:
            entry = self.stream.order[self.issued][0]
            self.available.append(entry[0] == PAD)
            self.issued += 1
        for s, k in self.writes_by_group.get(g, []):
            self.add_word(s, k)
        if g == self.groups - 1:
            for s, k in self.writes_by_group.get(self.groups, []):
                self.add_word(s, k)
            self.complete = True
        self.high_water = max(self.high_water, self.written - self.freed)

    def add_word(self, s, k):
        self.write_index[(s, k)] = self.written
        self.read.append(False)
        self.available[self.position[(s, k)]] = True
        self.written += 1

    def free_words(self):
        return RB_WORDS - (self.written - self.freed)

    def emitted_bits(self):
        return self.issued * MUX_WORD_BITS

    def byte_ready(self, index):
        entry = index // WORD_BYTES
        if entry < len(self.stream.order):
            return entry < self.issued and self.available[entry]
        return self.complete

    def fetch(self, index):
        entry = index // WORD_BYTES
        if entry >= len(self.stream.order):
            return
        (s, k), _ = self.stream.order[entry]
        if s == PAD:
            return
        self.read[self.write_index[(s, k)]] = True
        while self.freed < self.written and self.read[self.freed]:
            self.freed += 1


def simulate(params, streams, latency_cycles=36, pixel_rate=False, max_time_ns=None,
             profile=None):
    """streams: SliceStream per slice, two per port. Returns a summary dictionary."""
    width = params["slice_width"]
    height = params["slice_height"]
    size = chunk_size(width, params["bpp16"])
    release_threshold = params["release_threshold"]
    ports = len(streams) // 2
    buffers = [SliceBuffer(stream) for stream in streams]
    groups = buffers[0].groups
    group_ns = CYCLES_PER_GROUP * CORE_PERIOD_NS
    latency_ns = latency_cycles * CORE_PERIOD_NS
    if max_time_ns is None:
        max_time_ns = 20 * (groups * group_ns + height * size * TX_PERIOD_NS)

    next_group = [0] * ports
    next_start = [0.0] * ports
    in_flight = [[] for _ in range(ports)]
    stall_ns = [0.0] * ports
    released = 0
    marked_lines = [0] * len(buffers)
    tx_line = [0] * ports
    tx_word = [0] * ports
    tx_side = [0] * ports
    idle_words = [0] * ports
    idle_in_chunk = [0] * ports
    words_per_chunk = (size + 1) // 2
    done_time = [None] * ports
    fifo_level = [0] * ports
    waiting_high_water = [0] * len(buffers)
    time = 0.0
    deadlock = False

    while True:
        time += TX_PERIOD_NS
        if time > max_time_ns:
            deadlock = True
            break

        # coding side
        for p in range(ports):
            pair = buffers[2 * p:2 * p + 2]
            while in_flight[p] and in_flight[p][0][0] <= time:
                _, g = in_flight[p].pop(0)
                for buffer in pair:
                    buffer.group_done(g)
            while next_group[p] < groups and next_start[p] <= time:
                g = next_group[p]
                start = next_start[p]
                if pixel_rate:
                    arrival = (3 * g + 3) * PIXEL_PERIOD_NS
                    start = max(start, arrival)
                    if start > time:
                        break
                reserved = 3 * (len(in_flight[p]) + 1)
                if any(buffer.free_words() < reserved for buffer in pair):
                    stall_ns[p] += TX_PERIOD_NS
                    next_start[p] = time + TX_PERIOD_NS
                    break
                in_flight[p].append((start + latency_ns, g))
                next_group[p] += 1
                next_start[p] = start + group_ns

        if pixel_rate:
            for p in range(ports):
                arrived = min(int(time / PIXEL_PERIOD_NS), width * height)
                fifo_level[p] = max(fifo_level[p], arrived - 3 * next_group[p])

        # release
        for index, buffer in enumerate(buffers):
            while marked_lines[index] < height and (
                    buffer.emitted_bits() >= marked_lines[index] * size * 8 + release_threshold
                    or buffer.complete):
                marked_lines[index] += 1
        released = min(marked_lines)

        # transmitters
        for p in range(ports):
            if tx_line[p] >= height:
                if done_time[p] is None:
                    done_time[p] = time
                continue
            pair = buffers[2 * p:2 * p + 2]
            if tx_line[p] >= released:
                idle_words[p] += 1
                for index, buffer in enumerate(pair):
                    waiting_high_water[2 * p + index] = max(waiting_high_water[2 * p + index],
                                                            buffer.written - buffer.freed)
                continue
            buffer = buffers[2 * p + tx_side[p]]
            base = tx_line[p] * size + 2 * tx_word[p]
            last = min(base + 2, (tx_line[p] + 1) * size)
            if not all(buffer.byte_ready(b) for b in range(base, last)):
                idle_words[p] += 1
                idle_in_chunk[p] += 1
                for index, other in enumerate(pair):
                    waiting_high_water[2 * p + index] = max(waiting_high_water[2 * p + index],
                                                            other.written - other.freed)
                continue
            for b in range(base, last):
                if b % WORD_BYTES == 0 or b == base:
                    buffer.fetch(b)
            tx_side[p] ^= 1
            if tx_side[p] == 0:
                tx_word[p] += 1
                if tx_word[p] == words_per_chunk:
                    tx_word[p] = 0
                    tx_line[p] += 1

        if profile is not None:
            profile.append((time, [b.written - b.freed for b in buffers], released,
                            list(next_group), [b.issued for b in buffers], list(tx_line), list(tx_word)))

        if all(t is not None for t in done_time):
            break

    return {
        "deadlock": deadlock,
        "time_ns": time,
        "high_water": [buffer.high_water for buffer in buffers],
        "waiting_high_water": waiting_high_water,
        "stall_ns": stall_ns,
        "idle_in_chunk": idle_in_chunk,
        "fifo_high_water": fifo_level,
        "pixel_stall": any(level > FIFO_WORDS for level in fifo_level),
        "idle_words": idle_words,
        "groups_done": [next_group[p] for p in range(ports)],
        "lines_sent": list(tx_line),
        "marked": marked_lines,
    }
