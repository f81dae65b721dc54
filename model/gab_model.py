# -----------------------------------------------------------------------------
# gab_model.py : reference model of the gradient accumulation tile
# -----------------------------------------------------------------------------
from fractions import Fraction

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------
LANES          = 8
WORDS          = 1024
SLICES         = 4
PORTS          = 4
SLICE_WORDS    = 256
BUCKETS        = 64
BATCH_MASK     = 0xFF
COUNT_STOP     = 131072
STAGE_ENTRIES  = 128
DR_WAIT_TAKE   = 4
DR_WAIT_HOLD   = 16
DR_WAIT_MAX    = 31
GRANT_BOUND    = 8
WRITE_BOUND    = 10

OKAY           = 0b00
SLVERR         = 0b10

CANONICAL_NAN  = 0x7FC00000
POSITIVE_INF   = 0x7F800000
NEGATIVE_INF   = 0xFF800000

# -----------------------------------------------------------------------------
# Register map
# -----------------------------------------------------------------------------
REG_BOUNDS      = 0x0
REG_BATCHES     = 0x4
REG_CTRL        = 0x8
REG_STATUS      = 0xC
REG_OVERRUN_LO  = 0x400
REG_OVERRUN_HI  = 0x404
REG_ENABLED_LO  = 0x408
REG_ENABLED_HI  = 0x40C
REG_ID          = 0x410
ID_VALUE        = 0x6A420001

STATUS_OVERRUN  = 1 << 29
STATUS_DRAINING = 1 << 30
STATUS_PENDING  = 1 << 31


# -----------------------------------------------------------------------------
# Address map
# -----------------------------------------------------------------------------
def slice_of(address):
    return address & 0x3


def slice_word(address):
    return (address >> 2) & 0xFF


def word_address(slice_number, word):
    return ((word & 0xFF) << 2) | (slice_number & 0x3)


def bank_of(word):
    return (word >> 7) & 0x1


def row_of(word):
    return word & 0x7F


def header(bucket, address):
    return ((bucket & 0x3F) << 10) | (address & 0x3FF)


# -----------------------------------------------------------------------------
# FP32 lane add
# -----------------------------------------------------------------------------
def fp32_fields(bits):
    return (bits >> 31) & 1, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def fp32_is_nan(bits):
    sign, exponent, fraction = fp32_fields(bits)
    return exponent == 0xFF and fraction != 0


def fp32_is_inf(bits):
    sign, exponent, fraction = fp32_fields(bits)
    return exponent == 0xFF and fraction == 0


def fp32_value(bits):
    """Exact value of a finite operand, with subnormals read as zero."""
    sign, exponent, fraction = fp32_fields(bits)
    if exponent == 0:
        return Fraction(0)
    magnitude = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return -magnitude if sign else magnitude


def fp32_round(value, negative_zero=False):
    """Round an exact value to FP32: RNE on a 24-bit significand with unbounded
    exponent, then flush below 2^-126 and overflow at 2^128."""
    if value == 0:
        return 0x80000000 if negative_zero else 0
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    significand = scaled.numerator // scaled.denominator
    remainder = scaled - significand
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and significand & 1):
        significand += 1
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1
    if exponent < -126:
        return sign << 31
    if exponent > 127:
        return (sign << 31) | POSITIVE_INF
    return (sign << 31) | ((exponent + 127) << 23) | (significand & 0x7FFFFF)


def fp32_add(a, b):
    if fp32_is_nan(a) or fp32_is_nan(b):
        return CANONICAL_NAN
    if fp32_is_inf(a) and fp32_is_inf(b):
        return a if a == b else CANONICAL_NAN
    if fp32_is_inf(a):
        return a
    if fp32_is_inf(b):
        return b
    value_a = fp32_value(a)
    value_b = fp32_value(b)

    # Signed zero rules
    if value_a == 0 and value_b == 0:
        both_negative = (a >> 31) & 1 and (b >> 31) & 1
        return 0x80000000 if both_negative else 0
    if value_a == 0:
        return b
    if value_b == 0:
        return a

    return fp32_round(value_a + value_b)


def word_add(stored, beat):
    return [fp32_add(stored[lane], beat[lane]) for lane in range(LANES)]


