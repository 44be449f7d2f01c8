import random
from dataclasses import dataclass, field

FRAME_LEAD = 256
RELEASE_LATENCY = 4
MIN_BLANK = 32
SYNC_DELAY = 3
BURST_BYTES = 512
BEAT_BYTES = 32
MEMORY_BYTES = 512 * 1024
RECORD_MARGIN = 64
ENTRIES_PER_BURST = 64
LINE_MODULUS = 65536

# A register write takes effect at its earliest cycle at the soonest, and at the latest
# WRITE_BOUND cycles after the previous write's latest effect or its own earliest cycle,
# plus WRITE_SLIP once for a pause of the register list (a register reset in traffic).
WRITE_BOUND = 150
WRITE_SLIP = 300

# Data made available by a write reaches its group between the memory latency and the
# latency plus ARRIVAL_SLACK cycles later (issue, reorder buffer, distribution bus).
ARRIVAL_SLACK = 600

# A group that may meet a flush inside a frame (partition cases) takes a line released more
# than FLUSH_GUARD cycles before the flush as released and one released more than FLUSH_GUARD
# cycles after it as flushed. ERROR_SPLIT bounds the cycles after an error word in which the
# line being sent may still send record words. The flush clears the staging FIFO one cycle
# after the error word, and a word takes four cycles from the FIFO head to the port, so the
# bound is 5 cycles with 3 to spare.
FLUSH_GUARD = 8
ERROR_SPLIT = 8

INFINITY = float("inf")


class CaseError(Exception):
    pass


@dataclass
class Case:
    name: str
    memory: bytearray
    error_beats: set
    writes: list          # (earliest cycle, address, data), in issue order
    rises: list           # (loop, cycle E)
    cycles: int
    latency_min: int = 20
    latency_max: int = 60
    flags: int = 2
    seed: int = 1
    extra_params: list = field(default_factory=list)


class Timeline:
    def __init__(self, initial=0):
        self.points = [(-INFINITY, initial)]

    def set(self, time, value):
        self.points.append((time, value))
        self.points.sort(key=lambda point: point[0])

    def at(self, time):
        value = self.points[0][1]
        for when, new in self.points:
            if when > time:
                break
            value = new
        return value

    def first(self, predicate, after):
        if predicate(self.at(after)):
            return after
        for when, value in self.points:
            if when > after and predicate(value):
                return when
        return INFINITY


GLOBAL_REGISTERS = {0x010: "FRAME_LEN", 0x020: "BLANK", 0x030: "SERVO_CTRL"}
STREAM_REGISTERS = {
    0x00: "CTRL", 0x04: "TS_BASE_LO", 0x08: "TS_BASE_HI", 0x0C: "TS_SIZE", 0x10: "TS_PROD",
    0x14: "LN_BASE_LO", 0x18: "LN_BASE_HI", 0x1C: "LN_SIZE", 0x20: "LN_PROD",
    0x28: "RATE", 0x2C: "INV_LINES", 0x30: "FILL", 0x34: "ERRTIME",
}


def decode(address):
    address &= 0xFFC
    if 0x010 <= address < 0x040:
        return ("global", (address >> 2) & 3, GLOBAL_REGISTERS[address & 0xFF0])
    if 0x100 <= address < 0x500:
        name = STREAM_REGISTERS.get((address - 0x100) & 0x3F)
        if name:
            return ("stream", (address - 0x100) >> 6, name)
    return None


def clamp(value, low, high):
    return max(low, min(high, value))


def serial_distance(line, expected):
    return (line - expected) % LINE_MODULUS


def latest_effects(writes):
    latest = 0
    result = []
    for earliest, _, _ in writes:
        latest = max(earliest, latest) + WRITE_BOUND
        result.append(latest + WRITE_SLIP)
    return result


class Timing:
    def __init__(self, case, mode, seed=0):
        self.mode = mode
        rng = random.Random(seed)
        pause = rng.randrange(len(case.writes) + 1)
        previous = 0
        self.effect = []
        for index, ((earliest, _, _), latest) in enumerate(zip(case.writes,
                                                                 latest_effects(case.writes))):
            if mode == "early":
                previous = max(previous, earliest)
            elif mode == "late":
                previous = latest
            else:
                slip = 0 if index < pause else WRITE_SLIP
                previous = rng.randint(max(previous, earliest), latest - WRITE_SLIP + slip)
            self.effect.append(previous)
        low = case.latency_min
        high = case.latency_max + ARRIVAL_SLACK
        self.arrival = {"early": low, "late": high}.get(mode, rng.randint(low, high))


