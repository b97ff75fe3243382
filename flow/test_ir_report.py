#!/usr/bin/env python3
"""The IR report must pass a small made-up layout with two runs, and fail on each damaged copy."""

import hashlib
import json
import math
import os
import shutil
import struct
import subprocess
import sys
import zlib
from pathlib import Path

HERE = Path(__file__).resolve().parent
SUPPLY = 1.2
ROW = 3.78
ROWS = [11.34 + ROW * number for number in range(47)]
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

SHEETS = [0.135, 0.103, 0.103, 0.103, 0.103, 0.021, 0.0145]
CUT_OHMS = [20, 20, 20, 20, 4, 2.2]


def tech_lef():
    lines = ["VERSION 5.8 ;", "UNITS", "  DATABASE MICRONS 1000 ;", "END UNITS"]
    for number, name in enumerate(LAYERS):
        lines += [f"LAYER {name}", "  TYPE ROUTING ;", f"  DIRECTION {'VERTICAL' if number % 2 else 'HORIZONTAL'} ;",
                  f"  WIDTH {0.16 if number < 5 else 1.64} ;", f"  RESISTANCE RPERSQ {SHEETS[number]} ;", f"END {name}"]
        if number < len(CUTS):
            cut = CUTS[number]
            lines += [f"LAYER {cut}", "  TYPE CUT ;", f"  RESISTANCE {CUT_OHMS[number]} ;", f"END {cut}"]
    return "\n".join(lines + ["END LIBRARY", ""])


CELL_LEF = """VERSION 5.8 ;
SITE CoreSite
  CLASS CORE ;
  SIZE 0.48 BY 3.78 ;
END CoreSite
MACRO cell_a
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN X
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END X
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END cell_a
MACRO fill_1
  CLASS CORE SPACER ;
  SIZE 0.48 BY 3.78 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END fill_1
MACRO ram
  CLASS BLOCK ;
  SIZE 40 BY 20 ;
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
  END D
  PIN VDD!
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal4 ;
        RECT 1 0 3 20 ;
    END
  END VDD!
  PIN VSS!
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal4 ;
        RECT 5 0 7 20 ;
    END
  END VSS!
END ram
END LIBRARY
"""

RTL = """module top (input logic clk);
  alpha u_alpha (.clk(clk));
  beta u_beta (.clk(clk));
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    lane_logic u_lane (.clk(clk));
  end
  mem u_mem (.clk(clk));
endmodule
"""

LIMITS = 'kind = "block"\n\n[limits]\nir_drop_pct = {}\n'
RUN_NAME = "T1 made-up layout"
LAYOUT_COMMIT = "0123abc+changes"


def dbu(value):
    return round(value * 1000)