def word_to_int(lanes):
    result = 0
    for lane in range(LANES):
        result |= (lanes[lane] & 0xFFFFFFFF) << (32 * lane)
    return result


def int_to_word(value):
    return [(value >> (32 * lane)) & 0xFFFFFFFF for lane in range(LANES)]


# -----------------------------------------------------------------------------
# Exact-sum encoding used by the testbench
# -----------------------------------------------------------------------------
def fp32_from_scaled(integer, scale):
    """FP32 bits of integer * 2^scale; the integer must fit 24 bits."""
    if integer == 0:
        return 0
    assert abs(integer) < (1 << 24)
    return fp32_round(Fraction(integer) * Fraction(2) ** scale)


def scaled_from_fp32(bits, scale):
    """Integer m with bits == m * 2^scale, or None."""
    if bits == 0:
        return 0
    if fp32_is_nan(bits) or fp32_is_inf(bits) or (bits >> 23) & 0xFF == 0:
        return None
    value = fp32_value(bits) / Fraction(2) ** scale
    if value.denominator != 1:
        return None
    return value.numerator


# -----------------------------------------------------------------------------
# Slice
# -----------------------------------------------------------------------------
class Slice:
    def __init__(self):
        self.memory = [[0] * LANES for _ in range(SLICE_WORDS)]

    def reset(self):
        self.memory = [[0] * LANES for _ in range(SLICE_WORDS)]

    def accumulate(self, word, beat):
        self.memory[word] = word_add(self.memory[word], beat)

    def read_and_clear(self, word):
        value = self.memory[word]
        self.memory[word] = [0] * LANES
        return value


# -----------------------------------------------------------------------------
# Scoreboard
# -----------------------------------------------------------------------------
class Bucket:
    def __init__(self):
        self.first = 0
        self.last = 0
        self.batches = 0
        self.enabled = False
        self.counter = 0
        self.target = 0
        self.overrun = False
        self.draining = False

    def covers(self, address):
        return self.enabled and self.first <= address <= self.last

    @property
    def pending(self):
        return self.enabled and self.counter >= self.target and not self.draining

    def status(self):
        value = self.counter & 0xFFFFF
        if self.overrun:
            value |= STATUS_OVERRUN
        if self.draining:
            value |= STATUS_DRAINING
        if self.pending:
            value |= STATUS_PENDING
        return value


class Scoreboard:
    def __init__(self):
        self.buckets = [Bucket() for _ in range(BUCKETS)]

    def reset(self):
        self.buckets = [Bucket() for _ in range(BUCKETS)]

    def bucket_of(self, address):
        for number, bucket in enumerate(self.buckets):
            if bucket.covers(address):
                return number
        return None

    def commit(self, address, start=None):
        """One commit notice. A notice counted while its bucket has reached its
        target or is draining is an overrun and still counts toward the next
        step. Counting stops once the counter is more than COUNT_STOP above
        the target at the start of a cycle, given by start."""
        number = self.bucket_of(address)
        if number is None:
            return None
        bucket = self.buckets[number]
        if bucket.counter >= bucket.target or bucket.draining:
            bucket.overrun = True
        counted = bucket.counter if start is None else start[number]
        if counted <= bucket.target + COUNT_STOP:
            bucket.counter += 1
        return number

    def commit_group(self, addresses):
        """The notices of one cycle count one at a time, so those of a group
        that carry the counter past the target are overruns."""
        start = [bucket.counter for bucket in self.buckets]
        return [self.commit(address, start) for address in addresses]

    def next_pending(self):
        for number, bucket in enumerate(self.buckets):
            if bucket.pending:
                return number
        return None

    def overlaps(self, number):
        """A bucket still draining after a disable counts as enabled, itself
        included."""
        candidate = self.buckets[number]
        if candidate.draining:
            return True
        for other_number, other in enumerate(self.buckets):
            if other_number == number or not (other.enabled or other.draining):
                continue
            if candidate.first <= other.last and other.first <= candidate.last:
                return True
        return False


