# ============================================================================
# vega_model.py    reference model of the vega engine tile
# ============================================================================

from fractions import Fraction

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

CONFIG = 0x01
LOAD_POSITIONS = 0x02
LOAD_LISTS = 0x03
LOAD_DIRECTORY = 0x04
SWEEP = 0x05
READOUT = 0x06

STATUS_OK = 0x00
STATUS_STALE = 0x01
STATUS_SHORT = 0x02
STATUS_LONG = 0x03
STATUS_BAD_OPCODE = 0x04

POSITIONS = 1024
LIST_WORDS = 1024
LIST_ENTRIES = 4096
NODES = 256
BOOKS = 8
CURSORS = 8
LANES = 2

INITIAL_CREDITS = 16
CONTEXT_LIMIT = 64
PRICER_LATENCY = 48
REQUEST_OFFSET = 3
BANK_READ_OFFSET = 62
BANK_WRITE_DELAY = 3
GRID_BEATS = 1024

SUM_MASK = (1 << 48) - 1
PRODUCT_MAX = (1 << 47) - 1
PRODUCT_MIN = -(1 << 47)
COUNT_MAX = 0xFFFF
SUM_OVERFLOW_FLAG = 1 << 5
REQUEST_FIELD_MAX = 0xFFFF

# Core cycles outside the sweep proper: about 4 from the ingress handshake of
# the SWEEP beat to sweep cycle 0 (pointer synchronizer, decoder), and about 13
# from the last grid write to the readout handshake of the completion beat
# (idle flags, status merge, pointer synchronizer and output register on the
# host side). The crossings make the measured figure vary by a few cycles.
INGRESS_OVERHEAD = 4
COMPLETION_OVERHEAD = 13


# ----------------------------------------------------------------------------
# FP32 arithmetic
# ----------------------------------------------------------------------------

FP32_NAN = "nan"
FP32_INFINITY = "infinity"
FP32_FINITE = "finite"


def fp32_decode(bits):
    """Return (kind, value), with denormals flushed to zero of the same sign."""
    sign = -1 if bits >> 31 & 1 else 1
    exponent = bits >> 23 & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        if fraction:
            return FP32_NAN, None
        return FP32_INFINITY, sign
    if exponent == 0:
        return FP32_FINITE, Fraction(0)
    significand = (1 << 23) | fraction
    return FP32_FINITE, sign * Fraction(significand) * Fraction(2) ** (exponent - 150)


def round_half_even(value):
    """Nearest integer to a Fraction, ties to even."""
    quotient, remainder = divmod(value.numerator, value.denominator)
    twice = 2 * remainder
    if twice > value.denominator or (twice == value.denominator and quotient & 1):
        quotient += 1
    return quotient


def fp32_encode(value, flush=True):
    """Round a Fraction to FP32 bits, nearest even, overflow to infinity.

    Results below the normal range become zero of the same sign when flush is
    set, and are rounded to the denormal grid otherwise.
    """
    if value == 0:
        return 0
    sign = 0x80000000 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    if exponent < -126:
        if flush:
            return sign
        significand = round_half_even(magnitude * Fraction(2) ** 149)
        if significand >= 1 << 23:
            return sign | 1 << 23
        return sign | significand
    significand = round_half_even(magnitude * Fraction(2) ** (23 - exponent))
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1
    if exponent > 127:
        return sign | 0x7F800000
    return sign | (exponent + 127) << 23 | significand & 0x7FFFFF


def fp32_from_float(number):
    return fp32_encode(Fraction(number), flush=False)


def fp32_subtract(price_bits, base_bits):
    """price - base in FP32, as (kind, value); value is the sign for infinity."""
    price_kind, price = fp32_decode(price_bits)
    base_kind, base = fp32_decode(base_bits)
    if price_kind == FP32_NAN or base_kind == FP32_NAN:
        return FP32_NAN, None
    if price_kind == FP32_INFINITY and base_kind == FP32_INFINITY:
        if price == base:
            return FP32_NAN, None
        return FP32_INFINITY, price
    if price_kind == FP32_INFINITY:
        return FP32_INFINITY, price
    if base_kind == FP32_INFINITY:
        return FP32_INFINITY, -base
    difference_bits = fp32_encode(price - base)
    return fp32_decode(difference_bits)


