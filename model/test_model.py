# ============================================================================
# test_model.py    self-checks of the reference model
# ============================================================================

import os
import random
import struct
import sys
from collections import Counter, defaultdict
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import generate_cases
import vega_model as model


def float_of(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def bits_of(number):
    return struct.unpack("<I", struct.pack("<f", number))[0]


def random_fp32(rng):
    exponent = rng.randint(100, 150)
    return rng.getrandbits(1) << 31 | exponent << 23 | rng.getrandbits(23)


# ----------------------------------------------------------------------------
# Numerics
# ----------------------------------------------------------------------------

def test_subtract_matches_hardware_float():
    # Where the double difference is exact, one rounding to FP32 is the reference.
    rng = random.Random(1)
    checked = 0
    for _ in range(20000):
        price = random_fp32(rng)
        base = random_fp32(rng)
        exact = Fraction(float_of(price)) - Fraction(float_of(base))
        double = float_of(price) - float_of(base)
        if Fraction(double) != exact:
            continue
        kind, value = model.fp32_subtract(price, base)
        assert kind == model.FP32_FINITE
        expected = float_of(bits_of(double))
        if expected != 0 and abs(expected) < 2.0 ** -126:
            expected = 0.0
        assert value == Fraction(expected), (hex(price), hex(base))
        checked += 1
    assert checked > 10000


def test_subtract_ties_and_specials():
    one = bits_of(1.0)
    tie_even = model.fp32_subtract(bits_of(2.0 ** 24), bits_of(-1.0))
    assert tie_even == (model.FP32_FINITE, Fraction(2 ** 24))
    tie_up = model.fp32_subtract(bits_of(2.0 ** 24 + 2), bits_of(-1.0))
    assert tie_up == (model.FP32_FINITE, Fraction(2 ** 24 + 4))
    assert model.fp32_subtract(0x7F800000, 0x7F800000)[0] == model.FP32_NAN
    assert model.fp32_subtract(0x7F800000, 0xFF800000) == (model.FP32_INFINITY, 1)
    assert model.fp32_subtract(one, 0x7F800000) == (model.FP32_INFINITY, -1)
    assert model.fp32_subtract(bits_of(3.0e38), bits_of(-3.0e38)) == (model.FP32_INFINITY, 1)
    assert model.fp32_subtract(0x00C00000, 0x00800000) == (model.FP32_FINITE, 0)
    assert model.fp32_subtract(0x00012345, 0) == (model.FP32_FINITE, 0)


def reference_fixed(difference, scale):
    """Rounding by integer shifts, as the hardware does it."""
    product = difference * scale * (1 << 16)
    numerator, denominator = product.numerator, product.denominator
    shift = denominator.bit_length() - 1
    assert denominator == 1 << shift
    floor = numerator >> shift
    remainder = numerator - (floor << shift)
    half = 1 << shift >> 1
    if shift and (remainder > half or remainder == half and floor & 1):
        floor += 1
    return floor


def test_product_rounding():
    rng = random.Random(2)
    for _ in range(5000):
        base = bits_of(rng.uniform(90.0, 110.0))
        price = bits_of(float_of(base) + rng.uniform(-2.0, 2.0))
        scale = bits_of(rng.uniform(-60000.0, 60000.0))
        result = model.contribution(price, base, scale)
        difference = model.fp32_subtract(price, base)[1]
        expected = reference_fixed(difference, Fraction(float_of(scale)))
        assert result.value == expected and result.increment == 1
        assert not (result.nan or result.infinity or result.saturated)

    one = bits_of(1.0)
    cases = [
        (bits_of(1.0 + 1.5 * 2.0 ** -16), one, one, 2),
        (bits_of(1.0 + 2.5 * 2.0 ** -16), one, one, 2),
        (bits_of(1.0 - 1.5 * 2.0 ** -16), one, one, -2),
        (bits_of(1.0 + 2.0 ** -17), one, one, 0),
        (bits_of(1.0 + 3.0 * 2.0 ** -18), one, one, 1),
        (bits_of(1.0 + 2.0 ** -18), one, one, 0),
        (bits_of(-(2.0 ** 31)), 0, one, model.PRODUCT_MIN),
    ]
    for price, base, scale, expected in cases:
        assert model.contribution(price, base, scale).value == expected


def test_saturation_infinity_nan():
    one = bits_of(1.0)
    high = model.contribution(bits_of(2.0 ** 31), 0, one)
    assert high.value == model.PRODUCT_MAX and high.saturated and not high.infinity
    low = model.contribution(bits_of(-(2.0 ** 31)), 0, bits_of(1.0 + 2.0 ** -23))
    assert low.value == model.PRODUCT_MIN and low.saturated
    infinite = model.contribution(0x7F800000, one, bits_of(-0.5))
    assert infinite.value == model.PRODUCT_MIN and infinite.infinity and not infinite.saturated
    for price, base, scale in [(0x7FC00000, one, one), (0x7F800000, one, 0),
                               (one, one, 0x7F800000), (0x7F800000, 0x7F800000, one),
                               (one, 0xFFC00000, one), (one, 0, 0x7FC00000)]:
        result = model.contribution(price, base, scale)
        assert result.nan and result.value == 0 and result.increment == 0


# ----------------------------------------------------------------------------
# Scheduler
# ----------------------------------------------------------------------------

def expected_entries(engine_tables, node_mask, book_mask):
    directory, list_words = engine_tables
    expected = Counter()
    for node in range(model.NODES):
        if not node_mask >> node & 1:
            continue
        entry = directory[node]
        start = entry & 0xFFF
        for offset in range(entry >> 12 & 0x1FFF):
            index = (start + offset) % model.LIST_ENTRIES
            field = list_words[index // 4] >> (16 * (index % 4)) & 0xFFFF
            if book_mask >> (field >> 10 & 7) & 1:
                expected[(field & 0x3FF, node, field >> 10 & 7)] += 1
    return expected


def check_picks(picks, credit_delay):
    by_cycle = defaultdict(list)
    for pick in picks:
        by_cycle[pick.cycle].append(pick)
    for cycle, group in by_cycle.items():
        assert len({pick.lane for pick in group}) == len(group)
        banks = [model.grid_bank(pick.book, pick.node) for pick in group]
        assert len(set(banks)) == len(banks)
        assert len({pick.position & 3 for pick in group}) == len(group)
        earlier = {model.grid_bank(pick.book, pick.node) for pick in by_cycle.get(cycle - 3, [])}
        assert not earlier & set(banks)

    round_trip = model.REQUEST_OFFSET + 3 + credit_delay
    for lane in range(model.LANES):
        cycles = [pick.cycle for pick in picks if pick.lane == lane]
        for index, cycle in enumerate(cycles):
            outstanding = sum(1 for other in cycles[:index + 1] if other > cycle - round_trip)
            assert outstanding <= model.INITIAL_CREDITS
        slots = [pick.slot for pick in picks if pick.lane == lane]
        assert slots == [index % 64 for index in range(len(slots))]


def test_workload_issues_every_entry_once():
    case = generate_cases.workload()
    for depth in (12, 16, 24):
        engine = model.Engine(case.price, depth, case.credit_delay)
        tables = {}

        def capture(node_mask, book_mask, directory, list_words, run=engine.scheduler.run):
            tables["expected"] = expected_entries((directory, list_words), node_mask, book_mask)
            picks, last = run(node_mask, book_mask, directory, list_words)
            tables["picks"] = picks
            return picks, last

        engine.scheduler.run = capture
        engine.run(case.beats)
        picks = tables["picks"]
        assert Counter((p.position, p.node, p.book) for p in picks) == tables["expected"]
        assert len(picks) == 4096
        check_picks(picks, case.credit_delay)


def test_small_cases_keep_pick_rules():
    for builder in generate_cases.CASES[1:]:
        case = builder()
        engine = model.Engine(case.price, 18, case.credit_delay)
        collected = []
        run = engine.scheduler.run

        def capture(node_mask, book_mask, directory, list_words):
            expected = expected_entries((directory, list_words), node_mask, book_mask)
            picks, last = run(node_mask, book_mask, directory, list_words)
            assert Counter((p.position, p.node, p.book) for p in picks) == expected
            collected.append(picks)
            return picks, last

        engine.scheduler.run = capture
        engine.run(case.beats)
        for picks in collected:
            check_picks(picks, case.credit_delay)


def test_after_reset_independent_of_window_start():
    case = generate_cases.after_reset()
    reference = None
    for start in range(18):
        engine = model.Engine(case.price, 18, case.credit_delay)
        engine.scheduler.head = start
        engine.scheduler.tail = start
        engine.run(case.beats)
        trace = [(r.offset, r.lane, r.position, r.node, r.tag) for r in engine.requests]
        if reference is None:
            reference = trace
        assert trace == reference


def starvation_trace(guard):
    case = generate_cases.workload()
    engine = model.Engine(case.price, 18, case.credit_delay, guard)
    engine.scheduler.trace = []
    engine.run(case.beats)
    assert len(engine.requests) == 4096
    return engine.scheduler.trace, engine.requests


def test_starvation_guard_idle_on_workload():
    # the count never reaches 15 on the workload, so rev B keeps the rev A order
    trace_a, requests_a = starvation_trace(False)
    trace_b, requests_b = starvation_trace(True)
    count = 0
    reached = False
    for cycle, oldest, eligible, pick_a, pick_b, _ in trace_a:
        if oldest is None or oldest in (pick_a, pick_b):
            count = 0
        elif eligible:
            count = min(count + 1, 15)
            reached |= count == 15
    assert not reached

    assert all(count < 15 for *_, count in trace_b)
    assert [r.offset for r in requests_a] == [r.offset for r in requests_b]


def test_starvation_case_blocks_then_forces():
    # the forced pick waits while the oldest entry's bank is blocked
    case = generate_cases.starvation()
    traces = {}
    for guard in (False, True):
        engine = model.Engine(case.price, 18, case.credit_delay, guard)
        engine.scheduler.trace = []
        engine.run(case.beats)
        traces[guard] = (engine.scheduler.trace, engine.requests)
    trace, _ = traces[True]
    blocked = [x for x in trace if x[5] == 15 and x[1] is not None and not x[2]]
    forced = [x for x in trace if x[5] == 15 and x[2]]
    assert blocked and forced
    assert all(x[3] == x[1] for x in forced)
    assert blocked[0][0] < forced[0][0]

    # the forced pick changes the request order, so the bench sees the guard
    order_a = [(r.offset, r.lane, r.tag) for r in traces[False][1]]
    order_b = [(r.offset, r.lane, r.tag) for r in traces[True][1]]
    assert order_a != order_b


def random_sweep(rng):
    """Directory and lists biased to few grid and position-table banks."""
    nodes = rng.sample(range(model.NODES), rng.randint(2, 60))
    directory = [0] * model.NODES
    list_words = [0] * model.LIST_WORDS
    position_banks = rng.sample(range(4), rng.randint(1, 4))
    grid_banks = rng.sample(range(8), rng.randint(1, 8))
    bias = rng.random()
    index = 0
    for node in sorted(nodes):
        count = rng.randint(1, 40)
        directory[node] = model.directory_entry(index, count)
        for offset in range(count):
            bank = grid_banks[0] if rng.random() < bias else rng.choice(grid_banks)
            position = rng.randrange(256) * 4 + rng.choice(position_banks)
            entry = model.list_entry(bank ^ (node & 7), position)
            list_words[(index + offset) // 4] |= entry << (16 * ((index + offset) % 4))
        index += count
        if index > 4000:
            break
    node_mask = sum(1 << node for node in nodes)
    return node_mask, directory, list_words


def test_starvation_guard_changes_order_at_depth_24():
    rng = random.Random(11)
    for _ in range(200):
        node_mask, directory, list_words = random_sweep(rng)
        orders = []
        for guard in (False, True):
            scheduler = model.Scheduler(24, 2, guard)
            picks, _ = scheduler.run(node_mask, 0xFF, directory, list_words)
            check_picks(picks, 2)
            orders.append([(p.cycle, p.lane, p.position, p.node, p.book) for p in picks])
        if orders[0] != orders[1]:
            return
    raise AssertionError("guard never changed the order")


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------

def test_malformed_statuses():
    case = generate_cases.malformed()
    engine = case.simulate()
    statuses = [(opcode, status) for opcode, status in engine.statuses]
    expected = [
        (1, 0), (2, 0), (3, 0), (4, 0),
        (0x00, 4), (0x07, 4), (0xFF, 4),
        (5, 3), (6, 3),
        (1, 2), (1, 2),
        (3, 3), (4, 2), (2, 3), (5, 0),
        (2, 2), (5, 1), (2, 2),
        (1, 3), (2, 0), (5, 0), (6, 0),
    ]
    assert statuses == expected
    assert engine.bump == generate_cases.fp32(0.01)
    assert engine.book_mask == 0x3C


def test_stale_rules():
    case = generate_cases.bump_change()
    engine = case.simulate()
    sweeps = [status for opcode, status in engine.statuses if opcode == model.SWEEP]
    assert sweeps == [0, 0, 1, 1, 0, 1, 0]
    assert all(request.bump == generate_cases.fp32(0.02) + 1
               for request in engine.requests if request.sweep == 3)


def test_readout_clears_grid():
    case = generate_cases.ordering()
    engine = case.simulate()
    assert all(count == 0 for row in engine.counts for count in row)
    grid_beats = [beat for beat in engine.readout if beat[0] == 0]
    assert len(grid_beats) == 2 * model.GRID_BEATS


if __name__ == "__main__":
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print(f"PASS {name}")
            except AssertionError as error:
                failures += 1
                print(f"FAIL {name} {error}")
    sys.exit(1 if failures else 0)
