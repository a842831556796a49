import random

import pytest

from .dmma_model import (
    CAUSE_LOAD_SLOT,
    CAUSE_MMA_SLOT,
    CAUSE_UNKNOWN_OPCODE,
    CTRL_CLEAR_ERROR,
    CTRL_ENABLE,
    LOAD_A,
    LOAD_B,
    LOAD_C,
    MMA,
    STATUS_BUSY,
    STATUS_ENABLED,
    STATUS_ERROR,
    Core,
    a_beats,
    b_beats,
    c_beats,
    descriptor,
    result_matrix,
)
from .fp64 import POSITIVE_ZERO, fma, from_float


def random_matrix(generator, rows, columns):
    return [[from_float(generator.uniform(-4.0, 4.0)) for _ in range(columns)] for _ in range(rows)]


def operands(seed):
    generator = random.Random(seed)
    return random_matrix(generator, 4, 64), random_matrix(generator, 64, 8), random_matrix(generator, 4, 8)


def expected_step(a, b, start):
    result = [[0] * 8 for _ in range(4)]
    for r in range(4):
        for j in range(8):
            value = start[r][j]
            for k in range(64):
                value = fma(a[r][k], b[k][j], value)
            result[r][j] = value
    return result


def load(core, opcode, target, beats):
    core.command(descriptor(opcode, target))
    for beat in beats:
        core.load_beat(beat)


def load_all(core, a_bank, b_slot, c_slot, a, b, c):
    load(core, LOAD_A, a_bank, a_beats(a))
    load(core, LOAD_B, b_slot, b_beats(b))
    load(core, LOAD_C, c_slot, c_beats(c))


def mma(core, a_bank=0, b_slot=0, c_slot=0, init=False, drain=False):
    core.command(descriptor(MMA, a_bank, b_slot, c_slot, init, drain))


ZEROS = [[POSITIVE_ZERO] * 8 for _ in range(4)]


# normal operation

def test_load_and_step():
    a, b, c = operands(1)
    core = Core()
    load_all(core, 1, 2, 9, a, b, c)
    mma(core, 1, 2, 9, init=True, drain=True)
    beats = core.take_results()
    assert len(beats) == 8
    assert result_matrix(beats) == expected_step(a, b, c)
    assert core.steps == 1
    assert core.commands == 4
    assert core.status() == STATUS_ENABLED


def test_memory_map():
    a, b, c = operands(2)
    core = Core()
    load_all(core, 1, 2, 15, a, b, c)
    for r in range(4):
        for k in range(64):
            assert core.a_banks[1][4 * k + r] == a[r][k]
    for j in range(8):
        for k in range(64):
            assert core.bc_banks[j][128 + k] == b[k][j]
        for r in range(4):
            assert core.bc_banks[j][192 + 60 + r] == c[r][j]


def test_result_beat_layout():
    a, b, c = operands(3)
    core = Core()
    load_all(core, 0, 0, 0, a, b, c)
    mma(core, init=True, drain=True)
    beats = core.take_results()
    d = expected_step(a, b, c)
    for j in range(8):
        for r in range(4):
            assert (beats[j] >> (64 * r)) & ((1 << 64) - 1) == d[r][j]


def test_chained_k_drain_last():
    a0, b0, c = operands(4)
    a1, b1, _ = operands(5)
    core = Core()
    load_all(core, 0, 0, 3, a0, b0, c)
    load(core, LOAD_A, 1, a_beats(a1))
    load(core, LOAD_B, 1, b_beats(b1))
    mma(core, 0, 0, 3, init=True, drain=False)
    assert core.take_results() == []
    mma(core, 1, 1, 3, init=False, drain=True)
    expected = expected_step(a1, b1, expected_step(a0, b0, c))
    assert result_matrix(core.take_results()) == expected
    assert core.accumulators == expected


def test_chained_k_drain_both():
    a0, b0, c = operands(6)
    a1, b1, _ = operands(7)
    core = Core()
    load_all(core, 0, 0, 0, a0, b0, c)
    load(core, LOAD_A, 1, a_beats(a1))
    load(core, LOAD_B, 1, b_beats(b1))
    mma(core, 0, 0, 0, init=True, drain=True)
    mma(core, 1, 1, 0, init=False, drain=True)
    beats = core.take_results()
    partial = expected_step(a0, b0, c)
    assert result_matrix(beats[:8]) == partial
    assert result_matrix(beats[8:]) == expected_step(a1, b1, partial)