class Contribution:
    __slots__ = ("value", "increment", "nan", "infinity", "saturated")

    def __init__(self, value, increment, nan=False, infinity=False, saturated=False):
        self.value = value
        self.increment = increment
        self.nan = nan
        self.infinity = infinity
        self.saturated = saturated


def contribution(price_bits, base_bits, scale_bits):
    """round48((price - base) x scale) with the flags of interface 5.1."""
    difference_kind, difference = fp32_subtract(price_bits, base_bits)
    scale_kind, scale = fp32_decode(scale_bits)
    if difference_kind == FP32_NAN or scale_kind == FP32_NAN:
        return Contribution(0, 0, nan=True)

    if difference_kind == FP32_INFINITY or scale_kind == FP32_INFINITY:
        if difference_kind == FP32_FINITE and difference == 0:
            return Contribution(0, 0, nan=True)
        if scale_kind == FP32_FINITE and scale == 0:
            return Contribution(0, 0, nan=True)
        negative = (difference < 0) != (scale < 0)
        value = PRODUCT_MIN if negative else PRODUCT_MAX
        return Contribution(value, 1, infinity=True)

    # rounded first, then range checked
    fixed = round_half_even(difference * scale * (1 << 16))
    if fixed > PRODUCT_MAX:
        return Contribution(PRODUCT_MAX, 1, saturated=True)
    if fixed < PRODUCT_MIN:
        return Contribution(PRODUCT_MIN, 1, saturated=True)
    return Contribution(fixed, 1)


# ----------------------------------------------------------------------------
# Table fields
# ----------------------------------------------------------------------------

def list_entry(book, position):
    return (book & 7) << 10 | position & 0x3FF


def directory_entry(start, count):
    return (count & 0x1FFF) << 12 | start & 0xFFF


def grid_bank(book, node):
    return book ^ (node & 7)


def tag_of(node, book, slot):
    return (node & 0xFF) << 9 | (book & 7) << 6 | slot & 0x3F


# ----------------------------------------------------------------------------
# Sweep scheduler
# ----------------------------------------------------------------------------

NEED = 0
WAIT = 1
LIST = 2
DONE = 3


class Pick:
    __slots__ = ("cycle", "lane", "position", "node", "book", "slot")

    def __init__(self, cycle, lane, position, node, book, slot):
        self.cycle = cycle
        self.lane = lane
        self.position = position
        self.node = node
        self.book = book
        self.slot = slot

    @property
    def tag(self):
        return tag_of(self.node, self.book, self.slot)


class Cursor:
    __slots__ = ("state", "next_k", "node", "entry", "remaining")

    def __init__(self):
        self.state = NEED
        self.next_k = 0
        self.node = 0
        self.entry = 0
        self.remaining = 0


