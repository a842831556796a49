from collections import deque

from .fp64 import POSITIVE_ZERO, mma_step

ROWS = 4
COLUMNS = 8
DEPTH = 64
WORD_MASK = (1 << 64) - 1

LOAD_A = 1
LOAD_B = 2
LOAD_C = 3
MMA = 4

A_BANKS = 2
B_SLOTS = 3
C_SLOTS = 16
LOAD_BEATS = {LOAD_A: 64, LOAD_B: 128, LOAD_C: 8}

CTRL_ENABLE = 1 << 0
CTRL_CLEAR_ERROR = 1 << 1
CTRL_RESET = CTRL_ENABLE

STATUS_ERROR = 1 << 0
STATUS_BUSY = 1 << 1
STATUS_ENABLED = 1 << 2
CAUSE_UNKNOWN_OPCODE = 1 << 8
CAUSE_LOAD_SLOT = 1 << 9
CAUSE_MMA_SLOT = 1 << 10

ID = 0x444D4D41


def descriptor(opcode, target=0, b_slot=0, c_slot=0, init=False, drain=False):
    return (
        (opcode & 0xF)
        | (target & 0xF) << 4
        | (b_slot & 0xF) << 8
        | (c_slot & 0xF) << 12
        | int(bool(init)) << 16
        | int(bool(drain)) << 17
    )


def pack_beat(words):
    beat = 0
    for i, word in enumerate(words):
        beat |= (word & WORD_MASK) << (64 * i)
    return beat


def unpack_beat(beat):
    return [(beat >> (64 * i)) & WORD_MASK for i in range(4)]


def a_beats(a):
    """Load beats of LOAD_A for a[r][k]."""
    return [pack_beat([a[r][k] for r in range(ROWS)]) for k in range(DEPTH)]


def b_beats(b):
    """Load beats of LOAD_B for b[k][j]."""
    return [pack_beat(b[k][4 * h : 4 * h + 4]) for k in range(DEPTH) for h in range(2)]


def c_beats(c):
    """Load beats of LOAD_C for c[r][j]."""
    return [pack_beat(c[r][4 * h : 4 * h + 4]) for r in range(ROWS) for h in range(2)]


def result_beats(d):
    """Result beats of a drained step with result d[r][j]."""
    return [pack_beat([d[r][j] for r in range(ROWS)]) for j in range(COLUMNS)]


def result_matrix(beats):
    """Inverse of result_beats for eight beats."""
    words = [unpack_beat(beat) for beat in beats]
    return [[words[j][r] for j in range(COLUMNS)] for r in range(ROWS)]


def a_address(r, k):
    return 4 * k + r


def b_address(slot, k):
    return 64 * slot + k


def c_address(slot, r):
    return 192 + 4 * slot + r


