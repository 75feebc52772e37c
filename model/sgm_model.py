"""Bit-exact reference model of the Seosan-SGM arithmetic, strips and engine."""

import numpy as np

DISPARITIES = 128
TILE = 64
STRIP_STEP = 48
WINDOW = DISPARITIES + TILE
WORDS_PER_ROW = 16
VECTORS_PER_WORD = 16
RIGHT_WORDS = WINDOW // VECTORS_PER_WORD
MAX_COST = 31
MAX_P1 = 31
MAX_P2 = 32

# reciprocal table, 256 down to 130
RECIPROCAL = tuple(8192 // (32 + i) for i in range(32))


# normalizer

def normalize(stack):
    samples = [int(s) for s in stack]
    if len(samples) != 8 or not all(0 <= s <= 255 for s in samples):
        raise ValueError("a stack is eight samples of 0 to 255")
    total = sum(samples)
    centered = [8 * s - total for s in samples]
    norm = sum(abs(e) for e in centered)
    if norm == 0:
        return (0,) * 8
    lead = norm.bit_length() - 1
    index = ((norm << (12 - lead)) >> 7) & 31
    scale = RECIPROCAL[index] * 14
    rounding = 1 << (lead + 7)
    return tuple(min(7, max(-7, (e * scale + rounding) >> (lead + 8))) for e in centered)


def normalize_array(stacks):
    stacks = np.asarray(stacks)
    if stacks.shape[-1] != 8:
        raise ValueError("the last axis must hold the eight samples")
    samples = stacks.astype(np.int64)
    centered = 8 * samples - samples.sum(axis=-1, keepdims=True)
    norm = np.abs(centered).sum(axis=-1, keepdims=True)

    # leading one of the norm, exact for 13-bit values
    lead = np.zeros_like(norm)
    for bit in range(1, 13):
        lead[norm >= (1 << bit)] = bit
    index = ((norm << (12 - lead)) >> 7) & 31
    scale = np.asarray(RECIPROCAL, dtype=np.int64)[index] * 14

    scaled = (centered * scale + (np.int64(1) << (lead + 7))) >> (lead + 8)
    vectors = np.clip(scaled, -7, 7)
    vectors[np.broadcast_to(norm == 0, vectors.shape)] = 0
    return vectors.astype(np.int8)


# vector packing

def pack_vector(vector):
    word = 0
    for k, sample in enumerate(vector):
        sample = int(sample)
        if not -8 <= sample <= 7:
            raise ValueError("a sample is 4-bit signed")
        word |= (sample & 15) << (4 * k)
    return word


def unpack_vector(word):
    nibbles = [(int(word) >> (4 * k)) & 15 for k in range(8)]
    return tuple(n - 16 if n >= 8 else n for n in nibbles)


def pack_vectors(vectors):
    nibbles = np.asarray(vectors).astype(np.int64) & 15
    shifts = 4 * np.arange(8, dtype=np.int64)
    return (nibbles << shifts).sum(axis=-1).astype(np.uint32)


def unpack_vectors(words):
    words = np.asarray(words).astype(np.int64)
    nibbles = (words[..., None] >> (4 * np.arange(8, dtype=np.int64))) & 15
    return np.where(nibbles >= 8, nibbles - 16, nibbles).astype(np.int8)


def row_beats(row_words):
    """The 128 64-bit vec_data beats of one row, in stream order."""
    vectors = np.asarray(row_words, dtype=np.uint64).reshape(-1, 2)
    return vectors[:, 0] | (vectors[:, 1] << np.uint64(32))


# matching cost

def cost(left_vector, right_vector):
    dot = sum(int(a) * int(b) for a, b in zip(left_vector, right_vector))
    return min(MAX_COST, max(0, (128 - dot) >> 3))


def window_costs(left, right_window, x0):
    """Costs (B, N, 128) of left columns x0..x0+N-1 against right columns x0-128..x0+N-1."""
    left = np.asarray(left, dtype=np.int16)
    right_window = np.asarray(right_window, dtype=np.int16)
    batch, columns = left.shape[:2]
    if right_window.shape[1] != columns + DISPARITIES:
        raise ValueError("the right window must start 128 columns before the left columns")

    # candidate d of column t is window entry t + 128 - d
    dot = np.zeros((batch, columns, DISPARITIES), dtype=np.int16)
    for k in range(8):
        spans = np.lib.stride_tricks.sliding_window_view(right_window[:, :, k], DISPARITIES + 1, axis=1)
        candidates = spans[:, :columns, :0:-1]
        dot += left[:, :, k, None] * candidates
    costs = np.clip((128 - dot) >> 3, 0, MAX_COST)

    # candidates left of the image
    x = np.asarray(x0, dtype=np.int64).reshape(-1, 1, 1) + np.arange(columns).reshape(1, -1, 1)
    costs[np.broadcast_to(x - np.arange(DISPARITIES) < 0, costs.shape)] = MAX_COST
    return costs


def row_costs(left_row, right_row):
    """Cost volume (W, 128) of one image row of normalized vectors."""
    left_row = np.asarray(left_row)
    padded = np.concatenate([np.zeros((DISPARITIES, 8), dtype=left_row.dtype), np.asarray(right_row)])
    return window_costs(left_row[None], padded[None], 0)[0]


# path costs

def check_params(p1, p2, uniq):
    if not 0 <= p1 <= MAX_P1:
        raise ValueError("P1 is 0 to 31")
    if not 0 <= p2 <= MAX_P2:
        raise ValueError("P2 is 0 to 32")
    if not 0 <= uniq <= 255:
        raise ValueError("UNIQ is 0 to 255")


def path_step(previous, costs, p1, p2):
    """One step of a path over the last axis (128 disparities)."""
    low = previous.min(axis=-1, keepdims=True)
    best = np.minimum(previous, low + p2)
    best[..., 1:] = np.minimum(best[..., 1:], previous[..., :-1] + p1)
    best[..., :-1] = np.minimum(best[..., :-1], previous[..., 1:] + p1)
    return costs + best - low


def path_rows(cost_rows, last, p1, p2):
    """Yield (costs, left, top_left, top, top_right) per row for strips of N columns.

    cost_rows yields (B, N, 128) volumes, and last[b] is the tile column of the image's last column, whose
    top-right path has no history, as the tile's last column has none.
    """
    last = np.asarray(last).reshape(-1, 1)
    above = None
    for costs in cost_rows:
        costs = costs.astype(np.int16)
        batch, columns = costs.shape[:2]

        # left path, one column after another
        left = np.empty_like(costs)
        left[:, 0] = costs[:, 0]
        for t in range(1, columns):
            left[:, t] = path_step(left[:, t - 1], costs[:, t], p1, p2)

        # upper paths from the row above
        if above is None:
            top_left = costs.copy()
            top = costs.copy()
            top_right = costs.copy()
        else:
            top = path_step(above[1], costs, p1, p2)
            top_left = costs.copy()
            top_left[:, 1:] = path_step(above[0][:, :-1], costs[:, 1:], p1, p2)
            top_right = costs.copy()
            top_right[:, :-1] = path_step(above[2][:, 1:], costs[:, :-1], p1, p2)
            fresh = np.arange(columns).reshape(1, -1) == last
            top_right[fresh] = costs[fresh]

        above = (top_left, top, top_right)
        yield costs, left, top_left, top, top_right


# winner and uniqueness

def winners(sums, uniq):
    """Result words {unique, s1, d1} from sums (..., 128)."""
    sums = np.asarray(sums, dtype=np.int16)
    first = sums.argmin(axis=-1)
    best = np.take_along_axis(sums, first[..., None], axis=-1)[..., 0]
    near = np.abs(np.arange(DISPARITIES) - first[..., None]) <= 1
    second = np.where(near, np.int16(1024), sums).min(axis=-1)
    unique = (second - best) >= uniq
    return ((unique.astype(np.uint16) << 15) | (best.astype(np.uint16) << 7) | first.astype(np.uint16))


def decode_results(words):
    words = np.asarray(words).astype(np.int64)
    return (words >> 15) & 1, (words >> 7) & 255, words & 127


# strips

def strip_count(width):
    return -(-(width - TILE) // STRIP_STEP) + 1


def strip_last(x0, width):
    return min(TILE - 1, width - 1 - x0)


def strip_owned(strip, width):
    """Image columns (first, end) owned by a strip, end exclusive."""
    x0 = STRIP_STEP * strip
    first = x0 if strip == 0 else x0 + TILE - STRIP_STEP
    return first, min(x0 + TILE, width)


def strip_inputs(left, right, x0, width):
    """Per-row vector words (H, 16, 16) of a strip, as the spine sends them."""
    left = np.asarray(left)
    right = np.asarray(right)
    height = left.shape[0]
    if left.shape[1] < width or right.shape[1] < width:
        raise ValueError("the images are narrower than the width")

    def columns(image, first, count):
        vectors = np.zeros((height, count, 8), dtype=np.int8)
        start, end = max(first, 0), min(first + count, width)
        if end > start:
            vectors[:, start - first:end - first] = normalize_array(image[:, start:end])
        return pack_vectors(vectors)

    words = np.concatenate([columns(right, x0 - DISPARITIES, WINDOW), columns(left, x0, TILE)], axis=1)
    return words.reshape(height, WORDS_PER_ROW, VECTORS_PER_WORD)


def _strip_cost_rows(strips):
    vectors = [unpack_vectors(np.asarray(words, dtype=np.uint32).reshape(len(words), -1)) for words, _ in strips]
    x0 = np.array([x0 for _, x0 in strips])
    for y in range(vectors[0].shape[0]):
        row = np.stack([v[y] for v in vectors])
        yield window_costs(row[:, WINDOW:], row[:, :WINDOW], x0)


def partition_strips(strips, last, p1, p2, uniq):
    """Results (B, H, 64) of several strips at once, each given as (rows_words, x0)."""
    check_params(p1, p2, uniq)
    heights = {len(words) for words, _ in strips}
    if len(heights) != 1:
        raise ValueError("every strip of a batch has the same rows")
    results = []
    for _, left, top_left, top, top_right in path_rows(_strip_cost_rows(strips), last, p1, p2):
        results.append(winners(left + top_left + top + top_right, uniq))
    return np.stack(results, axis=1)


def partition_strip(rows_words, x0, last, p1, p2, uniq):
    """Results (H, 64) of one strip from the 16 words of 16 packed vectors that each row brings."""
    return partition_strips([(rows_words, x0)], [last], p1, p2, uniq)[0]


def strip_paths(rows_words, x0, last, p1, p2):
    """Per row, the cost volume and the four path costs (64, 128) of one strip, for debugging."""
    check_params(p1, p2, 0)
    for costs, left, top_left, top, top_right in path_rows(_strip_cost_rows([(rows_words, x0)]), [last], p1, p2):
        yield {"cost": costs[0], "left": left[0], "top_left": top_left[0], "top": top[0], "top_right": top_right[0]}


# engine and full width

def _check_images(left, right):
    left = np.asarray(left)
    right = np.asarray(right)
    if left.shape != right.shape or left.ndim != 3 or left.shape[2] != 8:
        raise ValueError("left and right are stack images (H, W, 8) of one size")
    return left, right


def engine_strips(left, right, p1, p2, uniq):
    """All strips' results (S, H, 64) as the partitions return them."""
    left, right = _check_images(left, right)
    width = left.shape[1]
    if width < TILE or width % 16:
        raise ValueError("WIDTH is a multiple of 16 from 64")
    starts = [STRIP_STEP * s for s in range(strip_count(width))]
    strips = [(strip_inputs(left, right, x0, width), x0) for x0 in starts]
    return partition_strips(strips, [strip_last(x0, width) for x0 in starts], p1, p2, uniq)


def engine(left, right, p1, p2, uniq):
    """The (H, W) map of 16-bit result words that a job writes."""
    results = engine_strips(left, right, p1, p2, uniq)
    height, width = left.shape[:2]
    disparity_map = np.zeros((height, width), dtype=np.uint16)
    for strip in range(len(results)):
        first, end = strip_owned(strip, width)
        x0 = STRIP_STEP * strip
        disparity_map[:, first:end] = results[strip][:, first - x0:end - x0]
    return disparity_map


def full_width(left, right, p1, p2, uniq):
    """The same four paths run over whole rows, without strips."""
    check_params(p1, p2, uniq)
    left, right = _check_images(left, right)
    width = left.shape[1]
    left_vectors = normalize_array(left)
    right_vectors = normalize_array(right)
    cost_rows = (row_costs(left_vectors[y], right_vectors[y])[None] for y in range(left.shape[0]))
    results = []
    for _, left_path, top_left, top, top_right in path_rows(cost_rows, [width - 1], p1, p2):
        results.append(winners(left_path + top_left + top + top_right, uniq)[0])
    return np.stack(results)
