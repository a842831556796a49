#!/usr/bin/env python3
"""Write the stimulus and expectation files of the dmma_core testbench from the reference model."""

import math
import os
import random
import sys
from fractions import Fraction

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import dmma_model as dm  # noqa: E402
from model.fp64 import decode, fma, from_float, is_infinity, is_nan, to_float  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
MASK32 = 0xFFFFFFFF

# script operations, read by tb/dmma_tb.sv
OP_HEADER = 0x01
OP_COMMAND = 0x02
OP_QUIESCE = 0x03
OP_SEGMENT = 0x04
OP_EVENT = 0x05
OP_END = 0x0F

EV_CTRL = 1
EV_HOLD_RESULTS = 2
EV_DISABLE = 3
EV_RESET = 4
EV_WAIT_RESET = 5
EV_AHB_RULES = 6
EV_IDLE_WINDOW = 7

RESET_CORE = 1
RESET_BUS = 2
RESET_BOTH = 3

LENGTH_RANDOM = 0
LENGTH_MINIMUM = 1

# reset flags
FIRST_CYCLE_ACCESS = 1
HOLD_VALID = 2
SWEEP_FROM_RELEASE = 4

# reenable modes of EV_DISABLE
REENABLE_WRITE = 0
REENABLE_BUS_RESET = 1

POSITIVE_ZERO = 0x0000000000000000
NEGATIVE_ZERO = 0x8000000000000000
POSITIVE_INFINITY = 0x7FF0000000000000
NEGATIVE_INFINITY = 0xFFF0000000000000
QUIET_NAN = 0x7FF8000000000000
MAX_NORMAL = 0x7FEFFFFFFFFFFFFF
MIN_NORMAL = 0x0010000000000000
MIN_SUBNORMAL = 0x0000000000000001
MAX_SUBNORMAL = 0x000FFFFFFFFFFFFF
SIGN = 1 << 63


def bits(value):
    return from_float(value)


def negate(pattern):
    return pattern ^ SIGN


def exact(pattern):
    sign, significand, exponent = decode(pattern)
    value = Fraction(significand) * Fraction(2) ** exponent
    return -value if sign else value


def nearest(value):
    """Round an exact rational to binary64; out of range gives the largest finite value."""
    if value == 0:
        return POSITIVE_ZERO
    try:
        return bits(float(value))
    except OverflowError:
        return MAX_NORMAL | (SIGN if value < 0 else 0)


def ulp_of(value):
    """Unit in the last place of binary64 numbers in the binade of an exact nonzero value."""
    value = abs(Fraction(value))
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1
    return Fraction(2) ** max(exponent - 52, -1074)


def next_up(pattern):
    return bits(math.nextafter(to_float(pattern), math.inf))


def next_down(pattern):
    return bits(math.nextafter(to_float(pattern), -math.inf))


def finite(pattern):
    return not (is_nan(pattern) or is_infinity(pattern))


