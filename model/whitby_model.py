import bisect
import math
from collections.abc import Mapping

USERS = 4
PARTITIONS = 4
ELEMENTS = 32
LANE_ELEMENTS = 8
BANK_DEPTH = 128
TABLE_ENTRIES = 256

MASK16 = (1 << 16) - 1
MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1
DELAY_LIMIT = 125 << 16

# TIMING IN CLK EDGES
LATENCY = 36
BEAT_SPACING = 8
RESET_ENTRY = 2         # top in reset from edge n+2
RESET_FIRST_BEAT = 6    # first accepted beat at edge m+6 or later
ARM_SETTLE = 4          # a beat this far after a write response sees the write
TABLE_SEEN = 2          # an entry written this far before the beat is used
TABLE_UNSEEN = 4        # an entry written this far after the beat is not
AXI_RESET_LEVEL = 4     # core does not see the AXI reset before edge a+4
AXI_RESET_SETTLE = 6    # core sees the AXI reset within this many edges
AXI_BLOCK_RESET = 4     # AXI block in reset from axi_aclk edge a+2
AXI_RELEASE = 4         # first request accepted from axi_aclk edge a'+2

# Register readback windows. These are model choices, not figures of the
# specification: an effect lands somewhere in its window, and a read that
# cannot tell is reported as ambiguous.
WRITE_LEAD = 9          # address handshake of a register write, when not given
CLEAR_LEAD = 1          # a STATUS clear acts at the edge before its response
READ_LAG = 3            # a read returns the value held after one of the 3 edges before it
BEAT_EFFECT = (1, 3)
SEED_EFFECT = (2, 10)
CLAMP_EFFECT = (27, 40)

ADDRESS_STATUS = 0x0004
STATUS_BITS = 0xF
ADDRESS_READ_ONLY = (0x0000, 0x0008, 0x000C, 0x0010)
ADDRESS_USERS = 0x0100

MISSING = "missing"


class AmbiguousScenario(Exception):
    pass


# NUMBER FORMATS

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def pack_entry(delay, delay_step, delay_curve, phase, phase_step, phase_curve):
    return ((delay & MASK24)
            | (delay_step & MASK24) << 24
            | (delay_curve & MASK16) << 48
            | (phase & MASK24) << 64
            | (phase_step & MASK24) << 88
            | (phase_curve & MASK16) << 112)


def unpack_entry(word):
    return (signed(word, 24),
            signed(word >> 24, 24),
            signed(word >> 48, 16),
            (word >> 64) & MASK24,
            (word >> 88) & MASK24,
            signed(word >> 112, 16))


def sample_word(i, q):
    return (i & 0xFF) | (q & 0xFF) << 8


def split_sample(x):
    return signed(x, 8), signed(x >> 8, 8)


def bank_word(history):
    """history[j] is the 16-bit sample x[k-j], j = 0 to 3."""
    word = 0
    for j, x in enumerate(history):
        word |= (x & MASK16) << (16 * j)
    return word


# SEED GENERATOR

def seeds(entry, p):
    delay, step, curve, phase, phase_step, phase_curve = unpack_entry(entry)
    first = LANE_ELEMENTS * p
    pairs = first * (first - 1) // 2

    delay_seed, delay_saturated = saturate(delay + first * step + pairs * curve, 24)
    step_seed, step_saturated = saturate(step + first * curve, 24)
    phase_seed = (phase + first * phase_step + pairs * phase_curve) & MASK24
    phase_step_seed = (phase_step + first * phase_curve) & MASK24

    seed = pack_entry(delay_seed, step_seed, curve, phase_seed, phase_step_seed, phase_curve)
    return seed, delay_saturated or step_saturated


# CLAMP

def clamp_delay(delay):
    if delay < 0:
        return 0, True
    if delay > DELAY_LIMIT:
        return DELAY_LIMIT, True
    return delay, False


# INTERPOLATOR

def farrow(p0, p1, p2, p3, mu):
    a3 = -p0 + 3 * p1 - 3 * p2 + p3
    a2 = 3 * p0 - 6 * p1 + 3 * p2
    a1 = -2 * p0 - 3 * p1 + 6 * p2 - p3
    a0 = 6 * p1
    h2 = (a3 * mu) // 1024 + a2
    h1 = (h2 * mu) // 1024 + a1
    return (h1 * mu) // 1024 + a0


