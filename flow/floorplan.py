#!/usr/bin/env python3
"""Floorplan generator for the L-shaped Savory-EDC block.

The die is a W x H rectangle whose northeast quarter is notched out, and the
core follows the same L. We derive the macro slots, pin segments and supply
tap positions from W, H and the macro sizes in the kit's LEF, and write them
as a Tcl plan for the flow's hooks plus a make include with the die and core
polygons. Every coordinate is kept in database units (1000 per micron).
"""

import argparse
import json
import os
import re
import sys

DBU = 1000
SITE_WIDTH = 480
ROW_HEIGHT = 3780
MANUFACTURING_GRID = 5
TOP_METAL1_SPACING = 1640

# Macro roles: instance pattern and kit master
MACRO_ROLES = {
    "linebuf_0": ("*u_linebuf_0*", "RM_IHPSG13_1P_512x32_c2_bm_bist"),
    "linebuf_1": ("*u_linebuf_1*", "RM_IHPSG13_1P_512x32_c2_bm_bist"),
    "linebuf_2": ("*u_linebuf_2*", "RM_IHPSG13_1P_512x32_c2_bm_bist"),
    "linebuf_3": ("*u_linebuf_3*", "RM_IHPSG13_1P_512x32_c2_bm_bist"),
    "edgebuf_0": ("*u_edgebuf_0*", "RM_IHPSG13_1P_256x48_c2_bm_bist"),
    "edgebuf_1": ("*u_edgebuf_1*", "RM_IHPSG13_1P_256x48_c2_bm_bist"),
    "directory": ("*u_directory*", "RM_IHPSG13_1P_512x32_c2_bm_bist"),
    "tolerance": ("*u_tolerance*", "RM_IHPSG13_1P_256x16_c2_bm_bist"),
    "bank_0": ("*g_lane?0?.u_bank*", "RM_IHPSG13_1P_512x64_c2_bm_bist"),
    "bank_1": ("*g_lane?1?.u_bank*", "RM_IHPSG13_1P_512x64_c2_bm_bist"),
    "bank_2": ("*g_lane?2?.u_bank*", "RM_IHPSG13_1P_512x64_c2_bm_bist"),
    "bank_3": ("*g_lane?3?.u_bank*", "RM_IHPSG13_1P_512x64_c2_bm_bist"),
}


class PlanError(Exception):
    pass


def microns(value):
    return int(round(float(value) * DBU))


