#!/usr/bin/env python3
import argparse
import bisect
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model.fp64 import CANONICAL_NAN, fma, from_float  # noqa: E402

MASK = (1 << 64) - 1
SIGN = 1 << 63
LARGEST = 0x7FEFFFFFFFFFFFFF
INFINITY = 0x7FF0000000000000


def power(exponent, sign=0):
    """2**exponent as a bit pattern, subnormal or zero below the normal range."""
    if exponent > 1023:
        return (sign << 63) | INFINITY
    if exponent >= -1022:
        return (sign << 63) | ((exponent + 1023) << 52)
    if exponent >= -1074:
        return (sign << 63) | (1 << (exponent + 1074))
    return sign << 63


def ulp_exponent(value):
    field = (value >> 52) & 0x7FF
    return max(field, 1) - 1075


def negate(value):
    return value ^ SIGN


class Element:
    def __init__(self, row, a, b, init=False, c=None, drain=False, pop=True):
        self.row = row
        self.a = a
        self.b = b
        self.init = init
        self.c = c
        self.drain = drain
        self.pop = pop


class Schedule:
    """Cycle-by-cycle stimulus that keeps every timing rule of the tile ports."""

    def __init__(self, generator, depth):
        self.random = generator
        self.depth = depth
        self.lines = []
        self.c_value = [None] * 4
        self.c_read = [-10] * 4
        self.reset_state()

    def reset_state(self):
        self.accumulator = [0] * 4
        self.empty = [True] * 4
        self.last_capture = [-10] * 4
        self.results = []
        self.outstanding = 0
        self.pushes = []
        self.pops = []

    def line(self):
        while len(self.lines) <= self.now:
            self.lines.append([])
        return self.lines[self.now]

    def occupancy(self, edge):
        return bisect.bisect_right(self.pushes, edge) - bisect.bisect_right(self.pops, edge - 1)

    def slot(self):
        """Fill a drain slot when a result is ready, else send other slots now and then."""
        tokens = self.line()
        if self.results and self.results[0][0] <= self.now - 1 and self.random.random() < 0.7:
            _, value = self.results.pop(0)
            self.outstanding -= 1
            tokens.append("d10=%016x" % value)
        elif self.random.random() < 0.15:
            tag = self.random.randint(1, 7)
            tokens.append("d1%d=%016x" % (tag, self.random.getrandbits(64)))
        elif self.random.random() < 0.1:
            tag = self.random.randint(0, 7)
            tokens.append("d0%d=%016x" % (tag, self.random.getrandbits(64)))

    def run(self, elements, bubble=0.2):
        """Issue elements in order; elements with pop False share B with the next one."""
        groups = []
        for element in elements:
            if not groups or groups[-1][1]:
                groups.append([element.b, False])
            if element.pop:
                groups[-1][1] = True
        group_of = []
        group = 0
        for element in elements:
            group_of.append(group)
            if element.pop:
                group += 1
        pending_c = [index for index, element in enumerate(elements) if element.init and element.c is not None]
        pushed_groups = []
        next_element = 0
        next_group = 0
        start = self.now

        while next_element < len(elements) or self.results:
            tokens = self.line()

            # feeder bus: c write for the next init element of a row, else a b push
            feeder = False
            rows_seen = set()
            for index in pending_c:
                element = elements[index]
                row = element.row
                earlier = row in rows_seen
                rows_seen.add(row)
                if earlier or index < next_element:
                    continue
                waiting = any(e.row == row and e.init for e in elements[next_element:index])
                if waiting or self.now < self.c_read[row] + 4:
                    continue
                if index - next_element > 12:
                    break
                tokens.append("c%d=%016x" % (row, element.c))
                self.c_value[row] = element.c
                pending_c.remove(index)
                feeder = True
                break
            if not feeder and next_group < len(groups) and self.random.random() > bubble / 2:
                if self.occupancy(self.now) + 1 <= self.depth:
                    tokens.append("b=%016x" % groups[next_group][0])
                    self.pushes.append(self.now)
                    pushed_groups.append(self.now)
                    next_group += 1

            # a stream
            if next_element < len(elements) and self.random.random() > bubble:
                element = elements[next_element]
                row = element.row
                group = group_of[next_element]
                ready = group < len(pushed_groups) and pushed_groups[group] <= self.now - 1
                ready = ready and self.now >= self.last_capture[row] + 4
                if element.init:
                    written = next_element not in pending_c
                    ready = ready and written and self.c_value[row] is not None
                if element.drain:
                    ready = ready and self.outstanding < 4
                if ready:
                    tokens.append("a%d%d%d%d=%016x" % (row, int(element.init), int(element.drain), int(element.pop), element.a))
                    if element.init:
                        addend = self.c_value[row]
                        self.c_read[row] = self.now
                    else:
                        addend = 0 if self.empty[row] else self.accumulator[row]
                    value = fma(element.a, groups[group][0], addend)
                    self.accumulator[row] = value
                    self.empty[row] = False
                    self.last_capture[row] = self.now
                    if element.pop:
                        self.pops.append(self.now + 1)
                    if element.drain:
                        self.results.append((self.now + 7, value))
                        self.outstanding += 1
                    next_element += 1

            self.slot()
            self.now += 1
            if self.now - start > 100 * len(elements) + 1000:
                raise RuntimeError("schedule does not progress")

    def reset(self, length):
        for _ in range(length):
            self.line().append("r")
            self.now += 1
        self.line()
        self.now += 1
        self.reset_state()
        self.c_read = [-10] * 4

    def idle(self, count):
        for _ in range(count):
            self.line()
            self.slot()
            self.now += 1