# ROTATOR

def quarter_table():
    return [math.floor(2047 * math.sin(math.pi * (2 * i + 1) / 512) + 0.5) for i in range(128)]


QUARTER = quarter_table()


def rotation(q):
    quadrant = (q >> 7) & 3
    index = q & 127
    s = QUARTER[index]
    c = QUARTER[127 - index]
    return ((c, s), (-s, c), (-c, -s), (s, -c))[quadrant]


def rotate(y_i, y_q, q):
    cosine, sine = rotation(q)
    z_i = (y_i * cosine - y_q * sine + 128) >> 8
    z_q = (y_i * sine + y_q * cosine + 128) >> 8
    return z_i, z_q


# LANE

def lane_partial(seed, words, k, count):
    """words[e] is the 128-word bank of the partition's element e."""
    delay, step, curve, phase, phase_step, phase_curve = unpack_entry(seed)
    phase_curve &= MASK24
    clamp = False
    total_i = 0
    total_q = 0

    for element in range(LANE_ELEMENTS):

        # recurrences
        if element:
            delay, delay_saturated = saturate(delay + step, 24)
            clamp |= delay_saturated
            if element < LANE_ELEMENTS - 1:
                step, step_saturated = saturate(step + curve, 24)
                clamp |= step_saturated
            phase = (phase + phase_step) & MASK24
            phase_step = (phase_step + phase_curve) & MASK24

        # clamp and bank read
        used, clamped = clamp_delay(delay)
        clamp |= clamped
        integer = used >> 16
        mu = (used >> 6) & 1023
        word = words[element][(k - integer) % BANK_DEPTH] if integer < count else 0
        points_i = [signed(word >> (16 * j), 8) for j in range(4)]
        points_q = [signed(word >> (16 * j + 8), 8) for j in range(4)]

        # interpolate and rotate
        y_i = farrow(*points_i, mu)
        y_q = farrow(*points_q, mu)
        z_i, z_q = rotate(y_i, y_q, phase >> 15)
        total_i += z_i
        total_q += z_q

    return total_i, total_q, clamp


# COMBINER

def combine(parts):
    total_i = sum(part[0] for part in parts)
    total_q = sum(part[1] for part in parts)
    return saturate((total_i + 4) >> 3, 16)[0], saturate((total_q + 4) >> 3, 16)[0]


# SCHEDULES

class Schedule:
    __slots__ = ("armed", "start", "active", "entry", "count", "length", "dwell")

    def __init__(self):
        self.clear()

    def clear(self):
        self.armed = False
        self.start = 0
        self.active = False
        self.entry = 0
        self.count = 0
        self.length = 0
        self.dwell = 0

    def copy(self):
        other = Schedule()
        for name in self.__slots__:
            setattr(other, name, getattr(self, name))
        return other

    def key(self):
        if not self.active:
            return (self.armed, self.start if self.armed else 0, False)
        return (self.armed, self.start if self.armed else 0, True,
                self.entry, self.count, self.length, self.dwell)


def decide(schedules, registers, frame):
    """State of frame+1, decided when beat frame is accepted.

    Returns the entry per user (None when inactive) and whether an arm applied late.
    """
    following = (frame + 1) & MASK32
    entries = []
    late = False
    for user, state in enumerate(schedules):
        enable, length, dwell = registers[user]
        if state.armed and ((following - state.start) & MASK32) < (1 << 31):
            late |= following != state.start
            state.active = bool(enable)
            state.entry = 0
            state.count = 0
            state.length = length
            state.dwell = dwell
            state.armed = False
        elif state.active:
            if state.count == state.dwell:
                state.count = 0
                state.entry = 0 if state.entry == state.length else state.entry + 1
            else:
                state.count += 1
        entries.append(state.entry if state.active else None)
    return entries, late


