#!/usr/bin/env python3
"""The current density report must fail on damaged copies of a sign-off run and of its limits."""

import argparse
import csv
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
PARALLEL = 2


def link_run(source, target, skip=()):
    """A run folder of links to the real one, so that only the damaged file is a copy."""
    (target / "ir").mkdir(parents=True)
    (target / "report.json").symlink_to((source / "report.json").resolve())
    for path in sorted((source / "ir").iterdir()):
        if path.name not in skip:
            (target / "ir" / path.name).symlink_to(path.resolve())


def set_limit(text, layer, scale):
    pattern = re.compile(rf"^({re.escape(layer)}\s*=\s*(?:\{{\s*ma_per_um\s*=\s*)?)([\d.]+)", re.M)
    if not pattern.search(text):
        raise SystemExit(f"the limits have no line for {layer}")
    return pattern.sub(lambda match: f"{match[1]}{float(match[2]) * scale:.6g}", text, count=1)


def drop_limit(text, layer):
    result, count = re.subn(rf"^{re.escape(layer)}\s*=.*\n", "", text, flags=re.M)
    if count != 1:
        raise SystemExit(f"the limits have no line for {layer}")
    return result


def command(args, run, limits, out, starts=None):
    line = [sys.executable, str(HERE / "em_report.py"), "--run", str(run), "--def", args.def_path,
            "--limits", str(limits), "--out", str(out)]
    for lef in args.lef:
        line += ["--lef", lef]
    for start in args.frozen_start if starts is None else starts:
        line += ["--frozen-start", start]
    return line


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--frozen-start", action="append", default=[])
    args = parser.parse_args()
    run = Path(args.run)
    out = Path(args.out)
    out.mkdir(parents=True)

    # The real run first, for its worst line
    base = subprocess.run(command(args, run, args.limits, out / "base"), capture_output=True, text=True)
    (out / "base.log").write_text(base.stdout + base.stderr)
    table = out / "base" / "em_report.csv"
    if not table.is_file():
        print(base.stdout[-2000:] + base.stderr[-2000:])
        print("FAIL: the report did not finish on the real run")
        return 1
    with open(table) as handle:
        rows = [row for row in csv.DictReader(line for line in handle if not line.startswith("#"))
                if row["section"] in ("metal", "via", "pin")]
    worst = max(rows, key=lambda row: float(row["fraction"]))
    layer, fraction = worst["layer"], float(worst["fraction"])
    print(f"Real run: exit {base.returncode}, worst fraction {fraction:.3f} on {layer}")

    limits = Path(args.limits).read_text()
    cases = {}

    scale = 0.9 * fraction
    case = out / "limit_below_worst"
    link_run(run, case / "run")
    (case / "limits.toml").write_text(set_limit(limits, layer, scale))
    cases["limit_below_worst"] = (case, rf"^FAIL: .*\b{layer}\b")

    case = out / "limit_missing"
    link_run(run, case / "run")
    (case / "limits.toml").write_text(drop_limit(limits, layer))
    cases["limit_missing"] = (case, rf"^FAIL: .*no limit for {layer}\b")

    case = out / "unparsed_line"
    link_run(run, case / "run", skip={"VDD.current.csv"})
    lines = (run / "ir" / "VDD.current.csv").read_text().splitlines(keepends=True)
    lines[len(lines) // 2] = "Metal1,10.3950,1103.7600,Metal1,10.6550\n"
    (case / "run" / "ir" / "VDD.current.csv").write_text("".join(lines))
    (case / "limits.toml").write_text(limits)
    cases["unparsed_line"] = (case, r"^FAIL: .*VDD\.current\.csv line \d+: cannot parse")

    case = out / "file_missing"
    link_run(run, case / "run", skip={"VSS.current.csv"})
    (case / "limits.toml").write_text(limits)
    cases["file_missing"] = (case, r"^FAIL: .*VSS\.current\.csv: missing")

    # An ECO's run that also read its frozen start must not pass without being told so
    if args.frozen_start:
        case = out / "frozen_start_unnamed"
        link_run(run, case / "run")
        (case / "limits.toml").write_text(limits)
        cases["frozen_start_unnamed"] = (case, r"^FAIL: .*names 2 DEFs")

    # Each damaged copy must end in a non-zero exit and the expected FAIL line
    passed, failed = 0, 0
    pending = list(cases.items())
    running = []
    while pending or running:
        while pending and len(running) < PARALLEL:
            name, (case, expected) = pending.pop(0)
            log = open(case / "report.log", "w")
            starts = [] if name == "frozen_start_unnamed" else None
            process = subprocess.Popen(command(args, case / "run", case / "limits.toml", case / "out", starts),
                                       stdout=log, stderr=subprocess.STDOUT, text=True)
            running.append((name, case, expected, process, log))
        name, case, expected, process, log = running.pop(0)
        process.wait()
        log.close()
        text = (case / "report.log").read_text()
        if process.returncode != 0 and re.search(expected, text, re.M):
            passed += 1
            line = next(line for line in text.splitlines() if re.search(expected, line))
            print(f"ok: {name} fails as it should ({line[:120]})")
        else:
            failed += 1
            print(f"FAIL: {name} gave exit {process.returncode} without a line matching '{expected}'")
            print(text[-1500:])
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
