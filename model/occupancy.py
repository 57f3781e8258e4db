"""Rate-buffer occupancy, line release and PHY timing of one frame."""

from coder import MAX_SE_BITS, MAXQP_GROUP_BITS, MUX_WORD_BITS, RB_WORDS, chunk_size
from stream import PAD

CORE_PERIOD_NS = 1.111
TX_PERIOD_NS = 2.469
PIXEL_PERIOD_NS = 3.922
CYCLES_PER_GROUP = 9
FIFO_WORDS = 64
WORD_BYTES = MUX_WORD_BITS // 8

# The ingress pops a group only with 4 free slots for it, one more group and each group in
# flight. Groups of a supergroup that is not fully popped cannot finish, so up to three of
# them stay in flight while the ingress waits.
ENTRIES_PER_GROUP = 4
WAITING_GROUPS = 3
SLACK_ENTRIES = ENTRIES_PER_GROUP * (WAITING_GROUPS + 2)
RECORD_CYCLES = 36
# flat, history and block prediction flags, then the three units at QP 0
LARGEST_GROUP_BITS = 3 + 3 * 10 + 10 + 2 * (3 * 11 + 11)
AHEAD_BITS = 3 * (MAX_SE_BITS + MUX_WORD_BITS - 1)
HOLE_GROUPS = MAX_SE_BITS + MUX_WORD_BITS
USABLE_BITS = (RB_WORDS - SLACK_ENTRIES) * MUX_WORD_BITS


