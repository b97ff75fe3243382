#!/usr/bin/env python3
"""Pin table of a sign-off run's activity file, for the calibration of the power analysis."""

import re
import sys

ENTRY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: signoff_activity.py ACTIVITY_TCL PIN_TABLE")
    count = 0
    with open(sys.argv[1]) as source, open(sys.argv[2], "w") as table:
        table.write("pin\tdensity_per_s\tduty\n")
        for line in source:
            match = ENTRY.match(line.strip())
            if match:
                table.write(f"{match[1].replace(chr(92), '')}\t{float(match[2]):.6e}\t{float(match[3]):.6f}\n")
                count += 1
    if count == 0:
        sys.exit(f"{sys.argv[1]}: no activity entries")
    print(f"{sys.argv[1]}: {count} pins and ports")


if __name__ == "__main__":
    main()
