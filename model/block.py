# Savory-EDC as the host sees it: modes, registers, CAD load and inspection

from edges import EdgeStream
from formats import LANES, field, unpack_directory, unpack_result
from loader import CadLoader
from search import nearest, result_record

IDLE, LOAD, INSPECT, BIST = range(4)

ERROR_CAPACITY = 1
ERROR_FORMAT = 2
ERROR_BAND = 4
ERROR_MODE = 8

THRESHOLD_RESET = 64


class SavoryEdc:
    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.core_reset()

    def core_reset(self):
        """Every core register cleared. The macros keep undefined contents."""
        self.mode = IDLE
        self.loaded = False
        self.error = 0
        self.rows_used = 0
        self.threshold = THRESHOLD_RESET
        self.point_count = 0
        self.result_count = 0
        self.fail_count = 0
        self.loader = CadLoader(self.lanes)
        self.memories_defined = False
        self.stream = None

    # registers

    def write_threshold(self, value):
        self.threshold = field(value, 10, 0)
        if self.stream is not None:
            self.stream.threshold = self.threshold

    def clear_error(self, mask):
        self.error &= ~mask

    def clear_counts(self):
        self.point_count = self.result_count = self.fail_count = 0

    # modes

    def request_mode(self, mode):
        if mode == self.mode:
            return True
        if mode == INSPECT and not self.loaded:
            self.error |= ERROR_MODE
            return False

        self.mode = mode
        self.stream = None
        if mode == LOAD:
            self.loaded = False
            self.loader.start()
            self.memories_defined = True
        elif mode == INSPECT:
            self.stream = EdgeStream(self.threshold)
        elif mode == BIST:
            self.loaded = False
            self.memories_defined = False
        return True

    # CAD stream

    def cad_word(self, data, last):
        assert self.mode == LOAD, "CAD words are refused outside load mode"
        loader = self.loader
        loader.word(data, last)
        if loader.capacity_error:
            self.error |= ERROR_CAPACITY
        if loader.format_error:
            self.error |= ERROR_FORMAT
        if loader.band_error:
            self.error |= ERROR_BAND
        self.rows_used = loader.rows_used
        if loader.done:
            self.loaded = loader.loaded

    def load(self, words):
        """Enter load mode, send one load of (data, last) words, return to idle."""
        self.request_mode(LOAD)
        for data, last in words:
            self.cad_word(data, last)
        self.request_mode(IDLE)

    def bin_counts(self):
        return [unpack_directory(word)[1] for word in self.loader.directory]

    # pixel stream

    def pixel(self, value, sof, sol):
        """Result record of the point that this pixel completes, or None."""
        assert self.mode == INSPECT, "pixels are refused outside inspect mode"
        assert self.memories_defined
        record = self.stream.accept(value, sof, sol)
        if record is None:
            return None

        loader = self.loader
        best, _ = nearest(record, loader.directory, loader.banks)
        result = result_record(record, best, loader.tolerance)
        self.point_count += 1
        self.result_count += 1
        if not unpack_result(result).passed:
            self.fail_count += 1
        return result