def directed_cases(generator):
    cases = []

    # subnormal operand with the addend below, at and above the product's last bit
    tiny = [1, 3, 0x000FFFFFFFFFFFFF, 0x0008000000000000, 0x0000000100000001]
    large = [from_float(1.5 * 2.0 ** 1000), from_float(1.5 * 2.0 ** 1000) + 1, from_float(2.0 ** 1000) - 1, from_float(1.25)]
    small_addend = from_float(1.5 * 2.0 ** -127)
    for a in tiny:
        for b in large:
            last = ulp_exponent(fma(a, b, 0))
            near = [power(last + shift) for shift in (-2, -1, 0, 1)]
            near += [power(last - 1) + 1, power(last - 1) - 1]
            for c in [small_addend - 1, small_addend, small_addend + 1, 0] + near:
                for sign in (0, 1):
                    cases.append((a, b, c ^ (sign << 63)))
    for c in (small_addend - 1, small_addend, small_addend + 1):
        for a in (1, 2):
            cases.append((from_float(1.5 * 2.0 ** 1000), a, c))
            cases.append((negate(a), from_float(1.5 * 2.0 ** 1000), c))

    # cancellation to zero and to the rounding error
    for _ in range(40):
        a = random_normal(generator, 30)
        b = random_normal(generator, 30)
        product = fma(a, b, 0)
        cases.append((a, b, negate(product)))
        cases.append((negate(a), b, product))
        for offset in (-2, -1, 1, 2):
            cases.append((a, b, (negate(product) + offset) & MASK))
    cases.append((from_float(1.5), from_float(2.0), from_float(-3.0)))
    cases.append((from_float(-1.5), from_float(2.0), from_float(3.0)))
    cases.append((from_float(1.0) + 1, from_float(1.0) + 1, 0xBFF0000000000002))

    # addend far above and far below the product
    for exponent in (60, 56, 55, 54, 53, 52, 500, 1000):
        for sign in (0, 1):
            c = power(exponent, sign)
            cases.append((from_float(1.0), from_float(1.0), c))
            cases.append((from_float(1.5), from_float(1.0) + 1, c))
            cases.append((from_float(1.0), power(-exponent, sign), from_float(1.0)))
            cases.append((from_float(1.0) + 1, power(-exponent), from_float(1.0) + 1))
            cases.append((from_float(-1.0), power(-exponent), from_float(1.0)))
    cases.append((from_float(1.0), power(-53), from_float(1.0)))
    cases.append((from_float(1.0), power(-53), from_float(1.0) + 1))
    cases.append((from_float(-1.0), power(-54), from_float(1.0)))
    cases.append((from_float(-1.0), power(-53) + 1, from_float(1.0)))

    # overflow
    cases.append((LARGEST, from_float(2.0), 0))
    cases.append((LARGEST, from_float(1.0), LARGEST))
    cases.append((LARGEST, from_float(-1.0), negate(LARGEST)))
    cases.append((LARGEST, from_float(1.0) + 1, 0))
    cases.append((LARGEST, from_float(1.0), power(970)))
    cases.append((LARGEST, from_float(1.0), power(970) - 1))
    cases.append((LARGEST, from_float(-1.0), power(970, 1)))
    cases.append((power(1023), power(1), negate(power(1023))))
    cases.append((power(600), power(600), 0))
    cases.append((power(600), power(-600), LARGEST))

    # nan and infinity
    specials = [CANONICAL_NAN, 0xFFF8000000000000, 0x7FF0000000000001, 0x7FF4000000000000, INFINITY, negate(INFINITY), 0, SIGN, from_float(2.0), 1]
    for a in specials:
        for b in specials:
            cases.append((a, b, from_float(1.0)))
        for c in specials:
            cases.append((a, from_float(-3.0), c))
            cases.append((from_float(0.5), a, c))

    # signed zeros
    for a in (0, SIGN):
        for b in (0, SIGN, from_float(5.0), from_float(-5.0)):
            for c in (0, SIGN):
                cases.append((a, b, c))
                cases.append((b, a, c))
    cases.append((from_float(3.0), from_float(7.0), from_float(-21.0)))
    cases.append((from_float(-3.0), from_float(7.0), from_float(21.0)))
    cases.append((1, 1, SIGN))
    cases.append((1, SIGN | 1, 0))

    # subnormal results
    minimum = 0x0010000000000000
    for a, b, c in (
        (minimum, from_float(0.5), 0),
        (minimum, 0x3FEFFFFFFFFFFFFF, 0),
        (minimum, 0x3FEFFFFFFFFFFFFF, 1),
        (1, from_float(0.5), 0),
        (1, from_float(0.5) + 1, 0),
        (1, from_float(0.75), 0),
        (1, from_float(0.25), 0),
        (1, from_float(1.5), 0),
        (3, from_float(0.5), 0),
        (0x000FFFFFFFFFFFFF, from_float(1.0), 1),
        (minimum, from_float(1.0), SIGN | 1),
        (power(-1000), power(-60), power(-1070, 1)),
        (power(-537), power(-537), 0),
        (power(-537), power(-538), 0),
        (power(-537), power(-539), 0),
        (power(-537), power(-538) + 1, 0),
        (power(-600), power(-500), 0x000FFFFFFFFFFFFF),
        (0x000FFFFFFFFFFFFF, 0x000FFFFFFFFFFFFF, 0),
        (0x000FFFFFFFFFFFFF, 0x000FFFFFFFFFFFFF, 1),
        (from_float(1.0) + 1, minimum, negate(minimum)),
        (from_float(1.0) + 1, minimum + 1, negate(minimum)),
    ):
        cases.append((a, b, c))
        cases.append((negate(a), b, negate(c)))

    # near-cancellation and random operands across the range
    for _ in range(150):
        a = random_value(generator)
        b = random_value(generator)
        product = fma(a, b, 0)
        choice = generator.random()
        if choice < 0.4:
            c = (negate(product) + generator.randint(-3, 3)) & MASK
        elif choice < 0.7:
            field = max(0, min(2046, ((product >> 52) & 0x7FF) + generator.randint(-60, 60)))
            c = (generator.getrandbits(1) << 63) | (field << 52) | generator.getrandbits(52)
        else:
            c = random_value(generator)
        cases.append((a, b, c))
    return cases


