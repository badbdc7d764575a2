# ----------------------------------------------------------------------------
# test_model.py : reference model against hand-worked figures
# ----------------------------------------------------------------------------

import os
import sys
from types import SimpleNamespace

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import gen_cases  # noqa: E402
import ibc_model as model  # noqa: E402


# ----------------------------------------------------------------------------
# Beats written out by hand
# ----------------------------------------------------------------------------

def vector_bits(x, y):
    return (x & 0x3FFF) | ((y & 0x3FFF) << 14)


def header(x, y, size_log, count, first=0, row_start=0, lambda_=256, left=None, above=None):
    beat = 1 | (row_start << 4) | (first << 5) | ((count - 1) << 8) | (x << 16) | (y << 29)
    beat |= (size_log << 42) | (size_log << 44)
    if left:
        beat |= (1 << 46) | (vector_bits(*left) << 48)
    if above:
        beat |= (1 << 47) | (vector_bits(*above) << 76)
    return beat | (lambda_ << 104)


def candidates(*slots):
    beat = 0
    for number, (vector, hash_cost) in enumerate(slots):
        beat |= (vector_bits(*vector) | (hash_cost << 28) | (1 << 44)) << (64 * number)
    return beat


def word(x, y, width_log, height_log, ibc=0, vector=(0, 0), row_start=0, release=0):
    value = x | (y << 13) | (width_log << 26) | (height_log << 29) | (vector_bits(*vector) << 32)
    return value | (ibc << 60) | (row_start << 61) | (release << 62)


def write(address, data, tag=0):
    return 2 | (tag << 8) | (address << 16) | (data << 32)


def response(address, data, tag=0):
    return 2 | (1 << 4) | (tag << 8) | (address << 16) | (data << 24)


def result(vector, cost, option):
    return vector_bits(*vector) | (cost << 28) | (option << 52)


def result_beat(tag, first=None, second=None, last=1):
    beat = 1 | (last << 4) | (tag << 8)
    if first is not None:
        beat |= (1 << 5) | (first << 16)
    if second is not None:
        beat |= (1 << 6) | (second << 72)
    return beat


# ----------------------------------------------------------------------------
# Bins and rounding
# ----------------------------------------------------------------------------

# |d| = 2 + u, and the Exp-Golomb length grows where u reaches 2^(j+1) - 2
@pytest.mark.parametrize("difference, bins", [
    (0, 1), (1, 3), (-1, 3), (2, 5), (3, 5), (4, 7), (-7, 7), (8, 9), (15, 9), (16, 11), (31, 11),
    (32, 13), (-63, 13), (64, 15), (8191, 27), (-8192, 29), (16383, 29),
])
def test_component_bins(difference, bins):
    assert model.component_bins(difference) == bins


# ties round toward zero, as (a + 2 - (a >= 0)) >> 2
@pytest.mark.parametrize("value, rounded", [
    (-1, 0), (-2, 0), (-3, -4), (-5, -4), (-6, -4), (-7, -8), (-10, -8), (-58, -56), (-66, -64),
    (1, 0), (2, 0), (3, 4), (6, 4), (8191, 8192), (8190, 8188), (-8190, -8188), (-8191, -8192),
])
def test_round_to_four(value, rounded):
    assert model.round_component(value) == rounded


def test_rounded_predictor_ties():
    # A1 (-58, 2) gives R0 (-56, 0), which the first candidate equals, so
    # option 10 is not offered to it and P0 at 1-pel takes 2 + 5 + 5 + 1 bins
    beats = [write(0x02, 256), write(0x03, 64)]
    beats += [header(64, 0, 1, 3, left=(-58, 2)), candidates(((-56, 0), 0), ((-60, 4), 100), ((-64, 0), 200))]
    words = [word(0, 0, 4, 4, row_start=1, release=1), word(64, 0, 2, 2)]
    assert model.run(beats, words) == [
        response(0x02, 256), response(0x03, 64),
        result_beat(0, result((-56, 0), 13, 8), result((-60, 4), 109, 10), last=0),
        result_beat(0, result((-64, 0), 209, 10)),
    ]


def test_largest_cost():
    # both predictors 8,192 away in both components: 2 + 29 + 29 + 1 bins
    merge = [(8191, 8191), (8190, 8191)] + [(0, 0)] * 4
    assert model.best_option((-7, -93), merge) == (61, 8)
    assert model.cost_of(0xFFFF, 61, 0xFFFF) == 15615 + 65535 == 81150