class Core:
    """Command-level model of dmma_core with commands executed one at a time in acceptance order.

    Storage follows the SRAM layout: a_banks[bank][word] and bc_banks[j][word],
    256 words each. Bank contents and CTRL survive reset_core().
    """

    def __init__(self):
        self.a_banks = [[POSITIVE_ZERO] * 256 for _ in range(A_BANKS)]
        self.bc_banks = [[POSITIVE_ZERO] * 256 for _ in range(COLUMNS)]
        self.ctrl = CTRL_RESET
        self.reset_core()

    def reset_core(self):
        self.accumulators = [[POSITIVE_ZERO] * COLUMNS for _ in range(ROWS)]
        self.empty = [True] * ROWS
        self.queue = deque()
        self.beats = deque()
        self.results = deque()
        self.causes = 0
        self.steps = 0
        self.commands = 0

    def reset_bus(self):
        self.ctrl = CTRL_RESET

    # registers

    def write_ctrl(self, value):
        self.ctrl = value & (CTRL_ENABLE | CTRL_CLEAR_ERROR)
        if self.ctrl & CTRL_CLEAR_ERROR:
            self.causes = 0

    def status(self):
        value = self.causes
        if self.causes:
            value |= STATUS_ERROR
        if self.busy():
            value |= STATUS_BUSY
        if self.ctrl & CTRL_ENABLE:
            value |= STATUS_ENABLED
        return value

    def read_register(self, address):
        registers = {
            0x000: ID,
            0x004: self.ctrl,
            0x008: self.status(),
            0x00C: self.steps,
            0x010: self.commands,
        }
        return registers.get(address & 0xFFC, 0)

    def busy(self):
        return bool(self.queue or self.results)

    def _flag(self, cause):
        if not self.ctrl & CTRL_CLEAR_ERROR:
            self.causes |= cause

    # ports

    def command(self, value):
        if not self.ctrl & CTRL_ENABLE:
            raise RuntimeError("command port is not ready while CTRL.ENABLE is 0")
        self.commands = (self.commands + 1) & 0xFFFFFFFF

        opcode = value & 0xF
        target = (value >> 4) & 0xF
        b_slot = (value >> 8) & 0xF
        c_slot = (value >> 12) & 0xF
        init = bool(value >> 16 & 1)
        drain = bool(value >> 17 & 1)

        if opcode in LOAD_BEATS:
            limit = {LOAD_A: A_BANKS, LOAD_B: B_SLOTS, LOAD_C: C_SLOTS}[opcode]
            valid = target < limit
            if not valid:
                self._flag(CAUSE_LOAD_SLOT)
            self.queue.append(("load", opcode, target, valid))
        elif opcode == MMA:
            if target >= A_BANKS or b_slot >= B_SLOTS:
                self._flag(CAUSE_MMA_SLOT)
            else:
                self.queue.append(("mma", target, b_slot, c_slot, init, drain))
        else:
            self._flag(CAUSE_UNKNOWN_OPCODE)

        self._run()

    def load_beat(self, beat):
        if self.beats_wanted() == 0:
            raise RuntimeError("load port is not ready without a LOAD waiting for beats")
        self.beats.append(beat)
        self._run()

    def beats_wanted(self):
        wanted = sum(LOAD_BEATS[entry[1]] for entry in self.queue if entry[0] == "load")
        return wanted - len(self.beats)

    def take_result(self):
        return self.results.popleft()

    def take_results(self):
        beats = list(self.results)
        self.results.clear()
        return beats

    # execution

    def _run(self):
        while self.queue:
            entry = self.queue[0]
            if entry[0] == "load":
                count = LOAD_BEATS[entry[1]]
                if len(self.beats) < count:
                    return
                beats = [self.beats.popleft() for _ in range(count)]
                if entry[3]:
                    self._write(entry[1], entry[2], beats)
            else:
                self._step(*entry[1:])
            self.queue.popleft()

    def _write(self, opcode, target, beats):
        for index, beat in enumerate(beats):
            words = unpack_beat(beat)
            if opcode == LOAD_A:
                for r in range(ROWS):
                    self.a_banks[target][a_address(r, index)] = words[r]
            elif opcode == LOAD_B:
                k, half = divmod(index, 2)
                for i in range(4):
                    self.bc_banks[4 * half + i][b_address(target, k)] = words[i]
            else:
                r, half = divmod(index, 2)
                for i in range(4):
                    self.bc_banks[4 * half + i][c_address(target, r)] = words[i]

    def _step(self, a_bank, b_slot, c_slot, init, drain):
        c = self.c_matrix(c_slot)
        start = []
        for r in range(ROWS):
            if init:
                start.append(list(c[r]))
            elif self.empty[r]:
                start.append([POSITIVE_ZERO] * COLUMNS)
            else:
                start.append(list(self.accumulators[r]))

        self.accumulators = mma_step(self.a_matrix(a_bank), self.b_matrix(b_slot), start)
        self.empty = [False] * ROWS
        self.steps = (self.steps + 1) & 0xFFFFFFFF
        if drain:
            self.results.extend(result_beats(self.accumulators))

    # stored operands

    def a_matrix(self, bank):
        return [[self.a_banks[bank][a_address(r, k)] for k in range(DEPTH)] for r in range(ROWS)]

    def b_matrix(self, slot):
        return [[self.bc_banks[j][b_address(slot, k)] for j in range(COLUMNS)] for k in range(DEPTH)]

    def c_matrix(self, slot):
        return [[self.bc_banks[j][c_address(slot, r)] for j in range(COLUMNS)] for r in range(ROWS)]