def random_normal(generator, spread):
    field = 1023 + generator.randint(-spread, spread)
    return (generator.getrandbits(1) << 63) | (field << 52) | generator.getrandbits(52)


def random_value(generator):
    choice = generator.random()
    if choice < 0.04:
        return generator.choice([0, SIGN, INFINITY, negate(INFINITY), CANONICAL_NAN, 1, 0x000FFFFFFFFFFFFF, LARGEST])
    if choice < 0.2:
        field = 0
    elif choice < 0.3:
        field = generator.choice([1, 2, 2045, 2046])
    elif choice < 0.75:
        field = 1023 + generator.randint(-80, 80)
    else:
        field = generator.randint(0, 2046)
    fraction = generator.getrandbits(52)
    if generator.random() < 0.2:
        fraction &= ~((1 << generator.randint(0, 52)) - 1)
    return (generator.getrandbits(1) << 63) | (field << 52) | fraction


def directed(generator, depth):
    schedule = Schedule(generator, depth)
    schedule.now = 0
    elements = []
    for index, (a, b, c) in enumerate(directed_cases(generator)):
        elements.append(Element(index % 4, a, b, init=True, c=c, drain=True))
    half = len(elements) // 2
    schedule.run(elements[:half], bubble=0.05)
    schedule.reset(3)
    schedule.run(elements[half:], bubble=0.05)
    schedule.idle(4)
    return schedule.lines