def layout():
    """Instances as (name, master, x, y) in um, in an L of 400 x 200 um without its northeast quarter."""
    cells = []
    for number, y in enumerate(ROWS):
        right = 380 if y < 96 else 180
        if number % 4:
            continue
        for x in range(20, right, 16):
            unit = ["u_alpha", "u_beta", "g_lane\\[0\\].u_lane", "g_lane\\[1\\].u_lane"][(x // 16) % 4]
            cells.append((f"{unit}.cell_{number}_{x}", "cell_a", x, y))
        cells.append((f"FILLER_{number}", "fill_1", 18.08, y))
    cells += [("clkbuf_0_clk", "cell_a", 60.16, ROWS[8]), ("_123_", "cell_a", 64, ROWS[8]),
              ("rebuffer7", "cell_a", 68.16, ROWS[8]), ("u_mem.u_macro", "ram", 220, 20)]
    return cells


def grid(net, cells):
    """Supply wires and vias for the DEF, the current table and the voltage table of one net."""
    shift = 0 if net == "VDD" else 10
    tap_y = 50 + 2 * shift
    stripes = [100 + shift, 300 + shift]
    rails = ROWS[0::2] if net == "VDD" else ROWS[1::2]
    wires = [f"TopMetal2 10000 + SHAPE STRIPE ( 0 {dbu(tap_y)} ) ( 400000 {dbu(tap_y)} )"]
    vias = []
    segments = []
    for x in stripes:
        top = 190 if x < 200 else 96
        ys = sorted({tap_y} | {y for y in rails if y < top})
        wires.append(f"TopMetal1 10000 + SHAPE STRIPE ( {dbu(x)} 10000 ) ( {dbu(x)} {dbu(top)} )")
        vias.append(f"TopMetal1 0 + SHAPE STRIPE ( {dbu(x)} {dbu(tap_y)} ) via67")
        segments.append(("TopMetal1", x, tap_y, "TopMetal2", x, tap_y, 2e-3))
        for low, high in zip(ys, ys[1:]):
            segments.append(("TopMetal1", x, low, "TopMetal1", x, high, 4e-4))
        for y in ys:
            if y == tap_y:
                continue
            for number, (lower, upper) in enumerate(zip(LAYERS[:5], LAYERS[1:6])):
                vias.append(f"{lower} 0 + SHAPE STRIPE ( {dbu(x)} {dbu(y)} ) via{number + 1}{number + 2}")
                segments.append((lower, x, y, upper, x, y, 5e-5))
            segments.append(("Metal1", x, y, "Metal1", x + 20, y, 2e-5))
    for x0, x1 in zip([5, *stripes], [*stripes, 395]):
        segments.append(("TopMetal2", x0, tap_y, "TopMetal2", x1, tap_y, 1e-3))
    # The macro's pin reaches the TopMetal1 strap over a Metal5 strap
    pin_x = 222 if net == "VDD" else 226
    wires.append(f"Metal5 1600 + SHAPE STRIPE ( {dbu(pin_x - 2)} 35000 ) ( {dbu(stripes[1] + 2)} 35000 )")
    vias.append(f"Metal4 0 + SHAPE STRIPE ( {dbu(pin_x)} 35000 ) via45")
    vias.append(f"Metal5 0 + SHAPE STRIPE ( {dbu(stripes[1])} 35000 ) via56")
    segments += [("Metal4", pin_x, 25, "Metal4", pin_x, 35, 1e-4), ("Metal4", pin_x, 35, "Metal5", pin_x, 35, 1e-4),
                 ("Metal5", pin_x, 35, "Metal5", stripes[1], 35, 1e-4),
                 ("Metal5", stripes[1], 35, "TopMetal1", stripes[1], 35, 1e-4)]
    wires += [f"Metal1 440 + SHAPE FOLLOWPIN ( 10080 {dbu(y)} ) ( {389280 if y < 96 else 189280} {dbu(y)} )"
              for y in rails]
    terminals = []
    for name, master, x, y in cells:
        if master == "ram":
            terminals.append((name, f"{net}!", x + 20, y + 10, 0.8 + 0.004 * (x - 200)))
            continue
        rail = min((y, y + ROW), key=lambda edge: min(abs(edge - value) for value in rails))
        stack = min(abs(x + 0.96 - column) for column in stripes)
        drop = 0.5 + 0.02 * stack + 0.01 * abs(rail - tap_y)
        terminals.append((name, net, x + 0.96, rail, drop))
    return wires, vias, segments, terminals


def write_def(path, cells, nets):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN top ;",
             "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 0 200000 ) ( 200000 200000 ) ( 200000 100000 ) ( 400000 100000 ) ( 400000 0 ) ;"]
    for number, y in enumerate(ROWS):
        lines.append(f"ROW ROW_{number} CoreSite 10080 {dbu(y)} N DO {790 if y < 96 else 373} BY 1 STEP 480 0 ;")
    pairs = list(zip(LAYERS[:-1], CUTS, LAYERS[1:]))
    lines.append(f"VIAS {len(pairs)} ;")
    for number, (lower, cut, upper) in enumerate(pairs):
        rows, columns = (5, 5) if cut == "TopVia2" else (1, 8)
        lines.append(f"    - via{number + 1}{number + 2} + VIARULE rule{number} + CUTSIZE 190 190 "
                     f"+ LAYERS {lower} {cut} {upper} + CUTSPACING 220 220 + ENCLOSURE 50 50 50 50 "
                     f"+ ROWCOL {rows} {columns} ;")
    lines.append("END VIAS")
    lines.append(f"COMPONENTS {len(cells)} ;")
    lines += [f"    - {name} {master} + PLACED ( {dbu(x)} {dbu(y)} ) N ;" for name, master, x, y in cells]
    lines.append("END COMPONENTS")
    lines.append("PINS 2 ;")
    for net, (use, tap_y) in (("VDD", ("POWER", 50)), ("VSS", ("GROUND", 70))):
        lines.append(f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {use}")
        for x in (5, 395):
            lines.append(f"      + PORT + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 ) "
                         f"+ FIXED ( {dbu(x)} {dbu(tap_y)} ) N")
        lines[-1] += " ;"
    lines.append("END PINS")
    lines.append("SPECIALNETS 2 ;")
    for net, (wires, vias, _, _) in nets.items():
        use = "POWER" if net == "VDD" else "GROUND"
        lines.append(f"    - {net} ( * {net} ) ( * {net}! ) + USE {use}")
        statements = wires + vias
        lines.append(f"      + ROUTED {statements[0]}")
        lines += [f"      NEW {statement}" for statement in statements[1:]]
        lines[-1] += " ;"
    lines.append("END SPECIALNETS")
    lines += ["NETS 1 ;", "    - clk ( clkbuf_0_clk X ) ( u_alpha.cell_0_32 A ) + USE CLOCK ;", "END NETS",
              "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def write_run(folder, cells, nets, scale, def_hash):
    (folder / "ir").mkdir(parents=True)
    (folder / "power").mkdir()
    worst = 0.0
    for net, (_, _, segments, terminals) in nets.items():
        with open(folder / "ir" / f"{net}.current.csv", "w") as handle:
            handle.write(",".join(["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer",
                                   "Node1 X location", "Node1 Y location", "Current"]) + "\n")
            for layer0, x0, y0, layer1, x1, y1, amps in segments:
                handle.write(f"{layer0},{x0:.4f},{y0:.4f},{layer1},{x1:.4f},{y1:.4f},{amps * scale:.3e}\n")
        with open(folder / "ir" / f"{net}.voltage.csv", "w") as handle:
            handle.write("Instance,Terminal,Layer,X location,Y location,Voltage\n")
            for name, terminal, x, y, drop in terminals:
                volts = SUPPLY - drop * scale / 1e3 if net == "VDD" else drop * scale / 1e3
                handle.write(f"{name},{terminal},Metal1,{x:.4f},{y:.4f},{volts:.6f}\n")
                worst = max(worst, drop * scale)
    total = 0.0
    with open(folder / "power" / "instances.tsv", "w") as handle:
        handle.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for name, master, _, _ in cells:
            watts = 0.0 if master == "fill_1" else 2e-3 if master == "ram" else 1e-5 * scale
            if name.startswith("u_beta"):
                watts = 1.2e-5 / scale
            total += watts
            handle.write(f"{name.replace(chr(92), '')}\t{master}\t{watts}\t0.0\t0.0\t{watts}\n")
    figures = {"power_mw": total * 1e3, "ir_drop_mv": worst, "ir_drop_pct": 100 * worst / (SUPPLY * 1e3)}
    (folder / "report.json").write_text(json.dumps({"figures": figures, "inputs": {"build/top.def": def_hash}}))


def report_args(root, virus, sustained, out, layout_def="top.def", run_name=RUN_NAME, commit=LAYOUT_COMMIT):
    return ["report", "--virus", str(virus), "--sustained", str(sustained),
            "--virus-limits", str(root / "virus.limits.toml"),
            "--sustained-limits", str(root / "sustained.limits.toml"),
            "--def", str(root / layout_def), "--lef", str(root / "tech.lef"), "--lef", str(root / "cells.lef"),
            "--rtl", str(root / "top.sv"), "--run-name", run_name, "--layout-commit", commit, "--out", str(out)]


def png_text(path):
    """The text chunks of a PNG, by keyword."""
    data = Path(path).read_bytes()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        return {}
    found = {}
    position = 8
    while position + 8 <= len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"tEXt":
            keyword, _, text = body.partition(b"\0")
            found[keyword.decode("latin-1")] = text.decode("latin-1")
        elif kind == b"zTXt":
            keyword, _, rest = body.partition(b"\0")
            found[keyword.decode("latin-1")] = zlib.decompress(rest[1:]).decode("latin-1")
        elif kind == b"iTXt":
            keyword, _, rest = body.partition(b"\0")
            compressed, rest = rest[0], rest[2:]
            _, _, rest = rest.partition(b"\0")
            _, _, text = rest.partition(b"\0")
            found[keyword.decode("latin-1")] = (zlib.decompress(text) if compressed else text).decode()
        position += 12 + length
    return found


def run_report(arguments):
    result = subprocess.run([sys.executable, str(HERE / "ir_report.py"), *arguments], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def damage_copy(root, name, change):
    folder = root / name
    shutil.copytree(root / "virus", folder)
    change(folder)
    return folder


def drop_voltage_table(folder):
    (folder / "ir" / "VDD.voltage.csv").unlink()


def add_unparsed_line(folder):
    with open(folder / "ir" / "VSS.current.csv", "a") as handle:
        handle.write("Metal1,12.0000,15.1200\n")


def rename_column(folder):
    path = folder / "ir" / "VDD.voltage.csv"
    lines = path.read_text().splitlines(keepends=True)
    path.write_text(lines[0].replace("Voltage", "Volts") + "".join(lines[1:]))


def garble_number(folder):
    path = folder / "ir" / "VSS.voltage.csv"
    lines = path.read_text().splitlines(keepends=True)
    lines[3] = lines[3].rsplit(",", 1)[0] + ",nan\n"
    path.write_text("".join(lines))


def drop_ir_figures(folder):
    path = folder / "report.json"
    report = json.loads(path.read_text())
    del report["figures"]["ir_drop_mv"], report["figures"]["ir_drop_pct"]
    path.write_text(json.dumps(report))


def main():
    root = Path(sys.argv[1] if len(sys.argv) > 1 else "build/ir_selftest")
    shutil.rmtree(root, ignore_errors=True)
    root.mkdir(parents=True)
    cells = layout()
    nets = {net: grid(net, cells) for net in ("VDD", "VSS")}
    write_def(root / "top.def", cells, nets)
    (root / "tech.lef").write_text(tech_lef())
    (root / "cells.lef").write_text(CELL_LEF)
    (root / "top.sv").write_text(RTL)
    (root / "virus.limits.toml").write_text(LIMITS.format(1.6))
    (root / "sustained.limits.toml").write_text(LIMITS.format(2.0))
    def_hash = hashlib.sha256((root / "top.def").read_bytes()).hexdigest()
    write_run(root / "virus", cells, nets, 1.0, def_hash)
    write_run(root / "sustained", cells, nets, 0.8, def_hash)

    good = root / "good"
    cases = [("two clean runs", report_args(root, root / "virus", root / "sustained", good), 0, "wrote"),
             ("given thresholds", report_args(root, root / "virus", root / "sustained", root / "given")
              + ["--hot-vdd-mv", "1.5", "--hot-vss-mv", "1.5"], 0, "wrote")]
    damages = [("missing voltage table", drop_voltage_table, "VDD.voltage.csv: missing"),
               ("unparsed line", add_unparsed_line, "cannot parse"),
               ("missing column", rename_column, "no column 'Voltage'"),
               ("number that is not finite", garble_number, "not a finite number"),
               ("report.json without the ir figures", drop_ir_figures, "no figure ir_drop_mv")]
    for name, change, message in damages:
        folder = damage_copy(root, name.replace(" ", "_").replace(".", "_"), change)
        cases.append((name, report_args(root, folder, root / "sustained", root / "out_damaged"), 1, message))

    # A DEF that the runs did not read: one more filler
    text = (root / "top.def").read_text().replace(f"COMPONENTS {len(cells)} ;", f"COMPONENTS {len(cells) + 1} ;")
    (root / "other.def").write_text(text.replace(
        "END COMPONENTS", "    - FILLER_extra fill_1 + PLACED ( 30000 11340 ) N ;\nEND COMPONENTS"))
    cases.append(("other DEF than the runs read",
                  report_args(root, root / "virus", root / "sustained", root / "out_other", "other.def"), 1,
                  "the run read a DEF"))
    cases.append(("no run name", report_args(root, root / "virus", root / "sustained", root / "out_unnamed",
                                             run_name=" "), 1, "the run name is empty"))
    cases.append(("layout commit that is no commit",
                  report_args(root, root / "virus", root / "sustained", root / "out_commit", commit="HEAD"), 1,
                  "'HEAD' is not a commit"))
    cases.append(("compare of two reports", ["compare", "--before", str(good), "--after", str(root / "given"),
                                             "--out", str(root / "compare.rst")], 0, "wrote"))
    cases.append(("compare with a folder that is no report", ["compare", "--before", str(root / "virus"), "--after",
                                                              str(good), "--out", str(root / "bad.rst")], 1,
                  "not an ir-report folder"))

    passed = failed = 0
    for name, arguments, expected, message in cases:
        code, output = run_report(arguments)
        if code == expected and message in output:
            passed += 1
            line = next((line for line in output.splitlines() if message in line), "")
            print(f"ok   {name}: exit {code}, {line.strip()[:150]}")
        else:
            failed += 1
            print(f"MISS {name}: exit {code}, expected {expected} and '{message}'")
            print(output)

    # What the clean report must hold
    checks = []
    summary = json.loads((good / "ir_summary.json").read_text())
    virus_vdd = summary["runs"]["virus"]["rails"]["VDD"]
    masters = {name: master for name, master, _, _ in cells}
    expected_worst = max(drop for name, _, _, _, drop in nets["VDD"][3] if masters[name] == "cell_a")
    checks.append(("worst VDD drop of the virus run",
                   math.isclose(virus_vdd["worst_mv"], expected_worst, abs_tol=2e-3)))
    checks.append(("hot-spot clusters found", len(virus_vdd["clusters"]) > 0))
    checks.append(("each cluster has a traced path",
                   all("parts" in cluster["cause"] for cluster in virus_vdd["clusters"])))
    units = {row["unit"]: row for row in json.loads((good / "power_units.json").read_text())["units"]}
    checks.append(("lanes by index", {"g_lane[0].u_lane", "g_lane[1].u_lane"} <= units.keys()))
    checks.append(("sustained draws more in u_beta only",
                   [name for name, row in units.items() if row["sustained_higher"]] == ["u_beta"]))
    checks.append(("clock tree and unnamed cells as groups",
                   {"clock tree", "unnamed cells from synthesis"} <= units.keys()))
    checks.append(("four maps", len(list(good.glob("ir_*_v*.png"))) == 4))
    captions = [png_text(path).get("Description", "") for path in sorted(good.glob("ir_*_v*.png"))]
    checks.append(("each map's caption names the run and the layout commit",
                   len(captions) == 4 and all(f"Run {RUN_NAME}, layout at commit {LAYOUT_COMMIT}," in caption
                                              for caption in captions)))
    checks.append(("the summary names the run and the layout commit",
                   all(entry["run"] == RUN_NAME and entry["commit"] == LAYOUT_COMMIT
                       for entry in summary["runs"].values())))
    checks.append(("window tables",
                   all((good / f"{workload}_windows.csv").is_file() for workload in ("virus", "sustained"))))
    for name, ok in checks:
        passed += ok
        failed += not ok
        print(f"{'ok  ' if ok else 'MISS'} {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    os.environ.setdefault("MPLBACKEND", "Agg")
    sys.exit(main())
