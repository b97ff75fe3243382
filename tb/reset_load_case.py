#!/usr/bin/env python3
# Test data of the reset-and-load testbench top: tb/reset_load_case.py FOLDER

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from block import INSPECT  # noqa: E402
from caserun import CaseRun  # noqa: E402

WIDTH, HEIGHT = 400, 30
BAND_LINES = 3
DARK, BRIGHT = 40, 200

# The virus table has 16 candidates in every bin of the top bin row, so each
# point of the frame keeps the search busy for four cycles.
TABLE = os.path.join(ROOT, "tests", "cases", "virus")


def read_hex(name):
    with open(os.path.join(TABLE, name)) as handle:
        return [int(line, 16) for line in handle]


def main():
    if len(sys.argv) != 2:
        print("usage: tb/reset_load_case.py FOLDER")
        return 2
    folder = sys.argv[1]

    # Load 0 of the virus case
    info = read_hex("info.hex")
    words = [(word & (1 << 64) - 1, word >> 64) for word in read_hex("cad.hex")]
    if sum(last for _, last in words) != 1:
        print(f"FAIL: {TABLE}/cad.hex holds more than one load")
        return 1

    # Horizontal bands three lines high, so a row of points at every third line
    image = [[DARK if (y // BAND_LINES) % 2 == 0 else BRIGHT for _ in range(WIDTH)]
             for y in range(HEIGHT)]

    # Phase 0 is cut by the core reset; the table is sent again and phase 1 runs in full
    run = CaseRun("reset_load", threshold=info[3])
    run.load(words)
    first = run.phase([image])
    run.block.core_reset()
    assert not run.block.request_mode(INSPECT)
    run.block.clear_error(0xF)
    run.load(words, send=False)
    run.phase([image])
    run.write(folder)

    print(f"reset_load case: {WIDTH} x {HEIGHT} frame, {len(first.records)} points, "
          f"queue peak {first.queue_peak()}, rows {run.info[5]}/{run.info[7]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