def apply_item(item, schedules, registers, table):
    kind = item[0]
    if kind == "reg":
        address, value = item[2], item[3]
        user = (address - ADDRESS_USERS) >> 4
        field = address & 0xC
        if field == 0x0:
            registers[user][0] = value & 1
        elif field == 0x4:
            registers[user][1] = value & 0xFF
        elif field == 0x8:
            registers[user][2] = value & 0xFFFF
        else:
            schedules[user].armed = True
            schedules[user].start = value & MASK32
    elif kind == "table":
        _, _, user, entry, word = item
        table[(user, entry)] = word
    elif kind == "axi_reset":
        for state in schedules:
            state.armed = False
            state.active = False
        for row in registers:
            row[:] = [0, 0, 0]


def visibility(item, t):
    """Whether the decision of a beat at edge t sees the item: 'seen', 'unseen' or 'open'."""
    kind = item[0]
    if kind == "reg":
        first, last = item[4], item[5]
        if last <= t - ARM_SETTLE:
            return "seen"
        if t < first:
            return "unseen"
        return "open"
    if kind == "table":
        response = item[1]
        if response <= t - TABLE_SEEN:
            return "seen"
        if response >= t + TABLE_UNSEEN:
            return "unseen"
        return "open"
    low = item[1]
    if t >= low + AXI_RESET_SETTLE:
        return "seen"
    if t < low + AXI_RESET_LEVEL:
        return "unseen"
    return "open"


# REGISTER READBACK

def count_range(incs, clears, xs, event_wins):
    """Fewest and most increments after the last clear, over landing edges in each window.

    incs is (lows, highs, windows, widest): sorted lows, sorted highs, the windows sorted by
    low, and the widest window.
    """
    lows, highs, windows, widest = incs
    least = None
    most = None
    for x in xs:

        # most: clears early or after the read, increments late
        last = max((low for low, high in clears if high <= x), default=None)
        high_count = bisect.bisect_right(lows, x)
        if last is not None:
            high_count -= bisect.bisect_left(highs, last)

        # fewest: clears late, increments early or after the read
        last = max((min(high, x) for low, high in clears if low <= x), default=None)
        low_count = bisect.bisect_right(highs, x)
        if last is not None:
            before = bisect.bisect_left(lows, last) if event_wins else bisect.bisect_right(lows, last)
            straddling = sum(1 for low, high in windows[bisect.bisect_left(lows, x - widest):before]
                             if high > x)
            low_count -= before - straddling

        least = low_count if least is None else min(least, low_count)
        most = high_count if most is None else max(most, high_count)
    return least, most


class Timeline:

    def __init__(self):
        self.incs = {}
        self.clears = {}
        self.fixed = set()
        self.sorted = {}

    def inc(self, target, low, high):
        self.incs.setdefault(target, []).append((low, high))

    def clear(self, target, low, high, fixed=False):
        self.clears.setdefault(target, []).append((low, high))
        if fixed:
            self.fixed.add((target, low, high))

    def clip(self, resets):
        """Effects of the core cannot land while it is in reset."""
        for table in (self.incs, self.clears):
            for target, windows in table.items():
                kept = []
                for low, high in windows:
                    if (target, low, high) not in self.fixed:
                        for n, m in resets:
                            if low <= n + RESET_ENTRY - 1 < high:
                                high = n + RESET_ENTRY - 1
                            elif n + RESET_ENTRY <= low <= m + 1:
                                low = None
                                break
                    if low is not None:
                        kept.append((low, high))
                windows[:] = kept

    def value(self, target, xs, event_wins=True):
        if target not in self.sorted:
            windows = sorted(self.incs.get(target, []))
            widest = max((high - low for low, high in windows), default=0)
            self.sorted[target] = ([low for low, high in windows], sorted(high for low, high in windows),
                                   windows, widest)
        return count_range(self.sorted[target], self.clears.get(target, []), xs, event_wins)


class Registers(Mapping):

    def __init__(self, readers):
        self.readers = readers

    def __getitem__(self, name):
        return self.readers[name]()

    def __iter__(self):
        return iter(self.readers)

    def __len__(self):
        return len(self.readers)


