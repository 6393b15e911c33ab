import sys

import numpy as np

import mxu_model as mm


def random_model(generator):
    model = mm.Model()
    model.regfile.data[:] = generator.integers(0, 256, size=model.regfile.data.shape, dtype=np.uint8)
    model.regfile.known[:] = True
    return model


def lane_mma(data, vd, vs1, vs2, bsel, cslot, acc, steps_m1):
    """The same operation as four lanes run it, one step a cycle, from the lane command definition."""
    result = data[vd].copy()
    for lane in range(4):
        totals = np.zeros((2, 2), dtype=np.int64)
        if acc:
            for row in range(2):
                group = 8 * cslot + 2 * lane + row
                for column in range(2):
                    first = 8 * group + 4 * column
                    totals[row, column] = int.from_bytes(bytes(data[vd][first:first + 4]), "little")
        for step in range(steps_m1 + 1):
            a_group = 8 * (step // 2) + 2 * lane + step % 2
            b_group = 16 * bsel + step
            a_bytes = data[vs1][8 * a_group:8 * a_group + 8].astype(np.int8).astype(np.int64)
            b_bytes = data[vs2][8 * b_group:8 * b_group + 8].astype(np.int8).astype(np.int64)
            for row in range(2):
                for column in range(2):
                    totals[row, column] += sum(a_bytes[4 * row + t] * b_bytes[4 * column + t] for t in range(4))
        for row in range(2):
            group = 8 * cslot + 2 * lane + row
            for column in range(2):
                first = 8 * group + 4 * column
                value = int(totals[row, column]) % (1 << 32)
                result[first:first + 4] = np.frombuffer(value.to_bytes(4, "little"), dtype=np.uint8)
    return result


def mma_matches_lanes(generator, corrupt=False):
    model = random_model(generator)
    vd, vs1, vs2 = (int(value) for value in generator.integers(0, 32, size=3))
    bsel, cslot, acc, steps_m1 = int(generator.integers(4)), int(generator.integers(8)), int(generator.integers(2)), int(generator.integers(16))
    expected = lane_mma(model.regfile.data, vd, vs1, vs2, bsel, cslot, acc, steps_m1)
    model.dispatch(mm.encode_mma(1, vd, vs1, vs2, bsel, cslot, acc, steps_m1))
    if corrupt:
        model.regfile.data[vd][8 * 8 * cslot] ^= 1
    return np.array_equal(model.regfile.data[vd], expected)


# CHECKS

def test_fields():
    uop = mm.encode_mma(0xA5, 7, 8, 9, 2, 5, 1, 11, filler=(1 << 96) - 1)
    assert mm.decode(uop) == {"opcode": 3, "id": 0xA5, "vd": 7, "vs1": 8, "vs2": 9, "bsel": 2, "cslot": 5, "acc": 1, "steps_m1": 11}
    uop = mm.encode_load(3, 30, 60, 17, filler=(1 << 96) - 1)
    assert mm.decode(uop) == {"opcode": 1, "id": 3, "vd": 30, "tag_base": 60, "offset": 17}
    assert mm.completion_word(0x12, mm.KIND_ILLEGAL, True) == 0x0412


def test_mma_against_lanes():
    generator = np.random.default_rng(7)
    for _ in range(200):
        assert mma_matches_lanes(generator)


def test_lane_check_sees_a_wrong_result():
    generator = np.random.default_rng(8)
    assert not mma_matches_lanes(generator, corrupt=True)


def test_mma_small_numbers():
    model = mm.Model()
    model.regfile.write(1, np.full(512, 0xFF, dtype=np.uint8))
    model.regfile.write(2, np.full(512, 2, dtype=np.uint8))
    model.regfile.write(3, np.zeros(512, dtype=np.uint8))
    model.dispatch(mm.encode_mma(0, 3, 1, 2, cslot=1, steps_m1=0))
    word = int.from_bytes(bytes(model.regfile.data[3][64:68]), "little")
    assert word == (1 << 32) - 8
    model.dispatch(mm.encode_mma(0, 3, 1, 2, cslot=1, acc=1, steps_m1=1))
    word = int.from_bytes(bytes(model.regfile.data[3][64:68]), "little")
    assert word == (1 << 32) - 24
    assert not model.regfile.data[3][:64].any()


def test_unknown_operand():
    model = random_model(np.random.default_rng(9))
    model.regfile.known[4][8 * 2 + 5] = False
    model.dispatch(mm.encode_mma(0, 5, 4, 6, cslot=2, steps_m1=3))
    known = model.regfile.known[5].reshape(64, 2, 4)
    assert not known[16 + 3].any()
    assert known[16 + 2].all() and known[16 + 4].all()


def test_misaligned_load():
    generator = np.random.default_rng(10)
    lines = [generator.integers(0, 256, size=64, dtype=np.uint8) for _ in range(9)]
    model = mm.Model()
    word = model.dispatch(mm.encode_load(4, 9, 0, 37), lines)
    assert word == 0x0104
    for x in (0, 26, 27, 511):
        assert model.regfile.data[9][x] == lines[(37 + x) // 64][(37 + x) % 64]
    assert model.window.tail == 9


def test_tag_window():
    model = mm.Model()
    assert model.dispatch(mm.encode_load(1, 0, 5)) == 0x0501
    assert model.window.tail == 0 and model.tag_mismatch
    window = mm.TagWindow()
    for _ in range(6):
        window.allocate(9)
    assert window.free_tags() == 10 and window.accepts_dispatch()
    window.allocate(2)
    assert not window.accepts_dispatch()
    assert window.owner(55) == 54 and window.owner(56) is None and window.owner(1) == 0


def test_store_beats():
    model = random_model(np.random.default_rng(11))
    model.regfile.forget(12, 3)
    model.dispatch(mm.encode_store(9, 12))
    assert len(model.beats) == 8
    assert not model.beats[3][1].any() and model.beats[4][1].all()
    assert np.array_equal(model.beats[7][0], model.regfile.data[12][448:512])


def main():
    failed = 0
    for name, check in sorted(globals().items()):
        if name.startswith("test_"):
            try:
                check()
                print(f"pass {name}")
            except AssertionError:
                failed += 1
                print(f"FAIL {name}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
