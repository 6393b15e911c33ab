import argparse
import sys

import numpy as np

NUM_VREGS = 32
REG_BYTES = 512
LINE_BYTES = 64
LINES_PER_REG = 8
NUM_TAGS = 64
LOAD_TAGS_MAX = 9
QUEUE_DEPTH = 8
UOP_BITS = 96

OP_VLOAD = 1
OP_VSTORE = 2
OP_MMA = 3

KIND_ILLEGAL = 0
KIND_LOAD = 1
KIND_STORE = 2
KIND_MMA = 3


# MICRO-OP FORMAT

def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def place(value, high, low):
    width = high - low + 1
    if value < 0 or value >= 1 << width:
        raise ValueError(f"{value} does not fit bits [{high}:{low}]")
    return value << low


def encode_raw(opcode, ident, filler=0):
    return place(opcode, 2, 0) | place(ident, 10, 3) | (filler & ~((1 << 11) - 1) & ((1 << UOP_BITS) - 1))


def encode_load(ident, vd, tag_base, offset=0, filler=0):
    kept = ~((1 << 28) - 1)
    return (place(OP_VLOAD, 2, 0) | place(ident, 10, 3) | place(vd, 15, 11) | place(tag_base, 21, 16)
            | place(offset, 27, 22) | (filler & kept & ((1 << UOP_BITS) - 1)))


def encode_store(ident, vs, filler=0):
    kept = ~((1 << 16) - 1)
    return place(OP_VSTORE, 2, 0) | place(ident, 10, 3) | place(vs, 15, 11) | (filler & kept & ((1 << UOP_BITS) - 1))


def encode_mma(ident, vd, vs1, vs2, bsel=0, cslot=0, acc=0, steps_m1=0, filler=0):
    kept = ~((1 << 36) - 1)
    return (place(OP_MMA, 2, 0) | place(ident, 10, 3) | place(vd, 15, 11) | place(vs1, 20, 16) | place(vs2, 25, 21)
            | place(bsel, 27, 26) | place(cslot, 30, 28) | place(acc, 31, 31) | place(steps_m1, 35, 32)
            | (filler & kept & ((1 << UOP_BITS) - 1)))


def decode(uop):
    opcode = field(uop, 2, 0)
    fields = {"opcode": opcode, "id": field(uop, 10, 3)}
    if opcode == OP_VLOAD:
        fields.update(vd=field(uop, 15, 11), tag_base=field(uop, 21, 16), offset=field(uop, 27, 22))
    elif opcode == OP_VSTORE:
        fields.update(vs=field(uop, 15, 11))
    elif opcode == OP_MMA:
        fields.update(vd=field(uop, 15, 11), vs1=field(uop, 20, 16), vs2=field(uop, 25, 21), bsel=field(uop, 27, 26),
                      cslot=field(uop, 30, 28), acc=field(uop, 31, 31), steps_m1=field(uop, 35, 32))
    return fields


def completion_word(ident, kind, error):
    return ident | kind << 8 | int(bool(error)) << 10


def load_tag_count(offset):
    return LINES_PER_REG if offset == 0 else LINES_PER_REG + 1


# TAG WINDOW

class TagWindow:
    def __init__(self):
        self.tail = 0
        self.held = []

    def free_tags(self):
        return NUM_TAGS - sum(count for _, count in self.held)

    def accepts_dispatch(self):
        return self.free_tags() >= LOAD_TAGS_MAX

    def allocate(self, count):
        if self.free_tags() < count:
            raise RuntimeError("tag window overflow")
        base = self.tail
        self.held.append((base, count))
        self.tail = (self.tail + count) % NUM_TAGS
        return base

    def release(self, base):
        for number, (held_base, _) in enumerate(self.held):
            if held_base == base:
                del self.held[number]
                return
        raise KeyError(f"no load holds tag base {base}")

    def owner(self, tag):
        for base, count in self.held:
            if (tag - base) % NUM_TAGS < count:
                return base
        return None

    @staticmethod
    def tags(base, count):
        return [(base + number) % NUM_TAGS for number in range(count)]