class Registers:
    def __init__(self, case, timing):
        self.globals = {}
        self.streams = {}
        self.restarts = {s: [] for s in range(16)}
        for (earliest, address, data), when in zip(case.writes, timing.effect):
            target = decode(address)
            if target is None:
                continue
            kind, index, name = target
            if kind == "stream" and name == "CTRL" and data & 4:
                self.restarts[index].append(when)
            self.line(kind, index, name).set(when, data & (3 if name == "CTRL" else 0xFFFFFFFF))
        self.trim = {s: Timeline() for s in range(16)}

    def line(self, kind, index, name):
        table = self.globals if kind == "global" else self.streams
        return table.setdefault((index, name), Timeline())

    def stream(self, s, name, time):
        return self.line("stream", s, name).at(time)

    def group(self, g, name, time):
        return self.line("global", g, name).at(time)


@dataclass
class Record:
    line: int
    length: int
    fmt: int
    offset: int           # byte offset of the header in the epoch's ring stream
    header_arrival: float


@dataclass
class Epoch:
    start: float
    end: float
    entries: list = field(default_factory=list)       # (flag, start time, arrival)
    records: list = field(default_factory=list)
    ring: bytearray = field(default_factory=bytearray)
    burst_arrival: list = field(default_factory=list)
    error: float = INFINITY
    error_in_frame: bool = False
    entry_index: int = 0
    record_index: int = 0
    expected: int = 0


