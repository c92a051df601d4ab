#!/usr/bin/env python3
"""Bit-exact functional model of the Bontebok-PIA pair interaction array.

The model executes halo command flits in the order they are accepted and returns
the answer flits. It has no notion of cycles. State that the hardware does not
define (SRAM and table contents before they are written, or after a reset in the
middle of a command) is held as None, and any use of it raises UnknownState.
"""

import sys

N_SEG = 8
ATOMS = 1024
RANGE_ENTRIES = 64
FTAB_ROWS = 32

NOP = 0
WPOS = 1
WTAB = 2
WFTAB = 3
WPARAM = 4
WRANGE = 5
ADDRHO = 7
ADDFORCE = 8
WFPRIME = 9
READ = 10
RPOS = 11
CLEAR = 12
PASS = 13
FEVAL = 14
DONE = 15

PARAM_RC2 = 0
PARAM_TAB_SHIFT = 1
PARAM_FP_SHIFT = 2
PARAM_N_LOCAL = 3


class UnknownState(Exception):
    pass


class OrderDependent(Exception):
    pass


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def rnd(x, k):
    return (x + (1 << (k - 1))) >> k


def sat(x, n):
    low = -(1 << (n - 1))
    high = (1 << (n - 1)) - 1
    return max(low, min(high, x))


def interpolate_wide(c0, c1, c2, u):
    a1 = c1 + rnd(c2 * u, 12)
    return c0 + rnd(a1 * u, 12)


def interpolate(c0, c1, c2, u):
    return sat(interpolate_wide(c0, c1, c2, u), 16)


def unpack_position(word):
    return (signed(word >> 48, 16), signed(word >> 32, 16), signed(word >> 16, 16))


class ForceWord:
    __slots__ = ("fprime", "rho", "fx", "fy", "fz")

    def __init__(self, fprime=0, rho=0, fx=0, fy=0, fz=0):
        self.fprime = fprime
        self.rho = rho
        self.fx = fx
        self.fy = fy
        self.fz = fz

    def forces(self):
        return (self.fx, self.fy, self.fz)


class PassStats:
    def __init__(self, kind):
        self.kind = kind
        self.records = []
        self.pair_slots = 0
        self.pairs = []
        self.clamps = {"y": 0, "s": 0, "home": 0, "record": 0}

    def clamp(self, kind, wide, width):
        value = sat(wide, width)
        if value != wide:
            self.clamps[kind] += 1
        return value