class Readback:
    """STATUS, DROP_COUNT, FRAME and USER_STATE as returned by a read completing at an edge."""

    def __init__(self, timeline, axi_resets, unsettled):
        self.timeline = timeline
        self.axi_resets = axi_resets
        self.unsettled = unsettled

    def between(self, handshake, response):
        """A read with its address handshake at one edge and its response at another."""
        if response < handshake + 2:
            raise ValueError("a read response comes at least one axi_aclk cycle after the handshake")
        values = [self.at(edge) for edge in range(handshake + 2, response + 1)]
        for register in values[0]:
            if len({value[register] for value in values}) > 1:
                raise AmbiguousScenario(f"{register} changes between edges {handshake} and {response}")
        return values[0]

    def at(self, edge):
        for a, released in self.axi_resets:
            if a + 2 <= edge <= released + AXI_RELEASE + 2:
                raise AmbiguousScenario(f"read at {edge} around the AXI reset at {a}")
        for low, high in self.unsettled:
            if low <= edge <= high:
                raise AmbiguousScenario(f"read at {edge} after an open schedule decision at {low}")

        xs = range(edge - READ_LAG, edge)

        def counter(target, limit):
            least, most = self.timeline.value(target, xs)
            if min(least, limit) != min(most, limit):
                raise AmbiguousScenario(f"{target} changes near the read at {edge}")
            return min(least, limit)

        def flag(target, event_wins=True):
            least, most = self.timeline.value(target, xs, event_wins)
            if (least > 0) != (most > 0):
                raise AmbiguousScenario(f"{target} changes near the read at {edge}")
            return int(least > 0)

        def user_state():
            value = 0
            for user in range(USERS):
                value |= flag(("armed", user), False) << user
                value |= flag(("active", user), False) << (4 + user)
            return value

        # Each register is worked out when asked for, so that one read is not held up by another
        # register changing at the same time.
        return Registers({
            "STATUS": lambda: flag("DROP_COUNT") | flag("CLAMP") << 1 | flag("SEED_SAT") << 2 | flag("LATE_START") << 3,
            "DROP_COUNT": lambda: counter("DROP_COUNT", MASK16),
            "FRAME": lambda: counter("FRAME", math.inf) & MASK32,
            "USER_STATE": user_state,
        })


# RUN