# ----------------------------------------------------------------------------
# Merge list
# ----------------------------------------------------------------------------

def test_merge_prunes_newest_only():
    a, b, u, w, z = (-8, 0), (0, -8), (-16, 0), (-24, 0), (-32, 0)
    neighbours = SimpleNamespace(left_avail=1, left_vector=a, above_avail=1, above_vector=b)
    # history oldest first: the newest equals A1 and is skipped, the third
    # newest equals B1 and is kept
    assert model.merge_list(neighbours, [z, w, b, u, a]) == [a, b, u, b, w, z]
    same = SimpleNamespace(left_avail=1, left_vector=a, above_avail=1, above_vector=a)
    assert model.merge_list(same, [u]) == [a, u, (0, 0), (0, 0), (0, 0), (0, 0)]


def test_merge_keeps_second_newest():
    z, x, y = (-32, -32), (-32, 0), (0, -32)
    neighbours = SimpleNamespace(left_avail=1, left_vector=x, above_avail=0, above_vector=(0, 0))
    assert model.merge_list(neighbours, [z, x, y]) == [x, y, x, z, (0, 0), (0, 0)]

    # the same through a block: Z takes merge index 3, 1 + 4 bins
    words = [word(0, 0, 3, 3, ibc=1, vector=z, row_start=1), word(32, 0, 3, 3, ibc=1, vector=x),
             word(0, 32, 3, 3, ibc=1, vector=y, release=1)]
    beats = [write(0x02, 256), write(0x03, 64), header(32, 32, 1, 3, left=x), candidates((z, 0), (x, 1), (y, 2))]
    assert model.run(beats, words)[2:] == [
        result_beat(0, result(x, 3, 0), result(z, 5, 3), last=0),
        result_beat(0, result(y, 5, 1)),
    ]


def test_option_ties_take_lowest_code():
    v = (-63, -8)
    merge = [(-62, -8), (-63, -7)] + [(0, 0)] * 4
    assert model.best_option(v, merge) == (7, 8)
    v = (-64, -8)
    merge = [(-68, -8), (-63, -8)] + [(0, 0)] * 4
    assert model.best_option(v, merge) == (7, 9)


# ----------------------------------------------------------------------------
# Whole blocks through run()
# ----------------------------------------------------------------------------

def split_order_words(quad_first):
    words = [word(0, 0, 5, 5, row_start=1), word(128, 0, 4, 4)]
    if quad_first:
        words.append(word(192, 0, 4, 4))
    words[-1] |= 1 << 62
    return words


@pytest.mark.parametrize("quad_first", [False, True])
def test_left_region_after_split_order(quad_first):
    # 8 x 8 at (128, 64) with (-64, -64): the left CTU's region 1 stays usable
    # until region 1 of the current CTU is entered
    beats = [header(128, 64, 0, 1), candidates(((-64, -64), 7))]
    output = model.run(beats, split_order_words(quad_first))

    # zero predictors: 4-pel (-16, -16) gives 3 + 11 + 11 bins, option 10 before 11
    expected = result_beat(0) if quad_first else result_beat(0, result((-64, -64), 25 + 7, 10))
    assert output == [expected]


def test_first_block_of_ctu():
    words = [word(0, 0, 5, 5, row_start=1, release=1)]
    beats = [header(128, 0, 3, 2), candidates(((-64, 0), 0), ((-128, 0), 0))]
    # (-64, 0) against zero predictors: 4-pel (-16, 0) gives 3 + 11 + 1 bins
    assert model.run(beats, words) == [result_beat(0, result((-64, 0), 15, 10))]


def test_reach_to_the_left():
    # CTU 64: six CUs of 64 x 64, then a block in the seventh CTU
    words = [word(x, 0, 4, 4, row_start=int(x == 0), release=int(x == 320)) for x in range(0, 384, 64)]
    words.append(word(384, 0, 3, 3))
    vectors = [(-192, 0), (-256, 0), (-320, 0), (-384, 0), (-200, 8)]
    beats = [write(0x01, 1), write(0x02, 1024), write(0x03, 64), header(384, 0, 2, 5)]
    beats += [candidates(*[(vector, 0) for vector in vectors[:4]]), candidates((vectors[4], 0))]

    # CTU 32: twenty CUs of 32 x 32, then a block in the 21st CTU
    words += [word(x, 0, 3, 3, row_start=int(x == 0), release=int(x == 608)) for x in range(0, 640, 32)]
    vectors = [(-480, 0), (-512, 0), (-544, 0), (-640, 0), (-600, 4)]
    beats += [write(0x01, 0), write(0x03, 32), header(640, 0, 1, 5)]
    beats += [candidates(*[(vector, 0) for vector in vectors[:4]]), candidates((vectors[4], 0))]

    # zero predictors: 4-pel (-48, 0) gives 3 + 13 + 1 bins, and (-120, 0) 3 + 15 + 1
    output = model.run(beats, words)
    assert [beat for beat in output if beat & 0xF == 1] == [
        result_beat(0, result((-192, 0), 17, 10)),
        result_beat(1, result((-480, 0), 19, 10)),
    ]
    assert [model.left_ctus(size) for size in (32, 64, 128)] == [15, 3, 1]