# -----------------------------------------------------------------------------
# Register file
# -----------------------------------------------------------------------------
class RegisterFile:
    def __init__(self, scoreboard):
        self.scoreboard = scoreboard

    def read(self, address):
        """Returns (response, data) for a 12-bit byte address."""
        address &= 0xFFC
        buckets = self.scoreboard.buckets
        if address < 0x400:
            bucket = buckets[address >> 4]
            offset = address & 0xC
            if offset == REG_BOUNDS:
                return OKAY, (bucket.last << 16) | bucket.first
            if offset == REG_BATCHES:
                return OKAY, bucket.batches
            if offset == REG_CTRL:
                return OKAY, int(bucket.enabled)
            return OKAY, bucket.status()
        if address in (REG_OVERRUN_LO, REG_OVERRUN_HI):
            base = 0 if address == REG_OVERRUN_LO else 32
            return OKAY, sum(int(buckets[base + bit].overrun) << bit for bit in range(32))
        if address in (REG_ENABLED_LO, REG_ENABLED_HI):
            base = 0 if address == REG_ENABLED_LO else 32
            return OKAY, sum(int(buckets[base + bit].enabled) << bit for bit in range(32))
        if address == REG_ID:
            return OKAY, ID_VALUE
        return SLVERR, 0

    def write(self, address, data, strobe=0xF):
        """Returns the response of a write; a refused write changes nothing."""
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if strobe != 0xF:
            return SLVERR
        buckets = self.scoreboard.buckets
        if address < 0x400:
            number = address >> 4
            bucket = buckets[number]
            offset = address & 0xC
            if offset == REG_BOUNDS:
                if bucket.enabled:
                    return SLVERR
                bucket.first = data & 0x3FF
                bucket.last = (data >> 16) & 0x3FF
                return OKAY
            if offset == REG_BATCHES:
                if bucket.enabled:
                    return SLVERR
                bucket.batches = data & BATCH_MASK
                return OKAY
            if offset == REG_CTRL:
                if data & 1:
                    if bucket.enabled:
                        return OKAY
                    if bucket.batches == 0 or bucket.last < bucket.first:
                        return SLVERR
                    if self.scoreboard.overlaps(number):
                        return SLVERR
                    bucket.enabled = True
                    bucket.counter = 0
                    bucket.target = (bucket.last - bucket.first + 1) * bucket.batches
                    return OKAY
                bucket.enabled = False
                bucket.counter = 0
                return OKAY
            return SLVERR
        if address in (REG_OVERRUN_LO, REG_OVERRUN_HI):
            base = 0 if address == REG_OVERRUN_LO else 32
            for bit in range(32):
                if (data >> bit) & 1:
                    buckets[base + bit].overrun = False
            return OKAY
        return SLVERR


