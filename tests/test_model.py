import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import scene  # noqa: E402
import sgm_model as sgm  # noqa: E402

# PARAM reset values
P1, P2, UNIQ = 4, 32, 8


def random_rows(rng, rows, low=-7):
    vectors = rng.integers(low, 8, size=(rows, sgm.WORDS_PER_ROW * sgm.VECTORS_PER_WORD, 8))
    return sgm.pack_vectors(vectors).reshape(rows, sgm.WORDS_PER_ROW, sgm.VECTORS_PER_WORD)


def dot_table():
    """For every dot product that two vectors of -7 to 7 can give, one such pair."""
    products = {a * b: (a, b) for a in range(-7, 8) for b in range(-7, 8)}
    reach = {0: ((), ())}
    for _ in range(8):
        reach = {total + product: (left + (a,), right + (b,))
                 for total, (left, right) in reach.items() for product, (a, b) in products.items()}
    return reach


DOTS = dot_table()


def naive_strip(vectors, x0, last, p1, p2, uniq):
    """The recurrence of the plan written out pixel by pixel, for a few rows."""
    rows = len(vectors)
    right_of = lambda y, x: vectors[y][x - x0 + sgm.DISPARITIES]
    offsets = {"left": (1, 0), "top_left": (1, 1), "top": (0, 1), "top_right": (-1, 1)}
    paths = {name: {} for name in offsets}
    results = []
    for y in range(rows):
        row = []
        for t in range(sgm.TILE):
            x = x0 + t
            left_vector = vectors[y][sgm.WINDOW + t]
            costs = [sgm.MAX_COST if x - d < 0 else sgm.cost(left_vector, right_of(y, x - d))
                     for d in range(sgm.DISPARITIES)]
            fresh = {
                "left": t == 0,
                "top_left": y == 0 or t == 0,
                "top": y == 0,
                "top_right": y == 0 or t == sgm.TILE - 1 or t == last,
            }
            sums = [0] * sgm.DISPARITIES
            for name, (dx, dy) in offsets.items():
                if fresh[name]:
                    current = list(costs)
                else:
                    previous = paths[name][(y - dy, t - dx)]
                    low = min(previous)
                    current = []
                    for d in range(sgm.DISPARITIES):
                        terms = [previous[d], low + p2]
                        if d > 0:
                            terms.append(previous[d - 1] + p1)
                        if d < sgm.DISPARITIES - 1:
                            terms.append(previous[d + 1] + p1)
                        current.append(costs[d] + min(terms) - low)
                paths[name][(y, t)] = current
                sums = [s + c for s, c in zip(sums, current)]
            best = min(range(sgm.DISPARITIES), key=lambda d: (sums[d], d))
            second = min(sums[d] for d in range(sgm.DISPARITIES) if abs(d - best) > 1)
            unique = int(second - sums[best] >= uniq)
            row.append(unique << 15 | sums[best] << 7 | best)
        results.append(row)
    return np.array(results)


# normalizer

def test_normalizer_spike():
    assert sgm.normalize(scene.SPIKE_STACK) == (7, -1, -1, -1, -1, -1, -1, -1)
    assert tuple(sgm.normalize_array(np.array(scene.SPIKE_STACK))) == scene.SPIKE_VECTOR


def test_normalizer_bright_first_sample():
    stack = scene.BRIGHT_STACK
    centered = [8 * s - sum(stack) for s in stack]
    norm = sum(abs(e) for e in centered)
    assert centered[0] == 1260 and norm == 2520
    assert norm.bit_length() - 1 == 11
    assert ((norm << 1) >> 7) & 31 == 7
    assert sgm.RECIPROCAL[7] == 210
    assert sgm.normalize(stack) == (7, -1, -1, -1, -1, -1, -1, -1)


def test_normalizer_table_ends():
    assert sgm.RECIPROCAL[0] == 256
    assert sgm.RECIPROCAL[31] == 130


def test_normalizer_flat_stack_is_zero():
    assert sgm.normalize((90,) * 8) == (0,) * 8
    assert not sgm.normalize_array(np.full((3, 4, 8), 17)).any()