# REGISTER FILE

class RegisterFile:
    def __init__(self):
        self.data = np.zeros((NUM_VREGS, REG_BYTES), dtype=np.uint8)
        self.known = np.zeros((NUM_VREGS, REG_BYTES), dtype=bool)

    def forget(self, vreg, line=None):
        span = slice(None) if line is None else slice(line * LINE_BYTES, (line + 1) * LINE_BYTES)
        self.data[vreg, span] = 0
        self.known[vreg, span] = False

    def write(self, vreg, values, start=0):
        values = np.asarray(values, dtype=np.uint8)
        span = slice(start, start + len(values))
        self.data[vreg, span] = values
        self.known[vreg, span] = True

    def line(self, vreg, line):
        span = slice(line * LINE_BYTES, (line + 1) * LINE_BYTES)
        return self.data[vreg, span].copy(), self.known[vreg, span].copy()


def signed_bytes(values):
    return np.asarray(values, dtype=np.uint8).astype(np.int8).astype(np.int64)


def load_image(offset, lines):
    memory = np.concatenate([np.asarray(line, dtype=np.uint8) for line in lines])
    return memory[offset:offset + REG_BYTES]


def mma_operands(regfile, vs1, vs2, bsel, steps_m1):
    depth = 4 * (steps_m1 + 1)
    a_index = np.zeros((8, depth), dtype=np.int64)
    b_index = np.zeros((depth, 2), dtype=np.int64)
    for row in range(8):
        for q in range(depth):
            group = 8 * (q // 8) + 2 * (row // 2) + (q // 4) % 2
            a_index[row, q] = 8 * group + 4 * (row % 2) + q % 4
    for q in range(depth):
        for column in range(2):
            b_index[q, column] = 8 * (16 * bsel + q // 4) + 4 * column + q % 4
    a_values = signed_bytes(regfile.data[vs1][a_index])
    b_values = signed_bytes(regfile.data[vs2][b_index])
    a_known = regfile.known[vs1][a_index]
    b_known = regfile.known[vs2][b_index]
    return a_values, a_known, b_values, b_known


def accumulator_bytes(cslot):
    """Byte numbers of C[row][column] in the destination, four each, little end first."""
    index = np.zeros((8, 2, 4), dtype=np.int64)
    for row in range(8):
        for column in range(2):
            first = 8 * (8 * cslot + row) + 4 * column
            index[row, column] = np.arange(first, first + 4)
    return index


# ARCHITECTURAL MODEL

class Model:
    def __init__(self):
        self.regfile = RegisterFile()
        self.window = TagWindow()
        self.completions = []
        self.beats = []
        self.illegal_op = False
        self.tag_mismatch = False
        self.stray_tag = False
        self.mma_steps = 0
        self.load_lines = 0

    def reset(self, lost_writes=()):
        """The clk reset: the window and status clear; lost_writes are (register, line or None) left unknown."""
        self.window = TagWindow()
        self.illegal_op = False
        self.tag_mismatch = False
        self.stray_tag = False
        for vreg, line in lost_writes:
            self.regfile.forget(vreg, line)

    def stray_line(self, tag):
        if self.window.owner(tag) is not None:
            raise ValueError(f"tag {tag} belongs to a load in flight")
        self.stray_tag = True
        self.load_lines += 1

    def dispatch(self, uop, lines=None):
        """Run one micro-op to its end and return its completion word. A load takes its memory lines by tag order."""
        fields = decode(uop)
        opcode, ident = fields["opcode"], fields["id"]
        if opcode == OP_VLOAD:
            word = self._load(fields, lines)
        elif opcode == OP_VSTORE:
            word = self._store(fields)
        elif opcode == OP_MMA:
            word = self._mma(fields)
        else:
            self.illegal_op = True
            word = completion_word(ident, KIND_ILLEGAL, True)
        self.completions.append(word)
        return word

    def _load(self, fields, lines):
        if fields["tag_base"] != self.window.tail:
            self.tag_mismatch = True
            return completion_word(fields["id"], KIND_LOAD, True)
        count = load_tag_count(fields["offset"])
        if lines is None or len(lines) != count:
            raise ValueError(f"a load at offset {fields['offset']} takes {count} memory lines")
        base = self.window.allocate(count)
        self.regfile.write(fields["vd"], load_image(fields["offset"], lines))
        self.load_lines += count
        self.window.release(base)
        return completion_word(fields["id"], KIND_LOAD, False)

    def _store(self, fields):
        for line in range(LINES_PER_REG):
            self.beats.append(self.regfile.line(fields["vs"], line))
        return completion_word(fields["id"], KIND_STORE, False)

    def _mma(self, fields):
        vd, cslot, acc = fields["vd"], fields["cslot"], fields["acc"]
        a_values, a_known, b_values, b_known = mma_operands(self.regfile, fields["vs1"], fields["vs2"], fields["bsel"],
                                                            fields["steps_m1"])
        index = accumulator_bytes(cslot)
        old_bytes = self.regfile.data[vd][index].astype(np.int64)
        old = (old_bytes * (1 << (8 * np.arange(4)))).sum(axis=2)
        known = a_known.all(axis=1)[:, None] & b_known.all(axis=0)[None, :]
        if acc:
            known &= self.regfile.known[vd][index].all(axis=2)
        else:
            old[:] = 0
        result = (old + a_values @ b_values) % (1 << 32)
        result_bytes = (result[:, :, None] >> (8 * np.arange(4))) & 0xFF
        result_bytes = np.where(known[:, :, None], result_bytes, 0)
        self.regfile.data[vd][index] = result_bytes.astype(np.uint8)
        self.regfile.known[vd][index] = np.repeat(known[:, :, None], 4, axis=2)
        self.mma_steps += fields["steps_m1"] + 1
        return completion_word(fields["id"], KIND_MMA, False)


def run_stream(uops, memory_lines):
    """Expected completions and store beats of a micro-op stream, from an idle block with unknown registers."""
    model = Model()
    supply = iter(memory_lines)
    for uop in uops:
        fields = decode(uop)
        lines = None
        if fields["opcode"] == OP_VLOAD and fields["tag_base"] == model.window.tail:
            lines = [next(supply) for _ in range(load_tag_count(fields["offset"]))]
        model.dispatch(uop, lines)
    return model


# HEX FILES

def line_to_hex(values):
    return "".join(f"{byte:02x}" for byte in reversed(bytes(np.asarray(values, dtype=np.uint8))))


def hex_to_line(text):
    raw = bytes.fromhex(text.strip().rjust(2 * LINE_BYTES, "0"))
    return np.frombuffer(raw[::-1], dtype=np.uint8).copy()


def mask_word(known):
    return sum(1 << number for number, flag in enumerate(known) if flag)


def read_hex(path):
    words = []
    with open(path) as source:
        for text in source:
            text = text.split("//")[0].strip()
            if text:
                words.append(text)
    return words


def main():
    parser = argparse.ArgumentParser(description="Expected completions and store beats of a case.")
    parser.add_argument("case", help="case path without suffix, as tests/cases/NAME")
    options = parser.parse_args()
    uops = [int(word, 16) for word in read_hex(f"{options.case}.uops.hex")]
    lines = [hex_to_line(word) for word in read_hex(f"{options.case}.lines.hex")]
    model = run_stream(uops, lines)
    for word in model.completions:
        print(f"completion {word:04x}")
    for data, known in model.beats:
        print(f"beat {line_to_hex(data)} {mask_word(known):016x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
