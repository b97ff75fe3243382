# Synthetic substrate: drawn metal, printed metal and the camera image

import random

import numpy as np

from builder import Line

# Metal is drawn on a grid of 1/8 pixel. Pixel (x, y) of a frame covers
# [x - 1/2, x + 1/2) x [y - 1/2, y + 1/2) in frame coordinates, so a step
# between pixel columns 3 and 4 lies at x = 3.5, where the extractor puts it.
SUBSAMPLES = 8

TRACE = 1
PAD = 2
OCTAGON = 3
DIAGONAL = 4

BOARD_BANDS = {TRACE: (16, 16), PAD: (20, 24), OCTAGON: (24, 24), DIAGONAL: (16, 20)}


def runs(code):
    """(start, end, value) of every run of equal non-zero values."""
    change = np.flatnonzero(np.diff(code)) + 1
    bounds = np.concatenate(([0], change, [len(code)]))
    for start, end in zip(bounds[:-1], bounds[1:]):
        if code[start] != 0:
            yield int(start), int(end), int(code[start])


def inside_polygon(vertices, xs, ys):
    result = np.zeros(xs.shape, bool)
    count = len(vertices)
    for k in range(count):
        xa, ya = vertices[k]
        xb, yb = vertices[(k + 1) % count]
        if ya == yb:
            continue
        crosses = (ya > ys) != (yb > ys)
        x_at = xa + (ys - ya) * (xb - xa) / (yb - ya)
        result ^= crosses & (xs < x_at)
    return result


def clockwise(vertices):
    """Vertices ordered so that metal lies on the right of every edge (y grows down)."""
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1)
               in zip(vertices, vertices[1:] + vertices[:1]))
    return list(vertices) if area > 0 else list(reversed(vertices))


