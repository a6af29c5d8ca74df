#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# vt_share.py : SLVT share of logic cells, by level
# ---------------------------------------------------------------------------

import argparse
import re
import sys

FLAVORS = ("R", "L", "SL")
FLAVOR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

def read_classes(lef_files):
    classes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words and words[0] == "CLASS":
                    classes[macro] = " ".join(word for word in words[1:] if word != ";")
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    if not classes:
        raise CheckError("no MACRO in the LEF files given")
    return classes


# Kinds of instance: logic, fill, decap, tap, endcap, macro, partition
def instance_kind(master, lef_class, partition):
    if master == partition:
        return "partition"
    if lef_class is None:
        raise CheckError(f"master {master} is in no LEF file given")
    if lef_class.startswith("BLOCK"):
        return "macro"
    if lef_class.startswith("ENDCAP"):
        return "endcap"
    if lef_class == "CORE WELLTAP":
        return "tap"
    if lef_class == "CORE SPACER":
        return "decap" if master.startswith("DECAP") else "fill"
    if lef_class.startswith("CORE"):
        return "logic"
    raise CheckError(f"master {master} has LEF class {lef_class}, which is not counted")


def read_components(def_file):
    design = None
    declared = None
    masters = {}
    count = 0
    inside = False
    with open(def_file) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] == "COMPONENTS":
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if words[0] == "-":
                masters[words[2]] = masters.get(words[2], 0) + 1
                count += 1
            elif words[0] != "+":
                raise CheckError(f"{def_file}: unparsed line in COMPONENTS: {line.strip()}")
        else:
            raise CheckError(f"{def_file}: no complete COMPONENTS section")
    if design is None:
        raise CheckError(f"{def_file}: no DESIGN statement")
    if count != declared:
        raise CheckError(f"{def_file}: {count} components read, {declared} declared")
    return design, masters


# ---------------------------------------------------------------------------
# Counts
# ---------------------------------------------------------------------------

def count_level(def_file, expected_design, classes, partition):
    design, masters = read_components(def_file)
    if design != expected_design:
        raise CheckError(f"{def_file} holds design {design}, not {expected_design}")
    counts = {}
    for master, number in masters.items():
        kind = instance_kind(master, classes.get(master), partition)
        flavor = "-"
        if kind not in ("macro", "partition"):
            match = CELL_NAME.match(master)
            if not match:
                raise CheckError(f"{def_file}: cell {master} names no threshold flavor")
            flavor = match.group(2)
        counts[(kind, flavor)] = counts.get((kind, flavor), 0) + number
    return counts


def logic_counts(counts, copies=1):
    return {flavor: copies * counts.get(("logic", flavor), 0) for flavor in FLAVORS}


def share_line(name, copies, flavors, limit):
    total = sum(flavors.values())
    if total == 0:
        raise CheckError(f"{name}: no logic cells")
    share = 100.0 * flavors["SL"] / total
    verdict = "PASS" if share <= limit else "FAIL"
    line = f"{name:<10} {copies:>6} {flavors['R']:>8} {flavors['L']:>8} {flavors['SL']:>8} {total:>8} " \
           f"{share:>9.2f}% {limit:>5.0f}%  {verdict}"
    return line, verdict


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the logic cells of each level and of the design")
    parser.add_argument("--top", nargs=2, metavar=("NAME", "DEF"), required=True)
    parser.add_argument("--partition", nargs=2, metavar=("NAME", "DEF"), required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    top, top_def = options.top
    partition, partition_def = options.partition
    try:
        classes = read_classes(options.lef)
        top_counts = count_level(top_def, top, classes, partition)
        partition_counts = count_level(partition_def, partition, classes, partition)
        copies = top_counts.get(("partition", "-"), 0)
        if copies == 0:
            raise CheckError(f"{top_def}: no instance of {partition}")

        design_flavors = logic_counts(top_counts)
        for flavor, number in logic_counts(partition_counts, copies).items():
            design_flavors[flavor] += number
        rows = [
            share_line(partition, copies, logic_counts(partition_counts), options.limit),
            share_line(top, 1, logic_counts(top_counts), options.limit),
            share_line("design", "-", design_flavors, options.limit),
        ]
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"vt_share: ERROR {error}", file=sys.stderr)
        with open(options.report, "w") as out:
            out.write(f"vt_share: ERROR {error}\n")
        return 2

    lines = [
        f"Threshold voltage shares of {top}, from the final DEF of each level ({top_def}, {partition_def}).",
        "Logic cells are the standard cells of LEF class CORE, tie cells included. Fill and decap",
        "cells (CORE SPACER), taps (CORE WELLTAP) and end caps carry no logic: they are counted apart below",
        f"and left out of the share. A partition row counts one copy, and the design row {top}'s own cells",
        f"and all {copies} copies of {partition}.",
        "",
        f"{'level':<10} {'copies':>6} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'logic':>8} {'SLVT_share':>10} {'limit':>6}  verdict",
    ]
    verdicts = []
    for line, verdict in rows:
        lines.append(line)
        verdicts.append(verdict)

    lines += ["", "Cells left out of the share, by level (one copy):",
              f"{'level':<10} {'kind':<10} {'RVT':>8} {'LVT':>8} {'SLVT':>8}"]
    for name, counts in ((partition, partition_counts), (top, top_counts)):
        for kind in ("fill", "decap", "tap", "endcap"):
            numbers = [counts.get((kind, flavor), 0) for flavor in FLAVORS]
            if any(numbers):
                lines.append(f"{name:<10} {kind:<10} {numbers[0]:>8} {numbers[1]:>8} {numbers[2]:>8}")
        macros = counts.get(("macro", "-"), 0)
        if macros:
            lines.append(f"{name:<10} {'macro':<10} {macros:>8}")
    lines.append(f"{top:<10} {partition:<10} {copies:>8}")

    failed = verdicts.count("FAIL")
    summary = f"vt_share {top}: {'PASS' if failed == 0 else 'FAIL'}, {len(verdicts) - failed} passed, {failed} failed"
    lines += ["", summary]
    with open(options.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(summary)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
