#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ir_split.py : static drop of top and partition per rail
# ---------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys
import tomllib

# Static drop allowed on each rail, top and partition together, in percent
RAIL_BUDGET_PCT = 3.0
TOLERANCE_PCT = 0.005
PERCENT = re.compile(r"(-?[0-9]+(?:\.[0-9]+)?)\s*%")


def share_of(limits_file):
    with open(limits_file, "rb") as source:
        limits = tomllib.load(source)
    try:
        return float(limits["limits"]["ir_drop_pct"])
    except KeyError:
        raise ValueError(f"{limits_file} has no [limits] ir_drop_pct")


# Worst drop of each rail in one level's run, or the reason it can't be read.
# Each supply net is an item of the ir check, named drop/NET, whose text
# starts with the drop in percent. The level's ir_drop_pct figure must equal
# the worst of them, so that a text read wrongly shows.
def level_drops(level, run_dir, rails):
    report_file = os.path.join(run_dir, "report.json")
    if not os.path.isdir(run_dir):
        return {}, [f"{level}: no run folder {run_dir}"]
    if not os.path.isfile(report_file):
        return {}, [f"{level}: no {report_file}"]
    try:
        with open(report_file) as source:
            report = json.load(source)
    except ValueError as error:
        return {}, [f"{level}: {report_file} can't be read ({error})"]

    if report.get("name") != level:
        return {}, [f"{level}: {report_file} is the run of {report.get('name')}"]
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        return {}, [f"{level}: the run has no ir check"]

    drops = {}
    problems = []
    items = {item.get("name"): item for item in check.get("items", []) if isinstance(item, dict)}
    for rail in rails:
        item = items.get(f"drop/{rail}")
        if item is None:
            problems.append(f"{level}: no ir item for {rail}")
            continue
        match = PERCENT.search(str(item.get("text", "")))
        if not match:
            problems.append(f"{level}: no drop in percent in the {rail} item: {item.get('text')!r}")
            continue
        drops[rail] = float(match.group(1))

    # The check's own figures carry their value in a table; the run's are plain.
    figure = check.get("figures", {}).get("ir_drop_pct", report.get("figures", {}).get("ir_drop_pct"))
    if isinstance(figure, dict):
        figure = figure.get("value")
    if figure is None:
        problems.append(f"{level}: no ir_drop_pct figure")
    elif len(drops) == len(rails) and abs(float(figure) - max(drops.values())) > TOLERANCE_PCT:
        problems.append(f"{level}: ir_drop_pct is {figure}, the worst rail item {max(drops.values())}")
    return drops, problems


def main():
    parser = argparse.ArgumentParser(description="static drop of top and partition against the split of the rail budget")
    parser.add_argument("--top", nargs=3, metavar=("NAME", "RUN_DIR", "LIMITS"), required=True)
    parser.add_argument("--partition", nargs=3, metavar=("NAME", "RUN_DIR", "LIMITS"), required=True)
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    levels = [options.top, options.partition]
    problems = []
    shares = {}
    drops = {}
    for name, run_dir, limits_file in levels:
        try:
            shares[name] = share_of(limits_file)
        except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
            problems.append(f"{name}: {error}")
            shares[name] = None
        drops[name], found = level_drops(name, run_dir, options.rails)
        problems += found

    top, partition = options.top[0], options.partition[0]
    if None not in shares.values() and shares[top] + shares[partition] > RAIL_BUDGET_PCT + TOLERANCE_PCT:
        problems.append(f"the shares {shares[top]}% and {shares[partition]}% exceed {RAIL_BUDGET_PCT}% together")

    # Each rail
    def shown(value):
        return "missing" if value is None else f"{value:.2f}"

    lines = [
        f"Static IR drop of {top} and {partition} by rail, from the sign-off runs in {options.top[1]} and {options.partition[1]}.",
        f"The two drops add, so their sum must stay within {RAIL_BUDGET_PCT}% of the supply, and each level within its",
        f"own share from its limits file ({options.top[2]}, {options.partition[2]}). Figures in percent of the supply.",
        "",
        f"{'rail':<6} {top:>10} {'share':>6} {partition:>10} {'share':>6} {'sum':>7} {'budget':>7}  verdict",
    ]
    failed = 0
    for rail in options.rails:
        top_drop = drops[top].get(rail)
        partition_drop = drops[partition].get(rail)
        total = None
        verdict = "FAIL"
        if None not in (top_drop, partition_drop, shares[top], shares[partition]):
            total = top_drop + partition_drop
            within = (top_drop <= shares[top] + TOLERANCE_PCT
                      and partition_drop <= shares[partition] + TOLERANCE_PCT
                      and total <= RAIL_BUDGET_PCT + TOLERANCE_PCT)
            verdict = "PASS" if within else "FAIL"
        if verdict == "FAIL":
            failed += 1
        lines.append(f"{rail:<6} {shown(top_drop):>10} {shown(shares[top]):>6} {shown(partition_drop):>10} "
                     f"{shown(shares[partition]):>6} {shown(total):>7} {RAIL_BUDGET_PCT:>7.2f}  {verdict}")

    if problems:
        failed = max(failed, 1)
        lines += ["", "Not read, each a failure:"] + [f"  {problem}" for problem in problems]
    summary = f"ir_split {top}: {'PASS' if failed == 0 else 'FAIL'}, {len(options.rails)} rails, " \
              f"{failed} failed, {len(problems)} not read"
    lines += ["", summary]
    with open(options.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[4:]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