class Board:
    def __init__(self, width, height, margin=16):
        self.left = -margin
        self.top = -margin
        shape = ((height + 2 * margin) * SUBSAMPLES, (width + 2 * margin) * SUBSAMPLES)
        self.drawn = np.zeros(shape, np.int16)
        self.printed = np.zeros(shape, bool)
        self.weak = np.zeros(shape, bool)
        self.free = np.zeros(shape, bool)
        self.polygons = []

    def index(self, x, y):
        return (int(round((x - self.left) * SUBSAMPLES)),
                int(round((y - self.top) * SUBSAMPLES)))

    def area(self, x0, y0, x1, y1, grow=0.0):
        i0, j0 = self.index(x0 - grow, y0 - grow)
        i1, j1 = self.index(x1 + grow, y1 + grow)
        rows, columns = self.drawn.shape
        return (slice(min(max(j0, 0), rows), min(max(j1, 0), rows)),
                slice(min(max(i0, 0), columns), min(max(i1, 0), columns)))

    # drawn and printed metal

    def rect(self, x0, y0, x1, y1, cls, bias=0.0):
        """Manhattan metal, printed grown by bias pixels on every side."""
        self.drawn[self.area(x0, y0, x1, y1)] = cls
        self.printed[self.area(x0, y0, x1, y1, bias)] = True

    def polygon(self, vertices, cls, shift=(0.0, 0.0)):
        """Free-angle metal, printed moved by shift. It must not touch Manhattan metal."""
        vertices = clockwise(vertices)
        self.polygons.append((vertices, cls))
        self.paint(vertices, shift, drawn=True)

    def paint(self, vertices, shift=(0.0, 0.0), drawn=False):
        """Printed free-angle metal, outlined in the CAD only when drawn."""
        xs = [x for x, _ in vertices]
        ys = [y for _, y in vertices]
        window = self.area(min(xs), min(ys), max(xs), max(ys), 1.0)
        rows = np.arange(window[0].start, window[0].stop)
        columns = np.arange(window[1].start, window[1].stop)
        grid_x = self.left + (columns[None, :] + 0.5) / SUBSAMPLES
        grid_y = self.top + (rows[:, None] + 0.5) / SUBSAMPLES
        grid_x, grid_y = np.broadcast_arrays(grid_x, grid_y)
        if drawn:
            self.free[window] |= inside_polygon(vertices, grid_x, grid_y)
        self.printed[window] |= inside_polygon(vertices, grid_x - shift[0], grid_y - shift[1])

    # printing errors that the CAD does not show

    def add(self, x0, y0, x1, y1):
        self.printed[self.area(x0, y0, x1, y1)] = True

    def remove(self, x0, y0, x1, y1):
        self.printed[self.area(x0, y0, x1, y1)] = False

    def residue(self, x0, y0, x1, y1):
        """Low-contrast film: it gives weak edges only."""
        self.weak[self.area(x0, y0, x1, y1)] = True

    # CAD outline

    def lines(self):
        keep_out = self.drawn > 0
        keep_out[1:] |= keep_out[:-1].copy()
        keep_out[:, 1:] |= keep_out[:, :-1].copy()
        assert not (keep_out & self.free).any(), "free-angle metal touches Manhattan metal"

        drawn = self.drawn.astype(np.int32)
        result = []

        # edges between lines of subsamples, metal below runs in +x
        for j in range(1, drawn.shape[0]):
            above, below = drawn[j - 1], drawn[j]
            code = (np.where((below > 0) & (above == 0), below, 0)
                    - np.where((above > 0) & (below == 0), above, 0))
            if not code.any():
                continue
            y = self.top + j / SUBSAMPLES
            for start, end, value in runs(code):
                x_start = self.left + start / SUBSAMPLES
                x_end = self.left + end / SUBSAMPLES
                if value > 0:
                    result.append(Line(x_start, y, x_end, y, value))
                else:
                    result.append(Line(x_end, y, x_start, y, -value))

        # edges between columns, metal on the right runs in -y
        for i in range(1, drawn.shape[1]):
            left, right = drawn[:, i - 1], drawn[:, i]
            code = (np.where((right > 0) & (left == 0), right, 0)
                    - np.where((left > 0) & (right == 0), left, 0))
            if not code.any():
                continue
            x = self.left + i / SUBSAMPLES
            for start, end, value in runs(code):
                y_start = self.top + start / SUBSAMPLES
                y_end = self.top + end / SUBSAMPLES
                if value > 0:
                    result.append(Line(x, y_end, x, y_start, value))
                else:
                    result.append(Line(x, y_start, x, y_end, -value))

        for vertices, cls in self.polygons:
            for (x0, y0), (x1, y1) in zip(vertices, vertices[1:] + vertices[:1]):
                result.append(Line(x0, y0, x1, y1, cls))
        return result

    # camera image

    def render(self, width, height, seed, dark=48, bright=200, shade=12, noise=2,
               weak_level=40, shift=(0, 0)):
        """Frame of width x height pixels, printed metal moved by shift subsamples."""
        i0 = int(round((-0.5 - self.left) * SUBSAMPLES)) - shift[0]
        j0 = int(round((-0.5 - self.top) * SUBSAMPLES)) - shift[1]
        window = (slice(j0, j0 + height * SUBSAMPLES), slice(i0, i0 + width * SUBSAMPLES))
        full = SUBSAMPLES * SUBSAMPLES
        metal = self.printed[window].reshape(height, SUBSAMPLES, width, SUBSAMPLES).sum(axis=(1, 3))
        film = self.weak[window].reshape(height, SUBSAMPLES, width, SUBSAMPLES).sum(axis=(1, 3))

        rng = random.Random(seed)
        image = []
        for y in range(height):
            line = []
            for x in range(width):
                base = dark + shade * x // width
                value = base + ((bright - base) * int(metal[y, x]) + full // 2) // full
                value += (weak_level * int(film[y, x]) + full // 2) // full
                value += rng.randint(-noise, noise) if noise else 0
                line.append(max(0, min(255, value)))
            image.append(line)
        return image


# Board pieces. Each returns the rectangles it drew, for placing defects.

def vertical_bus(board, rng, x0, x1, top, bottom, width=5, pitch=10, bias=0.125, broken=0.3):
    traces = []
    x = x0
    while x + width <= x1:
        start, end = top, bottom
        if bottom - top > 60 and rng.random() < broken:
            if rng.random() < 0.5:
                start = rng.randint(top + 10, bottom - 30)
            else:
                end = rng.randint(top + 30, bottom - 10)
        board.rect(x, start, x + width, end, TRACE, rng.choice((-bias, 0.0, bias)))
        traces.append((x, start, x + width, end))
        x += pitch
    return traces


def horizontal_traces(board, rng, x0, x1, y0, y1, width=5, pitch=10, bias=0.125,
                      longest=250):
    traces = []
    y = y0
    while y + width <= y1:
        x = x0 + rng.randint(0, 20)
        while x < x1 - 20:
            end = min(x1, x + rng.randint(40, longest))
            board.rect(x, y, end, y + width, TRACE, rng.choice((-bias, 0.0, bias)))
            traces.append((x, y, end, y + width))
            x = end + rng.randint(8, 30)
        y += pitch
    return traces


def pad_array(board, rng, x0, x1, rows, top, bottom, size=10, pitch=18, trace=4, bias=0.125):
    """Pads on the given lines, with traces up from the first row and down from the last."""
    pads = []
    for index, y in enumerate(rows):
        x = x0
        while x + size <= x1:
            board.rect(x, y, x + size, y + size, PAD, rng.choice((-bias, 0.0, bias)))
            middle = x + (size - trace) / 2
            if trace and index == 0:
                board.rect(middle, top, middle + trace, y, TRACE)
            elif trace and index == len(rows) - 1:
                board.rect(middle, y + size, middle + trace, bottom, TRACE)
            pads.append((x, y, x + size, y + size))
            x += pitch
    return pads


def octagon(board, x, y, size, chamfer, shift=(0.0, 0.0)):
    vertices = [(x + chamfer, y), (x + size - chamfer, y), (x + size, y + chamfer),
                (x + size, y + size - chamfer), (x + size - chamfer, y + size),
                (x + chamfer, y + size), (x, y + size - chamfer), (x, y + chamfer)]
    board.polygon(vertices, OCTAGON, shift)


def diagonal_trace(board, x, y, length, width, rising=True, shift=(0.0, 0.0)):
    """45-degree trace from (x, y), width measured along x."""
    step = -length if rising else length
    vertices = [(x, y), (x + width, y), (x + width + length, y + step), (x + length, y + step)]
    board.polygon(vertices, DIAGONAL, shift)
