#!/usr/bin/env python3
"""Poppy's SDF annotation and timing check summaries of a run log, as 'name value' lines."""

import re
import sys

PATTERNS = {
    "sdf_cells_matched": r"cells (\d+)/\d+ matched",
    "sdf_cells": r"cells \d+/(\d+) matched",
    "sdf_cells_not_found": r"\((\d+) not found",
    "sdf_celltype_mismatch": r"(\d+) CELLTYPE mismatch",
    "iopath": r"IOPATH (\d+) \(\d+ applied\)",
    "iopath_applied": r"IOPATH \d+ \((\d+) applied\)",
    "interconnect": r"INTERCONNECT/PORT (\d+) \(",
    "interconnect_applied": r"INTERCONNECT/PORT \d+ \((\d+) applied",
    "interconnect_unresolved": r"INTERCONNECT/PORT \d+ \(\d+ applied, (\d+) unresolved\)",
    "timingcheck": r"TIMINGCHECK (\d+) \(",
    "timingcheck_applied": r"TIMINGCHECK \d+ \((\d+) applied\)",
    "negative_delays_clamped": r"negative delays clamped (\d+)",
    "skipped_constructs": r"skipped constructs (\d+)",
    "parse_errors": r"parse errors (\d+)",
    "instances_full": r"coverage: (\d+) of \d+ annotatable instances fully annotated",
    "instances_annotatable": r"coverage: \d+ of (\d+) annotatable instances",
    "instances_partial": r"fully annotated \((\d+) partial",
    "instances_none": r"partial, (\d+) not",
    "path_rows_default": r"not, (\d+) path rows at default",
    "macros_matched": r"macro shells: (\d+)/\d+ matched",
    "macros": r"macro shells: \d+/(\d+) matched",
    "macro_iopath_applied": r"macro shells: \d+/\d+ matched \(IOPATH (\d+) applied",
    "macro_timingcheck_applied": r"macro shells: [^)]*TIMINGCHECK (\d+)",
}
CHECKS = re.compile(r"^\[tchk\] timing checks \(([^)]*)\): (\d+) violation\(s\) on (\d+) instance\(s\)")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: sim_annotation.py RUN_LOG")
    try:
        lines = open(sys.argv[1], errors="replace").read().splitlines()
    except OSError as problem:
        sys.exit(f"{sys.argv[1]}: {problem}")
    annotation = [line for line in lines if line.startswith("[sdf] ")]
    if len(annotation) != 1:
        sys.exit(f"{sys.argv[1]}: {len(annotation)} SDF annotation summaries, one expected")
    counts = {}
    for name, pattern in PATTERNS.items():
        match = re.search(pattern, annotation[0])
        if not match:
            sys.exit(f"{sys.argv[1]}: no '{name}' in the annotation summary")
        counts[name] = int(match[1])
    # Poppy prints the timing check summary last, so a run that broke off has none
    checks = [CHECKS.match(line) for line in lines if line.startswith("[tchk] ")]
    if len(checks) != 1 or not checks[0]:
        sys.exit(f"{sys.argv[1]}: no timing check summary, so the run did not end normally")
    counts["timing_violations"] = int(checks[0][2])
    counts["timing_violation_instances"] = int(checks[0][3])
    counts["timing_checks_report_only"] = int("report-only" in checks[0][1])
    for name, value in counts.items():
        print(f"{name} {value}")


if __name__ == "__main__":
    main()