class Model:
    flush_in_frame = False

    def __init__(self, case, timing):
        self.case = case
        self.timing = timing
        self.registers = Registers(case, timing)
        self.words = []
        self.counters = {s: [0, 0, 0] for s in range(16)}
        self.strobes = {g: [] for g in range(4)}

    # servo and strobes

    def run_servo(self):
        for g in range(4):
            rises = sorted(e for loop, e in self.case.rises if loop == g)
            last = None
            drift = 0
            for index, rise in enumerate(rises):
                control = self.registers.group(g, "SERVO_CTRL", rise)
                blank = max(self.registers.group(g, "BLANK", rise), MIN_BLANK)
                strobe = rise + SYNC_DELAY + blank
                if index + 1 < len(rises) and rises[index + 1] <= strobe:
                    raise CaseError(f"loop {g}: rise at {rises[index + 1]} falls in the blank delay")
                self.strobes[g].append(strobe)

                trim_drift = 0
                if control & 1:
                    if last is not None:
                        period = min(rise - last, 0xFFFFFFFF)
                        error = clamp(period - self.registers.group(g, "FRAME_LEN", rise),
                                      -(1 << 23), 1 << 23)
                        drift += (error - drift) >> ((control >> 4) & 7)
                        trim_drift = drift
                    last = rise
                else:
                    last = None
                    drift = 0
                for i in range(4):
                    s = 4 * g + i
                    factor = self.registers.stream(s, "INV_LINES", rise) & 0xFFFF
                    trim = clamp(trim_drift * factor, -(1 << 31), (1 << 31) - 1)
                    self.registers.trim[s].set(rise + 1, trim)
            for first, second in zip(self.strobes[g], self.strobes[g][1:]):
                if second - first <= FRAME_LEAD + RELEASE_LATENCY:
                    raise CaseError(f"loop {g}: strobes at {first} and {second} are too close")

    # fetch

    def fetch_ring(self, s, ring, epoch, stop):
        prod = self.registers.line("stream", s, ring + "_PROD")
        enable = self.registers.line("stream", s, "CTRL")
        bursts = []
        time = epoch.start
        while True:
            n = len(bursts)
            time = max(time, prod.first(lambda value: value % LINE_MODULUS > n, time))
            time = max(time, enable.first(lambda value: value & 1, time))
            if time >= stop:
                return bursts
            if n >= 1024:
                raise CaseError(f"stream {s}: {ring} ring runs past 1024 bursts")
            base = ((self.registers.stream(s, ring + "_BASE_LO", time) & 0xFFFFFE00)
                    | (self.registers.stream(s, ring + "_BASE_HI", time) & 0xFF) << 32)
            size = self.registers.stream(s, ring + "_SIZE", time) & 0xFFFF or 65536
            address = base + (n % size) * BURST_BYTES
            if address + BURST_BYTES > MEMORY_BYTES:
                raise CaseError(f"stream {s}: {ring} burst {n} at {address:#x} is outside memory")
            bursts.append((time, address))

    def build_epoch(self, s, epoch):
        bursts = {}
        for ring in ("TS", "LN"):
            bursts[ring] = self.fetch_ring(s, ring, epoch, epoch.end)
        for ring in ("TS", "LN"):
            for issue, address in bursts[ring]:
                first_beat = address // BEAT_BYTES
                if any(first_beat + b in self.case.error_beats for b in range(16)):
                    epoch.error = min(epoch.error, issue + self.timing.arrival)
        memory = self.case.memory

        base = 0
        for issue, address in bursts["TS"]:
            arrival = issue + self.timing.arrival
            if issue >= epoch.error:
                break
            rate = self.registers.stream(s, "RATE", arrival)
            for i in range(ENTRIES_PER_BURST):
                entry = int.from_bytes(memory[address + 8 * i:address + 8 * i + 8], "little")
                flag = entry >> 63
                stamp = entry & ((1 << 48) - 1)
                if flag:
                    base = stamp
                delta = min((stamp - base) % (1 << 48), 0xFFFFFFFF)
                start = min((delta * rate) >> 16, 0x7FFFFFFF)
                epoch.entries.append((flag, start, arrival))

        for issue, address in bursts["LN"]:
            if issue >= epoch.error:
                break
            epoch.ring += memory[address:address + BURST_BYTES]
            epoch.burst_arrival.append(issue + self.timing.arrival)
        offset = 0
        while offset + 8 <= len(epoch.ring):
            header = int.from_bytes(epoch.ring[offset:offset + 8], "little")
            length = header & 0xFFF or 1
            fmt = (header >> 16) & 0xF
            payload = length if fmt == 1 else 2 * length
            epoch.records.append(Record((header >> 32) & 0xFFFF, length, fmt, offset,
                                        self.byte_arrival(epoch, offset)))
            offset += -(-(8 + payload) // BEAT_BYTES) * BEAT_BYTES

    def byte_arrival(self, epoch, offset):
        index = offset // BURST_BYTES
        return epoch.burst_arrival[index] if index < len(epoch.burst_arrival) else INFINITY

    def epochs(self, s):
        enable = self.registers.line("stream", s, "CTRL")
        first = enable.first(lambda value: value & 1, 0)
        if first == INFINITY:
            return []
        starts = [first] + sorted(t for t in self.registers.restarts[s] if t > first)
        result = []
        for begin, end in zip(starts, starts[1:] + [INFINITY]):
            epoch = Epoch(begin, end)
            self.build_epoch(s, epoch)
            result.append(epoch)
        return result

    # playback

    def settings(self, s, strobe):
        fill = self.registers.stream(s, "FILL", strobe - 1)
        errtime = self.registers.stream(s, "ERRTIME", strobe - 1)
        return {
            "fill": fill & 0xFFFF,
            "default_length": (fill >> 16) & 0xFFF or 1,
            "swap": (self.registers.stream(s, "CTRL", strobe - 1) >> 1) & 1,
            "trim": self.registers.trim[s].at(strobe - 1),
            "error_period": errtime & 0xFFFF,
            "error_lines": errtime >> 16,
        }

    def discard_late(self, s, epoch, time):
        while epoch.record_index < len(epoch.records):
            record = epoch.records[epoch.record_index]
            if serial_distance(record.line, epoch.expected) < 32768:
                return
            if record.header_arrival > time:
                return
            epoch.record_index += 1
            self.counters[s][2] += 1

    def record_words(self, s, epoch, release, settings):
        self.discard_late(s, epoch, release - RECORD_MARGIN)
        record = None
        if epoch.record_index < len(epoch.records):
            record = epoch.records[epoch.record_index]
            if release - RECORD_MARGIN < record.header_arrival <= release:
                raise CaseError(f"stream {s}: header of line {record.line} arrives at "
                                f"{record.header_arrival}, too close to its release at {release}")
            if record.header_arrival > release:
                record = None
            elif serial_distance(record.line, epoch.expected) != 0:
                record = None
        if record is None:
            return [(settings["fill"], 1, None)] * settings["default_length"]

        epoch.record_index += 1
        words = []
        for j in range(record.length):
            offset = record.offset + 8 + (j if record.fmt == 1 else 2 * j)
            arrival = self.byte_arrival(epoch, offset)
            cycle = release + RELEASE_LATENCY + j
            # a word that arrives inside the margin may be sent or replaced by fill
            alternate = settings["fill"] if cycle - RECORD_MARGIN < arrival <= cycle else None
            if arrival > cycle:
                words.append((settings["fill"], 1, None))
            elif record.fmt == 1:
                words.append((epoch.ring[offset] << 8, 0, alternate))
            else:
                low, high = epoch.ring[offset], epoch.ring[offset + 1]
                data = (low << 8 | high) if settings["swap"] else (high << 8 | low)
                words.append((data, 0, alternate))
        return words

    # returns the cycle of the line's last word on the port
    def send(self, s, release, words, first_of_frame, next_strobe, counts_underrun):
        sol = release + RELEASE_LATENCY
        cut = next_strobe + 2
        if sol > cut:
            self.counters[s][1] += 1
            return sol
        if sol + len(words) - 1 > cut:
            words = words[:cut - sol + 1]
            self.counters[s][1] += 1
        for j, (data, fill, alternate) in enumerate(words):
            self.words.append((s, sol + j, first_of_frame and j == 0, j == 0,
                               j == len(words) - 1, fill, data, alternate))
        if counts_underrun and any(fill for _, fill, _ in words):
            self.counters[s][0] += 1
        elif counts_underrun and any(alternate is not None for _, _, alternate in words):
            raise CaseError(f"stream {s}: whether the line at {release} underruns depends on "
                            f"when its words arrive")
        return sol + len(words) - 1

    # The line being sent when its stream enters error keeps its record words up to the error's
    # cycle and sends fill after ERROR_SPLIT more cycles. In between the record words form a
    # prefix, whose end the Interface leaves open, so they are marked with fill as alternate.
    def split_line(self, s, release, words, error, fill_word):
        result = []
        for j, (data, fill, alternate) in enumerate(words):
            cycle = release + RELEASE_LATENCY + j
            if cycle <= error or fill:
                result.append((data, fill, alternate))
            elif cycle <= error + ERROR_SPLIT:
                if alternate is not None:
                    raise CaseError(f"stream {s}: word at {cycle} is inside both the record "
                                    f"margin and the error split")
                result.append((data, 0, fill_word))
            else:
                result.append((fill_word, 1, None))
        self.splits.append((s, error + 1, error + ERROR_SPLIT + 1))
        return result

    def play_frame(self, s, epoch, strobe, next_strobe, settings):
        entries = epoch.entries
        while epoch.entry_index < len(entries) and not entries[epoch.entry_index][0]:
            epoch.entry_index += 1
            epoch.expected += 1
            self.counters[s][1] += 1
        if epoch.entry_index >= len(entries):
            raise CaseError(f"stream {s}: no start time for the frame of the strobe at {strobe}")

        accumulator = 0
        free = -INFINITY
        position = 0
        last_word = strobe
        while epoch.entry_index < len(entries):
            flag, start, arrival = entries[epoch.entry_index]
            if flag and position > 0:
                break
            nominal = strobe + FRAME_LEAD + max(0, start + (accumulator >> 16))
            if arrival > nominal - RECORD_MARGIN:
                raise CaseError(f"stream {s}: start time arrives at {arrival}, release at {nominal}")
            release = max(nominal, free)
            if release >= next_strobe:
                last_word = next_strobe
                break
            flush = min(epoch.error, epoch.end)
            if self.flush_in_frame and release > flush - FLUSH_GUARD:
                if release <= flush + FLUSH_GUARD:
                    raise CaseError(f"stream {s}: release at {release} meets the flush at {flush}")
                break
            if release >= epoch.end:
                last_word = next_strobe
                break
            if release >= epoch.error:
                raise CaseError(f"stream {s}: error at {epoch.error} falls inside a frame")

            words = self.record_words(s, epoch, release, settings)
            if self.flush_in_frame and release + RELEASE_LATENCY + len(words) - 1 > epoch.error:
                words = self.split_line(s, release, words, epoch.error, settings["fill"])
                epoch.error_in_frame = True
                last_word = self.send(s, release, words, position == 0, next_strobe, True)
                break
            last_word = self.send(s, release, words, position == 0, next_strobe, True)
            free = release + len(words)
            epoch.expected += 1
            epoch.entry_index += 1
            accumulator = clamp(accumulator + settings["trim"], -(1 << 47), (1 << 47) - 1)
            position += 1

        return last_word

    def play_error_frame(self, s, strobe, next_strobe, settings, end):
        free = -INFINITY
        last_word = strobe
        for k in range(settings["error_lines"]):
            release = max(strobe + FRAME_LEAD + k * settings["error_period"], free)
            if release >= next_strobe or release >= end:
                if release >= next_strobe:
                    self.counters[s][1] += settings["error_lines"] - k
                last_word = next_strobe
                break
            words = [(settings["fill"], 1, None)] * settings["default_length"]
            last_word = self.send(s, release, words, k == 0, next_strobe, False)
            free = release + len(words)
        return last_word

    def play_stream(self, s):
        epochs = self.epochs(s)
        strobes = self.strobes[s // 4]
        for index, strobe in enumerate(strobes):
            next_strobe = strobes[index + 1] if index + 1 < len(strobes) else INFINITY
            current = [e for e in epochs if e.start < strobe]
            if not current:
                continue
            epoch = current[-1]
            settings = self.settings(s, strobe)
            if epoch.error < strobe:
                end = self.play_error_frame(s, strobe, next_strobe, settings, epoch.end)
            else:
                end = self.play_frame(s, epoch, strobe, next_strobe, settings)
            active = (strobe - 8, end + 8)
            error_inside = active[0] <= epoch.error <= active[1] and not epoch.error_in_frame
            if error_inside or active[0] <= epoch.end <= active[1]:
                raise CaseError(f"stream {s}: an error or restart falls inside the frame "
                                f"of the strobe at {strobe}")
        for epoch in epochs:
            self.discard_late(s, epoch, min(epoch.end, epoch.error, self.case.cycles - RECORD_MARGIN))

    def run(self):
        self.run_servo()
        for s in range(16):
            self.play_stream(s)
        self.words.sort(key=lambda word: (word[0], word[1]))
        for first, second in zip(self.words, self.words[1:]):
            if first[0] == second[0] and first[1] == second[1]:
                raise CaseError(f"stream {first[0]}: two words in cycle {first[1]}")
        if self.words and max(word[1] for word in self.words) >= self.case.cycles:
            raise CaseError("video continues past the end of the run")
        return self.words, self.counters


# A case is accepted only when the earliest, the latest and a few random choices of write
# and arrival times inside their windows all give the same video and counters.
def evaluate(case, random_runs=2):
    timings = [Timing(case, "early"), Timing(case, "late")]
    timings += [Timing(case, "random", seed=case.seed + i) for i in range(random_runs)]
    results = []
    for timing in timings:
        try:
            results.append(Model(case, timing).run())
        except CaseError as error:
            raise CaseError(f"{case.name} ({timing.mode} timing): {error}") from None
    words, counters = results[0]
    for timing, (other_words, other_counters) in zip(timings[1:], results[1:]):
        if other_counters != counters:
            raise CaseError(f"{case.name}: counters differ with {timing.mode} timing")
        merged = merge_words(words, other_words)
        if merged is None:
            index = next((i for i, (a, b) in enumerate(zip(words, other_words)) if a != b),
                         min(len(words), len(other_words)))
            raise CaseError(f"{case.name}: video differs with {timing.mode} timing "
                            f"from word {index}")
        words = merged
    return words, counters


# Two runs may differ only in record words that one of them replaces by fill. Such a word
# is kept as the record word with the fill word as its alternate.
def merge_words(words, other_words):
    if len(words) != len(other_words):
        return None
    merged = []
    for word, other in zip(words, other_words):
        if word == other:
            merged.append(word)
            continue
        if word[:5] != other[:5]:
            return None
        records = {w[6] for w in (word, other) if not w[5]}
        fills = {w[6] for w in (word, other) if w[5]} | {w[7] for w in (word, other) if w[7] is not None}
        if len(records) != 1 or len(fills) != 1:
            return None
        merged.append(word[:5] + (0, records.pop(), fills.pop()))
    return merged