def test_normalizer_array_matches_scalar():
    rng = np.random.default_rng(11)
    stacks = np.concatenate([
        rng.integers(0, 256, size=(3000, 8)),
        rng.integers(0, 3, size=(300, 8)),
        np.eye(8, dtype=np.int64) * 255,
        255 - np.eye(8, dtype=np.int64) * 255,
        [scene.SPIKE_STACK, scene.BRIGHT_STACK],
    ])
    vectors = sgm.normalize_array(stacks.reshape(1, -1, 8)).reshape(-1, 8)
    expected = np.array([sgm.normalize(s) for s in stacks])
    assert (vectors == expected).all()
    assert vectors.min() >= -7 and vectors.max() <= 7


# packing

def test_pack_layout():
    assert sgm.pack_vector((1, 0, 0, 0, 0, 0, 0, 0)) == 0x1
    assert sgm.pack_vector((0, 0, 0, 0, 0, 0, 0, -1)) == 0xF0000000
    assert sgm.pack_vector((7, -7, 0, 0, 0, 0, 0, 0)) == 0x97
    assert sgm.unpack_vector(0x97) == (7, -7, 0, 0, 0, 0, 0, 0)


def test_pack_round_trip():
    rng = np.random.default_rng(5)
    vectors = rng.integers(-8, 8, size=(200, 8))
    words = sgm.pack_vectors(vectors)
    assert [int(w) for w in words] == [sgm.pack_vector(v) for v in vectors]
    assert (sgm.unpack_vectors(words) == vectors).all()


def test_row_beats_put_even_column_low():
    words = np.arange(256, dtype=np.uint32).reshape(16, 16)
    beats = sgm.row_beats(words)
    assert len(beats) == 128
    assert int(beats[5]) == (11 << 32) | 10


# matching cost

def test_cost_ends():
    assert sgm.cost((7,) * 8, (7,) * 8) == 0
    assert sgm.cost((7,) * 8, (-7,) * 8) == 31
    assert sgm.cost((0,) * 8, (5,) * 8) == 16


@pytest.mark.parametrize("dot, expected", [(392, 0), (129, 0), (128, 0), (121, 0), (120, 1), (0, 16),
                                           (-119, 30), (-120, 31), (-392, 31)])
def test_cost_formula(dot, expected):
    left, right = DOTS[dot]
    assert sum(a * b for a, b in zip(left, right)) == dot
    assert sgm.cost(left, right) == expected