def test_small_cu_stays_out_of_history():
    words = [word(0, 0, 0, 0, row_start=1), word(4, 0, 0, 0), word(0, 4, 0, 0),
             word(4, 4, 0, 0, ibc=1, vector=(-8, -8)), word(8, 0, 1, 1), word(0, 8, 1, 1, release=1)]
    beats = [write(0x02, 128), write(0x03, 64), header(8, 8, 0, 2), candidates(((-8, -8), 0), ((-8, 0), 0))]

    # zero predictors: 4-pel (-2, 0) gives 3 + 5 + 1 bins, (-2, -2) 3 + 5 + 5
    assert model.run(beats, words)[2:] == [result_beat(0, result((-8, 0), 9, 10), result((-8, -8), 13, 10))]

    # an 8 x 4 CU does enter the history
    state = model.State()
    state.apply(model.Feedback(word(4, 4, 0, 0, ibc=1, vector=(-8, -8))))
    state.apply(model.Feedback(word(8, 4, 1, 0, ibc=1, vector=(-16, 0))))
    assert state.history == [(-16, 0)]


# Picture A of CTU 32, one column of seventeen row starts, and picture C of
# CTU 128 behind it. The words after A's first one belong to the epoch of C's
# first block, which comes after the CTU 128 write.
def late_words_stream():
    beats = [write(0x01, 0), write(0x02, 32), write(0x03, 544)]
    beats += [header(0, 0, 2, 4, first=1, row_start=1), candidates(((0, 32), 0))]
    beats += [header(0, 32, 2, 4, row_start=1), candidates(((0, -32), 0))]
    beats += [write(0x01, 2), write(0x02, 128), write(0x03, 128)]
    vectors = [(0, 32), (0, 64), (0, 96), (4, 4), (0, 36), (0, 68), (0, 100), (0, 4)]
    beats += [header(0, 0, 2, 8, row_start=1)]
    beats += [candidates(*[(vector, 0) for vector in vectors[:4]]), candidates(*[(vector, 0) for vector in vectors[4:]])]
    words = [word(0, 32 * row, 3, 3, row_start=1, release=int(row in (0, 16))) for row in range(17)]
    words.append(word(0, 0, 3, 3, row_start=1))
    return beats, words


def test_picture_size_across_register_write():
    # Written as CTU 128, rows 1, 5, 9 and 13 would tag tile row 1 with the
    # generation of C's first block, and (0, 32) and (0, 4) would pass V5.
    beats, words = late_words_stream()
    output = model.run(beats, words)
    assert [beat for beat in output if beat & 0xF == 1] == [result_beat(0), result_beat(1), result_beat(2)]

    # A of 256 x 160 whose first word releases A's second block, and whose
    # rows 1 to 4 belong to the epoch of C's first block
    beats = [write(0x01, 0), write(0x02, 256), write(0x03, 160)]
    beats += [header(0, 0, 2, 1, first=1, row_start=1), candidates(((0, 32), 0))]
    beats += [header(32, 0, 2, 1), candidates(((-32, 0), 0))]
    beats += [write(0x01, 2), write(0x03, 128)]
    beats += [header(0, 0, 2, 2, row_start=1), candidates(((0, 32), 0), ((4, 4), 0))]
    beats += [header(32, 0, 2, 3), candidates(((0, 32), 0), ((-32, 32), 0), ((-32, 0), 0))]
    words = [word(x, y, 3, 3, row_start=int(x == 0), release=int((x, y) in ((0, 0), (224, 128))))
             for y in range(0, 160, 32) for x in range(0, 256, 32)]
    words.append(word(0, 0, 3, 3, row_start=1, release=1))

    # 4-pel (-8, 0) against zero predictors: 3 + 9 + 1 bins
    output = model.run(beats, words)
    assert [beat for beat in output if beat & 0xF == 1] == [
        result_beat(0), result_beat(1, result((-32, 0), 13, 10)),
        result_beat(2), result_beat(3, result((-32, 0), 13, 10)),
    ]


