#!/usr/bin/env python3
"""Worst static drop per rail under the glitch power and the sign-off power, with maps."""

import argparse
import csv
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import ir_report  # noqa: E402

BIN_UM = 8.0


def drops(path, supply, net):
    path = Path(path)
    if not path.is_file():
        sys.exit(f"{path}: missing")
    rows = []
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            try:
                volts = float(row["Voltage"])
                x, y = float(row["X location"]), float(row["Y location"])
            except (KeyError, ValueError):
                sys.exit(f"{path}: unreadable row {row}")
            rows.append(((supply - volts) if net == "VDD" else volts, x, y, row["Instance"].replace("\\", "")))
    if not rows:
        sys.exit(f"{path}: no rows")
    return rows


def grid(rows, width, height):
    import numpy
    cells = numpy.full((math.ceil(height / BIN_UM), math.ceil(width / BIN_UM)), numpy.nan)
    for drop, x, y, _ in rows:
        row, column = min(int(y // BIN_UM), cells.shape[0] - 1), min(int(x // BIN_UM), cells.shape[1] - 1)
        if not drop * 1e3 <= cells[row, column]:
            cells[row, column] = drop * 1e3
    return cells


def draw(path, net, panels, layout, limit_mv, caption):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plot
    from matplotlib.patches import Polygon

    width = max(x for x, _ in layout.die) / 1000
    height = max(y for _, y in layout.die) / 1000
    scale = max(max(drop for drop, *_ in rows) for _, rows, _ in panels) * 1e3
    colours = matplotlib.colormaps["turbo"].copy()
    colours.set_bad("#d9d9d9")
    figure, axes = plot.subplots(1, len(panels), figsize=(7.2 * len(panels), 5.4))
    for axis, (title, rows, worst) in zip(axes, panels):
        image = axis.imshow(grid(rows, width, height), origin="lower", extent=(0, width, 0, height), cmap=colours,
                            vmin=0.0, vmax=scale, interpolation="nearest")
        die = [(x / 1000, y / 1000) for x, y in layout.die]
        axis.add_patch(Polygon(die, closed=True, fill=False, edgecolor="black", linewidth=1.2))
        taps = [((x0 + x1) / 2000, (y0 + y1) / 2000) for _, x0, y0, x1, y1 in layout.supplies[net]["taps"]]
        axis.scatter([x for x, _ in taps], [y for _, y in taps], marker="^" if net == "VDD" else "v", s=50,
                     color="magenta", edgecolor="black", zorder=5, label=f"{net} taps")
        drop, x, y, _ = worst
        axis.plot(x, y, marker="x", color="white", markersize=9, mew=2, zorder=6)
        axis.annotate(f"worst {drop * 1e3:.2f} mV", (x, y), xytext=(8, 8), textcoords="offset points",
                      color="white", fontsize=8, bbox={"facecolor": "black", "alpha": 0.6, "pad": 1.5})
        axis.set_title(title, fontsize=10)
        axis.set_xlim(-20, width + 20)
        axis.set_ylim(-20, height + 20)
        axis.set_aspect("equal")
        axis.set_xlabel("x (um)")
        axis.legend(loc="upper right", fontsize=7)
    axes[0].set_ylabel("y (um)")
    bar = figure.colorbar(image, ax=list(axes), fraction=0.025, pad=0.01)
    bar.set_label(f"static drop on {net} (mV), limit {limit_mv:.0f} mV")
    figure.text(0.01, 0.005, caption, fontsize=7.5, va="bottom")
    figure.savefig(path, dpi=100, bbox_inches="tight", pad_inches=0.2)
    plot.close(figure)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--glitch", required=True, help="folder of the solver's tables under the glitch power")
    parser.add_argument("--reference", required=True, help="the same under the sign-off power")
    parser.add_argument("--group", default="none")
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--factor", type=float, required=True, help="the factor both power tables were scaled by")
    parser.add_argument("--limit-share", type=float, required=True, help="allowed drop as a share of the supply")
    parser.add_argument("--glitch-mw", type=float, required=True)
    parser.add_argument("--reference-mw", type=float, required=True)
    parser.add_argument("--reference-name", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--note", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        layout = ir_report.Def(args.def_file, ir_report.Lef(args.lef))
    except ir_report.InputError as problem:
        sys.exit(str(problem))
    limit_mv = args.limit_share * args.supply * 1e3

    failed = False
    lines = [f"{'rail':4} {'power':28} {'worst mV':>9} {'mean mV':>8}  {'share':>6}  worst at (um), instance"]
    for net in ("VDD", "VSS"):
        panels = []
        for name, folder, power in (("glitch", args.glitch, args.glitch_mw),
                                    (args.reference_name, args.reference, args.reference_mw)):
            rows = drops(Path(folder) / f"{net}_{args.group}.csv", args.supply, net)
            worst = max(rows, key=lambda row: row[0])
            mean = sum(row[0] for row in rows) / len(rows)
            label = f"{name} {power * args.factor:.2f} mW ({args.factor:g} x {power:.2f})"
            lines.append(f"{net:4} {label:28} {worst[0] * 1e3:9.3f} {mean * 1e3:8.3f}  "
                         f"{worst[0] / args.supply:6.2%}  ({worst[1]:.1f}, {worst[2]:.1f}) {worst[3]}")
            if worst[0] * 1e3 > limit_mv:
                failed = True
            panels.append((f"{net}, {label}", rows, worst))
        caption = (f"Estimate: static drop from the supply pins under {args.factor:g} times each power, "
                   f"same solver and grid for both. {args.note}\n"
                   f"Left: power of the timed simulation (glitches included). Right: {args.reference_name}'s "
                   f"zero-delay power. Colour: worst drop in each {BIN_UM:g} um square, one scale for both.")
        draw(out / f"ir_{net.lower()}.png", net, panels, layout, limit_mv, caption)
    lines.append(f"limit {args.limit_share:.0%} of {args.supply:g} V = {limit_mv:.1f} mV: "
                 f"{'exceeded' if failed else 'met'}")
    text = "\n".join(lines)
    (out / "ir_summary.txt").write_text(text + "\n")
    print(text)
    if failed:
        sys.exit(f"FAIL the worst drop exceeds {limit_mv:.1f} mV")


if __name__ == "__main__":
    main()