class Script:
    """Command script with its load beats and expected result beats."""

    def __init__(self, name, watchdog_us):
        self.name = name
        self.watchdog_us = watchdog_us
        self.entries = []
        self.loads = []
        self.load_mark = 0
        self.results = []
        self.core = dm.Core()
        self.known = set()
        self.touched = set()
        self.reset_armed = 0

    # raw entries

    def entry(self, op, arg=0, words=()):
        value = (op << 24 | arg) << 224
        for index, word in enumerate(words):
            value |= (word & MASK32) << (32 * index)
        self.entries.append(value)

    def _collect(self):
        self.results.extend(self.core.take_results())

    def _beat(self, beat):
        if len(self.loads) > self.load_mark and self.loads[-1][1] == beat and self.loads[-1][0] < 0xFFFF:
            self.loads[-1][0] += 1
        else:
            self.loads.append([1, beat])
        self.core.load_beat(beat)
        self._collect()

    # commands

    def command(self, word):
        opcode = word & 0xF
        target = (word >> 4) & 0xF
        b_slot = (word >> 8) & 0xF
        c_slot = (word >> 12) & 0xF
        init = (word >> 16) & 1
        drain = (word >> 17) & 1
        valid_mma = opcode == dm.MMA and target < dm.A_BANKS and b_slot < dm.B_SLOTS
        if valid_mma:
            needed = {("a", target), ("b", b_slot)}
            if init:
                needed.add(("c", c_slot))
            missing = needed - self.known
            if missing:
                raise ValueError(f"{self.name}: MMA reads unloaded regions {sorted(missing)}")
        limits = {dm.LOAD_A: dm.A_BANKS, dm.LOAD_B: dm.B_SLOTS, dm.LOAD_C: dm.C_SLOTS}
        if opcode in limits:
            error = target >= limits[opcode]
        else:
            error = opcode != dm.MMA or not valid_mma
        result_beats = 8 if valid_mma and drain else 0
        load_beats = dm.LOAD_BEATS.get(opcode, 0)
        flags = int(valid_mma) | int(valid_mma and drain) << 1 | int(error) << 2
        self.core.command(word)
        self._collect()
        self.entry(OP_COMMAND, 0, [word & MASK32, word >> 32, result_beats | load_beats << 16, flags])

    def load(self, opcode, target, beats, extra=0):
        self.command(dm.descriptor(opcode, target) | extra)
        limit = {dm.LOAD_A: dm.A_BANKS, dm.LOAD_B: dm.B_SLOTS, dm.LOAD_C: dm.C_SLOTS}[opcode]
        kind = {dm.LOAD_A: "a", dm.LOAD_B: "b", dm.LOAD_C: "c"}[opcode]
        assert len(beats) == dm.LOAD_BEATS[opcode]
        for beat in beats:
            self._beat(beat)
        if target < limit:
            self.known.add((kind, target))
            self.touched.add((kind, target))

    def load_a(self, bank, a, extra=0):
        self.load(dm.LOAD_A, bank, dm.a_beats(a), extra)

    def load_b(self, slot, b, extra=0):
        self.load(dm.LOAD_B, slot, dm.b_beats(b), extra)

    def load_c(self, slot, c, extra=0):
        self.load(dm.LOAD_C, slot, dm.c_beats(c), extra)

    def mma(self, bank, b_slot, c_slot, init, drain, extra=0):
        self.command(dm.descriptor(dm.MMA, bank, b_slot, c_slot, init, drain) | extra)

    # bench directives

    def quiesce(self):
        assert not self.reset_armed, "quiescence inside a reset segment"
        self._collect()
        assert not self.core.busy()
        self.entry(
            OP_QUIESCE,
            0,
            [
                self.core.commands,
                self.core.steps,
                self.core.status(),
                self.core.ctrl,
                len(self.loads),
                len(self.results),
            ],
        )
        self.touched = set()

    def segment(self):
        self.entry(OP_SEGMENT, 0, [len(self.loads), len(self.results)])
        self.load_mark = len(self.loads)
        self.touched = set()

    def ctrl(self, value, quiesce_first=True):
        self.entry(OP_EVENT, EV_CTRL, [value, int(quiesce_first), len(self.loads), len(self.results)])
        self.core.write_ctrl(value)
        if quiesce_first:
            self.touched = set()

    def hold_results(self, cycles, after=0):
        """Hold res_ready low once the given number of beats of a step has been taken."""
        self.entry(OP_EVENT, EV_HOLD_RESULTS, [cycles, after])

    def disable(self, cycles, reenable=REENABLE_WRITE, already_disabled=False):
        """Block the next command for the given cycles, then enable it again."""
        self.entry(OP_EVENT, EV_DISABLE, [cycles, reenable, int(already_disabled)])
        self.core.write_ctrl(0)
        if reenable == REENABLE_BUS_RESET:
            self.core.reset_bus()
        else:
            self.core.write_ctrl(dm.CTRL_ENABLE)

    def arm_reset(self, kind, delay_min, delay_max, length=LENGTH_RANDOM, flags=0, first_write=3):
        """Reset at a random cycle among the traffic that follows, up to reset_point()."""
        self.entry(OP_EVENT, EV_RESET, [kind, delay_min, delay_max, length, flags, first_write])
        self.reset_armed = kind
        self.first_write = first_write if flags & FIRST_CYCLE_ACCESS else None

    def reset_point(self):
        kind = self.reset_armed
        if kind & RESET_CORE:
            self.core.reset_core()
            self.known -= self.touched
            self.segment()
        else:
            self.entry(OP_EVENT, EV_WAIT_RESET, [])
        if kind & RESET_BUS:
            self.core.reset_bus()
            if self.first_write is not None:
                self.core.write_ctrl(self.first_write)
        self.reset_armed = 0

    def ahb_rules(self):
        self.quiesce()
        self.entry(OP_EVENT, EV_AHB_RULES, [self.core.commands, self.core.steps, self.core.status()])
        self.core.write_ctrl(dm.CTRL_ENABLE)

    def idle_window(self):
        """Wait for the last result, then leave the clocks running without traffic."""
        self._collect()
        self.entry(OP_EVENT, EV_IDLE_WINDOW, [len(self.loads), len(self.results)])

    # output

    def write(self):
        assert not self.reset_armed
        self.entry(OP_END)
        header = (OP_HEADER << 24) << 224
        for index, word in enumerate([len(self.entries) + 1, len(self.loads), len(self.results), self.watchdog_us]):
            header |= word << (32 * index)
        entries = [header] + self.entries
        assert len(entries) <= 4096 and len(self.loads) <= 16384 and len(self.results) <= 8192
        prefix = os.path.join(CASES, self.name)
        with open(prefix + ".script.hex", "w") as handle:
            handle.writelines(f"{value:064x}\n" for value in entries)
        with open(prefix + ".load.hex", "w") as handle:
            handle.writelines(f"{count:04x}{beat:064x}\n" for count, beat in self.loads)
        with open(prefix + ".result.hex", "w") as handle:
            handle.writelines(f"{beat:064x}\n" for beat in self.results)
        return len(entries), len(self.loads), len(self.results)


# operand values

SPECIALS = [
    POSITIVE_INFINITY,
    NEGATIVE_INFINITY,
    QUIET_NAN,
    0xFFF8000000000000,
    0x7FF0000000000001,
    0x7FF4000000ABCDEF,
    0xFFFFFFFFFFFFFFFF,
    POSITIVE_ZERO,
    NEGATIVE_ZERO,
    MAX_NORMAL,
    MIN_NORMAL,
    MIN_SUBNORMAL,
    MAX_SUBNORMAL,
]


def random_value(rng, special_rate=0.002):
    roll = rng.random()
    sign = rng.getrandbits(1) << 63
    fraction = rng.getrandbits(52)
    if roll < special_rate:
        return rng.choice(SPECIALS)
    if roll < 0.02:
        return sign
    if roll < 0.04:
        return sign | rng.getrandbits(rng.randint(1, 52))
    if roll < 0.045:
        return sign | rng.randint(1, 2046) << 52 | fraction
    if roll < 0.10:
        return sign | (1023 + rng.randint(-400, 400)) << 52 | fraction
    if roll < 0.15:
        # short significands make exact sums and ties common
        return sign | (1023 + rng.randint(-6, 6)) << 52 | (rng.getrandbits(4) << 48)
    return sign | (1023 + rng.randint(-8, 8)) << 52 | fraction


def moderate_value(rng):
    sign = rng.getrandbits(1) << 63
    return sign | (1023 + rng.randint(-4, 1)) << 52 | rng.getrandbits(52)


def matrix(rng, rows, columns, source):
    return [[source(rng) for _ in range(columns)] for _ in range(rows)]


def zero_a():
    return [[POSITIVE_ZERO] * 64 for _ in range(4)]


# IEEE directed cases

def addend_cases(product):
    """Addends placed against the exact product a x b."""
    unit = ulp_of(product) if product else Fraction(2) ** -1074
    sign = -1 if product < 0 else 1
    quarter = unit / 4
    cases = [
        sign * unit * Fraction(3, 4),
        sign * unit / 2,
        sign * (unit / 2 + ulp_of(unit / 2)),
        sign * (unit / 2 - ulp_of(unit / 4)),
        sign * quarter,
        sign * unit,
        -sign * unit * Fraction(3, 4),
        -sign * unit / 2,
        -sign * (unit / 2 + ulp_of(unit / 2)),
        -sign * (unit / 2 - ulp_of(unit / 4)),
        -product,
        -product * (1 + Fraction(1, 2**50)),
        product * Fraction(2) ** -200,
        product * Fraction(2) ** 200,
        -product * Fraction(2) ** 54,
        product * Fraction(2) ** -54,
        product * Fraction(2) ** 53,
        -product * Fraction(2) ** -53,
        product * Fraction(2) ** 107,
        product * Fraction(2) ** -107,
        product * Fraction(2) ** 160,
        -product * Fraction(2) ** -162,
    ]
    patterns = [nearest(value) for value in cases]
    patterns += [
        POSITIVE_ZERO,
        NEGATIVE_ZERO,
        MIN_SUBNORMAL,
        negate(MIN_SUBNORMAL),
        bits(1.5 * 2.0**-127),
        MAX_SUBNORMAL,
        negate(MIN_NORMAL),
        bits(1.0),
    ]
    return patterns


