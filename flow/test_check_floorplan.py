#!/usr/bin/env python3
"""The floorplan check must pass the placed DEF and fail each damaged copy of it."""

import os
import re
import subprocess
import sys
import tempfile


def move_pin(text):
    """pix_valid moves from the notch face to the west edge."""
    pattern = re.compile(r"(- pix_valid \+ NET pix_valid.*?\+ (?:PLACED|FIXED|FIRM) \( )(-?\d+) (-?\d+)( \))", re.S)
    match = pattern.search(text)
    if not match:
        raise ValueError("pix_valid has no placed pin")
    return text[:match.start(2)] + "360 300000" + text[match.end(3):]


def macro_into_notch(text):
    """u_linebuf_0 moves into the notch."""
    pattern = re.compile(r"(- u_linebuf_0\.u_macro \S+ \+ (?:PLACED|FIXED|FIRM) \( )(-?\d+) (-?\d+)( \))")
    match = pattern.search(text)
    if not match:
        raise ValueError("u_linebuf_0 is not placed")
    return text[:match.start(2)] + "2200000 1000000" + text[match.end(3):]


def run_check(check_args, def_file):
    result = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "check_floorplan.py"),
                             *check_args, def_file], capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    def_file = sys.argv[-1]
    check_args = sys.argv[1:-1]
    with open(def_file) as handle:
        original = handle.read()

    cases = [("placed DEF", None, 0), ("moved pin", move_pin, 1), ("macro in the notch", macro_into_notch, 1)]
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, damage, expected in cases:
            path = def_file
            if damage:
                path = os.path.join(folder, "damaged.def")
                with open(path, "w") as handle:
                    handle.write(damage(original))
            code, output = run_check(check_args, path)
            misses = [line for line in output.splitlines() if line.startswith("FAIL")]
            if code == expected:
                passed += 1
                print(f"ok   {name}: exit {code}" + (f", {misses[0]}" if misses else ""))
            else:
                failed += 1
                print(f"MISS {name}: exit {code}, expected {expected}")
                print(output)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
