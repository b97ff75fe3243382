#!/usr/bin/env python3
"""The tiled DRC run must find a Metal1 square under the minimum area in a made-up layout."""

import os
import subprocess
import sys

import klayout.db as db

folder, deck = sys.argv[1], sys.argv[2]
os.makedirs(folder, exist_ok=True)
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("damaged")
metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(db.Box(10000, 10000, 40000, 10500))
top.shapes(metal1).insert(db.Box(60000, 10000, 60200, 10200))
gds = os.path.join(folder, "damaged.gds")
layout.write(gds)

result = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "drc_tiles.py"), "--gds", gds,
                         "--top", "damaged", "--deck", deck, "--columns", "2", "--rows", "1", "--border", "5",
                         "--jobs", "2", "--out", os.path.join(folder, "run")], capture_output=True, text=True)
print(result.stdout, end="")
if result.returncode == 1 and "FAIL rule M1.d: 1 markers" in result.stdout:
    print("ok   tiled DRC fails on a Metal1 square of 0.04 um2")
    sys.exit(0)
print("MISS tiled DRC does not fail on a Metal1 square of 0.04 um2")
sys.exit(1)
