# Edge extraction from the pixel stream: Sobel gradient, suppression, subpixel fit

from formats import pack_edge

MAX_COLUMN = 2047
MAX_LINE = 1023

HORIZONTAL = (1, 0)
VERTICAL = (0, 1)
FALLING = (1, 1)
RISING = (1, -1)


def sobel(lines, x, y):
    above, middle, below = lines[y - 1], lines[y], lines[y + 1]
    gx = (above[x + 1] + 2 * middle[x + 1] + below[x + 1]
          - above[x - 1] - 2 * middle[x - 1] - below[x - 1])
    gy = (below[x - 1] + 2 * below[x] + below[x + 1]
          - above[x - 1] - 2 * above[x] - above[x + 1])
    return gx, gy, abs(gx) + abs(gy)


def sector_step(gx, gy):
    ax, ay = abs(gx), abs(gy)
    if 32 * ay <= 13 * ax:
        return HORIZONTAL
    if 32 * ax <= 13 * ay:
        return VERTICAL
    if (gx < 0) == (gy < 0):
        return FALLING
    return RISING


def direction_code(gx, gy):
    ax, ay = abs(gx), abs(gy)
    high, low = max(ax, ay), min(ax, ay)
    tangent = 0 if high == 0 else min(31, 32 * low // high)
    return (gx < 0) << 7 | (gy < 0) << 6 | (ay > ax) << 5 | tangent


def examine(gradients, cx, cy, threshold):
    """Edge record of the centre (cx, cy), or None."""
    gx, gy, b = gradients[cy][cx]
    sx, sy = sector_step(gx, gy)
    a = gradients[cy - sy][cx - sx][2]
    c = gradients[cy + sy][cx + sx][2]
    if b < threshold or b <= a or b < c:
        return None

    den = 2 * b - a - c
    q = 8 * abs(c - a) // den
    off = q if c >= a else -q
    return pack_edge(16 * cx + off * sx, 16 * cy + off * sy, direction_code(gx, gy), b)


class EdgeStream:
    """Front end and extractor: takes accepted pixels, gives edge records."""

    def __init__(self, threshold=64):
        self.threshold = threshold
        self.in_frame = False

    def accept(self, value, sof, sol):
        if sof:
            self.in_frame = True
            self.frame_threshold = self.threshold
            self.x, self.y = 0, 0
            self.lines = {0: [value]}
            self.gradients = {}
        elif not self.in_frame:
            return None
        elif sol:
            self.x = 0
            self.y += 1
            self.lines[self.y] = [value]
            self.lines.pop(self.y - 5, None)
            self.gradients.pop(self.y - 5, None)
        else:
            self.x += 1
            self.lines[self.y].append(value)

        # gradient of the position whose 3x3 neighbourhood just completed
        x, y = self.x, self.y
        if x >= 2 and y >= 2:
            self.gradients.setdefault(y - 1, {})[x - 1] = sobel(self.lines, x - 1, y - 1)

        if x < 4 or y < 4 or x > MAX_COLUMN or y > MAX_LINE:
            return None
        return examine(self.gradients, x - 2, y - 2, self.frame_threshold)


def frame_points(image, threshold):
    """Edge records of one whole frame (a list of equal-length lines)."""
    stream = EdgeStream(threshold)
    points = []
    for y, line in enumerate(image):
        for x, value in enumerate(line):
            record = stream.accept(value, x == 0 and y == 0, x == 0)
            if record is not None:
                points.append(record)
    return points