class PiaModel:
    def __init__(self):
        self.positions = [None] * ATOMS
        self.words = [None] * ATOMS
        self.ftab = [None] * FTAB_ROWS
        self.tables = [[None] * N_SEG for _ in range(3)]
        self.ranges = [None] * RANGE_ENTRIES
        self.passes = []
        self.fevals = []
        self.reset()

    # reset and lost writes

    def reset(self):
        self.rc2 = 0
        self.tab_shift = 0
        self.fp_shift = 0
        self.n_local = 0

    def forget(self, flits):
        """Reset in the middle of these flits: whatever they could write is unknown."""
        for flit in flits:
            opcode = field(flit, 127, 124)
            index = field(flit, 73, 64)
            if opcode == WPOS:
                self.positions[index] = None
            elif opcode == WTAB:
                bank = field(flit, 81, 80)
                segment = field(flit, 68, 64)
                if bank < 3 and segment < N_SEG:
                    self.tables[bank][segment] = None
            elif opcode == WFTAB:
                self.ftab[field(flit, 68, 64)] = None
            elif opcode == WRANGE:
                self.ranges[field(flit, 69, 64)] = None
            elif opcode in (ADDRHO, WFPRIME):
                self.words[index] = None
            elif opcode == ADDFORCE:
                self.words[field(flit, 105, 96)] = None
            elif opcode in (CLEAR, PASS, FEVAL):
                self.words = [None] * ATOMS
        self.reset()

    # state access

    def position(self, index):
        word = self.positions[index]
        if word is None:
            raise UnknownState("position of atom %d read before it was written" % index)
        return word

    def word(self, index):
        word = self.words[index]
        if word is None:
            raise UnknownState("force word of atom %d read before it was written" % index)
        return word

    def table_row(self, bank, segment):
        row = self.tables[bank][segment]
        if row is None:
            raise UnknownState("table bank %d segment %d used before it was written" % (bank, segment))
        return row

    # commands

    def execute(self, flit):
        opcode = field(flit, 127, 124)
        index = field(flit, 73, 64)

        if opcode == WPOS:
            self.positions[index] = field(flit, 63, 0)
        elif opcode == WTAB:
            bank = field(flit, 81, 80)
            segment = field(flit, 68, 64)
            if bank < 3 and segment < N_SEG:
                self.tables[bank][segment] = (
                    signed(field(flit, 47, 32), 16),
                    signed(field(flit, 31, 16), 16),
                    signed(field(flit, 15, 0), 16))
        elif opcode == WFTAB:
            self.ftab[field(flit, 68, 64)] = (
                signed(field(flit, 45, 30), 16),
                signed(field(flit, 29, 15), 15),
                signed(field(flit, 14, 0), 15))
        elif opcode == WPARAM:
            self.write_param(field(flit, 71, 64), field(flit, 23, 0))
        elif opcode == WRANGE:
            self.ranges[field(flit, 69, 64)] = (
                field(flit, 20, 20), field(flit, 19, 10), field(flit, 9, 0))
        elif opcode == ADDRHO:
            word = self.word(index)
            word.rho = sat(word.rho + signed(field(flit, 23, 0), 24), 24)
        elif opcode == ADDFORCE:
            word = self.word(field(flit, 105, 96))
            word.fx = sat(word.fx + signed(field(flit, 71, 48), 24), 29)
            word.fy = sat(word.fy + signed(field(flit, 47, 24), 24), 29)
            word.fz = sat(word.fz + signed(field(flit, 23, 0), 24), 29)
        elif opcode == WFPRIME:
            self.word(index).fprime = signed(field(flit, 15, 0), 16)
        elif opcode == READ:
            return [self.read_answer(index)]
        elif opcode == RPOS:
            return [(RPOS << 124) | (index << 64) | self.position(index)]
        elif opcode == CLEAR:
            self.words = [ForceWord() for _ in range(ATOMS)]
            return [self.done(opcode, flit)]
        elif opcode == PASS:
            self.run_pass(field(flit, 64, 64))
            return [self.done(opcode, flit)]
        elif opcode == FEVAL:
            self.evaluate_fprime()
            return [self.done(opcode, flit)]
        return []

    def write_param(self, select, value):
        if select == PARAM_RC2:
            self.rc2 = value
        elif select == PARAM_TAB_SHIFT:
            self.tab_shift = value & 7
        elif select == PARAM_FP_SHIFT:
            self.fp_shift = value & 7
        elif select == PARAM_N_LOCAL:
            self.n_local = value & 0x7ff
            if self.n_local > ATOMS:
                raise ValueError("n_local %d is past the atom count" % self.n_local)

    def done(self, opcode, flit):
        return (DONE << 124) | (opcode << 116) | field(flit, 7, 0)

    def read_answer(self, index):
        word = self.word(index)
        answer = READ << 124
        answer |= index << 112
        answer |= (word.fprime & 0xffff) << 96
        answer |= (sat(word.rho, 24) & 0xffffff) << 72
        answer |= (sat(word.fx, 24) & 0xffffff) << 48
        answer |= (sat(word.fy, 24) & 0xffffff) << 24
        answer |= sat(word.fz, 24) & 0xffffff
        return answer

    # F' evaluator

    def evaluate_fprime(self):
        shift = 12 + self.fp_shift
        clamps = {"high": 0, "low": 0}
        self.fevals.append(clamps)
        for index in range(self.n_local):
            word = self.word(index)
            rho = max(0, word.rho)
            segment = rho >> shift
            u = (rho >> (shift - 12)) & 0xfff
            if segment > FTAB_ROWS - 1:
                segment = FTAB_ROWS - 1
                u = 0xfff
            row = self.ftab[segment]
            if row is None:
                raise UnknownState("F' table row %d used before it was written" % segment)
            wide = interpolate_wide(row[0], row[1], row[2], u)
            if wide > 32767:
                clamps["high"] += 1
            elif wide < -32768:
                clamps["low"] += 1
            word.fprime = sat(wide, 16)

    # passes

    def batch_stream(self, entry):
        stream = []
        for _ in range(RANGE_ENTRIES):
            item = self.ranges[entry]
            if item is None:
                raise UnknownState("range entry %d used before it was written" % entry)
            last, high, low = item
            stream.extend(range(low, high + 1))
            entry = (entry + 1) % RANGE_ENTRIES
            if last:
                return stream, entry
        raise ValueError("range table has no entry with last set")

    def run_pass(self, kind):
        stats = PassStats(kind)
        self.passes.append(stats)
        shift = 12 + self.tab_shift
        batches = (self.n_local + 31) // 32
        entry = 0
        bound = {}

        for batch in range(batches):
            stream, entry = self.batch_stream(entry)
            stats.records.append(len(stream))

            homes = []
            for slot in range(32):
                index = 32 * batch + slot
                if index >= self.n_local:
                    continue
                fprime = self.word(index).fprime if kind else 0
                homes.append({"index": index, "pos": unpack_position(self.position(index)),
                              "fprime": fprime, "acc": [0, 0, 0, 0]})
            stats.pair_slots += len(homes) * len(stream)

            for index in stream:
                pos = unpack_position(self.position(index))
                fprime = self.word(index).fprime if kind else 0
                record = [0, 0, 0, 0]
                for home in homes:
                    if index <= home["index"]:
                        continue
                    d = [pos[axis] - home["pos"][axis] for axis in range(3)]
                    if any(c < -2048 or c > 2047 for c in d):
                        continue
                    r2 = d[0] * d[0] + d[1] * d[1] + d[2] * d[2]
                    if r2 >= self.rc2:
                        continue
                    segment = r2 >> shift
                    if segment >= N_SEG:
                        continue
                    u = (r2 >> (shift - 12)) & 0xfff
                    stats.pairs.append((home["index"], index))
                    acc = home["acc"]

                    if kind == 0:
                        y_rho = stats.clamp("y", interpolate_wide(*self.table_row(0, segment), u), 16)
                        c = max(0, y_rho)
                        acc[0] = stats.clamp("home", acc[0] + c, 24)
                        record[0] = stats.clamp("record", record[0] + c, 24)
                        continue

                    y_phi = stats.clamp("y", interpolate_wide(*self.table_row(1, segment), u), 16)
                    y_rhop = stats.clamp("y", interpolate_wide(*self.table_row(2, segment), u), 16)
                    q = (home["fprime"] + fprime) * y_rhop
                    s = stats.clamp("s", y_phi + rnd(q, 12), 16)
                    for axis in range(3):
                        f = rnd(s * d[axis], 8)
                        acc[axis + 1] = stats.clamp("home", acc[axis + 1] + f, 24)
                        record[axis + 1] = stats.clamp("record", record[axis + 1] - f, 24)

                self.collect(index, record, bound)

            for home in homes:
                self.collect(home["index"], home["acc"], bound)

        for index, (start, total) in bound.items():
            if any(abs(start[axis]) + total[axis] > (1 << 28) - 1 for axis in range(3)):
                raise OrderDependent("force sum of atom %d can reach the 29-bit limit, "
                                     "so it depends on the order of return" % index)

    def collect(self, index, item, bound):
        word = self.word(index)
        if index not in bound:
            bound[index] = (word.forces(), [0, 0, 0])
        total = bound[index][1]
        for axis in range(3):
            total[axis] += abs(item[axis + 1])
        word.rho = sat(word.rho + item[0], 24)
        word.fx = sat(word.fx + item[1], 29)
        word.fy = sat(word.fy + item[2], 29)
        word.fz = sat(word.fz + item[3], 29)