def test_generator_keeps_picture_size(tmp_path, monkeypatch):
    # The generator's own check must accept a stream in which A's words are
    # seen only by a block of the next picture
    builder = gen_cases.Builder(1)
    builder.picture(32, 544, 32)
    builder.block(0, 0, 32, 32, [((0, 32), 0, 1)])
    for row in range(17):
        builder.word(0, 32 * row, 32, 32)
        if row == 0:
            builder.block(0, 32, 32, 32, [((0, -32), 0, 1)])
    builder.picture(128, 128, 128)
    vectors = [(0, 32), (0, 64), (0, 96), (4, 4), (0, 36), (0, 68), (0, 100), (0, 4)]
    assert builder.block(0, 0, 32, 32, [(vector, 0, 1) for vector in vectors]) == []
    monkeypatch.setattr(gen_cases, "CASE_DIR", str(tmp_path))
    gen_cases.write_case("late_words", builder)
    assert builder.expected[-1] == result_beat(2)


def test_release_and_first_flag():
    words = [word(0, 0, 1, 1, ibc=0, row_start=1, release=1)]
    beats = [header(8, 0, 0, 1), candidates(((-8, 0), 100))]
    # (-8, 0) reaches the CU of the release word, and (0, 0) predictors give
    # 4-pel (-2, 0): 3 + 5 + 1 bins
    assert model.run(beats, words) == [result_beat(0, result((-8, 0), 109, 10))]
    # with first = 1 the same header is block 1 of epoch 1, which has no words
    beats[0] |= 1 << 5
    assert model.run(beats, words) == [result_beat(0)]


def test_ranking_and_packing():
    words = [word(0, 0, 5, 5, row_start=1, release=1)]
    # eleven references into region 2 of the left CTU, which stays open
    slots = [((-128 + 4 * n, 64), 9 - n % 3) for n in range(11)]
    beats = [header(128, 0, 0, 11)]
    beats += [candidates(*slots[0:4]), candidates(*slots[4:8]), candidates(*slots[8:11])]
    output = model.run(beats, words)
    assert len(output) == 4
    assert [beat & 0xFF for beat in output] == [0x61, 0x61, 0x61, 0x71]


def test_configuration():
    read_id = 3 | (0x5A << 8) | (0x00 << 16)
    write_status = 2 | (1 << 8) | (0x04 << 16) | (0xFFFFFFFF << 32)
    read_bad = 3 | (2 << 8) | (0x09 << 16)
    read_status = 3 | (3 << 8) | (0x04 << 16)
    bad_kind = 0x7
    output = model.run([read_id, bad_kind, read_bad, read_status, write_status], [])
    assert output == [
        2 | (1 << 4) | (0x5A << 8) | (0x49420104 << 24),
        2 | (1 << 4) | (2 << 8) | (0x09 << 16) | (1 << 56),
        2 | (1 << 4) | (3 << 8) | (0x04 << 16) | (0b110 << 24),
        2 | (1 << 4) | (1 << 8) | (0x04 << 16),
    ]


def test_dropped_words_counted():
    read_drops = 3 | (0x05 << 16)
    assert model.run([read_drops], [0] * 17, dropped=(16,)) == [2 | (1 << 4) | (0x05 << 16) | (1 << 24)]


# ----------------------------------------------------------------------------
# Generated cases
# ----------------------------------------------------------------------------

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")


def case_values(name, suffix):
    with open(os.path.join(CASE_DIR, name + suffix)) as handle:
        return [int(line, 16) for line in handle if not line.startswith("//")]


def test_mixed_feedback_shape():
    headers = [item for kind, item in model.parse_ingress(case_values("mixed_feedback", ".ing.hex")) if kind == "block"]
    words = [model.Feedback(value) for value in case_values("mixed_feedback", ".fb.hex")]
    groups = [model.candidate_beat_count(header.count) for header in headers]
    releases = [index for index, word in enumerate(words) if word.release]

    # about half of the CUs have a header
    assert 0.45 < len(headers) / len(words) < 0.55

    # epochs of more words than the previous block's groups plus one (DR-19)
    first = headers[0].first
    long_epochs = 0
    for block in range(first + 1, len(headers)):
        epoch_words = releases[block - first] - releases[block - first - 1]
        if epoch_words > groups[block - 1] + 1:
            long_epochs += 1
    assert long_epochs >= 100
