# Latency equalizer reference model

from collections import deque
from fractions import Fraction
import math

SLOTS = 128
SOURCES = 6
LANES = 4
RELEASE_DEPTH = 5
LATENCY_MIN = 16
LATENCY_MAX = 120
LATENCY_DEFAULT = 64
SRC_EN_DEFAULT = 0x3F
JOIN_WAIT = 256
RESET_WAIT = 256
RET_MAX = 240
COUNTER_MAX = 0xFFFF
SLACK_NONE = 0xFF
OKAY = 0
SLVERR = 2

# Keys accepted this many cycles after a settings write may still carry the old settings.
WRITE_GRACE = 6
# Cycles around a reset edge or a drain point in which the specification leaves req_ready open.
READY_MARGIN = 16
# Lane words this close to a lane reset edge may be flushed or counted.
LANE_RESET_MARGIN_NS = 12 * 0.9375

ADDR_LATENCY = 0x00
ADDR_SRC_EN = 0x04
ADDR_STATUS = 0x08


class ModelError(Exception):
    pass


def parity_bits(data):
    bits = 0
    for byte in range(16):
        value = (data >> (8 * byte)) & 0xFF
        bits |= (bin(value).count("1") & 1) << byte
    return bits


def make_word(data, bad_bytes=0):
    data &= (1 << 128) - 1
    return data | ((parity_bits(data) ^ bad_bytes) << 128)


def word_good(word):
    data = word & ((1 << 128) - 1)
    return (word >> 128) == parity_bits(data)


class Count:
    """A counter known to lie in [low, high] until a read pins it."""

    def __init__(self):
        self.low = 0
        self.high = 0

    def add(self, certain=True):
        self.high = min(self.high + 1, COUNTER_MAX)
        if certain:
            self.low = min(self.low + 1, COUNTER_MAX)

    def forget(self):
        self.high = COUNTER_MAX

    def clear(self):
        self.low = 0
        self.high = 0

    def allows(self, value):
        return self.low <= value <= self.high

    def pin(self, value):
        self.low = value
        self.high = value


class SlackMin:
    def __init__(self):
        self.clear()

    def clear(self):
        self.low = SLACK_NONE
        self.high = SLACK_NONE

    def add(self, low, high, certain=True):
        self.low = min(self.low, low)
        if certain:
            self.high = min(self.high, high)

    def forget(self):
        self.low = 0

    def allows(self, value):
        return self.low <= value <= self.high


class Claim:
    def __init__(self, word, first, last, ambiguous):
        self.word = word
        self.first = first
        self.last = last
        self.ambiguous = ambiguous


class Slot:
    def __init__(self, key, mask, accept, latency, joined):
        self.key = key
        self.mask = mask
        self.accept = accept
        self.latency = latency
        self.due = accept + latency - RELEASE_DEPTH
        # a return is in time when it takes its slot before the due cycle
        self.release = self.due
        self.result_cycle = accept + latency
        self.joined = joined
        self.claims = [None] * SOURCES
        self.any = [False] * SOURCES


class Source:
    def __init__(self):
        self.pending = deque()
        self.owed = 0
        self.joined = True


class LaneWord:
    def __init__(self, time, word, first, last):
        self.time = time
        self.word = word
        self.first = first
        self.last = last


class Expected:
    """The result a slot must give; lane windows and resets may allow more than one."""

    def __init__(self, model, slot):
        self.model = model
        self.slot = slot

    def outcomes(self, source):
        slot = self.slot
        if not (slot.mask >> source) & 1:
            return {"none"}
        claim = slot.claims[source]
        claimed = set()
        if claim is not None:
            claimed = {"hit" if word_good(claim.word) else "perr"}
        if not (slot.joined >> source) & 1:
            return {"miss"}
        if slot.any[source]:
            return claimed | {"miss"}
        if claim is None:
            return {"miss"}
        if claim.ambiguous:
            return claimed | {"miss"}
        return claimed

    def check(self, observed):
        """Compare an observed result dict, resolve open outcomes and count them."""
        slot = self.slot
        errors = []
        if observed["key"] != slot.key:
            errors.append("res_key %06x, expected %06x" % (observed["key"], slot.key))
        chosen = []
        for source in range(SOURCES):
            bits = (
                (observed["hit"] >> source) & 1,
                (observed["perr"] >> source) & 1,
                (observed["miss"] >> source) & 1,
            )
            seen = {(0, 0, 0): "none", (1, 0, 0): "hit", (0, 1, 0): "perr", (0, 0, 1): "miss"}.get(bits, "bad")
            allowed = self.outcomes(source)
            if seen not in allowed:
                errors.append("source %d: %s, expected %s" % (source, seen, "/".join(sorted(allowed))))
            chosen.append(seen)
        data = 0
        for source in range(SOURCES):
            if chosen[source] == "hit" and slot.claims[source] is not None:
                data = slot.claims[source].word & ((1 << 128) - 1)
                break
        if observed["data"] != data:
            errors.append("res_data %032x, expected %032x" % (observed["data"], data))
        if not errors:
            self.model._count_release(slot, chosen)
        return errors

    def __repr__(self):
        parts = ["/".join(sorted(self.outcomes(s))) for s in range(SOURCES)]
        return "result cycle %d key %06x [%s]" % (self.slot.result_cycle, self.slot.key, " ".join(parts))