# arithmetic self-test

def round_ties_away(x, k):
    magnitude = (abs(x) + (1 << (k - 1))) >> k
    return magnitude if x >= 0 else -magnitude


def wrap(x, n):
    return signed(x, n)


def check_arithmetic(rounding, saturation):
    vectors = [
        ("rnd12(2048)", rounding(2048, 12), 1),
        ("rnd12(-2048)", rounding(-2048, 12), 0),
        ("rnd12(-2049)", rounding(-2049, 12), -1),
        ("rnd12(2047)", rounding(2047, 12), 0),
        ("rnd12(6144)", rounding(6144, 12), 2),
        ("rnd12(-6144)", rounding(-6144, 12), -1),
        ("rnd8(128)", rounding(128, 8), 1),
        ("rnd8(-128)", rounding(-128, 8), 0),
        ("rnd8(-129)", rounding(-129, 8), -1),
        ("rnd8(-384)", rounding(-384, 8), -1),
        ("sat16(40000)", saturation(40000, 16), 32767),
        ("sat16(-40000)", saturation(-40000, 16), -32768),
        ("sat16(-32768)", saturation(-32768, 16), -32768),
        ("sat24(8388608)", saturation(8388608, 24), 8388607),
        ("sat24(-8388609)", saturation(-8388609, 24), -8388608),
        ("sat29(268435456)", saturation(268435456, 29), 268435455),
    ]
    failures = [(name, got, want) for name, got, want in vectors if got != want]

    # c2 * u ties at u = 2048, so the two rounding steps decide the result
    a1 = -300 + rounding(500 * 2048, 12)
    y = saturation(100 + rounding(a1 * 2048, 12), 16)
    if y != 75:
        failures.append(("interpolate(100, -300, 500, 2048)", y, 75))
    a1 = 0 + rounding(-1 * 2048, 12)
    y = saturation(7 + rounding(a1 * 2048, 12), 16)
    if y != 7:
        failures.append(("interpolate(7, 0, -1, 2048)", y, 7))
    return failures


def main(argv):
    rounding = round_ties_away if "--broken" in argv else rnd
    saturation = wrap if "--wrap" in argv else sat
    failures = check_arithmetic(rounding, saturation)
    for name, got, want in failures:
        print("MISMATCH %s = %d, expected %d" % (name, got, want))
    print("ARITHMETIC FAIL" if failures else "ARITHMETIC PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