def buffer_bound(params):
    """Largest buffer fullness (bits) the rate control lets a slice reach."""
    groups = params["slice_width"] // 3
    offset_low = min(params["initial_offset"],
                     params["initial_offset"] - params["first_line_bpg_offset"] * groups)
    # the fullness never drops below zero, so a large offset buys no room beyond that
    model_part = max(0, params["rc_model_size"] - offset_low)
    return (model_part + LARGEST_GROUP_BITS - MAXQP_GROUP_BITS
            + MAXQP_GROUP_BITS * (params["initial_xmit_delay"] // 3))


def occupancy_bound(params):
    """Rate-buffer occupancy (bits) while the transmitter waits, for both reasons it can wait."""
    buffer_max = buffer_bound(params)
    release = buffer_max + params["release_threshold"] + AHEAD_BITS + MUX_WORD_BITS
    holes = buffer_max + HOLE_GROUPS * 3 * params["bpp16"] / 16 + AHEAD_BITS + MUX_WORD_BITS
    return {"buffer_max": buffer_max, "release": release, "holes": holes}


COMMIT_LIMIT = USABLE_BITS - AHEAD_BITS - MUX_WORD_BITS - LARGEST_GROUP_BITS + MAXQP_GROUP_BITS


def commit_check(params):
    """The register file's check, without division and safe for every slice width up to 960."""
    model_part = max(0, params["rc_model_size"] + 320 * params["first_line_bpg_offset"]
                     - params["initial_offset"])
    base = model_part + 5 * params["initial_xmit_delay"]
    release_ok = base + params["release_threshold"] <= COMMIT_LIMIT
    holes_ok = 16 * base + 3 * HOLE_GROUPS * params["bpp16"] <= 16 * COMMIT_LIMIT
    return release_ok and holes_ok


class SliceBuffer:
    """One slice's rate buffer. Slots are reserved in stream order when the decoder model
    requests a word, PAD and fill words are zero slots, and a substream word becomes
    readable when the group that completes it is done. Slots free in order as they are read."""

    def __init__(self, stream, budget_bytes):
        self.stream = stream
        self.groups = len(stream.group_entries)
        self.entries = -(-budget_bytes // WORD_BYTES)
        self.position = {}
        for j, ((s, k), _) in enumerate(stream.order):
            if s != PAD:
                self.position[(s, k)] = j
        self.writes_by_group = {}
        for g, s, k in stream.writes:
            self.writes_by_group.setdefault(g, []).append((s, k))
        self.issued = 0
        self.reserved = 0
        self.freed = 0
        self.ready = []
        self.high_water = 0
        self.complete = False

    def group_done(self, g):
        for s, _ in self.stream.group_entries[g]:
            self.ready.append(s == PAD)
            self.issued += 1
        self.reserved = self.issued
        for s, k in self.writes_by_group.get(g, []):
            self.ready[self.position[(s, k)]] = True
        if g == self.groups - 1:
            for s, k in self.writes_by_group.get(self.groups, []):
                self.ready[self.position[(s, k)]] = True
            self.complete = True
        self.high_water = max(self.high_water, self.occupancy())

    def fill(self, count):
        while count and self.complete and self.reserved < self.entries and self.free_slots():
            self.ready.append(True)
            self.reserved += 1
            count -= 1

    def occupancy(self):
        return self.reserved - self.freed

    def free_slots(self):
        return RB_WORDS - self.occupancy()

    def emitted_bits(self):
        return self.issued * MUX_WORD_BITS

    def byte_ready(self, index):
        entry = index // WORD_BYTES
        return entry < self.reserved and self.ready[entry]

    def sent(self, end, final):
        """Bytes before end have left; a slot frees once its last byte has."""
        done = -(-end // WORD_BYTES) if final else end // WORD_BYTES
        self.freed = max(self.freed, done)


def simulate(params, streams, pixel_rate=False, max_time_ns=None):
    """streams: SliceStream per slice, two per port. Returns a summary dictionary."""
    width = params["slice_width"]
    height = params["slice_height"]
    size = chunk_size(width, params["bpp16"])
    release_threshold = params["release_threshold"]
    ports = len(streams) // 2
    buffers = [SliceBuffer(stream, height * size) for stream in streams]
    groups = buffers[0].groups
    group_ns = CYCLES_PER_GROUP * CORE_PERIOD_NS
    if max_time_ns is None:
        max_time_ns = 20 * (groups * group_ns + height * size * TX_PERIOD_NS)
    fill_per_tick = int(TX_PERIOD_NS / CORE_PERIOD_NS)

    next_group = [0] * ports
    next_start = [0.0] * ports
    in_flight = [[] for _ in range(ports)]
    stall_ns = [0.0] * ports
    marked_lines = [0] * len(buffers)
    tx_line = [0] * ports
    tx_word = [0] * ports
    tx_side = [0] * ports
    idle_in_chunk = [0] * ports
    waiting_high_water = [0] * len(buffers)
    fifo_level = [0] * ports
    words_per_chunk = (size + 1) // 2
    time = 0.0
    deadlock = False

    while not all(line >= height for line in tx_line):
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
            for buffer in pair:
                buffer.fill(fill_per_tick)
            while next_group[p] < groups and next_start[p] <= time:
                g = next_group[p]
                start = next_start[p]
                if pixel_rate:
                    start = max(start, (3 * g + 3) * PIXEL_PERIOD_NS)
                    if start > time:
                        break
                needed = ENTRIES_PER_GROUP * (len(in_flight[p]) + 2)
                if any(buffer.free_slots() < needed for buffer in pair):
                    stall_ns[p] += TX_PERIOD_NS
                    next_start[p] = time + TX_PERIOD_NS
                    break
                in_flight[p].append((float("inf"), g))

                # a supergroup is coded once its last group is popped
                if g % 4 == 3 or g == groups - 1:
                    first = g - g % 4
                    for index, (_, waiting) in enumerate(in_flight[p]):
                        if waiting >= first:
                            record = start + (RECORD_CYCLES + CYCLES_PER_GROUP * (waiting - first)) * CORE_PERIOD_NS
                            in_flight[p][index] = (record, waiting)
                next_group[p] += 1
                next_start[p] = start + group_ns
            if pixel_rate:
                arrived = min(int(time / PIXEL_PERIOD_NS), width * height)
                fifo_level[p] = max(fifo_level[p], arrived - 3 * next_group[p])

        # release
        for index, buffer in enumerate(buffers):
            while marked_lines[index] < height and (
                    buffer.emitted_bits() >= marked_lines[index] * size * 8 + release_threshold
                    or buffer.complete):
                marked_lines[index] += 1
        released = min(marked_lines)

        # transmitters, A and B word by word
        for p in range(ports):
            if tx_line[p] >= height:
                continue
            pair = buffers[2 * p:2 * p + 2]
            buffer = pair[tx_side[p]]
            base = tx_line[p] * size + 2 * tx_word[p]
            last = min(base + 2, (tx_line[p] + 1) * size)
            waiting = tx_line[p] >= released
            if not waiting and not all(buffer.byte_ready(b) for b in range(base, last)):
                waiting = True
                idle_in_chunk[p] += 1
            if waiting:
                for index, other in enumerate(pair):
                    waiting_high_water[2 * p + index] = max(waiting_high_water[2 * p + index],
                                                            other.occupancy())
                continue
            buffer.sent(last, last == height * size)
            tx_side[p] ^= 1
            if tx_side[p] == 0:
                tx_word[p] += 1
                if tx_word[p] == words_per_chunk:
                    tx_word[p] = 0
                    tx_line[p] += 1

    return {
        "deadlock": deadlock,
        "time_ns": time,
        "high_water": [buffer.high_water for buffer in buffers],
        "waiting_high_water": waiting_high_water,
        "stall_ns": stall_ns,
        "idle_in_chunk": idle_in_chunk,
        "fifo_high_water": fifo_level,
        "pixel_stall": any(level > FIFO_WORDS for level in fifo_level),
        "lines_sent": list(tx_line),
    }
