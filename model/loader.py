# CAD load parser: directory, segment banks and tolerance table

from formats import (BANK_ROWS, BIN_TAG, BINS, CLASSES, LANES, LOAD_TAG, REACH_MAX, REACH_MIN,
                     TOLERANCE_WORDS, field, pack_directory)

HEADER, TOLERANCE, BIN_HEADER, SEGMENTS, DROP = range(5)


class CadLoader:
    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.directory = [0] * BINS
        self.banks = [[0] * BANK_ROWS for _ in range(lanes)]
        self.tolerance = [0] * CLASSES
        self.start()

    def start(self):
        """Entry into load mode: the directory is cleared."""
        self.directory = [0] * BINS
        self.begin_load()

    def begin_load(self):
        self.state = HEADER
        self.reach = 0
        self.rows_used = 0
        self.capacity_error = False
        self.format_error = False
        self.band_error = False
        self.loaded = False
        self.done = False

    def word(self, data, last):
        assert not self.done, "CAD words are refused once a load has ended"

        # A misplaced cad_last is not taken, so it sets FORMAT alone
        if last and not self.closes_record(data):
            self.format_error = True
        elif self.state == HEADER:
            self.header(data)
        elif self.state == TOLERANCE:
            self.tolerance_word(data)
        elif self.state == BIN_HEADER:
            self.bin_header(data)
        elif self.state == SEGMENTS:
            self.segment_word(data)

        if last:
            self.loaded = not (self.format_error or self.band_error)
            self.done = True

    def closes_record(self, data):
        if self.state == TOLERANCE:
            return self.tolerance_index == TOLERANCE_WORDS - 1
        if self.state == BIN_HEADER:
            return field(data, 20, 9) == 0
        if self.state == SEGMENTS:
            return self.remaining == 1
        return self.state == DROP

    def header(self, data):
        reach = field(data, 5, 0)
        if (field(data, 63, 48) != LOAD_TAG or field(data, 47, 6) != 0
                or not REACH_MIN <= reach <= REACH_MAX):
            self.fail_format()
            return
        self.reach = reach
        self.tolerance_index = 0
        self.state = TOLERANCE

    def tolerance_word(self, data):
        for j in range(4):
            band = field(data, 16 * j + 15, 16 * j)
            self.tolerance[4 * self.tolerance_index + j] = band
            if field(band, 7, 0) > 16 * self.reach or field(band, 15, 8) > 16 * self.reach:
                self.band_error = True
        self.tolerance_index += 1
        if self.tolerance_index == TOLERANCE_WORDS:
            self.state = BIN_HEADER

    def bin_header(self, data):
        count = field(data, 20, 9)
        if field(data, 63, 60) != BIN_TAG or field(data, 59, 21) != 0:
            self.fail_format()
            return

        bin_index = field(data, 8, 0)
        rows = -(-count // self.lanes)
        self.remaining = count
        self.candidate = 0
        self.writing = self.rows_used + rows <= BANK_ROWS
        if self.writing:
            self.directory[bin_index] = pack_directory(self.rows_used % BANK_ROWS, count)
            self.first_row = self.rows_used
            self.rows_used += rows
        else:
            self.directory[bin_index] = 0
            self.capacity_error = True
        self.state = SEGMENTS if count > 0 else BIN_HEADER

    def segment_word(self, data):
        if self.writing:
            lane = self.candidate % self.lanes
            row = self.first_row + self.candidate // self.lanes
            self.banks[lane][row] = data
        self.candidate += 1
        self.remaining -= 1
        if self.remaining == 0:
            self.state = BIN_HEADER

    def fail_format(self):
        self.format_error = True
        self.state = DROP
