#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# vt_swap.py : level copy with logic cells swapped to SLVT
# ---------------------------------------------------------------------------

import argparse
import re
import sys

CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def logic_flavor(master):
    match = CELL_NAME.match(master)
    if not match or master.startswith(PHYSICAL):
        return None
    return match.group(2)


def main():
    parser = argparse.ArgumentParser(description="copy a DEF with RVT and LVT logic cells swapped to SLVT")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--share", type=float, required=True, help="SLVT share to reach, in percent")
    options = parser.parse_args()

    with open(options.source) as source:
        lines = source.readlines()
    start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END COMPONENTS"))

    # Logic cells by flavor
    flavors = {}
    for index in range(start + 1, end):
        words = lines[index].split()
        if words and words[0] == "-":
            flavor = logic_flavor(words[2])
            if flavor:
                flavors.setdefault(flavor, []).append(index)
    total = sum(len(indices) for indices in flavors.values())
    slvt = len(flavors.get("SL", []))
    needed = int(options.share / 100.0 * total) + 1 - slvt
    candidates = sorted(flavors.get("R", []) + flavors.get("L", []))
    if needed <= 0 or needed > len(candidates):
        print(f"vt_swap: can't reach {options.share}% SLVT from {slvt} of {total}", file=sys.stderr)
        return 1

    # Swaps spread evenly over the section
    step = len(candidates) / needed
    for count in range(needed):
        index = candidates[int(count * step)]
        master = lines[index].split()[2]
        twin = CELL_NAME.sub(r"\1_ASAP7_75t_SL", master)
        lines[index] = lines[index].replace(f" {master} ", f" {twin} ", 1)

    with open(options.target, "w") as target:
        target.writelines(lines)
    share = 100.0 * (slvt + needed) / total
    print(f"vt_swap: {needed} logic cells swapped to SLVT, {slvt + needed} of {total} ({share:.2f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