# -----------------------------------------------------------------------------
# Tile at transaction level
# -----------------------------------------------------------------------------
class Tile:
    """Accumulates, commit notices, walker, staging and flits, one transaction
    at a time. Beats from different ports to one word may be applied in any
    order; a test that needs a single answer uses sums that are exact."""

    def __init__(self):
        self.slices = [Slice() for _ in range(SLICES)]
        self.scoreboard = Scoreboard()
        self.registers = RegisterFile(self.scoreboard)
        self.flits = []
        self.walk = None

    # Resets
    def reset_core(self):
        """Clears the memories, the scoreboard, the walker and the flit output."""
        for unit in self.slices:
            unit.reset()
        self.scoreboard.reset()
        self.flits = []
        self.walk = None

    def reset_axi(self):
        """The register contents and the core side are kept."""

    # Register accesses that meet a reset
    def access(self, write, address, data=0, strobe=0xF, reset=None, handed_over=True):
        """One AXI access, optionally cut by a reset of one domain. A core
        reset answers an accepted access with SLVERR and does not perform it.
        An AXI reset performs an access that was handed over and drops its
        response (None); one not yet handed over is dropped."""
        if reset == "core":
            self.reset_core()
            return SLVERR, 0
        if reset == "axi":
            if handed_over:
                if write:
                    self.registers.write(address, data, strobe)
                else:
                    self.registers.read(address)
            return None
        if write:
            return self.registers.write(address, data, strobe), 0
        return self.registers.read(address)

    # Accumulate
    def accumulate(self, address, beat):
        self.slices[slice_of(address)].accumulate(slice_word(address), beat)
        return self.scoreboard.commit(address)

    def accumulate_group(self, addresses, beats):
        """Beats granted in one cycle, on distinct slices."""
        assert len({slice_of(address) for address in addresses}) == len(addresses)
        for address, beat in zip(addresses, beats):
            self.slices[slice_of(address)].accumulate(slice_word(address), beat)
        return self.scoreboard.commit_group(addresses)

    def peek(self, address):
        return list(self.slices[slice_of(address)].memory[slice_word(address)])

    # Walker
    def take(self):
        """Walker takes the lowest-numbered pending bucket, if idle."""
        if self.walk is not None:
            return None
        number = self.scoreboard.next_pending()
        if number is None:
            return None
        bucket = self.scoreboard.buckets[number]
        bucket.counter -= bucket.target
        bucket.draining = True
        self.walk = [number, bucket.first, bucket.last]
        return number

    def issue(self):
        """Reads and clears the next word of the walked bucket and returns its
        flit. A walk completes even when its bucket is disabled meanwhile."""
        if self.walk is None:
            return None
        number, address, last = self.walk
        bucket = self.scoreboard.buckets[number]
        data = self.slices[slice_of(address)].read_and_clear(slice_word(address))
        flit = (header(number, address), data)
        self.flits.append(flit)
        if address == last:
            bucket.draining = False
            self.walk = None
        else:
            self.walk[1] = address + 1
        return flit

    def drain_all(self):
        """Runs the walker until nothing is pending; returns the new flits."""
        start = len(self.flits)
        while True:
            if self.walk is None and self.take() is None:
                break
            while self.walk is not None:
                self.issue()
        return self.flits[start:]