def snap_down(value, step, origin=0):
    return origin + ((value - origin) // step) * step


def snap_up(value, step, origin=0):
    return origin - ((origin - value) // step) * step


def read_make_settings(path):
    """Plain assignments of a make file: NAME = VALUE, with export, ?= and :=."""
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*[?:]?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, name):
    if name not in settings or settings[name] == "":
        raise PlanError(f"{name} is not set in the flow configuration")
    return settings[name]


def read_macro_sizes(lef_dir, masters):
    sizes = {}
    for master in sorted(set(masters)):
        path = os.path.join(lef_dir, master + ".lef")
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"MACRO\s+" + master + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
        if not match:
            raise PlanError(f"no SIZE for {master} in {path}")
        sizes[master] = (microns(match.group(1)), microns(match.group(2)))
    return sizes


def strap_pair_pitch(span, nominal):
    """A pitch near nominal that divides span into whole steps of the manufacturing grid."""
    for delta in range(0, nominal // 4):
        for count in {span // max(nominal - delta, 1), span // (nominal + delta)}:
            if count > 0 and span % count == 0 and (span // count) % MANUFACTURING_GRID == 0:
                return span // count
    raise PlanError(f"no strap pitch near {nominal / DBU} um divides {span / DBU} um")


def build_plan(settings, lef_dir):
    width = microns(setting(settings, "DIE_WIDTH"))
    height = microns(setting(settings, "DIE_HEIGHT"))
    margin = microns(setting(settings, "CORE_SPACE"))
    halo = microns(setting(settings, "MACRO_PLACE_HALO").split()[0])
    strip_nominal = microns(setting(settings, "LANE_STRIP"))
    channel_nominal = microns(setting(settings, "RESULT_CHANNEL"))
    queue_gap = microns(setting(settings, "EDGE_QUEUE_GAP"))
    tap_width = microns(setting(settings, "SUPPLY_TAP_WIDTH"))
    tap_gap = microns(setting(settings, "SUPPLY_TAP_GAP"))
    strap_width = microns(setting(settings, "SUPPLY_STRAP_WIDTH"))
    strap_pitch = microns(setting(settings, "SUPPLY_STRAP_PITCH"))
    pin_layers = setting(settings, "PIN_LAYERS").split()

    for value, name in ((width, "DIE_WIDTH"), (height, "DIE_HEIGHT")):
        if value % (2 * MANUFACTURING_GRID):
            raise PlanError(f"{name} must be an even number of manufacturing grid steps")
    half_width, half_height = width // 2, height // 2

    # Die and core outlines
    die = [(0, 0), (width, 0), (width, half_height), (half_width, half_height),
           (half_width, height), (0, height)]
    core_left = snap_up(margin, SITE_WIDTH)
    core_bottom = snap_up(margin, ROW_HEIGHT)
    core_right = snap_down(width - margin, SITE_WIDTH)
    core_top = snap_down(height - margin, ROW_HEIGHT, core_bottom)
    notch_x = snap_down(half_width - margin, SITE_WIDTH)
    notch_y = snap_down(half_height - margin, ROW_HEIGHT, core_bottom)
    core = [(core_left, core_bottom), (core_right, core_bottom), (core_right, notch_y),
            (notch_x, notch_y), (notch_x, core_top), (core_left, core_top)]
    notch = (half_width, half_height, width, height)

    sizes = read_macro_sizes(lef_dir, [master for _, master in MACRO_ROLES.values()])
    bank_w, bank_h = sizes[MACRO_ROLES["bank_0"][1]]
    line_w, line_h = sizes[MACRO_ROLES["linebuf_0"][1]]
    queue_w, queue_h = sizes[MACRO_ROLES["edgebuf_0"][1]]
    dir_w, dir_h = sizes[MACRO_ROLES["directory"][1]]
    tol_w, tol_h = sizes[MACRO_ROLES["tolerance"][1]]

    def row_y(y):
        return snap_down(y, ROW_HEIGHT, core_bottom)

    def site_x(x):
        return snap_down(x, SITE_WIDTH)

    slots = {}

    def slot(role, x, y, orient):
        pattern, master = MACRO_ROLES[role]
        slots[role] = {"pattern": pattern, "master": master, "x": x, "y": y,
                       "orient": orient, "width": sizes[master][0], "height": sizes[master][1]}

    # Bank column on the west edge: bank 3, strip B, bank 2, channel, bank 1, strip A, bank 0
    column = core_top - core_bottom - 4 * bank_h
    nominal = 2 * strip_nominal + channel_nominal
    if column < nominal:
        raise PlanError(f"the bank column needs {(4 * bank_h + nominal) / DBU:.1f} um of core height, "
                        f"the core has {(core_top - core_bottom) / DBU:.1f} um")
    strip = column * strip_nominal // nominal
    channel = column - 2 * strip
    bank3_y = core_bottom
    bank2_y = row_y(bank3_y + bank_h + strip)
    bank1_y = row_y(bank2_y + bank_h + channel)
    bank0_y = row_y(core_top - bank_h)
    slot("bank_3", core_left, bank3_y, "MX")
    slot("bank_2", core_left, bank2_y, "R0")
    slot("bank_1", core_left, bank1_y, "MX")
    slot("bank_0", core_left, bank0_y, "R0")
    bank_right = core_left + bank_w

    # Lower right quadrant: edge queue at the west end, line buffers in two rows
    queue_x = snap_up(half_width + halo // 2, SITE_WIDTH)
    line_x0 = site_x(queue_x + queue_w + halo)
    pin_gap = core_right - line_x0 - 2 * line_w
    if pin_gap < halo:
        raise PlanError(f"the line buffers leave {pin_gap / DBU:.1f} um for the pixel pins, "
                        f"less than the {halo / DBU:.1f} um halo")
    line_x1 = core_right - line_w
    top_row = row_y(notch_y - line_h)
    slot("linebuf_0", line_x0, top_row, "R0")
    slot("linebuf_1", line_x1, top_row, "R0")
    slot("linebuf_2", line_x0, core_bottom, "MX")
    slot("linebuf_3", line_x1, core_bottom, "MX")
    queue_mid = (core_bottom + notch_y) // 2
    slot("edgebuf_0", queue_x, row_y(queue_mid + queue_gap // 2), "R0")
    slot("edgebuf_1", queue_x, row_y(queue_mid - queue_gap // 2 - queue_h), "MX")
    if slots["edgebuf_1"]["y"] < core_bottom or slots["edgebuf_0"]["y"] + queue_h > notch_y:
        raise PlanError("the edge queue macros and their gap do not fit below the notch")

    # Left half between the strips: directory beside the edge queue, tolerance table at the channel
    dir_x = site_x(half_width - halo // 2 - dir_w)
    dir_y = row_y(bank2_y + halo)
    slot("directory", dir_x, dir_y, "MX")
    tol_x = snap_up(bank_right + halo, SITE_WIDTH)
    tol_y = row_y(bank1_y + bank_h - tol_h)
    slot("tolerance", tol_x, tol_y, "R0")
    if tol_x + tol_w + halo > dir_x and tol_y < dir_y + dir_h + halo:
        raise PlanError("the tolerance table collides with the directory")

    # Pins: south edge east of bank 3, west edge at the result channel, notch face for pixels
    south_start = snap_up(bank_right + halo, SITE_WIDTH)
    pins = [
        {"patterns": ["cad_*", "reg_*"], "edge": "south",
         "start": south_start, "end": half_width - halo // 2},
        {"patterns": ["clk", "rst_n", "reg_clk", "reg_rst_n", "test_mode", "scan_en",
                      "scan_in*", "scan_out*"],
         "edge": "south", "start": queue_x, "end": queue_x + microns(160)},
        {"patterns": ["res_*"], "edge": "west",
         "start": bank2_y + bank_h + halo // 2, "end": bank1_y - halo // 2},
        {"patterns": ["pix_*"], "edge": "notch",
         "start": line_x0 + line_w + 4 * SITE_WIDTH, "end": line_x1 - 4 * SITE_WIDTH},
    ]

    # Supply taps on TopMetal2: VDD and VSS side by side around each point
    taps = [{"edge": edge, "position": position}
            for edge, position in (("west", height // 4), ("west", 3 * height // 4),
                                   ("south", width // 4), ("south", 3 * width // 4),
                                   ("east", height // 4))]

    # Straps: a VDD and VSS pair is centred on every tap, so that the pins sit on straps
    pair = tap_width + tap_gap
    if pair <= strap_width:
        raise PlanError("the straps of a pair would overlap")
    grid = {"width": strap_width, "spacing": pair - strap_width}
    for layer, span, origin in (("TopMetal1", half_width, core_left),
                                ("TopMetal2", half_height, core_bottom)):
        pitch = strap_pair_pitch(span, strap_pitch)
        vdd_centre = span // 2 - pair // 2
        grid[layer] = {"pitch": pitch, "offset": (vdd_centre - origin) % pitch}

    # West edge pair on TopMetal1, flush with the core's edge. The west taps' stubs then end
    # on it, and it shares their current out to every TopMetal2 strap along the edge.
    edge_vdd = snap_up(strap_width // 2, MANUFACTURING_GRID)
    first_vdd = grid["TopMetal1"]["offset"]
    if edge_vdd + pair + strap_width // 2 + TOP_METAL1_SPACING > first_vdd - strap_width // 2:
        raise PlanError("the west edge straps on TopMetal1 do not fit before the first pair")
    grid["edge_offset"] = edge_vdd

    return {
        "die": die,
        "core": core,
        "notch": notch,
        "halo": halo,
        "slots": slots,
        "pins": pins,
        "taps": taps,
        "tap_width": tap_width,
        "tap_gap": tap_gap,
        "grid": grid,
        "pin_layers": pin_layers,
        "strip": strip,
        "channel": channel,
    }


def polygon_text(points):
    return " ".join(f"{x / DBU:g} {y / DBU:g}" for x, y in points)


def write_tcl(plan, path):
    lines = ["# Generated by flow/floorplan.py from the flow configuration; do not edit", ""]
    lines.append(f"set ::plan_die {{{polygon_text(plan['die'])}}}")
    lines.append(f"set ::plan_core {{{polygon_text(plan['core'])}}}")
    lines.append("set ::plan_notch {" + " ".join(f"{v / DBU:g}" for v in plan["notch"]) + "}")
    lines.append(f"set ::plan_halo {plan['halo'] / DBU:g}")
    lines.append("")
    lines.append("# Macro slots: role pattern master x y orientation")
    lines.append("set ::plan_slots {")
    for role, entry in plan["slots"].items():
        lines.append(f"  {{{role} {{{entry['pattern']}}} {entry['master']} "
                     f"{entry['x'] / DBU:g} {entry['y'] / DBU:g} {entry['orient']}}}")
    lines.append("}")
    lines.append("")
    lines.append("# Pin layers for horizontal and vertical edges; segments: patterns in order, edge, start, end")
    lines.append(f"set ::plan_pin_layers {{{' '.join(plan['pin_layers'])}}}")
    lines.append("set ::plan_pins {")
    for group in plan["pins"]:
        patterns = " ".join(group["patterns"])
        lines.append(f"  {{{{{patterns}}} {group['edge']} "
                     f"{group['start'] / DBU:g} {group['end'] / DBU:g}}}")
    lines.append("}")
    lines.append("")
    lines.append("# Supply taps: edge position")
    lines.append("set ::plan_taps {")
    for tap in plan["taps"]:
        lines.append(f"  {{{tap['edge']} {tap['position'] / DBU:g}}}")
    lines.append("}")
    lines.append(f"set ::plan_tap_width {plan['tap_width'] / DBU:g}")
    lines.append(f"set ::plan_tap_gap {plan['tap_gap'] / DBU:g}")
    grid = plan["grid"]
    lines.append("")
    lines.append("# Straps: width, spacing within a pair, then pitch and offset per layer")
    lines.append(f"set ::plan_strap_width {grid['width'] / DBU:g}")
    lines.append(f"set ::plan_strap_spacing {grid['spacing'] / DBU:g}")
    for layer in ("TopMetal1", "TopMetal2"):
        lines.append(f"set ::plan_strap_pitch({layer}) {grid[layer]['pitch'] / DBU:g}")
        lines.append(f"set ::plan_strap_offset({layer}) {grid[layer]['offset'] / DBU:g}")
    lines.append(f"set ::plan_edge_strap_offset {grid['edge_offset'] / DBU:g}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_make(plan, path):
    with open(path, "w") as handle:
        handle.write("# Generated by flow/floorplan.py from the flow configuration; do not edit\n")
        handle.write(f"export DIE_AREA = {polygon_text(plan['die'])}\n")
        handle.write(f"export CORE_AREA = {polygon_text(plan['core'])}\n")


def polygon_area(points):
    area = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        area += x0 * y1 - x1 * y0
    return abs(area) // 2


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True, help="flow configuration (make syntax)")
    parser.add_argument("--lef-dir", required=True, help="folder of the SRAM LEF views")
    parser.add_argument("--out", required=True, help="folder for plan.tcl, plan.json and floorplan.mk")
    args = parser.parse_args()

    try:
        plan = build_plan(read_make_settings(args.config), args.lef_dir)
    except (PlanError, OSError) as error:
        print(f"floorplan: {error}", file=sys.stderr)
        return 1

    os.makedirs(args.out, exist_ok=True)
    write_tcl(plan, os.path.join(args.out, "plan.tcl"))
    write_make(plan, os.path.join(args.out, "floorplan.mk"))
    with open(os.path.join(args.out, "plan.json"), "w") as handle:
        json.dump(plan, handle, indent=1)

    core_area = polygon_area(plan["core"]) / DBU**2
    macro_area = sum(s["width"] * s["height"] for s in plan["slots"].values()) / DBU**2
    print(f"floorplan: core {core_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2, "
          f"strips {plan['strip'] / DBU:.1f} um, channel {plan['channel'] / DBU:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
