"""Synthetic structured-light stereo scenes with a known disparity field."""

import numpy as np

PATTERNS = 8

# normalizer edge cases from the design review
SPIKE_STACK = (255, 0, 0, 0, 0, 0, 0, 0)
SPIKE_VECTOR = (7, -1, -1, -1, -1, -1, -1, -1)
BRIGHT_STACK = (200, 20, 20, 20, 20, 20, 20, 20)
BRIGHT_FIRST_SAMPLE = 7


def disparity_field(height, width):
    """Ground truth (H, W) for the left image: background, slanted surface, flat block and a step."""
    rows = np.arange(height).reshape(-1, 1)
    columns = np.arange(width).reshape(1, -1)
    truth = np.full((height, width), 24, dtype=np.int64)

    # slanted surface over the first third, rising to the right and downwards
    slant_start, slant_end = width // 12, width // 3
    slant = (columns >= slant_start) & (columns < slant_end)
    ramp = 30 + 40 * (columns - slant_start) / max(1, slant_end - slant_start) + 8 * rows / max(1, height)
    truth = np.where(slant, np.rint(ramp).astype(np.int64), truth)

    # flat block, every pixel at one disparity
    flat = (columns >= width * 3 // 8) & (columns < width * 5 // 8) & (rows >= height // 8)
    truth = np.where(flat, 48, truth)

    # near object with sharp edges, a step of 66 against the background
    near = (columns >= width * 11 // 16) & (columns < width * 7 // 8) & (rows >= height // 4) & (rows < height * 3 // 4)
    truth = np.where(near, 90, truth)
    return truth


def shadow_mask(height, width):
    """Surface points, by right-image column, that the projector does not reach."""
    rows = np.arange(height).reshape(-1, 1)
    columns = np.arange(width).reshape(1, -1)
    return (columns >= width * 9 // 10) & (columns < width * 19 // 20) & (rows < height // 2)


def make_scene(height, width, seed=1, noise=2.0, truth=None):
    """Left and right stack images (H, W, 8) uint8, the truth (H, W) and the textured mask (H, W).

    The right image carries the patterns as seen on the surface, and left column x shows the surface point
    of right column x - d. Left pixels with x - d < 0 see texture that the right image does not hold.
    """
    rng = np.random.default_rng(seed)
    if truth is None:
        truth = disparity_field(height, width)
    reach = int(truth.max())

    # patterns on the surface, with texture for the columns left of the right image
    surface = rng.integers(16, 240, size=(height, width + reach, PATTERNS)).astype(np.float64)
    albedo = rng.uniform(0.6, 1.0, size=(height, width + reach, 1))
    surface *= albedo

    # shadow: ambient light only, the same in every pattern
    shadow = np.zeros((height, width + reach), dtype=bool)
    shadow[:, reach:] = shadow_mask(height, width)
    surface[shadow] = 40.0

    right = surface[:, reach:].copy()
    source = np.arange(width).reshape(1, -1) - truth + reach
    left = np.take_along_axis(surface, source[:, :, None], axis=1)
    shaded = np.take_along_axis(shadow, source, axis=1)

    left += rng.normal(0.0, noise, size=left.shape)
    right += rng.normal(0.0, noise, size=right.shape)
    left = np.clip(np.rint(left), 0, 255).astype(np.uint8)
    right = np.clip(np.rint(right), 0, 255).astype(np.uint8)

    textured = ~shaded & (source >= reach)
    return left, right, truth, textured


def place_extremes(left, right, truth, points):
    """Write the two edge-case stacks at (row, column) points of the left image and their matches."""
    for number, (row, column) in enumerate(points):
        stack = SPIKE_STACK if number % 2 == 0 else BRIGHT_STACK
        left[row, column] = stack
        match = column - truth[row, column]
        if match >= 0:
            right[row, match] = stack
    return left, right
