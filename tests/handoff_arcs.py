#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_arcs.py : cells of a netlist that a timing view would time wrongly
# ---------------------------------------------------------------------------
#
# The timing-view writer follows no timing arc from one output pin of a cell
# to another output pin of the same cell. A path that runs through such an
# arc (FAx1's CON to SN) is left out of the view, and the view is optimistic
# wherever that path is the worst. This check reads the cells of a netlist
# and the Liberty files, and fails when a cell that the netlist uses has an
# arc whose related pin is one of its own outputs. It fails too when a cell
# is found in no Liberty file, when a Liberty file holds no cell, or when a
# netlist holds no instance, since such a netlist cannot be judged.

import argparse
import gzip
import re
import sys
from collections import Counter


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

COMMENT = re.compile(r"/\*.*?\*/", re.S)
# A group's opening, a closing brace, or one of the two attributes read here
TOKEN = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|(\})|\b(direction|related_pin)\s*:\s*"?([^";]*?)"?\s*;')
PIN_GROUPS = ("pin", "bus", "bundle")


def read_liberty(path):
    """{cell: {"outputs": set of pins, "arcs": [(pin, related pin)]}}"""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = COMMENT.sub("", stream.read().replace("\\\n", " "))
    cells = {}
    stack = []  # (group, name) of each open group
    for match in TOKEN.finditer(text):
        group, name, close, attribute, value = match.groups()
        if group:
            name = name.strip().strip('"')
            stack.append((group, name))
            if group == "cell":
                cells[name] = {"outputs": set(), "arcs": []}
            continue
        if close:
            if not stack:
                raise CheckError(f"{path}: a closing brace with no group open")
            stack.pop()
            continue
        cell = next((n for g, n in reversed(stack) if g == "cell"), None)
        pin = next((n for g, n in reversed(stack) if g in PIN_GROUPS), None)
        if cell is None or pin is None:
            continue
        if attribute == "direction" and stack[-1][0] in PIN_GROUPS and value.strip() == "output":
            cells[cell]["outputs"].add(pin)
        elif attribute == "related_pin" and stack[-1][0] == "timing":
            for related in value.split():
                cells[cell]["arcs"].append((pin, related))
    if stack:
        raise CheckError(f"{path}: {len(stack)} groups left open at the end")
    if not cells:
        raise CheckError(f"{path}: no cell read")
    return cells


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0",
            "supply1", "tri", "parameter", "localparam", "defparam"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\)\s*;",
                      re.M | re.S)


def read_netlist(path):
    """{module: Counter of cell types}, with the count of instances that
    connect no pin (fill and tap cells, which carry no timing arc) under
    the key None"""
    with open(path) as stream:
        text = re.sub(r"//[^\n]*", "", COMMENT.sub("", stream.read()))
    modules = {}
    for body in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        types = Counter()
        for statement in INSTANCE.finditer(body.group(2)):
            if statement.group(1) in KEYWORDS:
                continue
            if "." in statement.group(3):
                types[statement.group(1)] += 1
            else:
                types[None] += 1
        modules[body.group(1)] = types
    if not modules:
        raise CheckError(f"{path}: no module read")
    return modules


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failed = False
    try:
        cells = {}
        for path in args.lib:
            cells.update(read_liberty(path))
        modules = read_netlist(args.netlist)
        used = Counter()
        unconnected = 0
        for types in modules.values():
            for cell, count in types.items():
                if cell is None:
                    unconnected += count
                elif cell not in modules:
                    used[cell] += count
        if not used:
            raise CheckError(f"{args.netlist}: no cell instance read")
        for cell in sorted(used):
            if cell not in cells:
                lines.append(f"FAIL {cell}: {used[cell]} instances, in no Liberty file read")
                failed = True
                continue
            outputs = cells[cell]["outputs"]
            arcs = sorted({(pin, related) for pin, related in cells[cell]["arcs"] if related in outputs})
            if arcs:
                named = ", ".join(f"{related} to {pin}" for pin, related in arcs)
                lines.append(f"FAIL {cell}: {used[cell]} instances, arcs from an output to an output ({named})")
                failed = True
        verdict = "FAIL" if failed else "PASS"
        lines.append(f"handoff arcs {args.netlist}: {verdict}, {len(used)} cell types, "
                     f"{sum(used.values())} instances, {len(cells)} cells in {len(args.lib)} Liberty files; "
                     f"{unconnected} instances connect no pin and are not judged")
    except (CheckError, OSError, UnicodeDecodeError, EOFError) as error:
        lines.append(f"handoff arcs {args.netlist}: FAIL, not judged: {error}")
        failed = True
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
