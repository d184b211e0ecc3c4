"""Self-test of the reference model and of the committed scenario files."""

import itertools
import pathlib
import sys
import tempfile

# keep the source folders free of bytecode caches
sys.dont_write_bytecode = True

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(CASES))

import acl_model  # noqa: E402
from acl_model import (  # noqa: E402
    AclModel, CORRECTED, NO_ERROR, OKAY, OP_INIT, OP_READ, OP_WRITE, Result,
    SLVERR, TABLE_ACTION, TABLE_INDEX, TABLE_SLICE, UNCORRECTABLE, cmd_value,
    ecc_decode, ecc_encode,
)

SAMPLE_WORDS = (0, 1, 0xFFFF_FFFF, 0xDEAD_BEEF, 0x8000_0000, 0x1234_5678)


def expect_failure(check, *args):
    try:
        check(*args)
    except AssertionError:
        return
    raise AssertionError(f"{check.__name__} passed on a broken input")


# SEC-DED

def check_known_code_words(encode):
    assert encode(0) == 0
    # d[0] sits at position 3 = 0b000011, so c[0] = c[1] = 1, and p is the
    # XOR of d[0], c[0] and c[1].
    assert encode(1) == 1 | 0b000011 << 32 | 1 << 38
    # d[31] sits at position 38 = 0b100110: c[1], c[2] and c[5], four ones.
    assert encode(1 << 31) == 1 << 31 | 0b100110 << 32 | 0 << 38
    # d[4] at position 9 = 0b001001
    assert encode(1 << 4) == 1 << 4 | 0b001001 << 32 | 1 << 38


def check_single_flips(encode, decode):
    for data in SAMPLE_WORDS:
        word = encode(data)
        assert decode(word) == (data, NO_ERROR)
        for bit in range(39):
            assert decode(word ^ 1 << bit) == (data, CORRECTED), (hex(data), bit)


def check_double_flips(encode, decode):
    for data in SAMPLE_WORDS[:3]:
        word = encode(data)
        for first, second in itertools.combinations(range(39), 2):
            flipped = word ^ 1 << first ^ 1 << second
            assert decode(flipped)[1] == UNCORRECTABLE, (hex(data), first, second)


def test_data_positions():
    assert acl_model.DATA_POSITIONS[:5] == (3, 5, 6, 7, 9)
    assert acl_model.DATA_POSITIONS[31] == 38
    assert len(acl_model.DATA_POSITIONS) == 32


def test_known_code_words():
    check_known_code_words(ecc_encode)


def test_single_flips_corrected():
    check_single_flips(ecc_encode, ecc_decode)


def test_double_flips_detected():
    check_double_flips(ecc_encode, ecc_decode)


def test_syndrome_above_38():
    word = ecc_encode(0x0BAD_F00D)
    for s in range(39, 64):
        flipped = word ^ s << 32
        if bin(s).count("1") % 2 == 0:
            flipped ^= 1 << 38
        assert acl_model.syndrome(flipped) == s
        assert ecc_decode(flipped) == (0x0BAD_F00D, UNCORRECTABLE)


def test_codec_checks_catch_broken_codecs():
    def no_check_bits(data):
        return data | acl_model.parity(data) << 38

    def shifted_decode(word):
        data, outcome = ecc_decode(word)
        if outcome == CORRECTED and acl_model.syndrome(word) == 5:
            data ^= 0b11 << 1
        return data, outcome

    expect_failure(check_known_code_words, no_check_bits)
    expect_failure(check_single_flips, ecc_encode, shifted_decode)
    expect_failure(check_double_flips, ecc_encode,
                   lambda word: (word & 0xFFFF_FFFF, CORRECTED))


# lookup

def model_with(entries=40):
    model = AclModel(entries)
    model.start()
    return model


def stage(model, data):
    for w in range(8):
        model.axi_write(0x100 + 4 * w, data[w] if w < len(data) else 0)


def write(model, value, data):
    stage(model, data)
    return model.axi_write(0x00C, value)


def set_rule(model, slice_number, bucket, entry, priority, value=0, mask=0):
    words = model.slice[slice_number]
    words[entry][bucket] = value | mask << 128
    sram = 48 + entry // 16
    shift = 16 * (entry % 16)
    word = words[sram][bucket] & ~(0xFFFF << shift)
    words[sram][bucket] = word | (1 << 12 | priority) << shift


def test_key_builder_example():
    model = model_with()
    model.key_offset[2] = 9
    model.index_bit[0] = 21
    header = 1 << 77
    assert model.build_key(header) >> 21 & 1
    assert model.index_address(model.build_key(header)) & 1
    assert model.index_address(model.build_key(header ^ 1 << 77)) & 1 == 0


def test_chain_example():
    model = model_with()
    fields = [1 << 6 | 63, 5, 0, 0]
    data = sum(f << 8 * s for s, f in enumerate(fields))
    assert model.buckets(data) == [[63, 0], [5], [0], [0]]


