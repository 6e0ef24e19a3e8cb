# ===========================================================================
# test_model.py  Tests of the reference model and case files
# ===========================================================================

import random
import re
import sys
from collections import Counter
from pathlib import Path

import pytest

MODEL_DIRECTORY = Path(__file__).resolve().parent.parent / "model"
sys.path.insert(0, str(MODEL_DIRECTORY))

import cla_model
import make_cases

MASK = 2**32


def unpack_word(data):
    channels = {}
    for p in range(4):
        for j in range(8):
            channels[(p, j)] = (data >> (256 * p + 32 * j)) & 0xFFFFFFFF
    return channels


def uniform_beat(by_kernel_row):
    return [by_kernel_row[k] for n in range(64) for k in range(3)]


# ===========================================================================
# Stimulus hash
# ===========================================================================

# Each entry follows the definition step by step:
# seed, index, mixed input, first xor-shift, first product, second xor-shift,
# second product, last xor-shift, signed value of bits 23 to 0.
HASH_STEPS = [
    (1, 0,    0x00000001, 0x00000001, 0x85EBCA6B, 0x85EFE535, 0x514E79F9, 0x514E28B7,  5122231),
    (2, 1,    0x9E3779B3, 0x9E37E784, 0x5837EC2C, 0x58352D93, 0x7E32596F, 0x7E32275D,  3286877),
    (3, 1466, 0x09AEDF99, 0x09AED637, 0x3897EEFD, 0x38962A42, 0x2DB39BAA, 0x2DB3B619, -4999655),
]


@pytest.mark.parametrize("entry", HASH_STEPS, ids=lambda entry: f"seed{entry[0]}_value{entry[1]}")
def test_stimulus_hash(entry):
    seed, index, mixed, shift1, product1, shift2, product2, shift3, value = entry

    assert mixed == (seed ^ (index * 0x9E3779B1)) % MASK
    assert shift1 == mixed ^ (mixed >> 16)
    assert product1 == (shift1 * 0x85EBCA6B) % MASK
    assert shift2 == product1 ^ (product1 >> 13)
    assert product2 == (shift2 * 0xC2B2AE35) % MASK
    assert shift3 == product2 ^ (product2 >> 16)
    low = shift3 & 0xFFFFFF
    assert value == (low - 2**24 if low >= 2**23 else low)

    assert cla_model.stimulus_value(seed, index) == value


def test_value_index_of_beat():
    beat = 7
    fields = list(cla_model.stimulus_beats(3, beat, 1))[0]
    assert fields[3 * 40 + 2] == cla_model.stimulus_value(3, 1466)
    assert fields[0] == cla_model.stimulus_value(3, 192 * beat)


def test_beat_index_counts_across_layers():
    _, checksums = cla_model.run_case(3, [(1, 2), (1, 1)])
    second_layer = cla_model.stimulus_beats(3, 256, 128)
    _, expected = cla_model.accumulate_layer(second_layer, 1, 1, layer=1)
    assert checksums[1:] == expected


# ===========================================================================
# Small layers against a direct sum
# ===========================================================================

# Output row: (input row, kernel row) pairs that add into it.
FEEDS = {
    1: {0: [(0, 1)]},
    2: {0: [(0, 1), (1, 2)],
        1: [(0, 0), (1, 1)]},
    3: {0: [(0, 1), (1, 2)],
        1: [(0, 0), (1, 1), (2, 2)],
        2: [(1, 0), (2, 1)]},
}


@pytest.mark.parametrize("height", [1, 2, 3])
def test_small_layer_matches_direct_sum(height):
    passes = 2
    generator = random.Random(height)
    beats = {}
    for r in range(height):
        for q in range(passes):
            for c in range(128):
                beats[(r, q, c)] = [generator.randrange(-2**23, 2**23) for _ in range(192)]
    stream = [beats[(r, q, c)] for r in range(height) for q in range(passes) for c in range(128)]

    words, checksums = cla_model.accumulate_layer(stream, height, passes, layer=4)

    expected = {}
    for y, feeds in FEEDS[height].items():
        for c in range(128):
            for n in range(64):
                total = sum(beats[(r, q, c)][3 * n + k] for r, k in feeds for q in range(passes))
                expected[(y, c, n)] = total % MASK

    assert len(words) == 256 * height
    for word in words:
        assert word.layer == 4
        for (p, j), value in unpack_word(word.data).items():
            assert value == expected[(word.row, word.column, 16 * p + 8 * word.half + j)]

    expected_checksums = {}
    for y in range(height):
        total = sum(expected[(y, c, n)] * (1 + c + 128 * n) for c in range(128) for n in range(64))
        expected_checksums[y] = total % MASK
    assert {entry.row: entry.checksum for entry in checksums} == expected_checksums