def chain_operand(generator):
    if generator.random() < 0.06:
        return random_value(generator)
    return random_normal(generator, 4)


def random_chains(generator, depth, count):
    schedule = Schedule(generator, depth)
    schedule.now = 0
    for segment in range(count):
        elements = []
        started = [False] * 4
        round_robin = generator.random() < 0.5
        for index in range(generator.randint(60, 160)):
            row = index % 4 if round_robin else generator.randrange(4)
            init = generator.random() < 0.15 or (not started[row] and segment == 0)
            started[row] = True
            c = chain_operand(generator) if init and generator.random() < 0.8 else None
            if init and c is None and schedule.c_value[row] is None:
                c = chain_operand(generator)
            pop = not round_robin or row == 3 or generator.random() < 0.6
            drain = generator.random() < 0.3
            elements.append(Element(row, chain_operand(generator), chain_operand(generator), init=init, c=c, drain=drain, pop=pop))
        elements[-1].pop = True
        schedule.run(elements, bubble=generator.choice([0.0, 0.1, 0.4]))

        # reset with work in flight, then rows must read +0
        if segment % 3 == 2:
            abandoned = [Element(generator.randrange(4), chain_operand(generator), chain_operand(generator)) for _ in range(12)]
            issue_abandoned(schedule, abandoned)
            schedule.reset(generator.choice([1, 2, 8]))
    schedule.idle(4)
    return schedule.lines


def issue_abandoned(schedule, elements):
    """Issue elements and pushes without draining, to be cut off by a reset."""
    for element in elements:
        tokens = schedule.line()
        row = element.row
        if schedule.occupancy(schedule.now) + 1 <= schedule.depth:
            tokens.append("b=%016x" % element.b)
            schedule.pushes.append(schedule.now)
        if schedule.now >= schedule.last_capture[row] + 4 and schedule.occupancy(schedule.now - 1) > 0:
            tokens.append("a%d000=%016x" % (row, element.a))
            schedule.last_capture[row] = schedule.now
        schedule.now += 1


def write(path, lines):
    with open(path, "w") as file:
        for tokens in lines:
            file.write(" ".join(tokens) + "\n")


def main():
    parser = argparse.ArgumentParser(description="write dmma_tile vectors")
    parser.add_argument("--output", default=os.path.join(ROOT, "tests", "cases", "tile"))
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--segments", type=int, default=12)
    # four entries is the smallest queue allowed, so the vectors hold for every depth
    parser.add_argument("--depth", type=int, default=4)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    depth = arguments.depth
    os.makedirs(arguments.output, exist_ok=True)
    write(os.path.join(arguments.output, "directed.vec"), directed(generator, depth))
    write(os.path.join(arguments.output, "random.vec"), random_chains(generator, depth, arguments.segments))


if __name__ == "__main__":
    main()
