#!/usr/bin/env python3
"""The VCD counter on a made-up dump with known counts, and on a copy that lost one change."""

import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from activity import read_saif  # noqa: E402

# a: a real pulse of 30 ps and a return within one time step; b: a vector bit through x;
# c: changes before the window and after it, which must not count
DUMP = """$timescale 1 ps $end
$scope module top $end
$scope module dut $end
$var wire 1 ! a $end
$var wire 2 " b [1:0] $end
$var wire 1 # \\c.d $end
$upscope $end
$upscope $end
$enddefinitions $end
#0
$dumpvars
0!
b00 "
0#
$end
$dumpoff
x!
bxx "
x#
$end
#100
$dumpon
0!
b01 "
1#
$end
#110
1!
#140
0!
#150
1!
0!
b0x "
#170
b11 "
#200
$dumpoff
x!
bxx "
x#
$end
#250
1#
"""

EXPECTED = {
    "a": {"T0": 70, "T1": 30, "TX": 0, "TC": 2},
    "b[0]": {"T0": 0, "T1": 80, "TX": 20, "TC": 0},
    "b[1]": {"T0": 70, "T1": 30, "TX": 0, "TC": 1},
    "c.d": {"T0": 0, "T1": 100, "TX": 0, "TC": 0},
}


def counts(counter, folder, name, text):
    vcd = folder / f"{name}.vcd"
    saif = folder / f"{name}.saif"
    vcd.write_text(text)
    result = subprocess.run([counter, str(vcd), "top.dut", str(saif)], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"counter failed on {vcd}: {result.stderr.strip()}")
    seconds, ticks, nets = read_saif(saif, "top/dut")
    return ticks, nets


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: test_counter.py COUNTER FOLDER")
    counter, folder = sys.argv[1], Path(sys.argv[2])
    folder.mkdir(parents=True, exist_ok=True)
    failures = 0

    ticks, nets = counts(counter, folder, "good", DUMP)
    if ticks == 100 and nets == EXPECTED:
        print("ok   the counter gives the known toggles and state times")
    else:
        print(f"MISS the counter gives {ticks} ps and {nets}")
        failures += 1

    ticks, nets = counts(counter, folder, "damaged", DUMP.replace("#140\n0!\n", "#140\n"))
    if nets != EXPECTED:
        print("ok   a dump that lost one change gives other counts")
    else:
        print("MISS a dump that lost one change gives the same counts")
        failures += 1
    print(f"{2 - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
