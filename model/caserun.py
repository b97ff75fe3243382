# One test's traffic through the model, recorded as the testbench's data files

import os
import random
from collections import deque

from block import IDLE, INSPECT, SavoryEdc
from formats import LANES, bin_of, unpack_result

INFO_WORDS = 16


class CaseRun:
    def __init__(self, name, threshold=64):
        self.name = name
        self.block = SavoryEdc()
        self.block.write_threshold(threshold)
        self.cad = []
        self.pixels = []
        self.results = []
        self.respix = []
        self.bins = None
        self.info = [0] * INFO_WORDS
        self.info[3] = threshold
        self.loads = 0
        self.phases = []

    # loads, in the order that the testbench sends them

    def load(self, words, send=True):
        """Run one load through the model. With send False it repeats words already listed."""
        if send:
            self.cad += words
        block = self.block
        block.load(words)
        loaded = 1 if block.loaded else 0
        if self.loads == 0:
            self.info[4], self.info[5], self.info[8] = block.error, block.rows_used, loaded
            self.bins = block.bin_counts()
        elif self.loads == 1:
            self.info[6], self.info[7], self.info[9] = block.error, block.rows_used, loaded
        block.clear_error(0xF)
        self.loads += 1

    # inspection phases

    def phase(self, frames, writes=None, lead=0, seed=0):
        """Send frames as one phase. writes maps a frame to the THRESHOLD written during it."""
        writes = writes or {}
        entries = []

        # pixels ahead of the first pix_sof, which the block drops
        rng = random.Random(seed)
        for _ in range(lead):
            entries.append((rng.randint(0, 255), 0, rng.randint(0, 1)))
        write_at = {}
        for number, image in enumerate(frames):
            if number in writes:
                write_at[len(entries) + 1] = writes[number]
            for y, line in enumerate(image):
                for x, value in enumerate(line):
                    entries.append((value, int(x == 0 and y == 0), int(x == 0)))

        block = self.block
        assert block.request_mode(INSPECT), f"{self.name}: inspect refused"
        records = []
        counts = block.bin_counts()
        for index, (value, sof, sol) in enumerate(entries):
            if index in write_at:
                block.write_threshold(write_at[index])
            result = block.pixel(value, sof, sol)
            if result is not None:
                records.append((index, result))
        block.request_mode(IDLE)
        assert records, f"{self.name}: phase {len(self.phases)} gives no result"

        last = len(entries) - 1
        for index, (value, sof, sol) in enumerate(entries):
            self.pixels.append((index == last) << 10 | sof << 9 | sol << 8 | value)
        for number, (index, result) in enumerate(records):
            self.results.append((number == len(records) - 1) << 64 | result)
            self.respix.append(index)

        decoded = [unpack_result(result) for _, result in records]
        candidates = [counts[bin_of(result.x16, result.y16)] for result in decoded]
        phase = Phase(entries, records, candidates)
        self.phases.append(phase)
        if len(self.phases) == 1:
            self.info[11] = len(records)
        return phase

    # data files

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        self.info[0] = len(self.cad)
        self.info[1] = len(self.pixels)
        self.info[2] = len(self.results)
        if self.cad:
            write_hex(folder, "cad.hex", 17, [last << 64 | data for data, last in self.cad])
        if self.pixels:
            write_hex(folder, "pixels.hex", 3, self.pixels)
            write_hex(folder, "results.hex", 17, self.results)
            write_hex(folder, "respix.hex", 8, self.respix)
        if self.bins is not None:
            write_hex(folder, "bins.hex", 4, self.bins)
        write_hex(folder, "info.hex", 8, self.info)

    def summary(self):
        points = len(self.phases[0].records) if self.phases else 0
        candidates = sum(sum(phase.candidates) for phase in self.phases)
        peak = max((phase.queue_peak() for phase in self.phases), default=0)
        rows = f"{self.info[5]}" + (f"/{self.info[7]}" if self.loads > 1 else "")
        return (f"{self.name:<13} points {points:6d}  results {len(self.results):6d}  "
                f"candidates {candidates:7d}  rows {rows:>7}  queue peak {peak:4d}")


class Phase:
    def __init__(self, entries, records, candidates):
        self.entries = entries
        self.records = records
        self.candidates = candidates

    def decoded(self):
        return [unpack_result(result) for _, result in self.records]

    def queue_peak(self, lanes=LANES):
        """Largest edge queue occupancy with one pixel a cycle and no stall."""
        issue = None
        busy = 0
        pending = deque()
        peak = 0
        for (index, _), count in zip(self.records, self.candidates):
            # points issued before this one arrives leave the queue
            while pending and pending[0] <= index:
                pending.popleft()
            issue = index + 1 if issue is None else max(index + 1, issue + busy)
            busy = max(3, -(-count // lanes))
            pending.append(issue)
            peak = max(peak, len(pending))
        return peak


def write_hex(folder, name, digits, words):
    with open(os.path.join(folder, name), "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")