class WhitbyModel:

    def run(self, events):
        self._parse(events)
        self._start()

        resets = iter(self.core_resets)
        upcoming = next(resets, None)
        for t, samples in self.beats:
            while upcoming is not None and upcoming[0] + RESET_ENTRY <= t:
                self._enter_reset(*upcoming)
                upcoming = next(resets, None)
            if any(n + RESET_ENTRY <= t < m + RESET_FIRST_BEAT for n, m in self.core_resets):
                self.ignored.append(t)
            elif self.last_beat is not None and t - self.last_beat < BEAT_SPACING:
                self._drop(t)
            else:
                self._accept(t, samples)
        while upcoming is not None:
            self._enter_reset(*upcoming)
            upcoming = next(resets, None)
        if self.pending is not None:
            self.unsettled.append((self.pending[0], math.inf))

        self._readback_effects()
        readback = Readback(self.timeline, self.axi_resets, self.unsettled)
        return {
            "beams": self.beams,
            "accepted": self.accepted,
            "dropped": self.dropped,
            "ignored": self.ignored,
            "schedule": self.schedule_log,
            "registers_at": readback.at,
            "registers_between": readback.between,
        }

    # events

    def _parse(self, events):
        self.beats = []
        self.core_resets = []
        self.axi_resets = []
        self.status_clears = []
        self.starts = []
        self.lead = WRITE_LEAD
        items = []
        writes = []
        for event in events:
            kind = event[0]
            if kind == "beat":
                _, t, samples = event
                if len(samples) != ELEMENTS:
                    raise ValueError("a beat carries 32 samples")
                self.beats.append((t, [sample_word(i, q) for i, q in samples]))
            elif kind == "core_reset":
                _, n, m = event
                if m - n < 8:
                    raise ValueError("rst_n low for fewer than 8 cycles")
                self.core_resets.append((n, m))
            elif kind == "axi_reset":
                _, a, released = event
                if released - a < 8:
                    raise ValueError("axi_aresetn low for fewer than 4 axi_aclk cycles")
                self.axi_resets.append((a, released))
                items.append(((a + AXI_BLOCK_RESET, 0), ("axi_reset", a, released)))
            elif kind == "reg_write":
                _, t, address, value = event[:4]
                handshake = event[4] if len(event) > 4 else t - WRITE_LEAD
                if handshake > t:
                    raise ValueError(f"write response at {t} before its handshake at {handshake}")
                if address == ADDRESS_STATUS:
                    self.status_clears.append((t, value & STATUS_BITS))
                elif address in ADDRESS_READ_ONLY:
                    continue
                elif ADDRESS_USERS <= address < ADDRESS_USERS + 0x10 * USERS and address % 4 == 0:
                    writes.append((t, address, value, handshake))
                    if address & 0xC == 0xC:
                        self.starts.append((t, (address - ADDRESS_USERS) >> 4, handshake))
                else:
                    raise ValueError(f"no register at {address:#06x}")
            elif kind == "table_write":
                # The entry as committed by the word-3 write, staging already merged.
                _, t, user, entry, word = event
                if not (0 <= user < USERS and 0 <= entry < TABLE_ENTRIES):
                    raise ValueError("table entry out of range")
                items.append(((t, 1), ("table", t, user, entry, word & ((1 << 128) - 1))))
            elif kind == "status_clear":
                _, t, mask = event
                self.status_clears.append((t, mask & STATUS_BITS))
            else:
                raise ValueError(f"unknown event {kind!r}")

        self.beats.sort(key=lambda beat: beat[0])
        for first, second in zip(self.beats, self.beats[1:]):
            if first[0] == second[0]:
                raise ValueError(f"two beats at edge {first[0]}")
        self.core_resets.sort()
        for first, second in zip(self.core_resets, self.core_resets[1:]):
            if second[0] <= first[1] + RESET_FIRST_BEAT:
                raise ValueError("core resets overlap")
        self.axi_resets.sort()

        # responses that cannot be given
        for key, item in items:
            if item[0] == "axi_reset":
                continue
            response = item[1]
            for a, released in self.axi_resets:
                if a + AXI_BLOCK_RESET <= response <= released + AXI_RELEASE:
                    raise AmbiguousScenario(f"write response at {response} while the AXI block is in reset")
        for t, _ in self.status_clears:
            for a, released in self.axi_resets:
                if a + AXI_BLOCK_RESET <= t <= released + AXI_RELEASE:
                    raise AmbiguousScenario(f"STATUS clear at {t} while the AXI block is in reset")

        # A START answered during a core reset was acknowledged before it, so
        # the reset disarms the user. One accepted from edge n on is answered after it.
        for t, _, handshake in self.starts:
            for n, m in self.core_resets:
                if n + RESET_ENTRY <= t < m + RESET_ENTRY and handshake >= n:
                    raise ValueError(f"START response at {t} inside the core reset at {n}, handshake at {handshake}")

        # register writes act between their first and last edges
        for t, address, value, handshake in writes:
            first, last = self._arm_window(t, handshake) if address & 0xC == 0xC else (handshake, t)
            items.append(((last, 1), ("reg", t, address, value, first, last)))
            self.lead = max(self.lead, last - first)

        items.sort(key=lambda pair: pair[0])
        self.queue = [item for key, item in items]

    def _start(self):
        self.banks = [[0] * BANK_DEPTH for _ in range(ELEMENTS)]
        self.registers = [[0, 0, 0] for _ in range(USERS)]
        self.table = {}
        self.timeline = Timeline()
        self.beams = []
        self.accepted = []
        self.dropped = []
        self.ignored = []
        self.schedule_log = []
        self.unsettled = []
        self._clear_core()

    def _clear_core(self):
        self.schedules = [Schedule() for _ in range(USERS)]
        self.history = [[0, 0, 0, 0] for _ in range(ELEMENTS)]
        self.next_entries = [None] * USERS
        self.frame = 0
        self.last_beat = None
        self.pending = None

    # core reset

    def _enter_reset(self, n, m):
        entry = n + RESET_ENTRY
        while self.queue and self._key(self.queue[0]) < entry:
            apply_item(self.queue.pop(0), self.schedules, self.registers, self.table)
        if self.pending is not None:
            self.unsettled.append((self.pending[0], entry))
        self._clear_core()
        self.queue = [item for item in self.queue
                      if not (item[0] == "reg" and item[2] & 0xC == 0xC and entry <= item[1] < m + RESET_ENTRY)]

        for target in self._core_targets():
            self.timeline.clear(target, entry, entry + 1, fixed=True)

    def _arm_window(self, response, handshake):
        """Edges between which a START write arms its user."""
        for n, m in reversed(self.core_resets):
            end = m + RESET_ENTRY
            if handshake < end <= response:
                # still pending when the reset ends, and served at its first edge
                return end, end
        return handshake, response

    @staticmethod
    def _key(item):
        if item[0] == "axi_reset":
            return item[1] + AXI_BLOCK_RESET
        if item[0] == "reg":
            return item[5]
        return item[1]

    @staticmethod
    def _core_targets():
        targets = ["FRAME", "DROP_COUNT", "CLAMP", "SEED_SAT", "LATE_START"]
        targets += [("armed", user) for user in range(USERS)]
        targets += [("active", user) for user in range(USERS)]
        return targets

    # beats

    def _drop(self, t):
        self.dropped.append(t)
        self.timeline.inc("DROP_COUNT", t + BEAT_EFFECT[0], t + BEAT_EFFECT[1])

    def _accept(self, t, samples):
        frame = self.frame
        self.frame += 1
        self.last_beat = t
        self.accepted.append((t, frame))
        self.timeline.inc("FRAME", t + BEAT_EFFECT[0], t + BEAT_EFFECT[1])

        wiped = any(n <= t < n + RESET_ENTRY for n, m in self.core_resets)
        lost = [n for n, m in self.core_resets if t < n + RESET_ENTRY <= t + LATENCY]
        if self.pending is not None and not wiped:
            raise self.pending[1]
        self.pending = None

        # sample writer
        address = frame % BANK_DEPTH
        for element, x in enumerate(samples):
            history = self.history[element]
            history[1:] = history[:3]
            history[0] = x
            self.banks[element][address] = bank_word(history)
        count = min(frame + 1, BANK_DEPTH)

        # partials and beam
        entries = self.next_entries
        self.next_entries = [None] * USERS
        clamp_may_land = not lost or t + CLAMP_EFFECT[0] < lost[0] + RESET_ENTRY
        if not wiped and clamp_may_land:
            beam, clamp = self._beam(entries, frame, count)
            if not lost:
                self.beams.append((t + LATENCY, beam))
            if clamp:
                self.timeline.inc("CLAMP", t + CLAMP_EFFECT[0], t + CLAMP_EFFECT[1])

        self._decide(t, frame, wiped)

    def _beam(self, entries, frame, count):
        beam = []
        clamp = False
        for user, entry in enumerate(entries):
            if entry is None:
                beam.append((0, 0))
                continue
            if entry == MISSING:
                raise AmbiguousScenario(f"frame {frame} of user {user} uses a table entry never written")
            parts = []
            for p in range(PARTITIONS):
                seed, _ = seeds(entry, p)
                words = self.banks[LANE_ELEMENTS * p:LANE_ELEMENTS * (p + 1)]
                part_i, part_q, part_clamp = lane_partial(seed, words, frame, count)
                parts.append((part_i, part_q))
                clamp |= part_clamp
            beam.append(combine(parts))
        return beam, clamp

    # schedule decision

    def _decide(self, t, frame, wiped):
        candidates = []
        for item in self.queue:
            if self._key(item) > t + 1 + max(self.lead, TABLE_UNSEEN):
                break
            state = visibility(item, t)
            if state != "unseen":
                candidates.append((item, state))

        combinations = self._combinations(candidates)
        outcomes = {self._outcome(candidates, seen, frame) for seen in combinations}
        nominal = combinations[0]

        # commit the smallest consistent view
        chosen = [item for position, (item, state) in enumerate(candidates) if position in nominal]
        for item in chosen:
            apply_item(item, self.schedules, self.registers, self.table)
        chosen_ids = {id(item) for item in chosen}
        self.queue = [item for item in self.queue if id(item) not in chosen_ids]

        before = [(state.armed, state.active) for state in self.schedules]
        entry_indices, late = decide(self.schedules, self.registers, frame)
        entries = [None if index is None else self.table.get((user, index), MISSING)
                   for user, index in enumerate(entry_indices)]
        self.next_entries = entries
        self.schedule_log.append((t, frame + 1, entry_indices))

        if not wiped:
            if len(outcomes) > 1:
                self.pending = (t, AmbiguousScenario(
                    f"frame {frame + 1} depends on the order of the beat at {t} and a nearby write or AXI reset"))
            elif MISSING in entries:
                self.pending = (t, AmbiguousScenario(
                    f"frame {frame + 1} uses a table entry never written"))

        # readback effects of the decision
        low, high = t + BEAT_EFFECT[0], t + BEAT_EFFECT[1]
        for user, state in enumerate(self.schedules):
            if before[user][0] and not state.armed:
                self.timeline.clear(("armed", user), low, high)
            if state.active:
                self.timeline.inc(("active", user), low, high)
            elif before[user][1]:
                self.timeline.clear(("active", user), low, high)
        saturated = False
        for entry in entries:
            if entry is not None and entry != MISSING:
                saturated |= any(seeds(entry, p)[1] for p in range(PARTITIONS))
        if saturated:
            self.timeline.inc("SEED_SAT", t + SEED_EFFECT[0], t + SEED_EFFECT[1])
        if late:
            self.timeline.inc("LATE_START", low, high)

    def _combinations(self, candidates):
        regs = [position for position, (item, state) in enumerate(candidates) if item[0] == "reg"]
        tables = [position for position, (item, state) in enumerate(candidates) if item[0] == "table"]
        resets = [position for position, (item, state) in enumerate(candidates) if item[0] == "axi_reset"]
        reg_floor = sum(1 for position in regs if candidates[position][1] == "seen")
        table_floor = sum(1 for position in tables if candidates[position][1] == "seen")
        open_resets = [position for position in resets if candidates[position][1] == "open"]
        fixed_resets = {position for position in resets if candidates[position][1] == "seen"}

        combinations = []
        for reg_count in range(reg_floor, len(regs) + 1):
            for table_count in range(table_floor, len(tables) + 1):
                for mask in range(1 << len(open_resets)):
                    seen = set(regs[:reg_count]) | set(tables[:table_count]) | fixed_resets
                    seen |= {position for bit, position in enumerate(open_resets) if mask >> bit & 1}
                    if self._consistent(seen, resets, len(candidates)):
                        combinations.append(frozenset(seen))

        # the smallest view, closed under the resets it contains
        smallest = set(regs[:reg_floor]) | set(tables[:table_floor]) | fixed_resets
        for position in fixed_resets:
            smallest |= set(range(position))
        smallest = frozenset(smallest)
        if smallest in combinations:
            combinations.remove(smallest)
        combinations.insert(0, smallest)
        return combinations

    @staticmethod
    def _consistent(seen, resets, size):
        for position in resets:
            if position in seen:
                if any(earlier not in seen for earlier in range(position)):
                    return False
            elif any(later in seen for later in range(position + 1, size)):
                return False
        return True

    def _outcome(self, candidates, seen, frame):
        schedules = [state.copy() for state in self.schedules]
        registers = [list(row) for row in self.registers]
        overlay = {}
        for position, (item, state) in enumerate(candidates):
            if position in seen:
                apply_item(item, schedules, registers, overlay)
        indices, late = decide(schedules, registers, frame)
        entries = tuple(None if index is None else overlay.get((user, index), self.table.get((user, index), MISSING))
                        for user, index in enumerate(indices))
        for position, (item, state) in enumerate(candidates):
            if position not in seen:
                apply_item(item, schedules, registers, overlay)
        return entries, late, tuple(state.key() for state in schedules)

    # register readback

    def _readback_effects(self):
        timeline = self.timeline
        for t, mask in self.status_clears:
            edge = t - CLEAR_LEAD
            for bit, target in enumerate(("DROP_COUNT", "CLAMP", "SEED_SAT", "LATE_START")):
                if mask >> bit & 1:
                    timeline.clear(target, edge, edge)
        for t, user, handshake in self.starts:
            low, high = self._arm_window(t, handshake)
            for a, released in self.axi_resets:
                if low <= released + AXI_RELEASE <= high:
                    low = released + AXI_RELEASE
            timeline.inc(("armed", user), low, high)

        # The core holds every user disarmed and inactive while it sees the
        # AXI reset, and it certainly sees it at the release edge.
        for a, released in self.axi_resets:
            for user in range(USERS):
                timeline.clear(("armed", user), released, released)
                timeline.clear(("active", user), released, released)
        timeline.clip(self.core_resets)
