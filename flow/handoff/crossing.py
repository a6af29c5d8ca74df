#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# crossing.py : crossing register report from the flat clock reports
# ---------------------------------------------------------------------------

import argparse
import re
import sys

TITLE = re.compile(r"^Clock arrivals of (\S+), mode (\S+), corner (\S+), flat across (\d+) partition copies\.$")
HEADER = re.compile(r"^instance\s+(\S+)_min\s+mean\s+max\s+(\S+)_min\s+mean\s+max\s+mean_gap\s+worst_pair\s+limit\s+verdict$")
NUMBER = r"(-?[0-9]+(?:\.[0-9]+)?)"
ROW = re.compile(r"^(\S+)" + rf"\s+{NUMBER}" * 9 + r"\s+(PASS|FAIL)$")
MISSING = re.compile(r"^(\S+)\s+crossing registers of both clocks not found: FAIL$")
SUMMARY = re.compile(r"^clock_report (\S+) (\S+): \d+ passed, \d+ failed$")


class ReportError(Exception):
    pass


def read_report(path):
    """Mode, corner, clock names and crossing rows of one flat clock report."""
    try:
        with open(path) as source:
            lines = [line.rstrip("\n") for line in source]
    except OSError as error:
        raise ReportError(f"no clock report {path}: {error.strerror}")
    if not lines:
        raise ReportError(f"{path}: empty")
    title = TITLE.match(lines[0])
    if not title:
        raise ReportError(f"{path}: first line is not a clock report title: {lines[0]}")
    design, mode, corner, copies = title.group(1), title.group(2), title.group(3), int(title.group(4))
    if not any(SUMMARY.match(line) for line in lines):
        raise ReportError(f"{path}: no closing clock_report line, so the run did not finish")

    start = next((index for index, line in enumerate(lines) if HEADER.match(line)), None)
    if start is None:
        raise ReportError(f"{path}: no crossing section")
    clocks = HEADER.match(lines[start]).groups()
    rows = []
    for line in lines[start + 1:]:
        if not line.strip():
            break
        row = ROW.match(line)
        missing = MISSING.match(line)
        if row:
            values = [float(value) for value in row.groups()[1:10]]
            rows.append((row.group(1), values, row.group(11)))
        elif missing:
            rows.append((missing.group(1), None, "FAIL"))
        else:
            raise ReportError(f"{path}: unparsed line in the crossing section: {line}")
    if len(rows) != copies:
        raise ReportError(f"{path}: {len(rows)} crossing rows for {copies} partition copies")
    return design, mode, corner, clocks, rows


def main():
    parser = argparse.ArgumentParser(description="collect the crossing rows of flat clock reports")
    parser.add_argument("--report", required=True)
    parser.add_argument("clock_reports", nargs="+")
    options = parser.parse_args()

    try:
        reports = [read_report(path) for path in options.clock_reports]
    except ReportError as error:
        print(f"ERROR {error}")
        return 1
    designs = {report[0] for report in reports}
    clock_pairs = {report[3] for report in reports}
    if len(designs) != 1 or len(clock_pairs) != 1:
        print(f"ERROR the reports are of more than one design or clock pair: {sorted(designs)}, {sorted(clock_pairs)}")
        return 1
    design = designs.pop()
    first, second = clock_pairs.pop()

    lines = []
    failed = 0
    count = 0
    limits = set()
    for _, mode, corner, _, rows in reports:
        for instance, values, verdict in rows:
            count += 1
            if values is None:
                failed += 1
                lines.append(f"{mode:<6} {corner:<6} {instance:<9} crossing registers of both clocks not found  FAIL")
                continue
            first_mean, second_mean, gap, worst, limit = values[1], values[4], values[6], values[7], values[8]
            limits.add(limit)
            # The verdict is taken again from the figures, so that a report
            # whose verdict column disagrees with its numbers can't pass.
            ok = worst <= limit and verdict == "PASS"
            failed += 0 if ok else 1
            lines.append(f"{mode:<6} {corner:<6} {instance:<9} {first_mean:>14.1f} {second_mean:>14.1f} "
                         f"{gap:>9.1f} {worst:>11.1f} {limit:>6.0f}  {'PASS' if ok else 'FAIL'}")

    verdict = "PASS" if failed == 0 else "FAIL"
    limit_text = " and ".join(f"{limit:.0f}" for limit in sorted(limits)) or "no"
    summary = f"crossing {design}: {verdict}, {count - failed} of {count} crossing rows within the {limit_text} ps limit"
    with open(options.report, "w") as out:
        out.write(f"{first} against {second} at the crossing registers of each partition copy of {design}, flat across\n"
                  "both levels' routed netlists and parasitics. Arrivals in ps from the clock's source pin, mean of early\n"
                  f"and late. worst_pair is the largest difference between any {first} and any {second} crossing register\n"
                  "of the copy.\n\n")
        out.write(f"{'mode':<6} {'corner':<6} {'instance':<9} {first + '_mean':>14} {second + '_mean':>14} "
                  f"{'mean_gap':>9} {'worst_pair':>11} {'limit':>6}  verdict\n")
        out.write("\n".join(lines) + "\n\n")
        out.write("Made from: " + " ".join(options.clock_reports) + "\n")
        out.write(summary + "\n")
    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
