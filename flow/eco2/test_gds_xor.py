"""The GDS XOR on small layouts, each with one kind of difference."""

import argparse
import os
import subprocess
import sys
import tempfile

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
METAL2, VIA1, ACTIV_FILL, METAL1_TEXT, BOUNDARY = (10, 0), (19, 0), (1, 22), (8, 25), (189, 4)


def write(path, change=None):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    cell = layout.create_cell("gate")
    cell.shapes(layout.layer(*METAL2)).insert(db.Box(0, 0, 200, 2000))
    cell.shapes(layout.layer(*METAL1_TEXT)).insert(db.Text("A", db.Trans(100, 100)))
    for column in range(4):
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(column * 1000, 0)))
    top.shapes(layout.layer(*ACTIV_FILL)).insert(db.Box(10000, 0, 15000, 5000))
    top.shapes(layout.layer(*BOUNDARY)).insert(db.Box(0, 0, 20000, 10000))
    if change:
        change(layout, top, cell)
    layout.write(path)


def move_fill(layout, top, cell):
    shape = next(iter(top.shapes(layout.layer(*ACTIV_FILL)).each()))
    shape.transform(db.Trans(100, 0))


def widen_metal2(layout, top, cell):
    cell.shapes(layout.layer(*METAL2)).insert(db.Box(0, 0, 300, 2000))


def add_via(layout, top, cell):
    cell.shapes(layout.layer(*VIA1)).insert(db.Box(20, 20, 180, 180))


def rename_text(layout, top, cell):
    text = next(iter(cell.shapes(layout.layer(*METAL1_TEXT)).each()))
    text.text_string = "B"


def move_boundary(layout, top, cell):
    shape = next(iter(top.shapes(layout.layer(*BOUNDARY)).each()))
    shape.transform(db.Trans(0, 10))


def run(first, second, allow):
    command = [sys.executable, os.path.join(HERE, "gds_xor.py"), first, second, "--threads", "1", "--allow", *allow]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout.strip().splitlines()[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", help="folder for the layouts (default: a new temporary one)")
    args = parser.parse_args()
    work = args.work or tempfile.mkdtemp(prefix="gds_xor_")
    os.makedirs(work, exist_ok=True)
    reference = os.path.join(work, "reference.gds")
    write(reference)
    cases = [
        ("same layout", None, [], 0, "XOR PASS"),
        ("Metal2 widened, Metal2 allowed", widen_metal2, ["Metal2"], 0, "XOR PASS"),
        ("Metal2 widened, pair 10/0 allowed", widen_metal2, ["10/0"], 0, "XOR PASS"),
        ("Metal2 widened, Metal3 allowed", widen_metal2, ["Metal3"], 1, "XOR FAIL Metal2.drawing 10/0"),
        ("Activ fill moved", move_fill, ["Metal2"], 1, "XOR FAIL Activ.filler 1/22"),
        ("Via1 in the second only", add_via, ["Metal2"], 1, "XOR FAIL Via1.drawing 19/0"),
        ("label renamed", rename_text, ["Metal2"], 1, "XOR FAIL Metal1.text 8/25"),
        ("prBoundary moved", move_boundary, ["Metal2"], 1, "XOR FAIL prBoundary.boundary 189/4"),
        ("unknown layer name", None, ["Metal9"], 1, "XOR FAIL layer 'Metal9' is not in the layer map"),
    ]
    failed = 0
    for number, (name, change, allow, status, start) in enumerate(cases):
        second = os.path.join(work, f"case{number}.gds")
        write(second, change)
        got_status, last = run(reference, second, allow)
        good = got_status == status and last.startswith(start)
        failed += not good
        print(f"{'ok  ' if good else 'MISS'} {name}: exit {got_status}, {last}")

    truncated = os.path.join(work, "truncated.gds")
    with open(reference, "rb") as source, open(truncated, "wb") as target:
        target.write(source.read()[:100])
    for name, first, second in (("unreadable first file", truncated, reference),
                                ("missing second file", reference, os.path.join(work, "none.gds"))):
        got_status, last = run(first, second, ["Metal2"])
        good = got_status == 1 and last.startswith("XOR FAIL cannot read")
        failed += not good
        print(f"{'ok  ' if good else 'MISS'} {name}: exit {got_status}, {last}")

    print(f"{len(cases) + 2 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