def test_init_restarts_from_c():
    a0, b0, c0 = operands(8)
    a1, b1, c1 = operands(9)
    core = Core()
    load_all(core, 0, 0, 0, a0, b0, c0)
    load_all(core, 1, 1, 1, a1, b1, c1)
    mma(core, 0, 0, 0, init=True, drain=False)
    mma(core, 1, 1, 1, init=True, drain=True)
    assert result_matrix(core.take_results()) == expected_step(a1, b1, c1)


def test_mma_waits_for_earlier_load():
    a0, b, c = operands(10)
    a1, _, _ = operands(11)
    core = Core()
    load_all(core, 0, 0, 0, a0, b, c)
    core.command(descriptor(LOAD_A, 0))
    mma(core, init=True, drain=True)
    for beat in a_beats(a1)[:63]:
        core.load_beat(beat)
    assert core.take_results() == []
    assert core.status() & STATUS_BUSY
    core.load_beat(a_beats(a1)[63])
    assert result_matrix(core.take_results()) == expected_step(a1, b, c)


def test_load_after_mma_leaves_old_data():
    a0, b, c = operands(12)
    a1, _, _ = operands(13)
    core = Core()
    load(core, LOAD_B, 0, b_beats(b))
    load(core, LOAD_C, 0, c_beats(c))
    core.command(descriptor(LOAD_A, 0))
    mma(core, init=True, drain=True)
    core.command(descriptor(LOAD_A, 0))
    for beat in a_beats(a0) + a_beats(a1):
        core.load_beat(beat)
    assert result_matrix(core.take_results()) == expected_step(a0, b, c)
    assert core.a_matrix(0) == a1


def test_reserved_bits_ignored():
    a, b, c = operands(14)
    core = Core()
    load_all(core, 0, 0, 0, a, b, c)
    core.command(descriptor(MMA, 0, 0, 0, True, True) | 0xFFFFFFFFFFFC0000)
    assert result_matrix(core.take_results()) == expected_step(a, b, c)
    assert core.status() & STATUS_ERROR == 0


# error cases

@pytest.mark.parametrize("opcode", [0, 5, 8, 15])
def test_unknown_opcode(opcode):
    core = Core()
    core.command(descriptor(opcode, 1, 1, 1, True, True))
    assert core.status() == STATUS_ERROR | STATUS_ENABLED | CAUSE_UNKNOWN_OPCODE
    assert core.beats_wanted() == 0
    assert core.commands == 1
    assert core.steps == 0
    with pytest.raises(RuntimeError):
        core.load_beat(0)


@pytest.mark.parametrize("opcode, target", [(LOAD_A, 2), (LOAD_A, 15), (LOAD_B, 3), (LOAD_B, 15)])
def test_load_out_of_range_discards_beats(opcode, target):
    a, b, c = operands(15)
    core = Core()
    banks = ([list(bank) for bank in core.a_banks], [list(bank) for bank in core.bc_banks])
    count = {LOAD_A: 64, LOAD_B: 128}[opcode]
    core.command(descriptor(opcode, target))
    assert core.beats_wanted() == count
    for index in range(count):
        core.load_beat(from_float(1.0 + index))
    assert (core.a_banks, core.bc_banks) == banks
    assert core.status() == STATUS_ERROR | STATUS_ENABLED | CAUSE_LOAD_SLOT

    load_all(core, 0, 0, 0, a, b, c)
    mma(core, init=True, drain=True)
    assert result_matrix(core.take_results()) == expected_step(a, b, c)


@pytest.mark.parametrize("a_bank, b_slot", [(2, 0), (0, 3), (15, 15)])
def test_mma_out_of_range(a_bank, b_slot):
    a, b, c = operands(16)
    core = Core()
    load_all(core, 0, 0, 0, a, b, c)
    mma(core, init=True, drain=False)
    accumulators = [list(row) for row in core.accumulators]
    mma(core, a_bank, b_slot, 0, init=True, drain=True)
    assert core.take_results() == []
    assert core.accumulators == accumulators
    assert core.steps == 1
    assert core.commands == 5
    assert core.status() == STATUS_ERROR | STATUS_ENABLED | CAUSE_MMA_SLOT