def test_cost_every_dot():
    assert min(DOTS) == -392 and max(DOTS) == 392
    for dot, (left, right) in DOTS.items():
        assert sgm.cost(left, right) == min(31, max(0, (128 - dot) // 8))


def test_row_costs_match_scalar_and_clip_left_edge():
    rng = np.random.default_rng(3)
    left = rng.integers(-7, 8, size=(150, 8))
    right = rng.integers(-7, 8, size=(150, 8))
    costs = sgm.row_costs(left, right)
    for x in (0, 1, 40, 127, 128, 149):
        for d in range(128):
            expected = 31 if x - d < 0 else sgm.cost(left[x], right[x - d])
            assert costs[x, d] == expected


# path costs and sums

@pytest.mark.parametrize("p1", [0, 4, 31])
def test_path_and_sum_bounds(p1):
    rng = np.random.default_rng(p1)
    rows = random_rows(rng, 12, low=-8)
    highest_path = 0
    for paths in sgm.strip_paths(rows, 48, 63, p1, 32):
        for name in ("left", "top_left", "top", "top_right"):
            assert paths[name].min() >= 0
            highest_path = max(highest_path, int(paths[name].max()))
        total = paths["left"] + paths["top_left"] + paths["top"] + paths["top_right"]
        assert total.max() <= 252
    assert 40 < highest_path <= 63
    _, cost, _ = sgm.decode_results(sgm.partition_strip(rows, 48, 63, p1, 32, 0))
    assert cost.max() <= 252


def test_parameter_limits():
    rows = np.zeros((1, 16, 16), dtype=np.uint32)
    with pytest.raises(ValueError):
        sgm.partition_strip(rows, 0, 63, 4, 33, 0)
    with pytest.raises(ValueError):
        sgm.partition_strip(rows, 0, 63, 32, 32, 0)


def test_strip_matches_naive_recurrence():
    rng = np.random.default_rng(21)
    rows = random_rows(rng, 3)
    vectors = [sgm.unpack_vectors(row.reshape(-1)) for row in rows]
    x0, last = 96, 40
    expected = naive_strip(vectors, x0, last, 6, 27, 5)
    assert (sgm.partition_strip(rows, x0, last, 6, 27, 5) == expected).all()


def test_strip_zero_origin_matches_naive_recurrence():
    rng = np.random.default_rng(22)
    rows = random_rows(rng, 2)
    vectors = [sgm.unpack_vectors(row.reshape(-1)) for row in rows]
    expected = naive_strip(vectors, 0, 63, P1, P2, UNIQ)
    assert (sgm.partition_strip(rows, 0, 63, P1, P2, UNIQ) == expected).all()


# winner and uniqueness

def test_ties_go_to_lower_disparity():
    sums = np.full(128, 200)
    sums[[70, 5, 100]] = 12
    unique, cost, disparity = sgm.decode_results(sgm.winners(sums, 0))
    assert disparity == 5 and cost == 12
    flat = np.full((3, 128), 40)
    assert (sgm.decode_results(sgm.winners(flat, 0))[2] == 0).all()


def test_uniqueness_skips_neighbours():
    sums = np.full(128, 100)
    sums[50] = 20
    sums[49] = 21
    sums[51] = 22
    sums[90] = 28
    unique, cost, disparity = sgm.decode_results(sgm.winners(sums, 8))
    assert (unique, cost, disparity) == (1, 20, 50)
    assert sgm.decode_results(sgm.winners(sums, 9))[0] == 0
    sums[90] = 20
    assert sgm.decode_results(sgm.winners(sums, 0))[0] == 1
    assert sgm.decode_results(sgm.winners(sums, 1))[0] == 0


def test_word_layout():
    sums = np.full(128, 252)
    sums[127] = 251
    assert int(sgm.winners(sums, 1)) == (1 << 15) | (251 << 7) | 127


def test_blank_strip_wins_at_zero():
    rows = np.zeros((4, 16, 16), dtype=np.uint32)
    _, _, disparity = sgm.decode_results(sgm.partition_strip(rows, 0, 63, P1, P2, UNIQ))
    assert (disparity == 0).all()


# no-history flags

def test_first_row_and_edges_have_no_history():
    rng = np.random.default_rng(8)
    rows = random_rows(rng, 5)
    last = 37
    for y, paths in enumerate(sgm.strip_paths(rows, 144, last, P1, P2)):
        costs = paths["cost"]
        assert (paths["left"][0] == costs[0]).all()
        assert (paths["top_left"][0] == costs[0]).all()
        assert (paths["top_right"][63] == costs[63]).all()
        assert (paths["top_right"][last] == costs[last]).all()
        if y == 0:
            for name in ("top_left", "top", "top_right"):
                assert (paths[name] == costs).all()
        else:
            for name in ("top_left", "top", "top_right"):
                assert (paths[name][1:last] != costs[1:last]).any()
        assert (paths["left"][1:] != costs[1:]).any()


def test_first_column_of_first_row_is_plain_winner():
    rng = np.random.default_rng(9)
    rows = random_rows(rng, 2)
    costs = next(sgm.strip_paths(rows, 48, 63, P1, P2))["cost"]
    results = sgm.partition_strip(rows, 48, 63, P1, P2, UNIQ)
    assert results[0, 0] == sgm.winners(4 * costs[0], UNIQ)


def test_left_of_image_costs_most():
    rng = np.random.default_rng(10)
    rows = random_rows(rng, 1)
    costs = next(sgm.strip_paths(rows, 48, 63, P1, P2))["cost"]
    t, d = np.meshgrid(np.arange(64), np.arange(128), indexing="ij")
    assert (costs[48 + t - d < 0] == 31).all()
    assert (costs[48 + t - d >= 0] < 31).any()


def test_columns_past_last_do_not_reach_owned_columns():
    rng = np.random.default_rng(12)
    rows = random_rows(rng, 16)
    last = 31
    changed = rows.copy()
    vectors = changed.reshape(16, -1)
    vectors[:, sgm.WINDOW + last + 1:] = random_rows(rng, 16).reshape(16, -1)[:, sgm.WINDOW + last + 1:]
    vectors[:, sgm.DISPARITIES + last + 1:sgm.WINDOW] = rng.integers(0, 2**32, size=(16, 64 - last - 1))
    before = sgm.partition_strip(rows, 96, last, P1, P2, UNIQ)
    after = sgm.partition_strip(changed, 96, last, P1, P2, UNIQ)
    assert (before[:, :last + 1] == after[:, :last + 1]).all()
    assert (before[:, last + 1:] != after[:, last + 1:]).any()


# strips and engine

def test_strip_geometry():
    assert sgm.strip_count(64) == 1
    assert sgm.strip_count(80) == 2
    assert sgm.strip_count(2448) == 51
    assert sgm.strip_owned(0, 2448) == (0, 64)
    assert sgm.strip_owned(1, 2448) == (64, 112)
    assert sgm.strip_owned(50, 2448) == (2416, 2448)
    assert sgm.strip_last(2400, 2448) == 47
    assert sgm.strip_last(0, 2448) == 63


def test_strip_inputs_layout():
    rng = np.random.default_rng(13)
    left = rng.integers(0, 256, size=(2, 176, 8)).astype(np.uint8)
    right = rng.integers(0, 256, size=(2, 176, 8)).astype(np.uint8)
    words = sgm.strip_inputs(left, right, 144, 176)
    assert words.shape == (2, 16, 16)
    for w in range(16):
        for i in range(16):
            if w < 12:
                x, image = 144 - 128 + 16 * w + i, right
            else:
                x, image = 144 + 16 * (w - 12) + i, left
            expected = sgm.pack_vector(sgm.normalize(image[1, x])) if x < 176 else 0
            assert int(words[1, w, i]) == expected
    words = sgm.strip_inputs(left, right, 0, 176)
    assert not words[:, :8].any()
    assert words[:, 8:].all()


def test_engine_assembles_owned_columns():
    rng = np.random.default_rng(14)
    left = rng.integers(0, 256, size=(6, 176, 8)).astype(np.uint8)
    right = rng.integers(0, 256, size=(6, 176, 8)).astype(np.uint8)
    result = sgm.engine(left, right, P1, P2, UNIQ)
    assert result.shape == (6, 176)
    for strip, x0 in enumerate((0, 48, 96, 144)):
        words = sgm.strip_inputs(left, right, x0, 176)
        part = sgm.partition_strip(words, x0, sgm.strip_last(x0, 176), P1, P2, UNIQ)
        first, end = sgm.strip_owned(strip, 176)
        assert (result[:, first:end] == part[:, first - x0:end - x0]).all()


def test_single_strip_equals_full_width():
    left, right, _, _ = scene.make_scene(10, 64, seed=4)
    assert (sgm.engine(left, right, P1, P2, UNIQ) == sgm.full_width(left, right, P1, P2, UNIQ)).all()


def test_engine_recovers_scene():
    left, right, truth, textured = scene.make_scene(24, 208, seed=2)
    _, _, disparity = sgm.decode_results(sgm.engine(left, right, P1, P2, UNIQ))
    error = np.abs(disparity - truth)[textured]
    assert (error == 0).mean() > 0.88


def test_flat_region_has_no_sawtooth():
    left, right, truth, textured = scene.make_scene(24, 208, seed=6)
    _, _, disparity = sgm.decode_results(sgm.engine(left, right, P1, P2, UNIQ))
    flat = (truth == 48) & textured
    flat[:6] = False
    assert (disparity[flat] == 48).mean() > 0.95


def test_extreme_pixels_in_scene():
    left, right, truth, _ = scene.make_scene(8, 64, seed=7)
    scene.place_extremes(left, right, truth, [(2, 40), (3, 50)])
    vectors = sgm.normalize_array(left)
    assert tuple(vectors[2, 40]) == scene.SPIKE_VECTOR
    assert vectors[3, 50, 0] == scene.BRIGHT_FIRST_SAMPLE
