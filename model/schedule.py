from collections import deque

import numpy as np

import arith

FRAME_CYCLES = 1250
FRAME_SAMPLES = 512
HALFBAND_LATENCY = 8
ROTATOR_LATENCY = 20
OFDM_QUEUE = 8
SCQAM_QUEUE = 4
OFDM_ISSUE = 16
SCQAM_ISSUE = 64
MESSAGE_LIMIT = 12


def arrival_cycles(pattern, frames):
    k = np.arange(FRAME_SAMPLES)
    if pattern == "regular":
        offsets = (k * FRAME_CYCLES) // FRAME_SAMPLES
    elif pattern == "burst":
        offsets = 2 * k
    else:
        raise ValueError(pattern)
    return (np.arange(frames)[:, None] * FRAME_CYCLES + offsets[None, :]).ravel()


class Layout:
    def __init__(self, lanes):
        size = arith.sizes(lanes)
        self.banks = size["banks"]
        self.channels = size["channels"]
        self.per_channel = size["per_channel"]
        self.offsets = size["offsets"]
        self.l1_offset = (self.banks + 1) // 2

    # stream 0 is layout L0, stream 1 layout L1, stream 2 + c SC-QAM channel c
    def place(self, stream, word):
        banks = self.banks
        if stream == 0:
            return word % banks, (word % (16 * banks)) // banks
        if stream == 1:
            return (word + self.l1_offset) % banks, 16 + (word % (16 * banks)) // banks
        channel = stream - 2
        row = 32 + 32 * channel + (word % (32 * banks)) // banks
        return (word + self.offsets[channel]) % banks, row


class Batch:
    def __init__(self, kind, start, outputs, coefficient_words):
        self.kind = kind
        self.start = start
        self.length = OFDM_ISSUE if kind == "ofdm" else SCQAM_ISSUE
        self.outputs = outputs
        self.coefficient_words = coefficient_words
        self.words = {pair: [None] * self.length for pair in outputs}
        self.sums = {pair: [0, 0] for pair in outputs}

    def read(self, pair, offset):
        stream, first = self.outputs[pair]["stream"], self.outputs[pair]["first_word"]
        if self.kind == "ofdm":
            if offset % 2 == 0:
                return stream, first + 15 - offset // 2
            return stream, first + (offset - 1) // 2
        if offset % 2 == 0:
            return stream, first + 31 - offset // 2
        return None

    def store_word(self, tap):
        if self.kind == "ofdm":
            return self.coefficient_words[0]
        return tap // 16

    def operand(self, pair, tap, samples):
        words = self.words[pair]
        if self.kind == "ofdm":
            newer = samples(words[tap - tap % 2])
            older = samples(words[tap - tap % 2 + 1])
            if tap % 2 == 0:
                return [newer[1][part] + older[0][part] for part in (0, 1)]
            return [newer[0][part] + older[1][part] for part in (0, 1)]
        word = samples(words[tap - tap % 2])
        return list(word[1] if tap % 2 == 0 else word[0])


HOLD = (3, 1)