class Scheduler:
    """Walker, window and picks, cycle by cycle.

    The window position, credits and bank history persist from one sweep to
    the next, as in the hardware; only ptr, the slot counters and the walker
    start again at sweep cycle 0.
    """

    def __init__(self, window_depth=18, credit_delay=2, starvation_guard=False):
        assert 12 <= window_depth <= 24
        assert credit_delay < BANK_READ_OFFSET - REQUEST_OFFSET
        self.window_depth = window_depth
        self.credit_delay = credit_delay
        self.starvation_guard = starvation_guard
        self.head = 0
        self.tail = 0
        self.credits = [INITIAL_CREDITS, INITIAL_CREDITS]
        self.history = [(), (), ()]
        self.starvation_count = 0
        self.trace = None

    def run(self, node_mask, book_mask, directory, list_words, cycle_limit=200000):
        """Simulate one accepted sweep; return (picks, last_cycle)."""
        depth = self.window_depth
        credit_return_cycle = REQUEST_OFFSET + 2 + self.credit_delay
        context_end_cycle = REQUEST_OFFSET + PRICER_LATENCY + 1

        cursors = [Cursor() for _ in range(CURSORS)]
        list_rr = 0
        waiting = None
        arriving = []
        filling = []
        slots = [None] * depth
        head = self.head
        tail = self.tail
        span = 0
        ptr = 0
        slot_counter = [0, 0]
        credits = list(self.credits)
        in_flight = [0, 0]
        credit_events = {}
        release_events = {}
        history = list(self.history)
        starvation_count = self.starvation_count
        picks = []
        cycle = 0
        walker_done_cycle = None

        while True:
            if cycle > cycle_limit:
                raise RuntimeError("sweep did not finish")

            listed = [cursor.state == LIST for cursor in cursors]

            # directory request
            new_waiting = None
            need = [c for c in range(CURSORS) if cursors[c].state == NEED]
            if need:
                cursor_index = need[0]
                cursor = cursors[cursor_index]
                k = cursor.next_k
                while k < NODES // CURSORS and not node_mask >> (8 * k + cursor_index) & 1:
                    k += 1
                if k >= NODES // CURSORS:
                    cursor.state = DONE
                else:
                    cursor.state = WAIT
                    cursor.node = 8 * k + cursor_index
                    cursor.next_k = k + 1
                    new_waiting = cursor_index

            # directory data
            if waiting is not None:
                cursor = cursors[waiting]
                entry = directory[cursor.node]
                count = entry >> 12 & 0x1FFF
                if count == 0:
                    cursor.state = NEED
                else:
                    cursor.state = LIST
                    cursor.entry = entry & 0xFFF
                    cursor.remaining = count
            waiting = new_waiting

            # list read
            taken = []
            if span + len(arriving) + len(filling) + 4 <= depth:
                for offset in range(CURSORS):
                    cursor_index = (list_rr + offset) % CURSORS
                    cursor = cursors[cursor_index]
                    if not listed[cursor_index]:
                        continue
                    word = list_words[cursor.entry // 4]
                    first = cursor.entry % 4
                    taken_count = min(4 - first, cursor.remaining)
                    for index in range(first, first + taken_count):
                        field = word >> (16 * index) & 0xFFFF
                        taken.append((field & 0x3FF, cursor.node, field >> 10 & 7))
                    cursor.entry = (cursor.entry + taken_count) % LIST_ENTRIES
                    cursor.remaining -= taken_count
                    if cursor.remaining == 0:
                        cursor.state = NEED
                    list_rr = (cursor_index + 1) % CURSORS
                    break

            # picks
            blocked = history[2]
            can_issue = [credits[lane] > 0 and in_flight[lane] < CONTEXT_LIMIT for lane in range(LANES)]

            def eligible(slot):
                entry = slots[slot]
                return entry is not None and grid_bank(entry[2], entry[1]) not in blocked

            pick_a = None
            oldest = head % depth if span > 0 else None
            oldest_eligible = oldest is not None and eligible(oldest) and can_issue[0]
            if self.starvation_guard and starvation_count == 15 and oldest_eligible:
                pick_a = oldest
            elif can_issue[0]:
                for offset in range(depth):
                    slot = (ptr + offset) % depth
                    if eligible(slot):
                        pick_a = slot
                        break

            pick_b = None
            if can_issue[1]:
                for offset in range(1, depth + 1):
                    slot = (ptr - offset) % depth
                    if slot == pick_a or not eligible(slot):
                        continue
                    if pick_a is not None:
                        entry_a = slots[pick_a]
                        entry_b = slots[slot]
                        if grid_bank(entry_a[2], entry_a[1]) == grid_bank(entry_b[2], entry_b[1]):
                            continue
                        if entry_a[0] & 3 == entry_b[0] & 3:
                            continue
                    pick_b = slot
                    break

            picked_banks = []
            for lane, slot in ((0, pick_a), (1, pick_b)):
                if slot is None:
                    continue
                position, node, book = slots[slot]
                picks.append(Pick(cycle, lane, position, node, book, slot_counter[lane]))
                picked_banks.append(grid_bank(book, node))
                slot_counter[lane] = (slot_counter[lane] + 1) % 64
                credits[lane] -= 1
                in_flight[lane] += 1
                credit_events.setdefault(cycle + credit_return_cycle, []).append(lane)
                release_events.setdefault(cycle + context_end_cycle, []).append(lane)

            if self.trace is not None:
                self.trace.append((cycle, oldest, oldest_eligible, pick_a, pick_b, starvation_count))

            # starvation count
            if self.starvation_guard:
                if oldest is None or oldest in (pick_a, pick_b):
                    starvation_count = 0
                elif oldest_eligible:
                    starvation_count = min(starvation_count + 1, 15)

            # credits and contexts at the end of the cycle
            for lane in credit_events.pop(cycle, []):
                credits[lane] += 1
            for lane in release_events.pop(cycle, []):
                in_flight[lane] -= 1

            # window update
            for slot in (pick_a, pick_b):
                if slot is not None:
                    slots[slot] = None
            for position, node, book in filling:
                slots[tail % depth] = (position, node, book)
                tail += 1
            while head < tail and slots[head % depth] is None:
                head += 1
            span = tail - head
            filling = [entry for entry in arriving if book_mask >> entry[2] & 1]
            arriving = taken
            history = [tuple(picked_banks), history[0], history[1]]
            ptr = (ptr + 1) % depth

            walker_idle = all(c.state == DONE for c in cursors) and not arriving and not filling and waiting is None
            if walker_idle and span == 0:
                walker_done_cycle = cycle
                break
            cycle += 1

        # drain outstanding credits and contexts
        for when in sorted(credit_events):
            for lane in credit_events[when]:
                credits[lane] += 1
        self.credits = credits
        self.history = [(), (), ()]
        self.head = head % depth
        self.tail = tail % depth
        self.starvation_count = 0

        last_cycle = walker_done_cycle
        if picks:
            last_cycle = max(last_cycle, picks[-1].cycle + BANK_READ_OFFSET + BANK_WRITE_DELAY)
        return picks, last_cycle


# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

class Request:
    __slots__ = ("sweep", "offset", "lane", "position", "node", "tag", "price", "bump")

    def __init__(self, sweep, offset, lane, position, node, tag, price, bump):
        self.sweep = sweep
        self.offset = offset
        self.lane = lane
        self.position = position
        self.node = node
        self.tag = tag
        self.price = price
        self.bump = bump


class SweepRecord:
    __slots__ = ("index", "requests", "last_cycle", "sweep_cycles", "flags")

    def __init__(self, index, requests, last_cycle, flags):
        self.index = index
        self.requests = requests
        self.last_cycle = last_cycle
        self.sweep_cycles = INGRESS_OVERHEAD + last_cycle + 1 + COMPLETION_OVERHEAD
        self.flags = flags


class UnloadedRead(Exception):
    pass


class Engine:
    """Decoder, tables, sweep and grid of one tile from reset.

    pricer(position, node, bump) gives the FP32 price that the pricer model
    returns for a request.
    """

    def __init__(self, pricer, window_depth=18, credit_delay=2, starvation_guard=False):
        self.pricer = pricer
        self.scheduler = Scheduler(window_depth, credit_delay, starvation_guard)

        self.positions = [None] * POSITIONS
        self.list_words = [None] * LIST_WORDS
        self.directory = [None] * NODES
        self.bump = 0
        self.book_mask = 0xFF
        self.node_mask = (1 << NODES) - 1
        self.stale = 1
        self.sums = [[0] * NODES for _ in range(BOOKS)]
        self.counts = [[0] * NODES for _ in range(BOOKS)]

        self.readout = []
        self.requests = []
        self.sweeps = []
        self.statuses = []

    # status beats
    def _status(self, opcode, status, flags=0, requests=0):
        data = opcode & 0xFF | status << 8 | flags << 16 | self.stale << 19 | requests << 32
        self.readout.append((1, 1, data))
        self.statuses.append((opcode, status))

    # packet decoder
    def run(self, beats):
        index = 0
        while index < len(beats):
            header, last = beats[index]
            index += 1
            opcode = header & 0xFF

            if opcode in (SWEEP, READOUT):
                if not last:
                    index = self._discard(beats, index)
                    self._status(opcode, STATUS_LONG)
                elif opcode == SWEEP:
                    self._sweep()
                else:
                    self._readout()
                continue

            if opcode == CONFIG:
                length = 2
            elif opcode in (LOAD_POSITIONS, LOAD_LISTS):
                length = (header >> 32 & 0x1FF) + 1
            elif opcode == LOAD_DIRECTORY:
                length = (header >> 32 & 0x3F) + 1
            else:
                if not last:
                    index = self._discard(beats, index)
                self._status(opcode, STATUS_BAD_OPCODE)
                continue

            received = []
            status = STATUS_OK
            while not last and len(received) < length:
                data, last = beats[index]
                index += 1
                received.append(data)
                if opcode != CONFIG:
                    self._load(opcode, header, len(received) - 1, data)
            if len(received) < length:
                status = STATUS_SHORT
                if opcode == LOAD_POSITIONS:
                    self.stale = 1
            else:
                if opcode == CONFIG:
                    self._configure(header, received)
                elif opcode == LOAD_POSITIONS:
                    self.stale = 0
                if not last:
                    index = self._discard(beats, index)
                    status = STATUS_LONG
            self._status(opcode, status)

    @staticmethod
    def _discard(beats, index):
        while True:
            if index >= len(beats):
                raise ValueError("ingress ends inside a packet")
            _, last = beats[index]
            index += 1
            if last:
                return index

    def _configure(self, header, received):
        bump = header >> 32 & 0xFFFFFFFF
        if bump != self.bump:
            self.stale = 1
        self.bump = bump
        self.book_mask = header >> 64 & 0xFF
        self.node_mask = received[0] | received[1] << 128

    def _load(self, opcode, header, beat, data):
        if opcode == LOAD_POSITIONS:
            first = (header >> 17 & 0x1FF) * 2
            for half in range(2):
                position = (first + 2 * beat + half) % POSITIONS
                word = data >> (64 * half) & ((1 << 64) - 1)
                self.positions[position] = (word & 0xFFFFFFFF, word >> 32)
        elif opcode == LOAD_LISTS:
            first = (header >> 17 & 0x1FF) * 2
            for half in range(2):
                word_index = (first + 2 * beat + half) % LIST_WORDS
                self.list_words[word_index] = data >> (64 * half) & ((1 << 64) - 1)
        else:
            first = (header >> 18 & 0x3F) * 4
            for j in range(4):
                node = (first + 4 * beat + j) % NODES
                self.directory[node] = data >> (32 * j) & 0xFFFFFFFF

    # sweep
    def _sweep(self):
        if self.stale:
            self._status(SWEEP, STATUS_STALE)
            return

        self._check_loaded()
        picks, last_cycle = self.scheduler.run(
            self.node_mask, self.book_mask, self.directory, self.list_words)

        flags = 0
        first_cycle = picks[0].cycle if picks else 0
        sweep_index = len(self.sweeps)
        requests = []
        for pick in picks:
            price = self.pricer(pick.position, pick.node, self.bump)
            base, scale = self.positions[pick.position]
            result = contribution(price, base, scale)
            flags |= result.nan | result.infinity << 1 | result.saturated << 2
            book, node = pick.book, pick.node

            # adds to one entry come in pick order, because both lanes share L
            current = self.sums[book][node]
            if current > PRODUCT_MAX:
                current -= 1 << 48
            total = current + result.value
            if not PRODUCT_MIN <= total <= PRODUCT_MAX:
                flags |= SUM_OVERFLOW_FLAG
            self.sums[book][node] = total & SUM_MASK
            self.counts[book][node] = min(self.counts[book][node] + result.increment, COUNT_MAX)
            requests.append(Request(sweep_index, pick.cycle - first_cycle, pick.lane,
                                    pick.position, pick.node, pick.tag, price, self.bump))

        self.requests.extend(requests)
        record = SweepRecord(sweep_index, requests, last_cycle, flags)
        self.sweeps.append(record)
        self._status(SWEEP, STATUS_OK, flags, min(len(picks), REQUEST_FIELD_MAX))

    def _check_loaded(self):
        for node in range(NODES):
            if not self.node_mask >> node & 1:
                continue
            entry = self.directory[node]
            if entry is None:
                raise UnloadedRead(f"directory entry of node {node}")
            start = entry & 0xFFF
            for offset in range(entry >> 12 & 0x1FFF):
                index = (start + offset) % LIST_ENTRIES
                word = self.list_words[index // 4]
                if word is None:
                    raise UnloadedRead(f"list word {index // 4}")
                field = word >> (16 * (index % 4)) & 0xFFFF
                if self.book_mask >> (field >> 10 & 7) & 1 and self.positions[field & 0x3FF] is None:
                    raise UnloadedRead(f"position {field & 0x3FF}")

    # readout
    def grid_entry(self, book, node):
        return self.counts[book][node] << 48 | self.sums[book][node]

    def _readout(self):
        for beat in range(GRID_BEATS):
            node = beat // 4
            book = 2 * (beat % 4)
            data = self.grid_entry(book, node) | self.grid_entry(book + 1, node) << 64
            self.readout.append((0, 0, data))
            for b in (book, book + 1):
                self.sums[b][node] = 0
                self.counts[b][node] = 0
        self._status(READOUT, STATUS_OK)
