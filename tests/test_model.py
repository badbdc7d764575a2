# ----------------------------------------------------------------------------
# test_model.py : reference model against hand-worked figures
# ----------------------------------------------------------------------------

import os
import sys
from types import SimpleNamespace

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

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


@pytest.mark.parametrize("value, rounded", [
    (-1, 0), (-2, -4), (-3, -4), (-5, -4), (-6, -8), (-7, -8), (-10, -12), (-66, -68),
    (1, 0), (2, 4), (6, 8), (8191, 8192), (-8190, -8192), (-8191, -8192),
])
def test_round_to_four(value, rounded):
    assert model.round_component(value) == rounded


def test_largest_cost():
    # both predictors 8,192 away in both components: 2 + 29 + 29 + 1 bins
    merge = [(8191, 8191), (8190, 8191)] + [(0, 0)] * 4
    assert model.best_option((-7, -93), merge) == (61, 8)
    assert model.cost_of(0xFFFF, 61, 0xFFFF) == 15615 + 65535 == 81150


# ----------------------------------------------------------------------------
# Merge list
# ----------------------------------------------------------------------------

def test_merge_prunes_two_newest_only():
    a, b, u, w, z = (-8, 0), (0, -8), (-16, 0), (-24, 0), (-32, 0)
    neighbours = SimpleNamespace(left_avail=1, left_vector=a, above_avail=1, above_vector=b)
    # history oldest first: the newest equals A1 and is skipped, the third
    # newest equals B1 and is kept
    assert model.merge_list(neighbours, [z, w, b, u, a]) == [a, b, u, b, w, z]
    same = SimpleNamespace(left_avail=1, left_vector=a, above_avail=1, above_vector=a)
    assert model.merge_list(same, [u]) == [a, u, (0, 0), (0, 0), (0, 0), (0, 0)]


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