def test_error_among_commands():
    a, b, c = operands(17)
    core = Core()
    core.command(descriptor(LOAD_A, 0))
    core.command(descriptor(7))
    core.command(descriptor(LOAD_B, 5))
    core.command(descriptor(LOAD_B, 0))
    core.command(descriptor(MMA, 1, 4))
    core.command(descriptor(LOAD_C, 0))
    mma(core, init=True, drain=True)
    for beat in a_beats(a) + [0] * 128 + b_beats(b) + c_beats(c):
        core.load_beat(beat)
    assert result_matrix(core.take_results()) == expected_step(a, b, c)
    assert core.status() == STATUS_ERROR | STATUS_ENABLED | CAUSE_UNKNOWN_OPCODE | CAUSE_LOAD_SLOT | CAUSE_MMA_SLOT
    assert core.commands == 7
    assert core.steps == 1


# registers

def test_clear_error():
    core = Core()
    core.command(descriptor(9))
    core.write_ctrl(CTRL_ENABLE | CTRL_CLEAR_ERROR)
    assert core.status() == STATUS_ENABLED
    core.command(descriptor(MMA, 3))
    assert core.status() == STATUS_ENABLED
    core.write_ctrl(CTRL_ENABLE)
    core.command(descriptor(MMA, 3))
    assert core.status() == STATUS_ERROR | STATUS_ENABLED | CAUSE_MMA_SLOT


def test_disable_refuses_commands():
    core = Core()
    core.write_ctrl(0)
    assert core.status() == 0
    with pytest.raises(RuntimeError):
        core.command(descriptor(LOAD_A, 0))
    assert core.commands == 0


def test_registers():
    core = Core()
    assert core.read_register(0x000) == 0x444D4D41
    assert core.read_register(0x004) == CTRL_ENABLE
    assert core.read_register(0x014) == 0
    core.command(descriptor(0))
    assert core.read_register(0x008) == STATUS_ERROR | STATUS_ENABLED | CAUSE_UNKNOWN_OPCODE
    assert core.read_register(0x010) == 1
    core.write_ctrl(CTRL_CLEAR_ERROR)
    core.reset_bus()
    assert core.read_register(0x004) == CTRL_ENABLE


def test_counters_wrap():
    core = Core()
    core.commands = 0xFFFFFFFF
    core.steps = 0xFFFFFFFF
    mma(core)
    assert core.commands == 0
    assert core.steps == 0


def test_busy_until_results_taken():
    core = Core()
    mma(core, drain=True)
    assert core.status() & STATUS_BUSY
    for _ in range(8):
        core.take_result()
    assert core.status() & STATUS_BUSY == 0


# reset

def test_reset_then_mma_without_init():
    a, b, c = operands(18)
    core = Core()
    load_all(core, 0, 0, 0, a, b, c)
    mma(core, init=True, drain=True)
    core.reset_core()
    assert core.take_results() == []
    assert core.steps == 0
    assert core.commands == 0

    zero_a = [[POSITIVE_ZERO] * 64 for _ in range(4)]
    load(core, LOAD_A, 1, a_beats(zero_a))
    mma(core, 1, 0, 0, init=False, drain=True)
    assert result_matrix(core.take_results()) == ZEROS

    core.reset_core()
    mma(core, 0, 0, 0, init=False, drain=True)
    assert result_matrix(core.take_results()) == expected_step(a, b, ZEROS)


def test_reset_keeps_banks_and_clears_state():
    a, b, c = operands(19)
    core = Core()
    load_all(core, 0, 0, 0, a, b, c)
    core.command(descriptor(LOAD_A, 1))
    core.load_beat(0)
    core.command(descriptor(6))
    core.write_ctrl(CTRL_ENABLE)
    core.reset_core()
    assert core.beats_wanted() == 0
    assert core.status() == STATUS_ENABLED
    mma(core, init=True, drain=True)
    assert result_matrix(core.take_results()) == expected_step(a, b, c)


def test_reset_keeps_ctrl():
    core = Core()
    core.write_ctrl(0)
    core.reset_core()
    assert core.read_register(0x004) == 0
    with pytest.raises(RuntimeError):
        mma(core)
