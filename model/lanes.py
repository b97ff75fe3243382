# Lane arithmetic: deviation of a point from one candidate segment

from collections import namedtuple

from formats import signed, unpack_segment

INVERSE_GAIN = 14071
VECTORING_STEPS = 6
DISTANCE_MAX = 32767

Measure = namedtuple("Measure", "key deviation cls beyond")


def vector_length(a, o):
    """Length of (a, o) in 1/16 pixel by the lanes' six vectoring steps."""
    x = max(a, o) << 4
    y = min(a, o) << 4
    for i in range(1, VECTORING_STEPS + 1):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
        else:
            x, y = x - (y >> i), y + (x >> i)
    return (INVERSE_GAIN * x + (1 << 17)) >> 18


def project(px, py, segment):
    """Projection t, normal offset n and overrun o of the point, all in 1/16 pixel."""
    dx = signed(px - segment.start_x, 12)
    dy = signed(py - segment.start_y, 12)
    t = (dx * segment.unit_x + dy * segment.unit_y + 1024) >> 11
    n = (dx * segment.unit_y - dy * segment.unit_x + 1024) >> 11
    span = 4 * segment.length
    if t < 0:
        overrun = -t
    elif t > span:
        overrun = t - span
    else:
        overrun = 0
    return t, n, overrun


def measure(px, py, word):
    segment = unpack_segment(word)
    t, n, overrun = project(px, py, segment)
    a = abs(n)
    distance = a if overrun == 0 else vector_length(a, overrun)
    distance = min(distance, DISTANCE_MAX)
    beyond = 1 if overrun > 0 else 0
    deviation = distance if n >= 0 else -distance
    return Measure((distance & 0x7FFF) << 1 | beyond, deviation, segment.cls, beyond)