def cell_step(script, cells, bank, b_slot, c_slot):
    """Up to 32 independent fused operations, cell (r, j) with its own product at k = 8r + j and zeros elsewhere."""
    a = zero_a()
    b = [[NEGATIVE_ZERO] * 8 for _ in range(64)]
    c = [[POSITIVE_ZERO] * 8 for _ in range(4)]
    assert len(cells) <= 32
    for index, (first, second, addend) in enumerate(cells):
        assert finite(first) and finite(second)
        r, j = divmod(index, 8)
        a[r][index] = first
        b[index][j] = second
        c[r][j] = addend
    script.load_a(bank, a)
    script.load_b(b_slot, b)
    script.load_c(c_slot, c)
    script.mma(bank, b_slot, c_slot, init=True, drain=True)


def scaled(significand, exponent, negative=False):
    """Exact pattern of significand x 2^exponent."""
    value = Fraction(significand) * Fraction(2) ** exponent
    pattern = nearest(value)
    assert exact(pattern) == value, (significand, exponent)
    return negate(pattern) if negative else pattern


def is_tie(value):
    return value != 0 and (value / ulp_of(value)).denominator == 2


def grid_step(script, rows, columns, cells, place, bank, b_slot, c_slot):
    """One step whose only nonzero product is A[r][place] x B[place][j], so that D[r][j] = fma(a_r, b_j, c_rj)."""
    a = [[POSITIVE_ZERO] * 64 for _ in range(4)]
    b = [[NEGATIVE_ZERO] * 8 for _ in range(64)]
    for r in range(4):
        a[r][place] = rows[r]
    for j in range(8):
        b[place][j] = columns[j]
    script.load_a(bank, a)
    script.load_b(b_slot, b)
    script.load_c(c_slot, cells)
    script.mma(bank, b_slot, c_slot, init=True, drain=True)


def ieee_groups():
    groups = []

    # finding R2 of the design review (A = 2^-1074, B = 1.5 x 2^1000, C = 1.5 x 2^-127) and its neighbours
    tiny = [MIN_SUBNORMAL, 0x2, 0x3, MAX_SUBNORMAL]
    large = [bits(1.5 * 2.0**1000), next_up(bits(1.5 * 2.0**1000)), next_down(bits(1.5 * 2.0**1000)),
             bits(1.5 * 2.0**1001), bits(1.5 * 2.0**999), negate(bits(1.5 * 2.0**1000)),
             bits(1.25 * 2.0**1000), bits(2.0**1000)]
    base = bits(1.5 * 2.0**-127)
    neighbours = [base, next_up(base), next_down(base), bits(2.0**-127), next_up(bits(2.0**-127)),
                  next_down(bits(2.0**-127)), bits(2.0**-126), bits(1.5 * 2.0**-126)]
    groups.append(("review", tiny, large, lambda r, j, p: neighbours[(r * 3 + j) % 8] ^ (SIGN if r == 3 and j > 5 else 0)))

    # each operand subnormal, addend around the product's last bit
    rows = [MIN_SUBNORMAL, 0x0008000000000001, bits(1.5 * 2.0**1000), bits(3.0 * 2.0**-600)]
    columns = [bits(1.5 * 2.0**1000), 0x0000000000000005, bits(1.0), bits(2.0**1022),
               MAX_SUBNORMAL, bits(0.75), bits(2.0**-500), negate(bits(1.75 * 2.0**700))]
    groups.append(("subnormal operands", rows, columns, None))

    rows = [bits(1.0), bits(-1.0), bits(1.0 + 2.0**-52), bits(0.5 - 2.0**-54)]
    columns = [MIN_SUBNORMAL, 0x000FFFFFFFFFFFF0, 0x0000000000012345, negate(0x0000000800000001),
               bits(3.0), bits(-1.0 / 3.0), MAX_SUBNORMAL, bits(2.0**-30)]
    groups.append(("subnormal b", rows, columns, None))

    # subnormal results and the normal boundary
    rows = [bits(2.0**-537), bits(2.0**-600), bits(1.5 * 2.0**-1000), bits(-(2.0**-1022))]
    columns = [bits(2.0**-537), bits(2.0**-500), bits(0.75), bits(2.0**-52), bits(1.0 + 2.0**-52),
               bits(0.5), bits(2.0**-30), bits(-(2.0**-40))]
    groups.append(("subnormal results", rows, columns, None))

    # addend far above and far below
    rows = [bits(1.0), bits(2.0**511), bits(-(2.0**-511)), bits(1.7)]
    columns = [bits(1.0), bits(1.0 + 2.0**-52), bits(-3.0), bits(2.0**-300), bits(2.0**300),
               bits(1.0 / 3.0), bits(-(2.0**52 + 1)), bits(0.1)]
    groups.append(("addend range", rows, columns, None))

    # cancellation, signed zeros
    rows = [bits(1.0), bits(-1.0), POSITIVE_ZERO, NEGATIVE_ZERO]
    columns = [bits(1.0), bits(-1.0), POSITIVE_ZERO, NEGATIVE_ZERO, MIN_SUBNORMAL, negate(MIN_SUBNORMAL),
               bits(3.0), bits(-3.0)]
    zero_cells = [POSITIVE_ZERO, NEGATIVE_ZERO, bits(-1.0), bits(1.0), bits(3.0), bits(-3.0),
                  MIN_SUBNORMAL, negate(MIN_SUBNORMAL)]
    groups.append(("signed zeros", rows, columns, lambda r, j, p: zero_cells[(r + j) % 8] if r >= 2 else nearest(-p) if j % 2 == 0 else zero_cells[(r * 2 + j) % 8]))

    # massive cancellation of random significands
    rng = random.Random(17)
    rows = [bits(1.0 + rng.random()) for _ in range(4)]
    columns = [bits((1.0 + rng.random()) * 2.0 ** rng.randint(-3, 3)) for _ in range(8)]
    groups.append(("cancellation", rows, columns,
                   lambda r, j, p: nearest(-p + [0, 1, -1, 3][(r + j) % 4] * ulp_of(p) / 4) if (r + j) % 3 else negate(nearest(p))))

    # special values and overflow
    rows = [POSITIVE_INFINITY, NEGATIVE_INFINITY, 0x7FF0000000000001, NEGATIVE_ZERO]
    columns = [POSITIVE_ZERO, NEGATIVE_ZERO, bits(1.0), bits(-2.0), POSITIVE_INFINITY, 0xFFF8000000000123,
               MIN_SUBNORMAL, MAX_NORMAL]
    specials = [POSITIVE_INFINITY, NEGATIVE_INFINITY, QUIET_NAN, POSITIVE_ZERO, NEGATIVE_ZERO, bits(1.0),
                MAX_NORMAL, 0x7FF8DEADBEEF0001]
    groups.append(("specials", rows, columns, lambda r, j, p: specials[(r * 5 + j) % 8]))

    rows = [bits(1.0), bits(-1.0), MAX_NORMAL, MIN_NORMAL]
    columns = [POSITIVE_INFINITY, NEGATIVE_INFINITY, POSITIVE_ZERO, NEGATIVE_ZERO, bits(2.0),
               bits(1.0 + 2.0**-52), 0x7FFC000000000000, negate(MAX_NORMAL)]
    overflow = [POSITIVE_INFINITY, NEGATIVE_INFINITY, QUIET_NAN, NEGATIVE_ZERO, POSITIVE_ZERO, MAX_NORMAL,
                negate(MAX_NORMAL), 0xFFF0000000000001]
    groups.append(("overflow", rows, columns, lambda r, j, p: overflow[(r * 3 + j * 7) % 8]))

    rows = [MAX_NORMAL, bits(2.0**1023), negate(bits(1.5 * 2.0**1023)), bits(2.0**600)]
    columns = [bits(1.0), bits(1.0 + 2.0**-52), bits(2.0), bits(0.5), bits(-1.0), bits(2.0**423),
               bits(2.0**424), bits(1.0 - 2.0**-53)]
    groups.append(("near overflow", rows, columns, lambda r, j, p: [POSITIVE_ZERO, negate(MAX_NORMAL), MAX_NORMAL,
                  bits(2.0**970), negate(bits(2.0**970)), bits(-1.0), nearest(-p), NEGATIVE_ZERO][(r + 2 * j) % 8]))
    return groups