class LeqModel:
    def __init__(self, period_ns=0.9375):
        self.period = Fraction(str(period_ns))
        self.cycle = -1
        self.latency = LATENCY_DEFAULT
        self.src_en = SRC_EN_DEFAULT
        self.applied_latency = LATENCY_DEFAULT
        self.applied_enables = SRC_EN_DEFAULT
        self.sources = [Source() for _ in range(SOURCES)]
        self.lane_out = [False] * LANES
        self.lane_low = [False] * LANES
        self.lane_fall = [None] * LANES
        self.lane_rise = [None] * LANES
        self.in_flight = deque()
        self.allocations = {}
        self.table_words = {}
        self.lane_words = [deque() for _ in range(LANES)]
        self.expected = deque()
        self.perr = [Count() for _ in range(SOURCES)]
        self.late = [Count() for _ in range(SOURCES)]
        self.miss = [Count() for _ in range(SOURCES)]
        self.unexp = [Count() for _ in range(SOURCES)]
        self.ovfl = [Count() for _ in range(LANES)]
        self.slack = [SlackMin() for _ in range(SOURCES)]
        self.change_cycle = None
        self.unexpected_until = [None] * SOURCES
        self.ready_rules = []
        self.recent = [deque(maxlen=8) for _ in range(SOURCES)]
        self.drain_fuzzy_until = [None] * SOURCES
        self.cfg_low = False
        self.core_low = None
        self.core_fall = None
        self.errors = []

    # Time and cycles

    def cycle_of(self, time_ns):
        """Cycle that contains a time; an event exactly on an edge is refused."""
        position = Fraction(str(time_ns)) / self.period
        if position.denominator == 1:
            raise ModelError("event at %s ns falls on a core edge" % time_ns)
        return math.floor(position)

    def _advance(self, cycle):
        while self.cycle < cycle:
            self.cycle += 1
            self._process(self.cycle)

    # Ready rules: (first, last, value), value None for open

    def ready_expect(self, cycle):
        value = 1
        for first, last, rule in self.ready_rules:
            if first <= cycle <= last:
                if rule is None:
                    return None
                value = rule
        if self.change_cycle is not None and cycle > self.change_cycle + WRITE_GRACE:
            value = 0
        if self.core_low is not None and cycle >= self.core_low:
            value = 0
        return value

    def _rule(self, first, last, value):
        self.ready_rules.append((first, last, value))

    # Inputs

    def accept(self, cycle, key, mask):
        """Key accepted at rising edge `cycle`."""
        if self.cycle >= cycle:
            raise ModelError("key at edge %d after the model passed that cycle" % cycle)
        self._advance(cycle - 1)
        expect = self.ready_expect(cycle - 1)
        if expect == 0:
            raise ModelError("key %06x accepted at edge %d while req_ready must be low" % (key, cycle))
        if self.change_cycle is not None and cycle > self.change_cycle and not self.in_flight:
            raise ModelError("key at edge %d right after a settings write with no key in flight" % cycle)
        if cycle <= getattr(self, "hold_until", -1):
            raise ModelError("key at edge %d while a cfg reset may still raise a change" % cycle)
        self.allocations.setdefault(cycle, []).append((key, mask))

    def table_return(self, cycle, source, word):
        """Table word sampled at rising edge `cycle` (source 4 or 5); it takes its slot in that cycle."""
        if source not in (4, 5):
            raise ModelError("table source must be 4 or 5")
        if self.cycle >= cycle:
            raise ModelError("table word at edge %d after the model passed that cycle" % cycle)
        self.table_words.setdefault(cycle, []).append((source, word))

    def lane_return(self, time_ns, lane, word):
        """Lane word captured by the rclk edge at `time_ns` (edge 0 of core_clk at 0 ns).

        It takes its slot in a cycle from floor(T) + 2 to ceil(T) + 7 (T in core periods), which
        gives exactly the in-time bound D - 8 and the late bound D - 2 of the specification.
        """
        time = Fraction(str(time_ns))
        position = time / self.period
        first = math.floor(position) + 2
        last = math.ceil(position) + 7
        if self.cycle >= first:
            raise ModelError("lane word at %s ns after the model passed cycle %d" % (time_ns, first))
        queue = self.lane_words[lane]
        if queue and queue[-1].first >= first:
            raise ModelError("lane %d words closer than one core cycle" % lane)
        queue.append(LaneWord(time, word, first, last))

    def write(self, cycle, address, data, strobe=0xF):
        """AXI write whose address and data have both been taken by edge `cycle` of core_clk."""
        self._advance(cycle - 1)
        window = getattr(self, "cfg_window", None)
        lost = window is not None and window[0] <= cycle <= window[1]
        if address in (ADDR_LATENCY, ADDR_SRC_EN):
            if address == ADDR_LATENCY:
                value = data & 0x7F if strobe & 1 else self.latency
                if strobe & 1 and not LATENCY_MIN <= value <= LATENCY_MAX:
                    return SLVERR
                if not lost:
                    self.latency = value
            else:
                if strobe & 1 and not lost:
                    self.src_en = data & 0x3F
            if self.change_cycle is None:
                self.change_cycle = cycle
            self._rule(cycle, cycle + WRITE_GRACE, None)
            return OKAY
        if address == ADDR_STATUS or 0x10 <= address <= 0x24 and address % 4 == 0:
            return OKAY
        counter = self._counter(address)
        if counter is not None:
            counter.clear()
            return OKAY
        return SLVERR

    def _counter(self, address):
        if 0x40 <= address < 0xA0 and address % 4 == 0:
            source = (address - 0x40) // 16
            return (self.perr, self.late, self.miss, self.unexp)[(address % 16) // 4][source]
        if 0xA0 <= address < 0xB0 and address % 4 == 0:
            return self.ovfl[(address - 0xA0) // 4]
        return None

    def read(self, cycle, address, value):
        """Check a register read at edge `cycle` against the model; returns a list of errors."""
        self._advance(cycle - 1)
        if address == ADDR_LATENCY:
            return [] if value == self.latency else ["LATENCY %d, expected %d" % (value, self.latency)]
        if address == ADDR_SRC_EN:
            return [] if value == self.src_en else ["SRC_EN %#x, expected %#x" % (value, self.src_en)]
        if address == ADDR_STATUS:
            return self._check_status(cycle, value)
        if 0x10 <= address <= 0x24 and address % 4 == 0:
            source = (address - 0x10) // 4
            slack = self.slack[source]
            ok = slack.allows(value)
            low, high = slack.low, slack.high
            slack.clear()
            return [] if ok else ["SLACK[%d] %d, expected %d..%d" % (source, value, low, high)]
        counter = self._counter(address)
        if counter is None:
            raise ModelError("read of unmapped address %#x" % address)
        ok = counter.allows(value)
        low, high = counter.low, counter.high
        counter.pin(value)
        return [] if ok else ["register %#x = %d, expected %d..%d" % (address, value, low, high)]

    def _check_status(self, cycle, value):
        errors = []
        pending = 1 if self.change_cycle is not None else 0
        out = 0
        mask = 0x7FFFFD
        for lane in range(LANES):
            if self.lane_out[lane]:
                out |= 1 << lane
            if not (self.src_en >> lane) & 1 or not (self.applied_enables >> lane) & 1:
                mask &= ~(1 << (lane + 2))
        expected = pending | (out << 2) | (self.applied_enables << 8) | (self.applied_latency << 16)
        ready = self.ready_expect(cycle)
        if ready is not None:
            expected |= ready << 1
            mask |= 2
        if (value & mask) != (expected & mask) or value >> 23:
            errors.append("STATUS %#x, expected %#x under mask %#x" % (value, expected, mask))
        return errors

    def reset_core(self, fall_ns, rise_ns):
        fall = self.cycle_of(fall_ns)
        rise = self.cycle_of(rise_ns)
        self._advance(fall - 1)
        self.core_fall = fall
        self._pending_reset = (fall, rise)
        self._rule(fall, fall + 1, None)
        self._rule(rise + RESET_WAIT - READY_MARGIN + 1, rise + RESET_WAIT + READY_MARGIN, None)
        self.core_low = fall + 2
        self._core_rise = rise

    def reset_cfg(self, fall_ns, rise_ns):
        """The registers return to their defaults; a differing default raises a change at an open time."""
        fall = self.cycle_of(fall_ns)
        rise = self.cycle_of(rise_ns)
        self._advance(fall - 1)
        self.latency = LATENCY_DEFAULT
        self.src_en = SRC_EN_DEFAULT
        self.cfg_window = (fall, rise)
        if (self.latency, self.src_en) != (self.applied_latency, self.applied_enables) or self.change_cycle is not None:
            if self.change_cycle is None:
                self.change_cycle = fall
            self._rule(fall, rise + READY_MARGIN, None)
            self.hold_until = rise + READY_MARGIN

    def reset_lane(self, lane, fall_ns, rise_ns):
        fall = self.cycle_of(fall_ns)
        self._advance(fall - 1)
        self.lane_low[lane] = True
        self.lane_fall[lane] = Fraction(str(fall_ns))
        self.lane_rise[lane] = Fraction(str(rise_ns))
        self.lane_out[lane] = True
        source = self.sources[lane]
        queue = self.lane_words[lane]
        while queue and queue[0].time <= self.lane_fall[lane]:
            entry = queue.popleft()
            self._arrive(lane, entry.word, entry.first, entry.last, None)
        source.joined = False
        source.pending.clear()
        source.owed = 0
        for slot in self.in_flight:
            if not (slot.mask >> lane) & 1:
                continue
            if slot.due >= fall + 6:
                slot.joined &= ~(1 << lane)
            elif slot.due >= fall - 1:
                slot.any[lane] = True
        self.late[lane].forget()
        self.unexp[lane].forget()
        self.ovfl[lane].forget()
        self.slack[lane].forget()

    # One core cycle

    def _process(self, cycle):
        if self.core_low is not None and cycle == self.core_low:
            self._core_reset_now(cycle)
        if self.core_low is not None and cycle == self._core_rise + RESET_WAIT:
            self.core_low = None
            self._drain(cycle, after_reset=True)
        for lane in range(LANES):
            if self.lane_low[lane] and self.lane_rise[lane] is not None:
                if Fraction(cycle) * self.period > self.lane_rise[lane]:
                    self.lane_low[lane] = False
        if self.change_cycle is not None and self.core_low is None:
            if cycle >= self.change_cycle + WRITE_GRACE and not self.in_flight:
                self._drain(cycle)
        for key, mask in self.allocations.pop(cycle, []):
            self._allocate(cycle, key, mask)
        for slot in list(self.in_flight):
            if slot.release == cycle:
                self._release(slot)
        for source, word in self.table_words.pop(cycle, []):
            if not self._table_in_reset(cycle):
                self._arrive(source, word, cycle, cycle, True)
        for lane in range(LANES):
            queue = self.lane_words[lane]
            while queue and queue[0].first == cycle:
                entry = queue.popleft()
                self._arrive(lane, entry.word, entry.first, entry.last, self._lane_certain(lane, entry.time))
        while self.in_flight and self.in_flight[0].result_cycle == cycle:
            self.expected.append(Expected(self, self.in_flight.popleft()))

    def _table_in_reset(self, cycle):
        """A table word is never taken from the second edge after core_rst_n falls to the fourth after it rises."""
        window = getattr(self, "_pending_reset", None)
        return window is not None and window[0] + 2 <= cycle <= window[1] + 4

    def _lane_certain(self, lane, time):
        margin = Fraction(str(LANE_RESET_MARGIN_NS))
        fall = self.lane_fall[lane]
        rise = self.lane_rise[lane]
        if fall is not None and fall - margin <= time and (rise is None or time <= rise + margin):
            return None
        if self.core_fall is not None:
            start = Fraction(self.core_fall) * self.period - margin
            end = Fraction(self._core_rise + 12) * self.period
            if start <= time <= end:
                return None
        return True

    def _core_reset_now(self, cycle):
        self.in_flight.clear()
        self.allocations.clear()
        for source in self.sources:
            source.pending.clear()
            source.owed = 0
        for counters in (self.perr, self.late, self.miss, self.unexp):
            for counter in counters:
                counter.clear()
        for counter in self.ovfl:
            counter.clear()
        for slack in self.slack:
            slack.clear()
        self.change_cycle = None
        self.applied_latency = LATENCY_DEFAULT
        self.applied_enables = SRC_EN_DEFAULT
        for number, source in enumerate(self.sources):
            source.joined = number >= LANES
        for lane in range(LANES):
            self.lane_out[lane] = True
            self.lane_words[lane].clear()

    def _drain(self, cycle, after_reset=False):
        self.applied_latency = self.latency
        old = self.applied_enables
        self.applied_enables = self.src_en
        joined_lane = False
        joined = False
        for number, source in enumerate(self.sources):
            enabled = (self.applied_enables >> number) & 1
            was_in = source.joined and ((old >> number) & 1) and not after_reset
            if number < LANES and self.lane_out[number]:
                if self.lane_low[number]:
                    source.joined = False
                    continue
                self.lane_out[number] = False
            if after_reset or bool(enabled) != bool(was_in):
                self._blur(number, cycle)
            if enabled and not was_in:
                source.owed = 0
                source.pending.clear()
                joined = True
                joined_lane = joined_lane or number < LANES
            source.joined = bool(enabled)
        self.change_cycle = None
        if after_reset:
            return
        if joined:
            self._rule(cycle, cycle + JOIN_WAIT - READY_MARGIN, 0)
            self._rule(cycle + JOIN_WAIT - READY_MARGIN + 1, cycle + JOIN_WAIT + READY_MARGIN, None)
        else:
            self._rule(cycle, cycle + READY_MARGIN, None)

    def _allocate(self, cycle, key, mask):
        joined = 0
        for number, source in enumerate(self.sources):
            if source.joined and (self.applied_enables >> number) & 1:
                joined |= 1 << number
        slot = Slot(key & 0xFFFFFF, mask & 0x3F, cycle, self.applied_latency, joined)
        for number, source in enumerate(self.sources):
            if (slot.mask >> number) & 1 and (joined >> number) & 1:
                until = self.unexpected_until[number]
                if until is not None and until >= cycle:
                    raise ModelError("source %d: unexpected word may land in the slot of key %06x" % (number, key))
                source.pending.append(slot)
        if len(self.in_flight) >= SLOTS:
            raise ModelError("more than %d keys in flight" % SLOTS)
        self.in_flight.append(slot)

    def _release(self, slot):
        for number, source in enumerate(self.sources):
            if source.pending and source.pending[0] is slot:
                source.pending.popleft()
                source.owed += 1

    def _blur(self, number, cycle):
        """The drain point's own cycle is open: drops of a source it changes may count either way."""
        for when, counter in self.recent[number]:
            if when >= cycle - 12 and counter.low > 0:
                counter.low -= 1
                other = self.unexp[number] if counter is self.late[number] else self.late[number]
                other.add(False)
        self.recent[number].clear()
        self.drain_fuzzy_until[number] = cycle + 24

    def _drop(self, number, counter, certain):
        counter.add(certain)
        if certain:
            self.recent[number].append((self.cycle, counter))

    def _arrive(self, number, word, first, last, certain):
        source = self.sources[number]
        until = self.drain_fuzzy_until[number]
        if until is not None and self.cycle <= until:
            certain = None
            self.late[number].add(False)
            self.unexp[number].add(False)
        counting = certain is True
        if not source.joined:
            # a disabled lane's clock is gated, so its words are never captured
            if number < LANES and not (self.applied_enables >> number) & 1 and counting:
                return
            self._drop(number, self.unexp[number], counting)
            return
        if source.owed > 0:
            source.owed -= 1
            self._drop(number, self.late[number], counting)
            return
        if source.pending:
            slot = source.pending.popleft()
            slot.claims[number] = Claim(word, first, last, slot.release <= last)
            if certain is None:
                slot.any[number] = True
            return
        self._drop(number, self.unexp[number], counting)
        self.unexpected_until[number] = last

    def _count_release(self, slot, chosen):
        for number in range(SOURCES):
            seen = chosen[number]
            if seen == "miss":
                self.miss[number].add()
                claim = slot.claims[number]
                if claim is not None and claim.ambiguous and (slot.joined >> number) & 1 and not slot.any[number]:
                    self.late[number].add()
            elif seen in ("hit", "perr"):
                if seen == "perr":
                    self.perr[number].add()
                claim = slot.claims[number]
                low = max(slot.release - claim.last, 1)
                high = slot.release - claim.first
                self.slack[number].add(low, high)

    # Results

    def results_until(self, cycle):
        """Advance through `cycle` and hand over the expected results due by then."""
        self._advance(cycle)
        out = []
        while self.expected:
            out.append(self.expected.popleft())
        return out


def parse_trace(lines):
    """Read a case: one event per line, '#' starts a comment."""
    events = []
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].split()
        if not text:
            continue
        events.append((number, text))
    return events


def run_trace(lines, period_ns=0.9375):
    """Run a case through the model; returns the list of mismatches."""
    model = LeqModel(period_ns)
    errors = []
    waiting = deque()

    def drain_to(cycle):
        for expected in model.results_until(cycle):
            waiting.append(expected)

    for number, text in parse_trace(lines):
        kind = text[0]
        where = "line %d" % number
        try:
            if kind == "key":
                model.accept(int(text[1]), int(text[2], 16), int(text[3], 16))
            elif kind == "tbl":
                model.table_return(int(text[1]), int(text[2]), int(text[3], 16))
            elif kind == "tblw":
                model.table_return(int(text[1]), int(text[2]), make_word(int(text[3], 16), int(text[4], 16) if len(text) > 4 else 0))
            elif kind == "lane":
                model.lane_return(text[1], int(text[2]), int(text[3], 16))
            elif kind == "lanew":
                model.lane_return(text[1], int(text[2]), make_word(int(text[3], 16), int(text[4], 16) if len(text) > 4 else 0))
            elif kind == "write":
                strobe = int(text[4], 16) if len(text) > 5 else 0xF
                resp = model.write(int(text[1]), int(text[2], 16), int(text[3], 16), strobe)
                if resp != int(text[-1]):
                    errors.append("%s: write response %d, expected %s" % (where, resp, text[-1]))
            elif kind == "read":
                errors += ["%s: %s" % (where, e) for e in model.read(int(text[1]), int(text[2], 16), int(text[3], 16))]
            elif kind == "reset":
                domain = text[1]
                if domain == "core":
                    model.reset_core(text[2], text[3])
                elif domain == "cfg":
                    model.reset_cfg(text[2], text[3])
                else:
                    model.reset_lane(int(domain[4:]), text[2], text[3])
            elif kind == "ready":
                cycle = int(text[1])
                model._advance(cycle - 1)
                expect = model.ready_expect(cycle)
                if expect is not None and expect != int(text[2]):
                    errors.append("%s: req_ready %s in cycle %d, expected %d" % (where, text[2], cycle, expect))
            elif kind == "res":
                cycle = int(text[1])
                drain_to(cycle)
                observed = {
                    "key": int(text[2], 16),
                    "hit": int(text[3], 16),
                    "perr": int(text[4], 16),
                    "miss": int(text[5], 16),
                    "data": int(text[6], 16),
                }
                if not waiting:
                    errors.append("%s: result in cycle %d with none expected" % (where, cycle))
                    continue
                expected = waiting.popleft()
                if expected.slot.result_cycle != cycle:
                    errors.append("%s: result in cycle %d, expected in cycle %d" % (where, cycle, expected.slot.result_cycle))
                errors += ["%s: %s" % (where, e) for e in expected.check(observed)]
            elif kind == "end":
                drain_to(int(text[1]))
                for expected in waiting:
                    errors.append("%s: no result seen for %r" % (where, expected))
                waiting.clear()
            else:
                errors.append("%s: unknown event %s" % (where, kind))
        except ModelError as error:
            errors.append("%s: %s" % (where, error))
    return errors


if __name__ == "__main__":
    import sys

    failed = 0
    for path in sys.argv[1:]:
        with open(path) as handle:
            found = run_trace(handle.readlines())
        print("%s: %s" % (path, "pass" if not found else "%d mismatches" % len(found)))
        for line in found:
            print("  " + line)
        failed += bool(found)
    sys.exit(1 if failed else 0)
