#!/usr/bin/env python3
"""The path excerpt must pick the worst path of a made-up run, and fail on each damaged copy."""

import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CORNERS = {"setup": "slow_1p08V_125C", "hold": "fast_1p32V_m40C"}


def path_text(kind, start, end, slack):
    """One path as the timer reports it, with a clock tree of three buffers."""
    path_type = "max" if kind == "setup" else "min"
    arrival = 1.2
    required = arrival + slack if kind == "setup" else arrival - slack
    check = "library setup time" if kind == "setup" else "library hold time"
    return f"""Startpoint: {start}
            (rising edge-triggered flip-flop clocked by clk)
Endpoint: {end}
          (rising edge-triggered flip-flop clocked by clk)
Path Group: clk
Path Type: {path_type}

Fanout       Cap      Slew     Delay      Time   Description
-------------------------------------------------------------------------------------
                              0.0000    0.0000   clock clk (rise edge)
                              0.0000    0.0000   clock source latency
     1   95.9997    0.0931    0.0754    0.0754 ^ clk (in)
     3  156.1011    0.0819    0.1778    0.2532 ^ clkbuf_0_clk/X (sg13g2_buf_16)
     2   30.1525    0.0717    0.2131    0.4662 ^ clkbuf_leaf_1_clk/X (sg13g2_buf_4)
                    0.0760    0.0015    0.4677 ^ {start}/CLK (sg13g2_dfrbpq_1)
     2    5.5855    0.0672    0.3448    0.8125 ^ {start}/Q (sg13g2_dfrbpq_1)
     1    4.1150    0.0691    0.3875    1.2000 ^ _100_/X (sg13g2_mux2_1)
                    0.0691    0.0000    1.2000 ^ {end}/D (sg13g2_dfrbpq_1)
                                        {arrival:.4f}   data arrival time

                              0.0000    0.0000   clock clk (rise edge)
                              0.0000    0.0000   clock source latency
     1   95.9997    0.0931    0.0682    0.0682 ^ clk (in)
     3  156.1011    0.0819    0.1609    0.2291 ^ clkbuf_0_clk/X (sg13g2_buf_16)
                    0.0717    0.0010    0.2301 ^ {end}/CLK (sg13g2_dfrbpq_1)
                              {required - 0.2301:.4f}    {required:.4f}   {check}
                                        {required:.4f}   data required time
-------------------------------------------------------------------------------------
                                        {required:.4f}   data required time
                                       -{arrival:.4f}   data arrival time
-------------------------------------------------------------------------------------
                                        {slack:.4f}   slack (MET)

"""


def write_run(root):
    for mode in ("func", "shift"):
        for kind, corner in CORNERS.items():
            folder = root / "timing" / mode / corner
            folder.mkdir(parents=True)
            worst = 0.25 if kind == "setup" else 0.05
            text = "[WARNING STA-1010] No common period was found between clocks clk and reg_clk.\n"
            text += path_text(kind, "u_a.q_reg", "u_b.near_reg", worst + 1.0)
            text += path_text(kind, "u_a.q_reg", f"u_b.worst_{mode}_{kind}_reg", worst)
            (folder / f"{kind}.rpt").write_text(text)


def run_excerpt(folder):
    result = subprocess.run([sys.executable, str(HERE / "path_excerpt.py"), str(folder)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def edit(folder, mode, kind, change):
    path = folder / "timing" / mode / CORNERS[kind] / f"{kind}.rpt"
    path.write_text(change(path.read_text()))


def drop_report(folder):
    (folder / "timing" / "shift" / CORNERS["hold"] / "hold.rpt").unlink()


def cut_before_slack(folder):
    edit(folder, "func", "setup", lambda text: text[:text.rindex("slack (MET)") - 60])


def garble_row(folder):
    edit(folder, "func", "hold", lambda text: text.replace("clkbuf_0_clk/X (sg13g2_buf_16)", "clkbuf_0_clk/X (sg13g2_buf_16)\n"
                                                           "     1   4.1150  ???   0.3875", 1))


def min_path_in_setup(folder):
    edit(folder, "shift", "setup", lambda text: text.replace("Path Type: max", "Path Type: min", 1))


def second_slow_corner(folder):
    shutil.copytree(folder / "timing" / "func" / CORNERS["setup"], folder / "timing" / "func" / "slow_1p08V_150C")


def stray_line(folder):
    edit(folder, "func", "setup", lambda text: text.replace("Startpoint:", "No paths found.\nStartpoint:", 1))


def main():
    root = Path(sys.argv[1] if len(sys.argv) > 1 else "build/path_excerpt_selftest")
    shutil.rmtree(root, ignore_errors=True)
    good = root / "good"
    write_run(good)

    passed = failed = 0

    def record(name, ok, detail):
        nonlocal passed, failed
        passed += ok
        failed += not ok
        print(f"{'ok  ' if ok else 'MISS'} {name}: {detail}")

    code, output = run_excerpt(good)
    picked = [f"u_b.worst_{mode}_{kind}_reg" for mode in ("func", "shift") for kind in CORNERS]
    record("clean run", code == 0 and output.count("\n::\n") == 4, f"exit {code}")
    record("worst path of each report", all(name in output for name in picked) and "u_b.near_reg" not in output,
           ", ".join(name for name in picked if name in output))
    record("report, corner and slack named",
           f"timing/func/{CORNERS['setup']}/setup.rpt" in output and "slow corner (slow_1p08V_125C), slack +0.2500 ns"
           in output and "fast corner (fast_1p32V_m40C), slack +0.0500 ns" in output, "in the lead-in of each block")
    record("clock tree left out", "... 1 row left out" in output and "clkbuf_0_clk" not in output, "rows folded")

    damages = [("missing hold report", drop_report, "hold.rpt: missing"),
               ("report cut before its slack", cut_before_slack, "no slack line"),
               ("row that cannot be parsed", garble_row, "cannot parse the row"),
               ("min path in a setup report", min_path_in_setup, "a 'min' path where this report holds 'max'"),
               ("two slow corners", second_slow_corner, "2 folders of a slow corner"),
               ("line outside a path", stray_line, "cannot parse 'No paths found.' outside a path")]
    for name, change, message in damages:
        folder = root / name.replace(" ", "_")
        shutil.copytree(good, folder)
        change(folder)
        code, output = run_excerpt(folder)
        line = next((line for line in output.splitlines() if message in line), "")
        record(f"fails on a {name}", code == 1 and bool(line), f"exit {code}, {line.strip()[:140] or output[-200:]}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