def tie_cells(rng):
    """Exact ties with the addend from 52 binades above to 53 binades below the product."""
    cells = []
    for offset in range(52, -54, -1):
        variants = [offset % 2 == 0]
        if offset in (24, -8, -40):
            variants = [True, False]
        for adding in variants:
            p = rng.randint(-900, 900)
            if offset >= 1:
                # a product of 2^p (1 + 2^(offset - 53)) holds the half unit of the addend's binade
                first = scaled(1, p)
                second = scaled((1 << 52) + (1 << (offset - 1)), -52)
                if adding:
                    fraction = 2 * rng.randrange(1 << 40)
                else:
                    fraction = (1 << min(51, 53 - offset)) + 2 * rng.randrange(1 << 20) + 1
                addend = scaled((1 << 52) + fraction, p + offset - 52, negative=not adding)
            else:
                # an addend of 2^(p + offset) + 2^(p - 53) against 2^p or 1.75 x 2^p
                first = scaled(1, p) if adding else scaled(7, p - 2)
                second = scaled(1, 0)
                if offset == 0:
                    addend = scaled((1 << 52) + 1, p - 52)
                elif offset == -53:
                    addend = scaled(1, p - 53, negative=not adding)
                else:
                    addend = scaled((1 << (offset + 53)) + 1, p - 53, negative=not adding)
            if rng.random() < 0.5:
                first, addend = negate(first), negate(addend)
            assert is_tie(exact(first) * exact(second) + exact(addend)), offset
            cells.append((first, second, addend))

    # ties of the product alone, with signed zero addends
    for p in (-982, -950, -918, -886, -854, -1000, 0):
        for odd in (False, True):
            for zero in (POSITIVE_ZERO, NEGATIVE_ZERO):
                first = scaled((1 << 52) + (1 if odd else 3), p - 52)
                second = scaled(3, -1)
                assert is_tie(exact(first) * exact(second))
                if rng.random() < 0.5:
                    first, second = negate(first), negate(second)
                cells.append((first, second, zero))
    return cells


