#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# crossing_faults.py : flat clock reports with a bad crossing section
# ---------------------------------------------------------------------------

import os
import re
import sys


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: crossing_faults.py CLOCK_REPORT FOLDER")
    source, folder = sys.argv[1:]
    with open(source) as report:
        lines = report.readlines()
    header = next((index for index, line in enumerate(lines) if line.startswith("instance ")), None)
    if header is None:
        raise SystemExit(f"error: no crossing section in {source}")

    # The section's heading and rows taken out
    end = next(index for index in range(header, len(lines)) if not lines[index].strip())
    with open(os.path.join(folder, "cut.rpt"), "w") as out:
        out.writelines(lines[:header] + lines[end:])

    # The first copy's worst pair put 10 ps over the limit, still called a pass
    words = lines[header + 1].split()
    limit = float(words[9])
    words[8] = f"{limit + 10:.1f}"
    lines[header + 1] = re.sub(r"\S+(\s+\S+\s+PASS\s*)$", words[8] + r"\1", lines[header + 1])
    with open(os.path.join(folder, "over.rpt"), "w") as out:
        out.writelines(lines)
    print(f"wrote cut.rpt and over.rpt in {folder}: {words[0]} at {words[8]} ps against {limit:.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