# ===========================================================================
# Drain order
# ===========================================================================

def single_row(layer, row):
    return [(layer, row, c, h) for c in range(128) for h in (0, 1)]


def row_pair(layer, first, second):
    order = [(layer, first, 0, 0), (layer, first, 0, 1), (layer, second, 0, 0), (layer, second, 0, 1)]
    order += [(layer, first, c, h) for c in range(1, 128) for h in (0, 1)]
    order += [(layer, second, c, h) for c in range(1, 128) for h in (0, 1)]
    return order


def test_drain_order_and_word_count():
    words, checksums = cla_model.run_case(9, [(1, 1), (2, 1), (4, 1)])

    expected = single_row(0, 0)
    expected += row_pair(1, 0, 1)
    expected += single_row(2, 0) + single_row(2, 1) + row_pair(2, 2, 3)
    assert [(w.layer, w.row, w.column, w.half) for w in words] == expected

    assert set(Counter((w.layer, w.row) for w in words).values()) == {256}
    assert [(entry.layer, entry.row) for entry in checksums] == [
        (0, 0), (1, 0), (1, 1), (2, 0), (2, 1), (2, 2), (2, 3)]


def test_head_ahead_of_earlier_body():
    words, _ = cla_model.run_case(3, [(2, 1), (1, 1), (1, 1)])
    pair, first, second = words[:512], words[512:768], words[768:]

    # Seen after all earlier words: the stream is the jobs one after another
    assert cla_model.merge_jobs([pair, first, second], [0, 512, 768]) == words

    # A single row seen in the middle of a column of the pair's second row
    stream = cla_model.merge_jobs([pair, first, second], [0, 301, 768])
    assert [(w.layer, w.row, w.column, w.half) for w in stream[300:306]] == [
        (0, 1, 22, 0), (0, 1, 22, 1), (1, 0, 0, 0), (1, 0, 0, 1), (0, 1, 23, 0), (0, 1, 23, 1)]
    assert stream[:302] + stream[304:514] == pair
    assert stream[514:768] == first[2:]
    assert sorted(stream) == sorted(words)

    # Seen in the last column of the pair's first row: that column goes first
    stream = cla_model.merge_jobs([pair, first, second], [0, 256, 768])
    assert [(w.layer, w.row, w.column, w.half) for w in stream[254:260]] == [
        (0, 0, 126, 0), (0, 0, 126, 1), (0, 0, 127, 0), (0, 0, 127, 1), (1, 0, 0, 0), (1, 0, 0, 1)]
    assert stream[258:260] == first[:2]


# ===========================================================================
# Wrap-around
# ===========================================================================

def test_sum_wraps_modulo_2_to_the_32():
    stream = [uniform_beat([0, 5, 0])] * 128 + [uniform_beat([0, -7, 0])] * 128
    words, checksums = cla_model.accumulate_layer(stream, 1, 2)
    assert {w.data for w in words} == {int("FFFFFFFE" * 32, 16)}
    weights = sum(1 + c + 128 * n for c in range(128) for n in range(64))
    assert checksums[0].checksum == (-2 * weights) % MASK

    most_negative = uniform_beat([-2**23, -2**23, -2**23])
    words, _ = cla_model.accumulate_layer([most_negative] * (3 * 3 * 128), 3, 3)
    middle = [w for w in words if w.row == 1]
    assert {w.data for w in middle} == {int(f"{(-9 * 2**23) % MASK:08X}" * 32, 16)}


# ===========================================================================
# Command line and case files
# ===========================================================================

def test_command_line_prints_case_lines(capsys):
    cla_model.main(["--seed", "0x5", "--layer", "2", "1", "--layer", "1", "1"])
    printed = capsys.readouterr().out.splitlines()
    assert printed[:3] == ["seed 5", "layer 2 1", "layer 1 1"]
    assert [line.rsplit(" ", 1)[0] for line in printed[3:]] == ["row 0 0", "row 0 1", "row 1 0"]
    assert all(re.fullmatch(r"row \d+ \d+ [0-9a-f]{8}", line) for line in printed[3:])
    assert printed == cla_model.case_lines(5, [(2, 1), (1, 1)])


def test_row_line_format():
    assert cla_model.row_line(cla_model.RowChecksum(1, 17, 0xABC)) == "row 1 17 00000abc"


def test_case_files_are_current():
    directory = make_cases.CASES_DIRECTORY
    committed = {path.stem for path in directory.glob("*.case")}
    assert committed == set(make_cases.CASES)
    for name, (seed, layers) in make_cases.CASES.items():
        text = (directory / f"{name}.case").read_text()
        assert text.startswith("# ")
        assert text == make_cases.case_text(seed, layers)