def cancellation(high, low, below, scale):
    """Operands whose product the addend cancels down to +-2^(high + low + scale).

    (2^52 + 2^high) (2^52 + 2^low) leaves 2^(high + low) above a 53-bit value,
    and (2^52 + 2^high) (2^53 - 2^low) leaves -2^(high + low) below one.
    """
    first = scaled((1 << 52) + (1 << high), scale // 2)
    if below:
        second = scaled((1 << 53) - (1 << low), scale - scale // 2 - 1)
        remainder = -(Fraction(2) ** (high + low + scale - 1))
    else:
        second = scaled((1 << 52) + (1 << low), scale - scale // 2)
        remainder = Fraction(2) ** (high + low + scale)
    total = remainder - exact(first) * exact(second)
    addend = nearest(total)
    assert exact(addend) == total, (high, low, below, scale)
    return first, second, addend


def cancellation_cells(rng):
    """Sums whose leading bit falls at every place of the 106-bit product, in every column.

    Row r of column j in the n-th group of 32 takes place 4n + r, cancelled from above
    or from below in turn.
    """
    cells = []
    for place in range(105):
        for column in range(8):
            below = place > 0 and (place + column) % 2 == 1
            if below:
                low = rng.randint(max(1, place - 52), min(52, place))
            else:
                low = rng.randint(max(0, place - 52), min(52, place))
            first, second, addend = cancellation(place - low, low, below, rng.randint(-800, 700))
            if rng.random() < 0.5:
                first, addend = negate(first), negate(addend)
            cells.append((first, second, addend))
    return cells


def limit_cells(rng):
    """Results in the subnormal range with the exponent limit at every place of the window."""
    cells = []

    # cancellation below the smallest normal exponent
    for window in range(57, 162):
        place = max(0, min(104, 160 - window) - window % 3)
        low = place // 2
        scale = window - 1183
        first, second, addend = cancellation(place - low, low, False, scale)
        if rng.random() < 0.5:
            first, addend = negate(first), negate(addend)
        cells.append((first, second, addend))

    # products that are subnormal on their own
    for window in range(-2, 61):
        scale = window - 1183
        first = scaled((1 << 52) | rng.getrandbits(52), scale // 2)
        second = scaled((1 << 52) | rng.getrandbits(52), scale - scale // 2)
        addend = rng.choice([POSITIVE_ZERO, NEGATIVE_ZERO, MIN_SUBNORMAL, negate(MIN_SUBNORMAL), 0x3])
        if rng.random() < 0.5:
            first = negate(first)
        cells.append((first, second, addend))
    return cells


def zero_product_step(script, rng, bank, b_slot, c_slot, zero_first):
    """Every product is a zero, against operands up to the largest finite value and small addends."""

    def zero():
        return POSITIVE_ZERO if rng.random() < 0.5 else NEGATIVE_ZERO

    def large():
        roll = rng.random()
        if roll < 0.15:
            value = MAX_NORMAL
        elif roll < 0.85:
            value = rng.randint(1100, 2046) << 52 | rng.getrandbits(52)
        else:
            value = rng.randint(1, 1100) << 52 | rng.getrandbits(52)
        return value | rng.getrandbits(1) << 63

    a = [[zero() if zero_first else large() for _ in range(64)] for _ in range(4)]
    b = [[large() if zero_first else zero() for _ in range(8)] for _ in range(64)]
    small = [NEGATIVE_ZERO, POSITIVE_ZERO, MIN_SUBNORMAL, negate(MAX_SUBNORMAL), bits(2.0**-1000),
             bits(-(2.0**-600)), bits(2.0**-200), bits(1.5 * 2.0**-300), bits(1.0), bits(-3.0), bits(2.0**-100),
             bits(-(2.0**-52)), bits(2.0**-1022), bits(1.0 / 3.0 * 2.0**-900), bits(2.0**300), NEGATIVE_ZERO]
    c = [[small[(5 * r + 3 * j + (0 if zero_first else 7)) % 16] for j in range(8)] for r in range(4)]
    for j in range(8):
        c[j % 4][j] = NEGATIVE_ZERO
    script.load_a(bank, a)
    script.load_b(b_slot, b)
    script.load_c(c_slot, c)
    script.mma(bank, b_slot, c_slot, init=True, drain=True)


def build_ieee():
    script = Script("ieee", watchdog_us=200)

    # the R2 case rounds up by one unit in the last place
    product = exact(bits(1.5 * 2.0**1000)) * exact(MIN_SUBNORMAL)
    assert fma(MIN_SUBNORMAL, bits(1.5 * 2.0**1000), bits(1.5 * 2.0**-127)) == nearest(product) + 1

    slot = 0
    for shift, (label, rows, columns, rule) in enumerate(ieee_groups()):
        for place in (63, 0, 29):
            if place == 29 and shift % 3:
                continue
            cells = [[0] * 8 for _ in range(4)]
            for r in range(4):
                for j in range(8):
                    p = exact(rows[r]) * exact(columns[j]) if finite(rows[r]) and finite(columns[j]) else Fraction(0)
                    if rule is None:
                        choices = addend_cases(p)
                        cells[r][j] = choices[(r * 8 + j + 11 * place + 5 * shift) % len(choices)]
                    else:
                        cells[r][j] = rule(r, j, p)
            grid_step(script, rows, columns, cells, place, slot % 2, slot % 3, slot % 16)
            slot += 1

    rng = random.Random(19)
    for zero_first in (True, False):
        zero_product_step(script, rng, slot % 2, slot % 3, slot % 16, zero_first)
        slot += 1
    for cells in (tie_cells(rng), cancellation_cells(rng), limit_cells(rng)):
        for start in range(0, len(cells), 32):
            cell_step(script, cells[start : start + 32], slot % 2, slot % 3, slot % 16)
            slot += 1
    script.quiesce()
    return script


# random steps

def random_traffic(script, rng, steps, source=random_value, reload_rate=0.6, drain_rate=0.8, init_rate=0.6):
    """Random loads and steps on the regions of the script that are known or loaded here."""
    for _ in range(steps):
        banks = [s for s in range(2) if ("a", s) in script.known]
        if not banks or rng.random() < reload_rate / 2:
            script.load_a(rng.randrange(2), matrix(rng, 4, 64, source))
        if rng.random() < reload_rate or not any(("b", s) in script.known for s in range(3)):
            script.load_b(rng.randrange(3), matrix(rng, 64, 8, source))
        if rng.random() < reload_rate or not any(("c", s) in script.known for s in range(16)):
            script.load_c(rng.randrange(16), matrix(rng, 4, 8, source))
        banks = [s for s in range(2) if ("a", s) in script.known]
        slots = [s for s in range(3) if ("b", s) in script.known]
        c_slots = [s for s in range(16) if ("c", s) in script.known]
        init = rng.random() < init_rate
        c_slot = rng.choice(c_slots) if init else rng.randrange(16)
        script.mma(rng.choice(banks), rng.choice(slots), c_slot, init, rng.random() < drain_rate)


def build_random():
    script = Script("random", watchdog_us=200)
    rng = random.Random(1)
    random_traffic(script, rng, 18)
    script.quiesce()
    random_traffic(script, rng, 10, drain_rate=1.0)
    script.quiesce()
    return script


# chained K

def de_bruijn(symbols, order):
    sequence = []
    word = [0] * (order + 1)

    def extend(t, p):
        if t > order:
            if order % p == 0:
                sequence.extend(word[1 : p + 1])
        else:
            word[t] = word[t - p]
            extend(t + 1, p)
            for value in range(word[t - p] + 1, symbols):
                word[t] = value
                extend(t + 1, t)

    extend(1, 1)
    return sequence + sequence[: order - 1]


def build_chain():
    script = Script("chain", watchdog_us=400)
    rng = random.Random(3)
    for bank in range(2):
        script.load_a(bank, matrix(rng, 4, 64, moderate_value))
    for slot in range(3):
        script.load_b(slot, matrix(rng, 64, 8, moderate_value))
    for slot in range(4):
        script.load_c(slot, matrix(rng, 4, 8, moderate_value))

    # power-up accumulators read +0
    script.mma(0, 0, 0, init=False, drain=True)

    pattern = de_bruijn(4, 3)
    for index, symbol in enumerate(pattern):
        init = bool(symbol & 1)
        drain = bool(symbol & 2)
        if index % 9 == 8:
            script.load_b(index % 3, matrix(rng, 64, 8, moderate_value))
        if index % 13 == 12:
            script.load_c((index // 13) % 4, matrix(rng, 4, 8, moderate_value))
        if index % 17 == 16:
            script.load_a((index // 17) % 2, matrix(rng, 4, 64, moderate_value))
        following = pattern[index + 1] if index + 1 < len(pattern) else None
        if drain and following is not None and not following & 2 and index % 3 == 0:
            script.hold_results(300)
        script.mma(index % 2, (index // 2) % 3, index % 4, init, drain)
    script.mma(1, 2, 3, init=False, drain=True)
    script.quiesce()

    # drained, undrained behind it while res_ready is low, then a drained restart
    script.hold_results(300)
    script.mma(0, 1, 2, init=True, drain=True)
    script.mma(1, 0, 2, init=False, drain=False)
    script.mma(1, 2, 1, init=True, drain=False)
    script.mma(0, 0, 1, init=False, drain=True)
    script.quiesce()

    # the next drained step is ready while the result port still holds the last beats of one before
    for after in (3, 4):
        script.hold_results(400, after=after)
        script.mma(0, 1, 2, init=True, drain=True)
        script.mma(1, 2, 0, init=False, drain=True)
        script.mma(0, 0, 3, init=True, drain=True)
        script.quiesce()
    return script


# stalls

def build_stall():
    script = Script("stall", watchdog_us=400)
    rng = random.Random(2)
    random_traffic(script, rng, 14, drain_rate=0.9)
    script.hold_results(250, after=7)
    random_traffic(script, rng, 10, drain_rate=0.9)
    script.quiesce()
    return script


# load hazards

def build_hazard():
    script = Script("hazard", watchdog_us=300)
    rng = random.Random(5)

    def fresh_a():
        return matrix(rng, 4, 64, moderate_value)

    def fresh_b():
        return matrix(rng, 64, 8, moderate_value)

    def fresh_c():
        return matrix(rng, 4, 8, moderate_value)

    script.load_a(0, fresh_a())
    script.load_a(1, fresh_a())
    for slot in range(3):
        script.load_b(slot, fresh_b())
    for slot in range(4):
        script.load_c(slot, fresh_c())

    # each region rewritten right behind the step that reads it
    script.mma(0, 0, 0, init=True, drain=True)
    script.load_a(0, fresh_a())
    script.mma(0, 0, 0, init=True, drain=True)
    script.load_b(0, fresh_b())
    script.mma(0, 0, 0, init=True, drain=True)
    script.load_c(0, fresh_c())
    script.mma(0, 0, 0, init=True, drain=True)
    script.quiesce()

    # all three regions behind one step
    script.mma(1, 1, 1, init=True, drain=True)
    script.load_c(1, fresh_c())
    script.load_b(1, fresh_b())
    script.load_a(1, fresh_a())
    script.mma(1, 1, 1, init=True, drain=True)

    # behind an undrained step, then two steps on one bank
    script.mma(0, 2, 2, init=True, drain=False)
    script.load_b(2, fresh_b())
    script.mma(0, 2, 3, init=False, drain=True)
    script.mma(1, 0, 0, init=True, drain=True)
    script.mma(1, 1, 0, init=False, drain=True)
    script.load_a(1, fresh_a())
    script.load_c(0, fresh_c())
    script.mma(1, 2, 0, init=True, drain=True)

    # two loads into one region, the later one remains
    script.load_b(0, fresh_b())
    script.load_b(0, fresh_b())
    script.mma(1, 0, 3, init=True, drain=True)

    # loads of other regions pass while the step reads
    script.mma(0, 0, 3, init=True, drain=True)
    script.load_a(1, fresh_a())
    script.load_b(1, fresh_b())
    script.load_c(2, fresh_c())
    script.mma(1, 1, 2, init=True, drain=True)
    script.quiesce()

    # the same hazards while results back up
    script.hold_results(400)
    script.mma(0, 1, 1, init=True, drain=True)
    script.load_a(0, fresh_a())
    script.load_b(1, fresh_b())
    script.load_c(1, fresh_c())
    script.mma(0, 1, 1, init=True, drain=True)
    script.mma(0, 1, 1, init=False, drain=True)
    script.quiesce()
    return script


# error commands

def build_errors():
    script = Script("errors", watchdog_us=400)
    rng = random.Random(6)
    enabled = dm.STATUS_ENABLED
    script.load_a(0, matrix(rng, 4, 64, moderate_value))
    script.load_a(1, matrix(rng, 4, 64, moderate_value))
    script.load_b(0, matrix(rng, 64, 8, moderate_value))
    script.load_b(1, matrix(rng, 64, 8, moderate_value))
    script.load_c(0, matrix(rng, 4, 8, moderate_value))
    script.mma(0, 0, 0, init=True, drain=True)
    script.quiesce()

    # unknown opcodes take no beats
    script.mma(1, 1, 0, init=True, drain=False)
    script.command(dm.descriptor(0, 1, 1, 1, True, True))
    script.load_b(2, matrix(rng, 64, 8, moderate_value))
    for opcode in (5, 6, 7, 8, 11, 15):
        script.command(dm.descriptor(opcode, opcode & 3, 2, 9, opcode & 1, True))
    script.load_c(5, matrix(rng, 4, 8, moderate_value))
    script.mma(0, 2, 5, init=False, drain=True)
    script.quiesce()
    assert script.core.status() == dm.STATUS_ERROR | enabled | dm.CAUSE_UNKNOWN_OPCODE

    script.ctrl(dm.CTRL_ENABLE | dm.CTRL_CLEAR_ERROR)
    script.quiesce()
    script.ctrl(dm.CTRL_ENABLE)
    script.quiesce()

    # out-of-range loads still take their beats
    script.mma(1, 0, 0, init=True, drain=True)
    script.load_a(2, matrix(rng, 4, 64, moderate_value))
    script.load_b(3, matrix(rng, 64, 8, moderate_value))
    script.load_c(6, matrix(rng, 4, 8, moderate_value))
    script.load_b(15, matrix(rng, 64, 8, moderate_value))
    script.load_a(9, matrix(rng, 4, 64, moderate_value))
    script.load_a(1, matrix(rng, 4, 64, moderate_value))
    script.mma(1, 0, 6, init=True, drain=True)
    script.load_b(4, matrix(rng, 64, 8, moderate_value))
    script.mma(0, 1, 6, init=False, drain=True)
    script.quiesce()
    assert script.core.status() == dm.STATUS_ERROR | enabled | dm.CAUSE_LOAD_SLOT
    script.ctrl(dm.CTRL_ENABLE | dm.CTRL_CLEAR_ERROR)
    script.ctrl(dm.CTRL_ENABLE)
    script.quiesce()

    # out-of-range steps with drain set do nothing
    script.mma(0, 0, 0, init=True, drain=False)
    script.mma(2, 0, 0, init=True, drain=True)
    script.mma(0, 3, 0, init=False, drain=True)
    script.mma(15, 15, 0, init=True, drain=True)
    script.mma(1, 1, 5, init=False, drain=True)
    script.mma(3, 1, 0, init=False, drain=True)
    script.mma(1, 7, 0, init=True, drain=True)
    script.mma(0, 2, 0, init=False, drain=True)
    script.quiesce()
    assert script.core.status() == dm.STATUS_ERROR | enabled | dm.CAUSE_MMA_SLOT
    script.ctrl(dm.CTRL_ENABLE | dm.CTRL_CLEAR_ERROR)
    script.ctrl(dm.CTRL_ENABLE)
    script.quiesce()

    # errors while CLEAR_ERROR is set leave nothing behind
    script.ctrl(dm.CTRL_ENABLE | dm.CTRL_CLEAR_ERROR)
    script.command(dm.descriptor(9))
    script.load_b(5, matrix(rng, 64, 8, moderate_value))
    script.mma(2, 1, 0, init=True, drain=True)
    script.mma(1, 1, 0, init=True, drain=True)
    script.quiesce()
    script.ctrl(dm.CTRL_ENABLE)
    script.quiesce()
    assert script.core.status() == enabled

    # every cause at once, with reserved bits set in good commands
    script.mma(0, 1, 5, init=True, drain=True, extra=0xFFFFFFFFFFFC0000)
    script.command(dm.descriptor(12, 0, 0, 0))
    script.load_c(3, matrix(rng, 4, 8, moderate_value), extra=0xA5A5000000FC0F00)
    script.load_a(4, matrix(rng, 4, 64, moderate_value))
    script.mma(0, 4, 3, init=True, drain=True)
    script.mma(1, 0, 3, init=True, drain=True, extra=0x0123456789A40000)
    script.load_b(2, matrix(rng, 64, 8, moderate_value), extra=0x00000000000BFF00)
    script.mma(1, 2, 3, init=False, drain=True)
    script.quiesce()
    assert script.core.status() == enabled | dm.STATUS_ERROR | dm.CAUSE_UNKNOWN_OPCODE | dm.CAUSE_LOAD_SLOT | dm.CAUSE_MMA_SLOT

    # the error stays until cleared
    random_traffic(script, rng, 3, source=moderate_value, drain_rate=1.0)
    script.quiesce()
    return script


# AHB-Lite registers

def build_ahb():
    script = Script("ahb", watchdog_us=300)
    rng = random.Random(7)
    script.ahb_rules()
    script.load_a(0, matrix(rng, 4, 64, moderate_value))
    script.load_b(0, matrix(rng, 64, 8, moderate_value))
    random_traffic(script, rng, 3, source=moderate_value, drain_rate=1.0)
    script.ahb_rules()

    # commands while ENABLE is 0, with accepted steps still running
    script.mma(0, 0, 0, init=False, drain=True)
    script.mma(0, 0, 0, init=False, drain=True)
    script.disable(300)
    script.mma(0, 0, 0, init=False, drain=True)
    script.quiesce()
    script.disable(200)
    random_traffic(script, rng, 2, source=moderate_value, drain_rate=1.0)

    # results held back keep BUSY set, also with one beat left
    script.hold_results(500)
    script.mma(0, 0, 0, init=False, drain=True)
    script.quiesce()
    script.hold_results(300, after=7)
    script.mma(0, 0, 0, init=False, drain=True)
    random_traffic(script, rng, 4, source=moderate_value)
    script.quiesce()
    script.ahb_rules()
    return script


# resets

def build_reset_core():
    script = Script("reset_core", watchdog_us=400)
    rng = random.Random(4)
    script.load_a(1, zero_a())
    script.load_b(2, matrix(rng, 64, 8, moderate_value))
    script.load_a(0, matrix(rng, 4, 64, moderate_value))
    script.load_c(15, matrix(rng, 4, 8, moderate_value))
    script.mma(0, 2, 15, init=True, drain=True)
    script.quiesce()
    reserved = {("a", 1), ("b", 2)}

    def traffic(steps):
        for _ in range(steps):
            script.load_a(0, matrix(rng, 4, 64, random_value))
            script.load_b(rng.randrange(2), matrix(rng, 64, 8, random_value))
            script.load_c(rng.randrange(8), matrix(rng, 4, 8, random_value))
            slots = [s for s in range(2) if ("b", s) in script.known]
            c_slots = [s for s in range(8) if ("c", s) in script.known]
            script.mma(0, rng.choice(slots), rng.choice(c_slots), rng.random() < 0.7, rng.random() < 0.8)

    for index in range(5):
        if index == 2:
            script.ctrl(dm.CTRL_ENABLE | dm.CTRL_CLEAR_ERROR)
        script.arm_reset(RESET_CORE, 20, 900, LENGTH_RANDOM, HOLD_VALID if index % 2 else FIRST_CYCLE_ACCESS)
        traffic(4)
        script.reset_point()
        assert not reserved & script.touched

        # accumulators read +0 after the reset
        if index % 2 == 0:
            script.load_c(4, matrix(rng, 4, 8, moderate_value))
        script.mma(1, 2, 0, init=False, drain=True)
        script.load_a(0, matrix(rng, 4, 64, moderate_value))
        script.mma(0, 2, 0, init=False, drain=True)
        script.mma(1, 2, 0, init=False, drain=True)
        script.quiesce()
        if index == 2:
            script.ctrl(dm.CTRL_ENABLE)

    # ENABLE stays 0 through a core reset
    script.mma(0, 2, 0, init=False, drain=False)
    script.ctrl(0)
    script.arm_reset(RESET_CORE, 5, 60, LENGTH_RANDOM, 0)
    script.reset_point()
    script.core.write_ctrl(0)
    script.disable(200, already_disabled=True)
    script.mma(0, 2, 0, init=False, drain=True)
    script.quiesce()

    # reset at the minimum length, then a full step
    script.mma(0, 2, 15, init=True, drain=True)
    script.arm_reset(RESET_CORE, 100, 300, LENGTH_MINIMUM, FIRST_CYCLE_ACCESS)
    traffic(2)
    script.reset_point()
    script.mma(1, 2, 0, init=False, drain=True)
    script.load_a(0, matrix(rng, 4, 64, moderate_value))
    script.load_c(3, matrix(rng, 4, 8, moderate_value))
    script.mma(0, 2, 3, init=True, drain=True)
    script.quiesce()
    return script


def build_reset_ahb():
    script = Script("reset_ahb", watchdog_us=400)
    rng = random.Random(5)
    script.load_a(0, matrix(rng, 4, 64, moderate_value))
    script.load_a(1, matrix(rng, 4, 64, moderate_value))
    for slot in range(3):
        script.load_b(slot, matrix(rng, 64, 8, moderate_value))
    for slot in range(4):
        script.load_c(slot, matrix(rng, 4, 8, moderate_value))
    script.quiesce()

    # bus resets while the core runs
    for index in range(4):
        flags = FIRST_CYCLE_ACCESS if index % 2 == 0 else 0
        if not flags:
            script.ctrl(dm.CTRL_ENABLE | dm.CTRL_CLEAR_ERROR)
        script.arm_reset(RESET_BUS, 10, 600, LENGTH_RANDOM, flags, first_write=3)
        random_traffic(script, rng, 3, source=moderate_value, reload_rate=0.4)
        script.reset_point()
        random_traffic(script, rng, 1, source=moderate_value)
        script.quiesce()
        script.ctrl(dm.CTRL_ENABLE)

    # a bus reset enables a blocked command port
    script.mma(0, 1, 0, init=False, drain=True)
    script.disable(150, reenable=REENABLE_BUS_RESET)
    script.mma(0, 1, 1, init=True, drain=True)
    script.quiesce()

    # both resets together, then the first-cycle write
    for index in range(2):
        script.arm_reset(RESET_BOTH, 30, 500, LENGTH_RANDOM, FIRST_CYCLE_ACCESS, first_write=3)
        random_traffic(script, rng, 3, source=moderate_value, reload_rate=0.4)
        script.reset_point()
        for region in [("a", 0), ("a", 1)]:
            if region not in script.known:
                script.load_a(region[1], matrix(rng, 4, 64, moderate_value))
        if ("b", 0) not in script.known:
            script.load_b(0, matrix(rng, 64, 8, moderate_value))
        script.mma(0, 0, 0, init=False, drain=True)
        random_traffic(script, rng, 1, source=moderate_value)
        script.quiesce()
        script.ctrl(dm.CTRL_ENABLE)
        script.quiesce()
    return script


def build_reset_min():
    script = Script("reset_min", watchdog_us=400)
    rng = random.Random(3)
    script.load_a(0, matrix(rng, 4, 64, moderate_value))
    script.load_b(0, matrix(rng, 64, 8, moderate_value))
    script.load_c(0, matrix(rng, 4, 8, moderate_value))
    script.quiesce()
    c_data = matrix(rng, 4, 8, moderate_value)

    for kind in (RESET_CORE, RESET_BUS, RESET_BOTH):
        # from a random state in mid-traffic
        script.arm_reset(kind, 10, 400, LENGTH_MINIMUM, 0, first_write=0)
        random_traffic(script, rng, 2, source=moderate_value, reload_rate=0.5)
        script.reset_point()
        for region in [("a", 0)]:
            if region not in script.known:
                script.load_a(0, matrix(rng, 4, 64, moderate_value))
        if ("b", 0) not in script.known:
            script.load_b(0, matrix(rng, 64, 8, moderate_value))
        if ("c", 0) not in script.known:
            script.load_c(0, matrix(rng, 4, 8, moderate_value))
        script.quiesce()

        # one reset start in every hclk cycle of a window longer than a snapshot transfer,
        # counted from the release of an anchor reset
        script.arm_reset(kind, 1, 2, LENGTH_MINIMUM, 0, first_write=0)
        script.reset_point()
        for offset in range(20):
            script.arm_reset(kind, 140 + offset, 140 + offset, LENGTH_MINIMUM, SWEEP_FROM_RELEASE, first_write=0)
            script.reset_point()
            script.load_c(15, c_data)
            script.quiesce()

        script.load_a(1, matrix(rng, 4, 64, moderate_value))
        script.mma(1, 0, 0, init=False, drain=True)
        script.mma(0, 0, 15, init=True, drain=True)
        script.quiesce()
    return script


# sustained workload

def build_workload():
    script = Script("workload", watchdog_us=200)
    rng = random.Random(11)
    steps = 16

    def values(rows, columns):
        return matrix(rng, rows, columns, moderate_value)

    script.load_a(0, values(4, 64))
    script.load_b(0, values(64, 8))
    script.load_c(0, values(4, 8))
    for step in range(steps):
        group = step // 4
        script.mma(group % 2, step % 3, step % 16, init=True, drain=True)
        if step % 4 == 1 and step // 4 + 1 < steps // 4:
            script.load_a((group + 1) % 2, values(4, 64))
        if step + 1 < steps:
            script.load_b((step + 1) % 3, values(64, 8))
            script.load_c((step + 1) % 16, values(4, 8))
    script.idle_window()
    script.quiesce()
    return script


BUILDERS = [
    build_ieee,
    build_random,
    build_chain,
    build_stall,
    build_hazard,
    build_errors,
    build_ahb,
    build_reset_core,
    build_reset_ahb,
    build_reset_min,
    build_workload,
]


def main():
    os.makedirs(CASES, exist_ok=True)
    total = 0
    for builder in BUILDERS:
        script = builder()
        counts = script.write()
        size = sum(
            os.path.getsize(os.path.join(CASES, f"{script.name}.{kind}.hex")) for kind in ("script", "load", "result")
        )
        total += size
        print(f"{script.name:12s} {counts[0]:5d} entries {counts[1]:6d} load lines {counts[2]:5d} beats {size:8d} bytes")
    print(f"total {total} bytes")
    if total > 3_000_000:
        sys.exit("case files exceed 3 MB")


if __name__ == "__main__":
    main()
