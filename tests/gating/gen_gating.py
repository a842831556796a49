#!/usr/bin/env python3
"""Scripts, load beats and expected result beats of the gating testbench, from the command-level model."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import dmma_model as dm  # noqa: E402

# script operations, decoded by the testbench
OP_HEADER = 1
OP_COMMAND = 2
OP_IDLE = 3
OP_GAP = 4
OP_RESET = 5
OP_CTRL = 6
OP_BLOCKED = 7
OP_ACCEPT = 8
OP_RESULT_MODE = 9
OP_HOLD_SPAN = 10
OP_END = 15

RESET_CORE = 1
RESET_BUS = 2
RESET_BOTH = 3

IDLE_POLL = 0
IDLE_STRICT = 1

READY_ALWAYS = 0
READY_HOLD = 1
READY_TOGGLE = 2
READY_BEAT_GAP = 3
READY_RANDOM = 4
READY_STALL = 5

COMMAND_WAIT = 0
COMMAND_PRESENT = 1

CASES = {"r13_resets": 13, "r14_crossings": 14, "r15_drain": 15, "mixed": 16}


def random_value(rng):
    """A normal binary64 value near one, with now and then a zero or a subnormal."""
    roll = rng.random()
    if roll < 0.02:
        return rng.choice([dm.POSITIVE_ZERO, 1 << 63])
    if roll < 0.03:
        return rng.getrandbits(1) << 63 | rng.getrandbits(52) | 1
    exponent = 1023 + rng.randint(-6, 6)
    return rng.getrandbits(1) << 63 | exponent << 52 | rng.getrandbits(52)


def matrix(rng, rows, columns):
    return [[random_value(rng) for _ in range(columns)] for _ in range(rows)]


class Script:
    def __init__(self, name, seed, watchdog_us):
        self.name = name
        self.rng = random.Random(seed)
        self.watchdog_us = watchdog_us
        self.core = dm.Core()
        self.entries = []
        self.loads = []
        self.results = []
        self.waiting = None

    def entry(self, op, args=(), data=0):
        args = list(args) + [0] * (5 - len(args))
        self.entries.append((op, args, data))

    # commands and their data

    def command(self, word, beats=(), mode=COMMAND_WAIT):
        self.entry(OP_COMMAND, [len(beats), 0, mode], word)
        if self.core.ctrl & dm.CTRL_ENABLE:
            self._execute(word, beats, self.entries[-1])
        else:
            self.waiting = (word, beats, self.entries[-1])

    def _execute(self, word, beats, entry):
        self.core.command(word)
        for beat in beats:
            self.core.load_beat(beat)
        results = self.core.take_results()
        self.loads.extend(beats)
        self.results.extend(results)
        entry[1][1] = len(results)

    def load_a(self, bank, mode=COMMAND_WAIT):
        self.command(dm.descriptor(dm.LOAD_A, bank), dm.a_beats(matrix(self.rng, 4, 64)), mode)

    def load_b(self, slot, mode=COMMAND_WAIT):
        self.command(dm.descriptor(dm.LOAD_B, slot), dm.b_beats(matrix(self.rng, 64, 8)), mode)

    def load_c(self, slot, mode=COMMAND_WAIT):
        self.command(dm.descriptor(dm.LOAD_C, slot), dm.c_beats(matrix(self.rng, 4, 8)), mode)

    def mma(self, bank, b_slot, c_slot=0, init=False, drain=True, mode=COMMAND_WAIT):
        self.command(dm.descriptor(dm.MMA, bank, b_slot, c_slot, init, drain), (), mode)

    def bad(self, word, mode=COMMAND_WAIT):
        self.command(word, (), mode)

    # bench events

    def idle(self, strict=IDLE_POLL):
        core = self.core
        self.entry(OP_IDLE, [core.status(), core.steps, core.commands, core.ctrl, strict])

    def gap(self, cycles):
        self.entry(OP_GAP, [cycles])

    def reset(self, kind, first_write=None):
        """Both or one reset at its minimum length; accesses follow in the first cycle after it."""
        if kind & RESET_CORE:
            self.core.reset_core()
        if kind & RESET_BUS:
            self.core.reset_bus()
        write = first_write is not None
        if write:
            self.core.write_ctrl(first_write)
        self.entry(OP_RESET, [kind, int(write), first_write or 0, self.core.ctrl])

    def ctrl(self, value):
        self.core.write_ctrl(value)
        self.entry(OP_CTRL, [value])

    def blocked(self, cycles):
        self.entry(OP_BLOCKED, [cycles])

    def accept(self, cycles):
        """The command held at the port while ENABLE was 0 is taken once it returns."""
        self._execute(*self.waiting)
        self.waiting = None
        self.entry(OP_ACCEPT, [cycles])

    def result_mode(self, mode, cycles=0, span=0):
        self.entry(OP_RESULT_MODE, [mode, cycles, span])

    def hold_span(self, after, limit):
        self.entry(OP_HOLD_SPAN, [self.core.steps, after, limit])

    # output

    def write(self, folder):
        self.entry(OP_END)
        header = (OP_HEADER, [len(self.entries) + 1, len(self.loads), len(self.results), self.watchdog_us,
                              CASES[self.name]], 0)
        with open(os.path.join(folder, self.name + ".script.hex"), "w") as handle:
            for op, args, data in [header] + self.entries:
                fields = [op] + args
                handle.write("".join(f"{field:08x}" for field in fields) + f"{data:016x}\n")
        with open(os.path.join(folder, self.name + ".load.hex"), "w") as handle:
            for beat in self.loads:
                handle.write(f"{beat:064x}\n")
        with open(os.path.join(folder, self.name + ".result.hex"), "w") as handle:
            for beat in self.results:
                handle.write(f"{beat:064x}\n")
        return len(self.entries) + 1, len(self.loads), len(self.results)


def build_resets():
    script = Script("r13_resets", 1301, 400)

    # rst_n alone after power-up with no traffic, a LOAD in the first cycle after it
    script.gap(200)
    script.reset(RESET_CORE)
    script.load_a(0, COMMAND_PRESENT)
    script.load_b(0)
    script.mma(0, 0)
    script.idle(IDLE_STRICT)

    # traffic that leaves the accumulators and ERROR set
    script.load_c(3)
    script.mma(0, 0, 3, init=True, drain=False)
    script.mma(0, 0)
    script.bad(dm.descriptor(0xA))
    script.idle(IDLE_STRICT)
    script.gap(200)

    # rst_n alone after traffic; an MMA without init in the first cycle after it starts from +0
    script.reset(RESET_CORE)
    script.mma(0, 0, mode=COMMAND_PRESENT)
    script.idle(IDLE_STRICT)

    # traffic with CTRL away from its reset value, then both resets together
    script.load_a(1)
    script.mma(1, 0, 3, init=True, drain=False)
    script.ctrl(dm.CTRL_ENABLE | dm.CTRL_CLEAR_ERROR)
    script.bad(dm.descriptor(0xF))
    script.mma(0, 0)
    script.idle(IDLE_STRICT)
    script.gap(200)
    script.reset(RESET_BOTH, first_write=dm.CTRL_ENABLE | dm.CTRL_CLEAR_ERROR)
    script.mma(1, 0, mode=COMMAND_PRESENT)
    script.idle(IDLE_STRICT)
    script.ctrl(dm.CTRL_ENABLE)

    # hresetn alone, a write in its first cycle, then rst_n alone again
    script.gap(150)
    script.reset(RESET_BUS, first_write=dm.CTRL_ENABLE)
    script.mma(0, 0, mode=COMMAND_PRESENT)
    script.mma(0, 0, 3, init=True)
    script.idle(IDLE_STRICT)
    script.gap(150)
    script.reset(RESET_CORE)
    script.mma(1, 0, mode=COMMAND_PRESENT)
    script.idle(IDLE_STRICT)
    return script


def build_crossings():
    script = Script("r14_crossings", 1402, 400)
    script.load_a(0)
    script.load_b(1)
    script.load_c(0)
    script.mma(0, 1, 0, init=True)
    script.idle(IDLE_STRICT)

    # CTRL disable and enable while idle
    script.gap(200)
    script.ctrl(0)
    script.idle(IDLE_STRICT)
    script.mma(0, 1, mode=COMMAND_PRESENT)
    script.blocked(120)
    script.ctrl(dm.CTRL_ENABLE)
    script.accept(12)
    script.idle(IDLE_STRICT)

    # hresetn while idle and enabled
    script.gap(200)
    script.reset(RESET_BUS)
    script.mma(0, 1, 0, init=True)
    script.idle(IDLE_STRICT)

    # hresetn while idle and disabled brings ENABLE back
    script.gap(100)
    script.ctrl(0)
    script.gap(100)
    script.mma(0, 1, mode=COMMAND_PRESENT)
    script.blocked(100)
    script.reset(RESET_BUS)
    script.accept(16)
    script.idle(IDLE_STRICT)

    # a lone bad opcode, then a lone MMA with an out-of-range B slot, each from idle
    script.gap(200)
    script.bad(dm.descriptor(0x7))
    script.idle(IDLE_STRICT)
    script.ctrl(dm.CTRL_ENABLE | dm.CTRL_CLEAR_ERROR)
    script.ctrl(dm.CTRL_ENABLE)
    script.idle(IDLE_STRICT)
    script.gap(200)
    script.bad(dm.descriptor(dm.MMA, 0, 3, 0, False, True))
    script.idle(IDLE_STRICT)
    script.gap(200)
    script.bad(dm.descriptor(0x0))
    script.idle(IDLE_STRICT)

    # a step that is not drained, then a drained one
    script.gap(200)
    script.mma(0, 1, 0, init=True, drain=False)
    script.idle(IDLE_POLL)
    script.gap(200)
    script.mma(0, 1)
    script.idle(IDLE_STRICT)
    return script


def build_drain():
    script = Script("r15_drain", 1503, 600)
    script.load_a(0)
    script.load_a(1)
    script.load_b(0)
    script.load_b(1)
    script.load_c(5)
    script.idle(IDLE_STRICT)

    # one drained step held far past its end
    script.result_mode(READY_HOLD)
    script.mma(0, 0, 5, init=True)
    script.hold_span(200, 3000)
    script.result_mode(READY_ALWAYS)
    script.idle(IDLE_STRICT)

    # three drained steps held, the result path full behind them
    script.gap(120)
    script.result_mode(READY_HOLD)
    script.mma(1, 1, 5, init=True)
    script.mma(0, 0)
    script.mma(1, 0, 5, init=True)
    script.hold_span(300, 6000)
    script.result_mode(READY_ALWAYS)
    script.idle(IDLE_STRICT)

    # res_ready low after two beats of a lone drained step, until the drain waits for credit at its
    # last group, then high; the last group leaves the drain after every other unit has gone idle
    for span in (60, 150):
        script.gap(120)
        script.result_mode(READY_STALL, 2, span)
        script.mma(0, 0, 5, init=True)
        script.idle(IDLE_STRICT)
    script.result_mode(READY_ALWAYS)

    # res_ready toggling at the end of two steps
    script.gap(120)
    script.result_mode(READY_TOGGLE)
    script.mma(0, 1)
    script.mma(1, 1)
    script.idle(IDLE_STRICT)

    # one beat at a time with long gaps between
    script.gap(120)
    script.result_mode(READY_BEAT_GAP, 90)
    script.mma(0, 0, 5, init=True)
    script.idle(IDLE_STRICT)

    # runs of res_ready high and low up to 12, 40 and 150 cycles long across drained steps
    for run in (12, 40, 150):
        script.gap(120)
        script.result_mode(READY_RANDOM, run)
        for bank, b_slot in ((0, 1), (1, 0), (1, 1)):
            script.mma(bank, b_slot)
        script.idle(IDLE_STRICT)
    script.result_mode(READY_ALWAYS)
    return script


def build_mixed():
    script = Script("mixed", 1604, 600)
    rng = random.Random(16)
    for bank in range(2):
        script.load_a(bank)
    for slot in range(3):
        script.load_b(slot)
    for slot in range(4):
        script.load_c(slot)
    for index in range(14):
        script.gap(rng.randint(100, 320))
        roll = rng.random()
        if roll < 0.2:
            script.load_a(rng.randint(0, 1))
        elif roll < 0.35:
            script.load_b(rng.randint(0, 2))
        elif roll < 0.45:
            script.load_c(rng.randint(0, 3))
        else:
            script.mma(rng.randint(0, 1), rng.randint(0, 2), rng.randint(0, 3), init=rng.random() < 0.4,
                       drain=rng.random() < 0.75)
        if index % 5 == 4:
            script.idle(IDLE_POLL)
    script.mma(0, 0)
    script.idle(IDLE_STRICT)
    return script


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gen_gating.py FOLDER")
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    for build in (build_resets, build_crossings, build_drain, build_mixed):
        script = build()
        entries, loads, results = script.write(folder)
        print(f"{script.name}: {entries} entries, {loads} load beats, {results} result beats")


if __name__ == "__main__":
    main()