class Schedule:
    def __init__(self, lanes, pattern, frames, seed=1, swap_count=None, even_slots=False,
                 ofdm_queue=OFDM_QUEUE, scqam_queue=SCQAM_QUEUE, hold=HOLD, drain_frames=2):
        self.layout = Layout(lanes)
        self.lanes = lanes
        self.pattern = pattern
        self.frames = frames
        self.cycles = (frames + drain_frames) * FRAME_CYCLES
        self.ofdm_capacity = ofdm_queue
        self.scqam_capacity = scqam_queue
        self.failures = []
        self.failure_count = {}
        self.hold = hold

        # stimulus and expected outputs
        rng = np.random.default_rng(seed)
        count = frames * FRAME_SAMPLES
        x_i = rng.integers(-1024, 1024, count)
        x_q = rng.integers(-1024, 1024, count)
        self.frequency_words = [int(w) for w in rng.integers(1, 1 << 32, self.layout.channels)]
        self.scqam_taps = [int(t) for t in rng.integers(-2048, 2048, 64)]
        set_a = [int(t) for t in rng.integers(-2048, 2048, 16)]
        set_b = [int(t) for t in rng.integers(-2048, 2048, 16)]
        self.store = [arith.word_taps(w) for w in arith.store_words(self.scqam_taps, set_a, set_b)]
        result = arith.channelize(x_i, x_q, self.frequency_words, self.scqam_taps, set_a, set_b)
        self.y = [part.tolist() for part in result["y"]]
        self.z = [[part.tolist() for part in channel] for channel in result["z"]]
        self.expected_ofdm = result["ofdm"]
        self.expected_scqam = result["scqam"]
        self.arrival = arrival_cycles(pattern, frames)

        # outputs in complete slots and batches
        halfband_count = count // 2
        banks = self.layout.banks
        per_channel = self.layout.per_channel
        self.first_output = arith.OFDM_FIRST + (1 if even_slots else 0)
        self.slots = (halfband_count - self.first_output) // banks
        self.scqam_batches = (arith.scqam_count(halfband_count) - arith.SCQAM_FIRST) // per_channel
        self.last_output = self.first_output + self.slots * banks
        self.first_new = None
        if swap_count is not None:
            self.first_new = arith.first_new_output(swap_count, self.first_output, self.last_output)

    # bookkeeping

    def fail(self, kind, message):
        self.failure_count[kind] = self.failure_count.get(kind, 0) + 1
        if len(self.failures) < MESSAGE_LIMIT:
            self.failures.append(message)

    def samples(self, identity):
        stream, word = identity
        if stream == 0:
            index = (2 * word, 2 * word + 1)
            source = self.y
        elif stream == 1:
            index = (2 * word + 1, 2 * word + 2)
            source = self.y
        else:
            index = (2 * word, 2 * word + 1)
            source = self.z[stream - 2]
        return tuple((source[0][i], source[1][i]) for i in index)

    def reads_needed(self, stream, word):
        if stream in (0, 1):
            lowest = max(word - 15, 0)
            outputs = [2 * q + 31 + stream for q in range(lowest, word + 1)]
            return sum(1 for n in outputs if self.first_output <= n)
        first = -(-(word - 7) // 8)
        last = (word + 24) // 8
        return max(0, last - max(first, arith.SCQAM_FIRST) + 1)

    def ofdm_set(self, output):
        return 1 if self.first_new is not None and output >= self.first_new else 0

    # word completions

    def completions(self):
        events = {}
        for m in range(1, len(self.y[0])):
            ready = int(self.arrival[2 * m + 1]) + HALFBAND_LATENCY
            stream, word = (0, (m - 1) // 2) if m % 2 else (1, (m - 2) // 2)
            events.setdefault(ready + 1, []).append((0, stream, word))
            if m % 2:
                for channel in range(self.layout.channels):
                    done = ready + ROTATOR_LATENCY + channel
                    events.setdefault(done + 1, []).append((1 + channel, 2 + channel, (m - 1) // 2))
        return events

    # batch building

    def ofdm_batches(self, slot, start):
        banks = self.layout.banks
        first = self.first_output + slot * banks
        outputs = {}
        for pair in range(banks):
            n = first + pair
            if n % 2:
                outputs[pair] = {"stream": 0, "first_word": (n - 31) // 2, "output": n}
            else:
                outputs[pair] = {"stream": 1, "first_word": (n - 32) // 2, "output": n}
        parts = [sorted(outputs)]
        if self.first_new is not None and first < self.first_new < first + banks:
            split = self.first_new - first
            parts = [list(range(split)), list(range(split, banks))]
        batches = []
        for part in parts:
            sets = {self.ofdm_set(outputs[pair]["output"]) for pair in part}
            if len(sets) != 1:
                self.fail("mixed sets", f"slot {first} mixes OFDM sets")
            words = [4 + self.ofdm_set(outputs[part[0]]["output"])]
            batch = Batch("ofdm", start, {pair: outputs[pair] for pair in part}, words)
            batches.append(batch)
            start += OFDM_ISSUE
        return batches

    def scqam_batch(self, index, start):
        per_channel = self.layout.per_channel
        first = arith.SCQAM_FIRST + index * per_channel
        outputs = {}
        for channel in range(self.layout.channels):
            for k in range(per_channel):
                p = first + k
                outputs[channel * per_channel + k] = {
                    "stream": 2 + channel, "first_word": 8 * p - 24, "output": p, "channel": channel}
        return Batch("scqam", start, outputs, [0, 1, 2, 3])

    def window_end(self, batch):
        if batch.kind == "ofdm":
            return min(int(self.arrival[2 * o["output"] + 1]) for o in batch.outputs.values())
        return min(int(self.arrival[32 * o["output"] + 31]) for o in batch.outputs.values())

    def check_result(self, batch):
        for pair, output in batch.outputs.items():
            got = [int(arith.sat16(arith.rhe(v, arith.FILTER_SHIFT))) for v in batch.sums[pair]]
            if batch.kind == "ofdm":
                n = output["output"]
                source = self.expected_ofdm[self.ofdm_set(n)]
                want = [int(source[0][n - arith.OFDM_FIRST]), int(source[1][n - arith.OFDM_FIRST])]
                name = f"o[{n}]"
            else:
                p = output["output"]
                source = self.expected_scqam[output["channel"]]
                want = [int(source[0][p - arith.SCQAM_FIRST]), int(source[1][p - arith.SCQAM_FIRST])]
                name = f"s_{output['channel']}[{p}]"
            if got != want:
                self.fail("result", f"{name} computed as {got}, model gives {want}")

    # cycle loop

    def run(self):
        layout = self.layout
        banks = layout.banks
        channels = layout.channels
        events = self.completions()
        ring = [[None] * 128 for _ in range(banks)]
        reads_done = {}
        queues = [deque() for _ in range(1 + channels)]
        written = [0] * (1 + channels)
        next_slot = 0
        next_scqam = 0
        pending = deque()
        next_issue = 0
        running = []
        held_word = None
        stats = [self.empty_stats() for _ in range(self.cycles // FRAME_CYCLES + 1)]
        self.swap_done = None
        self.splits = []

        for cycle in range(self.cycles):
            frame = stats[cycle // FRAME_CYCLES]

            # words join their queues
            for queue_index, stream, word in events.get(cycle, ()):
                queues[queue_index].append((stream, word))
            for queue_index, queue in enumerate(queues):
                capacity = self.ofdm_capacity if queue_index == 0 else self.scqam_capacity
                key = "ofdm_fill" if queue_index == 0 else "scqam_fill"
                frame[key] = max(frame[key], len(queue))
                if len(queue) > capacity:
                    name = "OFDM" if queue_index == 0 else f"channel {queue_index - 1}"
                    self.fail("queue overflow", f"cycle {cycle}: {name} queue holds {len(queue)} words")

            # scheduler, for a first read in the next cycle
            if next_issue <= cycle + 1:
                batch = None

                # no ofdm batch while the queues are too full to wait 17 cycles
                ofdm_allowed = self.hold is None or (
                    len(queues[0]) <= self.hold[0] and all(len(q) <= self.hold[1] for q in queues[1:]))
                if pending and ofdm_allowed:
                    batch = pending.popleft()
                    batch.start = cycle + 1
                elif next_scqam < self.scqam_batches and all(
                        written[1 + c] >= 8 * (arith.SCQAM_FIRST + (next_scqam + 1) * layout.per_channel)
                        for c in range(channels)):
                    batch = self.scqam_batch(next_scqam, cycle + 1)
                    next_scqam += 1
                elif ofdm_allowed and next_slot < self.slots and written[0] >= self.first_output + (next_slot + 1) * banks - 1:
                    parts = self.ofdm_batches(next_slot, cycle + 1)
                    if len(parts) > 1:
                        self.splits.append((self.first_output + next_slot * banks, len(parts[0].outputs)))
                    batch = parts[0]
                    pending.extend(parts[1:])
                    next_slot += 1
                if batch is not None:
                    running.append(batch)
                    next_issue = batch.start + batch.length
                    delay = batch.start - self.window_end(batch)
                    key = "ofdm_delay" if batch.kind == "ofdm" else "scqam_delay"
                    frame[key] = max(frame[key], delay)
                    if batch.kind == "ofdm":
                        frame["ofdm_outputs"] += len(batch.outputs)
                    else:
                        frame["scqam_outputs"] += layout.per_channel

            # bank reads
            read_banks = set()
            store_reads = 0
            for batch in running:
                offset = cycle - batch.start
                if not 0 <= offset < batch.length:
                    continue
                frame["array"] += 1
                frame["lane_cycles"] += 2 * len(batch.outputs)
                if batch.kind == "ofdm" and offset == 0:
                    store_reads += 1
                    held_next = batch.coefficient_words[0]
                    if self.first_new is not None and self.swap_done is None and held_next == 5:
                        self.swap_done = cycle
                elif batch.kind == "scqam" and offset % 16 == 0:
                    store_reads += 1
                    held_next = offset // 16
                for pair in batch.outputs:
                    address = batch.read(pair, offset)
                    if address is None:
                        continue
                    bank, row = layout.place(*address)
                    if bank in read_banks:
                        self.fail("bank clash", f"cycle {cycle}: bank {bank} asked twice ({batch.kind} batch at {batch.start})")
                    read_banks.add(bank)
                    frame["bank_reads"] += 1
                    found = ring[bank][row]
                    if found != address:
                        if found is None or found[1] < address[1]:
                            self.fail("read before write", f"cycle {cycle}: word {address} read from bank {bank} row {row} holding {found}")
                        else:
                            self.fail("overwritten", f"cycle {cycle}: word {address} overwritten by {found} before its read")
                    if found is not None:
                        reads_done[found] = reads_done.get(found, 0) + 1
                    batch.words[pair][offset] = found if found is not None else address
            if store_reads > 1:
                self.fail("store", f"cycle {cycle}: {store_reads} store reads")
            frame["store_reads"] += store_reads

            # multiply with one broadcast coefficient
            needed = set()
            for batch in running:
                tap = cycle - batch.start - 1
                if not 0 <= tap < batch.length:
                    continue
                word = batch.store_word(tap)
                needed.add((word, tap % 16))
                if held_word != word:
                    self.fail("coefficient", f"cycle {cycle}: tap {tap} needs store word {word}, register holds {held_word}")
                coefficient = self.store[word][tap % 16]
                for pair in batch.outputs:
                    operand = batch.operand(pair, tap, self.samples)
                    for part in (0, 1):
                        batch.sums[pair][part] += coefficient * operand[part]
                if tap == batch.length - 1:
                    self.check_result(batch)
            if len(needed) > 1:
                self.fail("coefficient", f"cycle {cycle}: busy lanes need {sorted(needed)}")
            if store_reads:
                held_word = held_next
            running = [b for b in running if cycle - b.start < b.length]

            # queued writes, after the reads
            written_banks = set()
            for queue_index, queue in enumerate(queues):
                if not queue:
                    continue
                stream, word = queue[0]
                bank, row = layout.place(stream, word)
                if bank in read_banks or bank in written_banks:
                    continue
                old = ring[bank][row]
                if old is not None and reads_done.get(old, 0) != self.reads_needed(*old):
                    self.fail("overwritten", f"cycle {cycle}: word {old} overwritten after {reads_done.get(old, 0)} of {self.reads_needed(*old)} reads")
                ring[bank][row] = (stream, word)
                reads_done.pop(old, None)
                written_banks.add(bank)
                written[queue_index] += 1
                frame["bank_writes"] += 1
                queue.popleft()

        if next_slot != self.slots or next_scqam != self.scqam_batches or pending or running:
            self.fail("stall", f"{self.slots - next_slot} slots and {self.scqam_batches - next_scqam} SC-QAM batches never ran")
        self.stats = stats
        return not self.failures

    @staticmethod
    def empty_stats():
        return {"lane_cycles": 0, "array": 0, "bank_reads": 0, "bank_writes": 0, "store_reads": 0,
                "ofdm_fill": 0, "scqam_fill": 0, "ofdm_delay": 0, "scqam_delay": 0,
                "ofdm_outputs": 0, "scqam_outputs": 0}

    def steady_frames(self):
        return self.stats[1:self.frames - 1]