def test_rule_index_range():
    model = model_with()
    assert model.rule_number(0, 0, 0) == 0
    assert model.rule_number(3, 63, 39) == 10_239
    assert model.rule_number(1, 2, 3) == 2560 + 80 + 3
    assert model.action_tables == 5 and model.meta_srams == 3
    small = AclModel(12)
    assert small.action_tables == 2 and small.meta_srams == 1
    assert small.rule_number(3, 63, 11) == 3071


def check_ties(model):
    # entries of one bucket
    set_rule(model, 0, 0, 7, 500)
    set_rule(model, 0, 0, 3, 500)
    set_rule(model, 0, 0, 39, 500)
    assert model.lookup(0).rule == 3
    # slices: slice 1 entry 0 against slice 0 entry 3
    set_rule(model, 1, 0, 0, 500)
    assert model.lookup(0).rule == 3
    set_rule(model, 1, 0, 1, 501)
    assert model.lookup(0).rule == 2561
    # wrap: bucket 0 read in the last slot of slice 2 wins the tie
    model.index[0] = ecc_encode(0x00 | 0x00 << 8 | (3 << 6 | 62) << 16)
    set_rule(model, 2, 62, 0, 900)
    set_rule(model, 2, 63, 0, 900)
    set_rule(model, 2, 0, 39, 900)
    set_rule(model, 2, 1, 0, 900)
    assert model.lookup(0).rule == 5120 + 39


def test_ties():
    check_ties(model_with())


def test_tie_check_catches_reversed_tie_rule():
    class HigherIndexWins(AclModel):
        def beats(self, candidate, best):
            return (candidate[0], candidate[1]) > (best[0], best[1])

    broken = HigherIndexWins()
    broken.start()
    expect_failure(check_ties, broken)


def test_results_table():
    model = model_with()
    model.axi_write(0x010, 0xDEFA)
    assert model.lookup(0) == Result(0, 0, 0, 0xDEFA)

    set_rule(model, 0, 0, 1, 10)
    model.action[0][1] = ecc_encode(0x1111) ^ 1 << 7
    assert model.lookup(0) == Result(1, 0, 1, 0x1111)
    model.action[0][1] ^= 1 << 9
    assert model.lookup(0) == Result(1, 1, 1, 0xDEFA)

    model.index[0] = ecc_encode(0) ^ 0b11
    assert model.lookup(0) == Result(0, 1, 0, 0xDEFA)
    assert model.ecc_uncorr == [1, 1, 0, 0, 0, 0]
    assert model.ecc_corr == [0, 1, 0, 0, 0, 0]
    assert model.ecc_last[:2] == [1 << 31 | 0, 1 << 31 | 1]


def test_masks_and_valid():
    model = model_with()
    set_rule(model, 0, 0, 0, 5, value=0xA5, mask=0xFF)
    model.key_offset[0] = 1
    assert model.lookup(0xA5 << 8).rule == 0
    assert not model.lookup(0xA4 << 8).hit
    model.slice[0][48][0] &= ~(1 << 12)
    assert not model.lookup(0xA5 << 8).hit
    # fields beyond ENTRIES are ignored
    model.slice[0][50][0] = 0xFFFF << 16 * 8
    assert not model.lookup(0).hit


# registers and commands

def test_registers():
    model = model_with()
    assert model.axi_read(0x000) == (0x4841_0528, OKAY)
    assert model.axi_read(0x003) == (0x4841_0528, OKAY)
    assert model.axi_write(0x000, 0) == SLVERR
    for address in (0x014, 0x0AC, 0x120, 0x20C, 0x260, 0x8000):
        assert model.axi_read(address) == (0, SLVERR)
        assert model.axi_write(address, 1) == SLVERR
    assert model.axi_write(0x040, 0xFFFF_FFFF) == OKAY
    assert model.axi_read(0x040) == (0x3F, OKAY)
    assert model.axi_write(0x0A8, 0xFFFF_FFFF) == OKAY
    assert model.axi_read(0x0A8) == (0x7F, OKAY)
    assert model.axi_read(0x008) == (0x104, OKAY)
    model.axi_write(0x008, 0x4)
    assert model.axi_read(0x008) == (0x100, OKAY)
    model.axi_write(0x004, 0)
    assert model.axi_read(0x008) == (0x000, OKAY)


def test_counters_saturate():
    model = model_with()
    model.index_bit[1] = 1
    header = 0b10
    assert model.index_address(model.build_key(header)) == 2
    model.index[2] = ecc_encode(0) ^ 1
    model.ecc_corr[0] = 0xFFFE
    model.lookup(header)
    model.lookup(header)
    assert model.ecc_corr[0] == 0xFFFF
    assert model.ecc_last[0] == 1 << 31 | 2
    model.axi_write(0x200, 0)
    assert model.ecc_corr[0] == 0