# -----------------------------------------------------------------------------
# Crossbar, cycle by cycle
# -----------------------------------------------------------------------------
class Crossbar:
    """Port registers, drain request registers and the four arbiters. Each call
    of cycle() is one core cycle: it takes the inputs sampled at the edge that
    ends the cycle and returns the ready outputs, the grants and acceptances.
    core_open is registered: every slice reported ready in the previous cycle,
    and that cycle was not the first after a reset."""

    def __init__(self):
        self.core_open = True
        self.reset_before = False
        self.drain_hold = False
        self.port_valid = [False] * PORTS
        self.port_address = [0] * PORTS
        self.port_tag = [None] * PORTS
        self.port_new = [False] * PORTS
        self.port_age = [0] * PORTS
        self.drain_valid = [False] * SLICES
        self.drain_word = [0] * SLICES
        self.drain_wait = [0] * SLICES
        self.last_valid = [False] * SLICES
        self.last_word = [0] * SLICES

    def barred(self, slice_number, word):
        return self.last_valid[slice_number] and self.last_word[slice_number] == word

    def arbitrate(self):
        """Grants of this cycle from the registered state alone: the beat that
        has waited longest in its port register and is not barred, ties to the
        lower port."""
        port_grant = [None] * SLICES
        candidates = [None] * SLICES
        eligible = []
        for slice_number in range(SLICES):
            if not self.core_open:
                continue
            requesting = [q for q in range(PORTS)
                          if self.port_valid[q] and slice_of(self.port_address[q]) == slice_number]
            open_ports = [q for q in requesting
                          if not self.barred(slice_number, slice_word(self.port_address[q]))]
            if open_ports:
                candidates[slice_number] = max(open_ports, key=lambda q: (self.port_age[q], -q))
            if self.drain_valid[slice_number] and not self.barred(slice_number, self.drain_word[slice_number]):
                all_new = all(self.port_new[q] for q in requesting)
                if candidates[slice_number] is None or (
                        self.drain_wait[slice_number] >= DR_WAIT_TAKE and all_new):
                    eligible.append(slice_number)
        drain_grant = None
        if eligible:
            drain_grant = max(eligible, key=lambda s: (self.drain_wait[s], -s))
        for slice_number in range(SLICES):
            if slice_number != drain_grant:
                port_grant[slice_number] = candidates[slice_number]
        return port_grant, drain_grant

    def ready(self, port_grant):
        granted_ports = {q for q in port_grant if q is not None}
        return [self.core_open and not self.drain_hold
                and (not self.port_valid[q] or q in granted_ports) for q in range(PORTS)]

    def reset(self):
        """One cycle with the reset input low: every register empties, and
        nothing is accepted or granted."""
        self.__init__()
        self.core_open = False
        self.reset_before = True
        return [False] * PORTS, [], [], None, [True] * SLICES

    def cycle(self, offers, drain_offers=None, slice_ready=None):
        """offers[q] is None or (address, tag); drain_offers[s] is None or a word;
        slice_ready[s] is the slice's ready in this cycle (all high if None).
        Returns (ready, accepted ports, port grants [(slice, port, address, tag, age)],
        drain grant (slice, word) or None, drain request readys)."""
        drain_offers = drain_offers or [None] * SLICES
        slice_ready = slice_ready or [True] * SLICES
        port_grant, drain_grant = self.arbitrate()
        ready = self.ready(port_grant)
        drain_ready = [not valid for valid in self.drain_valid]

        # Grants
        grants = []
        for slice_number in range(SLICES):
            port = port_grant[slice_number]
            if port is None:
                continue
            grants.append((slice_number, port, self.port_address[port],
                           self.port_tag[port], self.port_age[port]))
        drain_result = None
        if drain_grant is not None:
            drain_result = (drain_grant, self.drain_word[drain_grant])

        # Registered state
        granted_ports = {q for q in port_grant if q is not None}
        hold_next = any(self.drain_valid[s] and self.drain_wait[s] >= DR_WAIT_HOLD
                        for s in range(SLICES))
        for slice_number in range(SLICES):
            port = port_grant[slice_number]
            if port is not None:
                self.last_valid[slice_number] = True
                self.last_word[slice_number] = slice_word(self.port_address[port])
            else:
                self.last_valid[slice_number] = False
        accepted = []
        for q in range(PORTS):
            if offers[q] is not None and ready[q]:
                address, tag = offers[q]
                self.port_valid[q] = True
                self.port_address[q] = address
                self.port_tag[q] = tag
                self.port_new[q] = True
                self.port_age[q] = 1
                accepted.append(q)
            elif q in granted_ports:
                self.port_valid[q] = False
                self.port_new[q] = False
            else:
                self.port_new[q] = False
                if self.port_valid[q]:
                    self.port_age[q] += 1
        for slice_number in range(SLICES):
            if slice_number == drain_grant:
                self.drain_valid[slice_number] = False
            elif self.drain_valid[slice_number]:
                self.drain_wait[slice_number] = min(self.drain_wait[slice_number] + 1, DR_WAIT_MAX)
            if drain_offers[slice_number] is not None and drain_ready[slice_number]:
                self.drain_valid[slice_number] = True
                self.drain_word[slice_number] = drain_offers[slice_number]
                self.drain_wait[slice_number] = 0
        self.drain_hold = hold_next
        self.core_open = all(slice_ready) and not self.reset_before
        self.reset_before = False
        return ready, accepted, grants, drain_result, drain_ready


def drive_ports(streams, cycles, crossbar=None):
    """Drives each port with its list of (address, first_cycle) beats, holding
    valid until accepted and presenting the next beat in the following cycle.
    Cycle 1 is the first cycle after the reference edge. Returns, for each
    port, the list of acceptance cycles, and all grants as (cycle, slice,
    port, address, tag, age)."""
    crossbar = crossbar or Crossbar()
    position = [0] * PORTS
    accepted_at = [[] for _ in range(PORTS)]
    grant_log = []
    for cycle in range(1, cycles + 1):
        offers = [None] * PORTS
        for q in range(PORTS):
            if position[q] < len(streams[q]):
                address, first_cycle = streams[q][position[q]]
                if first_cycle <= cycle:
                    offers[q] = (address, (q, position[q]))
        ready, accepted, grants, _, _ = crossbar.cycle(offers)
        for grant in grants:
            grant_log.append((cycle,) + grant)
        for q in accepted:
            accepted_at[q].append(cycle)
            position[q] += 1
    return accepted_at, grant_log
