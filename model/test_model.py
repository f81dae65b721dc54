# -----------------------------------------------------------------------------
# test_model.py : tests of the reference model
# -----------------------------------------------------------------------------
import os
import random
import struct
from fractions import Fraction

import pytest

import gab_model as gm
import gen_vectors as gv


def bits_of(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def float_of(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def random_normal(rng, low=-100, high=100):
    exponent = rng.randint(low, high) + 127
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


# -----------------------------------------------------------------------------
# FP32 against Python float
# -----------------------------------------------------------------------------
def test_normal_sums_match_python_float():
    rng = random.Random(1)
    checked = 0
    while checked < 20000:
        a = random_normal(rng)
        shift = rng.randint(-26, 26)
        exponent_b = min(max(((a >> 23) & 0xFF) + shift, 1), 254)
        b = (rng.getrandbits(1) << 31) | (exponent_b << 23) | rng.getrandbits(23)
        exact = Fraction(float_of(a)) + Fraction(float_of(b))
        double_sum = float_of(a) + float_of(b)

        # Only sums that a double holds exactly, so Python rounds once
        if Fraction(double_sum) != exact or double_sum == 0:
            continue
        if abs(double_sum) < 2.0 ** -126 or abs(double_sum) >= 2.0 ** 127:
            continue
        assert gm.fp32_add(a, b) == bits_of(double_sum), (hex(a), hex(b))
        checked += 1


def test_addition_is_commutative():
    rng = random.Random(2)
    specials = [0, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0x00000001, 0x80400000]
    for _ in range(5000):
        a = rng.choice(specials + [random_normal(rng, -130, 127)])
        b = rng.choice(specials + [random_normal(rng, -130, 127)])
        assert gm.fp32_add(a, b) == gm.fp32_add(b, a)


# -----------------------------------------------------------------------------
# FP32 hand-worked cases
# -----------------------------------------------------------------------------
HAND_CASES = [
    # a           b           sum          case
    (0x3F800000, 0x3F800000, 0x40000000, "1 + 1 = 2"),
    (0x3F800000, 0x33800000, 0x3F800000, "1 + 2^-24 ties to even, down"),
    (0x3F800001, 0x33800000, 0x3F800002, "(1 + 2^-23) + 2^-24 ties to even, up"),
    (0x3F800000, 0x33800001, 0x3F800001, "1 + just above half an ulp rounds up"),
    (0x3F800000, 0xBF800000, 0x00000000, "x + -x = +0"),
    (0x80000000, 0x80000000, 0x80000000, "-0 + -0 = -0"),
    (0x00000000, 0x80000000, 0x00000000, "+0 + -0 = +0"),
    (0x00800000, 0x80C00000, 0x80000000, "2^-126 - 1.5 x 2^-126 flushes to -0"),
    (0x00C00000, 0x80800000, 0x00000000, "1.5 x 2^-126 - 2^-126 flushes to +0"),
    (0x00400000, 0x3F800000, 0x3F800000, "subnormal operand is zero"),
    (0x80400000, 0x80000000, 0x80000000, "negative subnormal + -0 = -0"),
    (0x00400000, 0x80000000, 0x00000000, "positive subnormal + -0 = +0"),
    (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000, "max + max overflows"),
    (0x7F7FFFFF, 0x73000000, 0x7F800000, "max + half an ulp ties up to infinity"),
    (0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF, "max + below half an ulp stays"),
    (0xFF7FFFFF, 0xF3000000, 0xFF800000, "-max - half an ulp gives -inf"),
    (0x7F800000, 0xFF800000, 0x7FC00000, "inf - inf is NaN"),
    (0xFF800000, 0xFF800000, 0xFF800000, "-inf + -inf = -inf"),
    (0x7F800000, 0xC2280000, 0x7F800000, "inf + finite = inf"),
    (0x7F800001, 0x3F800000, 0x7FC00000, "signalling NaN gives canonical NaN"),
    (0xFFC00123, 0x7F800000, 0x7FC00000, "negative NaN with infinity gives canonical NaN"),
    (0x4B800000, 0x3F800000, 0x4B800000, "2^24 + 1 ties to even, down"),
    (0x4B800001, 0x3F800000, 0x4B800002, "(2^24 + 2) + 1 ties to even, up"),
    (0x3F800000, 0xB3800000, 0x3F7FFFFF, "1 - 2^-24 is exact"),
    (0x3F800000, 0xB2800000, 0x3F800000, "1 - 2^-26 rounds back to 1"),
    (0x00800001, 0x80800000, 0x00000000, "difference 2^-149 flushes"),
]


@pytest.mark.parametrize("a, b, expected, case", HAND_CASES, ids=[case[3] for case in HAND_CASES])
def test_hand_worked(a, b, expected, case):
    assert gm.fp32_add(a, b) == expected


def test_flush_keeps_sign_of_exact_sum():
    # 2^-125 - (2^-125 - 2^-148) = 2^-148 is below 2^-126
    assert gm.fp32_add(0x01000000, 0x80FFFFFF) == 0x00000000
    assert gm.fp32_add(0x80FFFFFF, 0x01000000) == 0x00000000
    assert gm.fp32_add(0x81000000, 0x00FFFFFF) == 0x80000000


def test_rounding_up_into_normal_range_is_kept():
    # A sum just below 2^-126 that rounds up to 2^-126 is not flushed
    value = Fraction(2) ** -126 - Fraction(2) ** -152
    assert gm.fp32_round(value) == 0x00800000


def test_scaled_encoding_round_trip():
    rng = random.Random(3)
    for _ in range(2000):
        integer = rng.randint(-(1 << 23) + 1, (1 << 23) - 1)
        scale = rng.randint(-100, 90)
        bits = gm.fp32_from_scaled(integer, scale)
        assert gm.scaled_from_fp32(bits, scale) == integer


def test_integer_sums_are_exact_in_any_order():
    rng = random.Random(4)
    for _ in range(200):
        scale = rng.randint(-100, 90)
        values = [rng.randint(-2047, 2047) for _ in range(40)]
        reference = None
        for _ in range(4):
            rng.shuffle(values)
            stored = 0
            for value in values:
                stored = gm.fp32_add(stored, gm.fp32_from_scaled(value, scale))
            if reference is None:
                reference = stored
            assert stored == reference
        assert reference == gm.fp32_from_scaled(sum(values), scale)


# -----------------------------------------------------------------------------
# Address map and header
# -----------------------------------------------------------------------------
def test_address_map():
    for address in range(gm.WORDS):
        slice_number = gm.slice_of(address)
        word = gm.slice_word(address)
        assert gm.word_address(slice_number, word) == address
        assert gm.bank_of(word) * 128 + gm.row_of(word) == word
    assert gm.header(63, 1023) == 0xFFFF
    assert gm.header(5, 0x123) == (5 << 10) | 0x123


# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------
def configure(registers, number, first, last, batches, enable=True):
    base = number * 0x10
    assert registers.write(base + gm.REG_BOUNDS, (last << 16) | first) == gm.OKAY
    assert registers.write(base + gm.REG_BATCHES, batches) == gm.OKAY
    if enable:
        return registers.write(base + gm.REG_CTRL, 1)
    return None


def test_register_reset_values_and_id():
    registers = gm.Tile().registers
    for address in range(0, 0x400, 4):
        assert registers.read(address) == (gm.OKAY, 0)
    assert registers.read(gm.REG_ID) == (gm.OKAY, gm.ID_VALUE)
    for address in (gm.REG_OVERRUN_LO, gm.REG_OVERRUN_HI, gm.REG_ENABLED_LO, gm.REG_ENABLED_HI):
        assert registers.read(address) == (gm.OKAY, 0)


def test_register_field_masks():
    registers = gm.Tile().registers
    assert registers.write(0x20, 0xFFFFFFFF) == gm.OKAY
    assert registers.read(0x20) == (gm.OKAY, 0x03FF03FF)
    assert registers.write(0x24, 0xFFFFFFFF) == gm.OKAY
    assert registers.read(0x24) == (gm.OKAY, 0xFF)


def test_refused_enables():
    tile = gm.Tile()
    registers = tile.registers
    assert configure(registers, 0, 10, 20, 0) == gm.SLVERR
    assert configure(registers, 1, 30, 29, 1) == gm.SLVERR
    assert configure(registers, 2, 100, 200, 1) == gm.OKAY
    assert configure(registers, 3, 200, 300, 1) == gm.SLVERR
    assert configure(registers, 4, 50, 100, 1) == gm.SLVERR
    assert configure(registers, 5, 201, 300, 1) == gm.OKAY
    assert registers.read(gm.REG_ENABLED_LO) == (gm.OKAY, (1 << 2) | (1 << 5))
    assert registers.write(0x20, 0) == gm.SLVERR
    assert registers.write(0x24, 3) == gm.SLVERR
    assert registers.write(0x28, 1) == gm.OKAY
    assert registers.read(0x20) == (gm.OKAY, (200 << 16) | 100)


def test_refused_accesses_change_nothing():
    registers = gm.Tile().registers
    for strobe in range(15):
        assert registers.write(0x10, 0x00050001, strobe) == gm.SLVERR
    assert registers.read(0x10) == (gm.OKAY, 0)
    for address in (0x00C, 0x408, 0x40C, 0x410):
        assert registers.write(address, 0xFFFFFFFF) == gm.SLVERR
    for address in (0x414, 0x500, 0x7FC, 0x800, 0xFFC):
        assert registers.read(address) == (gm.SLVERR, 0)
        assert registers.write(address, 1) == gm.SLVERR
    assert registers.read(gm.REG_ID) == (gm.OKAY, gm.ID_VALUE)


# -----------------------------------------------------------------------------
# Scoreboard, walker and flits
# -----------------------------------------------------------------------------
def one_beat(value, scale=0):
    return [gm.fp32_from_scaled(value, scale)] * gm.LANES


def test_bucket_drains_in_address_order_with_sums():
    tile = gm.Tile()
    configure(tile.registers, 7, 16, 19, 2)
    for address in range(16, 20):
        tile.accumulate(address, one_beat(address))
    assert tile.drain_all() == []
    for address in range(16, 20):
        tile.accumulate(address, one_beat(1))
    flits = tile.drain_all()
    assert [header for header, _ in flits] == [gm.header(7, address) for address in range(16, 20)]
    for (header, data), address in zip(flits, range(16, 20)):
        assert data == one_beat(address + 1)
        assert tile.peek(address) == [0] * gm.LANES
    assert tile.registers.read(7 * 0x10 + gm.REG_STATUS) == (gm.OKAY, 0)


def test_lowest_pending_bucket_first():
    tile = gm.Tile()
    configure(tile.registers, 9, 0, 1, 1)
    configure(tile.registers, 3, 8, 9, 1)
    for address in (0, 1, 8, 9):
        tile.accumulate(address, one_beat(5))
    flits = tile.drain_all()
    assert [header >> 10 for header, _ in flits] == [3, 3, 9, 9]


def test_four_commits_in_one_cycle_cross_the_target():
    tile = gm.Tile()
    configure(tile.registers, 0, 0, 3, 2)
    tile.accumulate_group([0, 1, 2], [one_beat(1)] * 3)
    tile.accumulate_group([3], [one_beat(1)])
    tile.accumulate_group([0, 1, 2, 3], [one_beat(2)] * 4)
    status = tile.registers.read(gm.REG_STATUS)[1]
    assert status & 0xFFFFF == 8
    assert status & gm.STATUS_PENDING
    assert not status & gm.STATUS_OVERRUN
    flits = tile.drain_all()
    assert [data for _, data in flits] == [one_beat(3)] * 4
    tile.accumulate_group([0, 1, 2], [one_beat(1)] * 3)
    tile.accumulate_group([0, 1, 2, 3], [one_beat(1)] * 4)
    status = tile.registers.read(gm.REG_STATUS)[1]
    assert status & 0xFFFFF == 7
    tile.accumulate_group([0, 1, 2, 3], [one_beat(4)] * 4)
    status = tile.registers.read(gm.REG_STATUS)[1]
    assert status & 0xFFFFF == 11 and status & gm.STATUS_OVERRUN
    flits = tile.drain_all()
    assert [data for _, data in flits] == [one_beat(6)] * 3 + [one_beat(5)]
    assert tile.registers.read(gm.REG_STATUS)[1] & 0xFFFFF == 3


def test_overrun_outcome_during_drain():
    tile = gm.Tile()
    configure(tile.registers, 1, 40, 43, 1)
    for address in range(40, 44):
        tile.accumulate(address, one_beat(10))
    assert tile.take() == 1
    tile.issue()
    tile.issue()
    assert tile.registers.read(0x1C)[1] & gm.STATUS_DRAINING
    tile.accumulate(40, one_beat(1))
    tile.accumulate(43, one_beat(2))
    tile.drain_all()
    datas = [data for _, data in tile.flits]
    assert datas == [one_beat(10), one_beat(10), one_beat(10), one_beat(12)]
    assert tile.peek(40) == one_beat(1)
    status = tile.registers.read(0x1C)[1]
    assert status & gm.STATUS_OVERRUN and status & 0xFFFFF == 2
    assert tile.registers.read(gm.REG_OVERRUN_LO) == (gm.OKAY, 2)
    assert tile.registers.write(gm.REG_OVERRUN_LO, 0) == gm.OKAY
    assert tile.registers.read(gm.REG_OVERRUN_LO) == (gm.OKAY, 2)
    assert tile.registers.write(gm.REG_OVERRUN_LO, 2) == gm.OKAY
    assert tile.registers.read(gm.REG_OVERRUN_LO) == (gm.OKAY, 0)


def test_overrun_while_pending_behind_another_drain():
    tile = gm.Tile()
    configure(tile.registers, 2, 0, 7, 1)
    configure(tile.registers, 5, 100, 101, 1)
    for address in range(0, 8):
        tile.accumulate(address, one_beat(1))
    assert tile.take() == 2
    tile.issue()
    tile.accumulate(100, one_beat(3))
    tile.accumulate(101, one_beat(3))
    assert tile.registers.read(0x5C)[1] & gm.STATUS_PENDING
    tile.accumulate(100, one_beat(4))
    assert tile.registers.read(0x5C)[1] & gm.STATUS_OVERRUN
    flits = tile.drain_all()
    assert flits[-2:] == [(gm.header(5, 100), one_beat(7)), (gm.header(5, 101), one_beat(3))]
    assert tile.registers.read(0x5C)[1] & 0xFFFFF == 1


def test_disable_during_walk_completes_walk():
    tile = gm.Tile()
    configure(tile.registers, 0, 0, 3, 1)
    for address in range(4):
        tile.accumulate(address, one_beat(1))
    tile.take()
    tile.issue()
    assert tile.registers.write(gm.REG_CTRL, 0) == gm.OKAY
    assert tile.registers.read(gm.REG_STATUS) == (gm.OKAY, gm.STATUS_DRAINING)
    assert configure(tile.registers, 1, 3, 9, 1) == gm.SLVERR
    assert tile.registers.write(gm.REG_CTRL, 1) == gm.SLVERR
    while tile.walk is not None:
        tile.issue()
    assert [header & 0x3FF for header, _ in tile.flits] == [0, 1, 2, 3]
    assert tile.registers.read(gm.REG_STATUS) == (gm.OKAY, 0)
    assert tile.registers.write(0x18, 1) == gm.OKAY


def test_disable_while_pending_is_not_drained_and_keeps_overrun():
    tile = gm.Tile()
    configure(tile.registers, 0, 0, 1, 1)
    for address in (0, 1, 1):
        tile.accumulate(address, one_beat(1))
    assert tile.registers.read(gm.REG_STATUS)[1] & gm.STATUS_OVERRUN
    assert tile.registers.write(gm.REG_CTRL, 0) == gm.OKAY
    assert tile.drain_all() == []
    assert tile.peek(1) == one_beat(2)
    assert tile.registers.read(gm.REG_OVERRUN_LO) == (gm.OKAY, 1)


def test_overrun_across_three_steps():
    # Steps 1 to 3 are written while the bucket waits for the walker
    tile = gm.Tile()
    configure(tile.registers, 0, 0, 1, 1)
    for step in range(3):
        tile.accumulate(0, one_beat(1 << step))
        tile.accumulate(1, one_beat(8 << step))
    status = tile.registers.read(gm.REG_STATUS)[1]
    assert status == gm.STATUS_PENDING | gm.STATUS_OVERRUN | 6
    flits = tile.drain_all()
    assert [data for _, data in flits] == [one_beat(7), one_beat(56)] + [[0] * gm.LANES] * 4
    assert [header for header, _ in flits] == [gm.header(0, 0), gm.header(0, 1)] * 3
    assert tile.registers.read(gm.REG_STATUS)[1] == gm.STATUS_OVERRUN


def test_core_reset_clears_core_domain_and_axi_reset_keeps_registers():
    tile = gm.Tile()
    configure(tile.registers, 4, 0, 9, 3)
    tile.accumulate(5, one_beat(1))
    tile.reset_axi()
    assert tile.registers.read(0x48) == (gm.OKAY, 1)
    assert tile.registers.read(0x4C) == (gm.OKAY, 1)
    tile.reset_core()
    assert tile.registers.read(0x48) == (gm.OKAY, 0)
    assert tile.registers.read(0x40) == (gm.OKAY, 0)
    assert tile.peek(5) == [0] * gm.LANES


def test_accesses_cut_by_a_reset():
    tile = gm.Tile()
    configure(tile.registers, 3, 10, 20, 2, enable=False)
    assert tile.access(True, 0x38, 1, reset="axi") is None
    assert tile.access(False, 0x38) == (gm.OKAY, 1)
    assert tile.access(True, 0x48, 1, reset="axi", handed_over=False) is None
    assert tile.access(False, 0x48) == (gm.OKAY, 0)
    assert tile.access(True, 0x40, 0x00050001, reset="core") == (gm.SLVERR, 0)
    assert tile.access(False, 0x40) == (gm.OKAY, 0)
    assert tile.access(False, 0x38) == (gm.OKAY, 0)


# -----------------------------------------------------------------------------
# Crossbar
# -----------------------------------------------------------------------------
def test_uncontended_beats_run_at_peak():
    streams = [[((4 * i + q) % gm.WORDS, 1) for i in range(64)] for q in range(gm.PORTS)]
    accepted, grants = gm.drive_ports(streams, 80)
    for q in range(gm.PORTS):
        assert accepted[q] == list(range(1, 65))
    assert all(age == 1 for *_, age in grants)


def test_same_word_runs_at_half_rate():
    streams = [[(q, 1) for _ in range(40)] for q in range(gm.PORTS)]
    accepted, grants = gm.drive_ports(streams, 200)
    for q in range(gm.PORTS):
        gaps = [later - earlier for earlier, later in zip(accepted[q], accepted[q][1:])]
        assert gaps == [1] + [2] * 38


def test_four_ports_on_one_word_meet_the_bound():
    streams = [[(12, 1) for _ in range(30)] for q in range(gm.PORTS)]
    accepted, grants = gm.drive_ports(streams, 400)
    assert max(age for *_, age in grants) == gm.GRANT_BOUND
    assert sorted(cycle for cycle, *_ in grants) == list(range(2, 2 * 120 + 1, 2))


def test_barred_beat_is_not_starved():
    # Port 1 always on word W, port 0 on other words of the slice, ports 2 and 3 on W
    streams = [[] for _ in range(gm.PORTS)]
    streams[0] = [(4 * (10 + i % 7), 1) for i in range(60)]
    for q in (1, 2, 3):
        streams[q] = [(0, 1) for _ in range(30)]
    accepted, grants = gm.drive_ports(streams, 400)
    assert all(len(accepted[q]) == len(streams[q]) for q in range(gm.PORTS))
    assert max(age for *_, age in grants) <= gm.GRANT_BOUND


def test_latency_bound_with_random_traffic_and_drains():
    rng = random.Random(5)
    for trial in range(40):
        crossbar = gm.Crossbar()
        words = rng.choice([2, 3, 8])
        held = [None] * gm.PORTS
        last_grant_word = [None] * gm.SLICES
        maximum_age = 0
        for cycle in range(600):
            offers = []
            for q in range(gm.PORTS):
                if held[q] is None and rng.random() < 0.9:
                    held[q] = (rng.randrange(words) * 4 + rng.choice([0, 0, 1]), (q, cycle))
                offers.append(held[q])
            drains = [rng.randrange(words) if rng.random() < 0.3 else None for _ in range(gm.SLICES)]
            ready, accepted, grants, drain, _ = crossbar.cycle(offers, drains)
            for q in accepted:
                held[q] = None
            for slice_number, port, address, tag, age in grants:
                maximum_age = max(maximum_age, age)
                assert drain is None or drain[0] != slice_number
            word_of_slice = {s: gm.slice_word(a) for s, _, a, _, _ in grants}
            if drain is not None:
                assert last_grant_word[drain[0]] != drain[1]
            for s in range(gm.SLICES):
                if s in word_of_slice:
                    assert last_grant_word[s] != word_of_slice[s]
                last_grant_word[s] = word_of_slice.get(s)
        assert maximum_age <= gm.GRANT_BOUND, trial


def test_two_ports_on_one_slice_still_drain():
    crossbar = gm.Crossbar()
    held = [None] * gm.PORTS
    counter = 0
    drained = []
    for cycle in range(400):
        for q in (0, 1):
            if held[q] is None:
                counter += 1
                held[q] = (4 * (counter % 50) + 2, counter)
        _, accepted, _, drain, _ = crossbar.cycle(held, [None, None, 200, None])
        for q in accepted:
            held[q] = None
        if drain is not None:
            drained.append(cycle)
    gaps = [later - earlier for earlier, later in zip(drained, drained[1:])]
    assert len(drained) > 10 and max(gaps) <= 24


def stream_with_drains(crossbar, beats, drains):
    """Port 0 streams other words of slice 0 while slice 0's drain request
    register is refilled whenever it is empty. Returns the cycles in which the
    port's beat was refused and the cycles of the drain grants."""
    stalls = []
    granted = []
    position = 0
    issued = 0
    cycle = 0
    while position < beats:
        cycle += 1
        offer = (gm.word_address(0, 128 + position % 64), position)
        drain = issued if 20 <= cycle and issued < drains else None
        _, accepted, _, drain_grant, drain_ready = crossbar.cycle([offer, None, None, None], [drain, None, None, None])
        if drain is not None and drain_ready[0]:
            issued += 1
        if drain_grant is not None:
            granted.append(cycle)
        if 0 in accepted:
            position += 1
        else:
            stalls.append(cycle)
    return stalls, granted


def test_drain_take_costs_a_streaming_port_one_cycle():
    # Each read takes the grant of a beat in its first cycle in P, and that
    # beat is granted in the next cycle, so the port loses one cycle per read
    stalls, granted = stream_with_drains(gm.Crossbar(), 400, 32)
    assert len(granted) == 32
    assert stalls == granted
    assert all(later - earlier > 1 for earlier, later in zip(stalls, stalls[1:]))


def test_four_port_trace_meets_the_bound():
    # Protocol model check, section 4.1: oldest first grants the tracked beat
    # in its third cycle in P
    for word_a, word_b, follow in gv.FOUR_PORT_ROUNDS:
        streams = gv.four_port_streams(word_a, word_b, follow, 0)
        assert gv.tracked_age(streams, gv.FOUR_PORT_TRACKED, 1, 60) == 3


def test_worst_case_trace_reaches_the_bound():
    streams = gv.worst_case_streams(*gv.WORST_CASE_WORDS)
    assert gv.tracked_age(streams, gv.WORST_CASE_TRACKED, 1, 60) == gm.GRANT_BOUND


def test_one_port_streaming_the_drained_word_still_drains():
    # Protocol model check, section 4.5: the request is barred whenever rule 3
    # would let it in, and the drain hold of rule 4 grants it
    crossbar = gm.Crossbar()
    waits = []
    requested = None
    for cycle in range(400):
        drain = 0 if requested is None and cycle % 50 == 5 else None
        _, _, _, granted, drain_ready = crossbar.cycle([(0, cycle), None, None, None], [drain, None, None, None])
        if drain is not None and drain_ready[0]:
            requested = cycle
        if granted is not None:
            waits.append(cycle - requested)
            requested = None
    assert len(waits) == 8
    assert max(waits) <= 26
    assert min(waits) > gm.DR_WAIT_HOLD


def test_one_cycle_reset_keeps_ports_closed():
    # The slices register the reset once more, so their ready falls one cycle
    # late. The crossbar opens in the second cycle after every slice is ready.
    crossbar = gm.Crossbar()
    offers = [(4 * q + q, q) for q in range(gm.PORTS)]
    crossbar.cycle(offers)
    ready, accepted, grants, _, _ = crossbar.reset()
    assert not any(ready) and accepted == [] and grants == []
    slice_ready = [True, False, False, False, True, True, True]
    history = []
    for value in slice_ready:
        ready, *_ = crossbar.cycle(offers, slice_ready=[value] * gm.SLICES)
        history.append(any(ready))
    assert history == [False, False, False, False, False, True, True]


def test_vectors_are_current(tmp_path, monkeypatch):
    monkeypatch.setattr(gv, "OUTPUT", str(tmp_path))
    assert gv.main() == 0
    committed = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "vectors")
    for name in sorted(os.listdir(tmp_path)):
        with open(os.path.join(tmp_path, name)) as fresh, open(os.path.join(committed, name)) as stored:
            assert fresh.read() == stored.read(), name