def test_commands():
    model = model_with()
    assert write(model, cmd_value(OP_WRITE, TABLE_INDEX, 7), [0x55]) == OKAY
    assert model.index[7] == ecc_encode(0x55)
    assert write(model, cmd_value(OP_WRITE, TABLE_ACTION, 9, sram=4, raw=1),
                 [0x55, 0xFF]) == OKAY
    assert model.action[4][9] == 0x55 | 0x7F << 32
    assert model.axi_write(0x00C, cmd_value(OP_READ, TABLE_ACTION, 9, sram=4)) == OKAY
    assert model.data[1] == 0x7F and model.rd_uncorr and not model.rd_corr

    word = (1 << 256) - 12345
    stage(model, [word >> 32 * w & 0xFFFF_FFFF for w in range(8)])
    assert model.axi_write(0x00C, cmd_value(OP_WRITE, TABLE_SLICE, 63, 3, 50)) == OKAY
    stage(model, [])
    assert model.axi_write(0x00C, cmd_value(OP_READ, TABLE_SLICE, 63, 3, 50)) == OKAY
    assert sum(d << 32 * w for w, d in enumerate(model.data)) == word

    before = model.data[:]
    for value in (cmd_value(3), cmd_value(OP_READ, 3),
                  cmd_value(OP_READ, TABLE_SLICE, 0, 0, 40),
                  cmd_value(OP_READ, TABLE_SLICE, 0, 0, 51),
                  cmd_value(OP_READ, TABLE_SLICE, 64, 0, 0),
                  cmd_value(OP_READ, TABLE_ACTION, 0, sram=5)):
        assert model.axi_write(0x00C, value) == SLVERR
        assert model.data == before
    assert model.axi_write(0x00C, 0xFFFF_FFFE) == OKAY
    assert model.axi_read(0x00C) == (0x07FF_3FF6, OKAY)
    assert model.index[7] == 0 and model.action[4][9] == 0
    assert model.slice[3][50][63] == 0


# scenario files

def replay(path, model):
    """Run a scenario file on a model and assert every expected value."""
    pending = []
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// Generated by `python3 tests/cases/gen_cases.py`")
    ended = False
    for number, line in enumerate(lines, 1):
        if line.startswith("//"):
            continue
        assert len(line) == 130 and not ended, (path.name, number)
        record = int(line, 16)
        op, payload = record >> 512, record & (1 << 512) - 1
        where = (path.name, number)
        if op == 0:
            assert not pending, where
            ended = True
        elif op == 1:
            response = model.axi_write(payload & 0xFFFF, payload >> 16 & 0xFFFF_FFFF)
            assert response == payload >> 48 & 3, where
        elif op in (2, 7):
            if op == 2:
                stage(model, [payload >> 32 + 32 * w & 0xFFFF_FFFF for w in range(8)])
            response = model.axi_write(0x00C, payload & 0xFFFF_FFFF)
            assert response == payload >> 288 & 3, where
            if op == 7:
                expected = [payload >> 32 + 32 * w & 0xFFFF_FFFF for w in range(8)]
                assert model.data == expected, where
                assert model.status() >> 4 & 3 == payload >> 296 & 3, where
        elif op == 3:
            pending.append(model.lookup(payload))
        elif op == 4:
            result = pending.pop(0)
            expected = Result(payload & 1, payload >> 1 & 1, payload >> 2 & 0x3FFF,
                              payload >> 16 & 0xFFFF_FFFF)
            assert result == expected, (where, result, expected)
        elif op == 5:
            assert not pending, where
        elif op == 6:
            data = model.axi_read(payload & 0xFFFF)
            assert data == (payload >> 16 & 0xFFFF_FFFF, payload >> 48 & 3), where
        else:
            raise AssertionError(f"unknown op {op:#x} at {where}")
    assert ended, path.name


def scenario_files():
    files = sorted(CASES.glob("*.hex"))
    assert files, "no scenario files in tests/cases"
    return files


def test_scenarios_replay():
    for path in scenario_files():
        replay(path, model_with())


def test_replay_catches_broken_model_and_file():
    class HigherIndexWins(AclModel):
        def beats(self, candidate, best):
            return (candidate[0], candidate[1]) > (best[0], best[1])

    broken = HigherIndexWins()
    broken.start()
    expect_failure(replay, CASES / "ties.hex", broken)

    lines = (CASES / "random.hex").read_text().splitlines()
    record = next(n for n, line in enumerate(lines) if line.startswith("04"))
    lines[record] = lines[record][:-1] + "%x" % (int(lines[record][-1], 16) ^ 1)
    with tempfile.TemporaryDirectory() as scratch:
        damaged = pathlib.Path(scratch) / "random.hex"
        damaged.write_text("\n".join(lines) + "\n")
        expect_failure(replay, damaged, model_with())


def test_files_are_up_to_date():
    import gen_cases
    for build in gen_cases.SCENARIOS:
        scenario = build()
        path = CASES / f"{scenario.name}.hex"
        assert path.read_text() == scenario.text(), f"{path.name} is out of date"


if __name__ == "__main__":
    passed = failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
            except Exception as error:  # report every failing test
                failed += 1
                print(f"FAILED {name}: {error!r}")
            else:
                passed += 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
