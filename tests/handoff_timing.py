#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_timing.py : top timing on partition views against flat timing
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys
import textwrap

SIDES = ("views", "flat")
CHECKS = ("setup", "hold")

# ---------------------------------------------------------------------------
# Model limits
# ---------------------------------------------------------------------------

# Boundary rows that a Liberty model of the partition cannot reproduce. A row
# of these pins and modes is left out of the verdict only where every fault
# it shows is one that its entry names, and each pin must show such a fault
# in some row of every mode named that is compared, so an entry that no
# longer matches fails the check.
MODEL_LIMITS = [
    {"name":      "reset",
     "direction": "input",
     "pins":      ("rst_core_n", "rst_port_n", "rst_ring_n"),
     "modes":     ("func", "shift"),
     "faults":    ("setup optimistic",),
     "reason":    "The partition bounds its reset inputs with set_max_delay -ignore_clock_latency. A Liberty "
                  "model holds each check against the partition's clock pin with the clock's delay inside the "
                  "partition folded in, so it cannot leave that delay out, and the views are optimistic by up "
                  "to that delay."},
    {"name":      "scan_en",
     "direction": "input",
     "pins":      ("scan_en",),
     "modes":     ("shift",),
     "faults":    ("setup only in flat", "hold only in flat"),
     "reason":    "The partition's models are written from its functional constraints, in which scan_en is "
                  "held low by case analysis, so they carry no check on scan_en. In the shift mode its paths "
                  "into the partitions are timed in flat timing only."},
]


def model_limit(scope, direction, pins, mode):
    if scope != "boundary":
        return None
    return next((limit for limit in MODEL_LIMITS if direction == limit["direction"] and pins in limit["pins"]
                 and mode in limit["modes"]), None)


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Tolerance
# ---------------------------------------------------------------------------

def setting(path, name):
    with open(path) as source:
        for line in source:
            match = re.match(rf"^set\s+{name}\s+(-?[0-9.]+)\s*$", line)
            if match:
                return float(match.group(1))
    raise CheckError(f"{path}: no number set for {name}")


# A view may be optimistic by the margins that the flow keeps for the gap
# between a partition's views and flat timing: the partition's setup margin,
# and the amount by which the top's hold margin exceeds the partition's.
def tolerance(partition_setup, top_setup):
    return {"setup": setting(partition_setup, "setup_margin"),
            "hold": setting(top_setup, "hold_margin") - setting(partition_setup, "hold_margin")}


# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

def slack_value(word, where):
    if word == "none":
        return None
    try:
        return float(word)
    except ValueError:
        raise CheckError(f"{where}: slack '{word}' is not a number")


def read_figures(path, side, budgets, mode, corner):
    if not os.path.isfile(path):
        raise CheckError(f"no figures file {path}")
    with open(path) as source:
        lines = [line.rstrip("\n") for line in source]
    if not lines:
        raise CheckError(f"{path}: empty")

    head = lines[0].split()
    if head[:5] != ["figures", side, budgets, mode, corner] or len(head) < 6:
        raise CheckError(f"{path}: first line is not the figures of {side} {budgets} {mode} {corner}: {lines[0]}")
    figures = {"copies": head[5:], "worst": {}, "top": {}, "boundary": {}, "clock": set()}
    ended = False
    for number, line in enumerate(lines[1:], start=2):
        where = f"{path}:{number}"
        words = line.split(maxsplit=7)
        if ended:
            raise CheckError(f"{where}: line after the end: {line}")
        if words == ["end"]:
            ended = True
        elif len(words) == 4 and words[0] in ("worst", "top") and words[1] in CHECKS:
            figures[words[0]][words[1]] = (slack_value(words[2], where), words[3])
        elif len(words) == 5 and words[0] == "boundary" and words[4] == "clock":
            figures["clock"].add(tuple(words[1:4]))
        elif len(words) == 7 and words[0] == "boundary" and words[2] in ("input", "output") and words[4] in CHECKS:
            key = tuple(words[1:4])
            figures["boundary"].setdefault(key, {})[words[4]] = (slack_value(words[5], where), words[6])
        else:
            raise CheckError(f"{where}: unparsed line: {line}")
    if not ended:
        raise CheckError(f"{path}: cut short, no end line")

    for section in ("worst", "top"):
        for check in CHECKS:
            if check not in figures[section]:
                raise CheckError(f"{path}: no {section} {check} line")
    if not figures["boundary"]:
        raise CheckError(f"{path}: no boundary lines")
    for key, checks in figures["boundary"].items():
        for check in CHECKS:
            if check not in checks:
                raise CheckError(f"{path}: no {check} line for boundary {' '.join(key)}")
    return figures


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def compare(views, flat, judged, limits, mode):
    """Rows of one comparison, each with its figures {check: (views, flat, difference)}, faults and verdict."""
    if views["copies"] != flat["copies"]:
        raise CheckError(f"partition copies differ: views {views['copies']}, flat {flat['copies']}")
    if views["clock"] != flat["clock"]:
        only = sorted(views["clock"] ^ flat["clock"])
        raise CheckError(f"clock pins differ between views and flat: {only}")
    view_keys = set(views["boundary"])
    flat_keys = set(flat["boundary"])
    if view_keys != flat_keys:
        only = sorted(view_keys ^ flat_keys)
        raise CheckError(f"boundary pin groups differ between views and flat: {only[:5]}")

    rows = []
    entries = [("worst", "-", "-", "-", views["worst"], flat["worst"], False),
               ("top", "-", "-", "-", views["top"], flat["top"], judged)]
    for key in sorted(view_keys):
        entries.append(("boundary", *key, views["boundary"][key], flat["boundary"][key], judged))
    for scope, copy, direction, pins, view_checks, flat_checks, judge in entries:
        figures = {}
        faults = []
        for check in CHECKS:
            view_slack = view_checks[check][0]
            flat_slack = flat_checks[check][0]
            difference = None
            if view_slack is not None and flat_slack is not None:
                difference = view_slack - flat_slack
                if difference > limits[check]:
                    faults.append(f"{check} optimistic")
            elif view_slack is not None:
                faults.append(f"{check} only in views")
            elif flat_slack is not None:
                faults.append(f"{check} only in flat")
            figures[check] = (view_slack, flat_slack, difference)

        limit = model_limit(scope, direction, pins, mode)
        if limit is None or not faults or any(fault not in limit["faults"] for fault in faults):
            limit = None
        if not judge:
            verdict = "-"
        elif limit:
            verdict = "not judged"
        elif faults:
            verdict = "FAIL (" + ", ".join(faults) + ")"
        elif all(figures[check][0] is None for check in CHECKS):
            verdict = "no path"
        else:
            verdict = "PASS"
        rows.append({"scope": scope, "copy": copy, "direction": direction, "pins": pins, "figures": figures,
                     "faults": faults, "limit": limit, "verdict": verdict})
    return rows


def number(value):
    return "none" if value is None else f"{value:.2f}"


def figure_cells(figures):
    return " ".join("".join(f"{number(value):>10}" for value in figures[check]) for check in CHECKS)


def row_line(row):
    return (f"{row['scope']:<9} {row['copy']:<8} {row['direction']:<7} {row['pins']:<15} "
            f"{figure_cells(row['figures'])}  {row['verdict']}")


def largest(values):
    values = [value for value in values if value is not None]
    return max(values) if values else None


def least(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

FIGURE_HEAD = f"{'setup_view':>10}{'flat':>10}{'diff':>10} {'hold_view':>10}{'flat':>10}{'diff':>10}"


def limit_section(unjudged, stale, modes):
    lines = ["Not judged: the timing model cannot carry this check", "",
             "These rows show only the faults that their model limit names, and are not counted as failing.", ""]
    for limit in MODEL_LIMITS:
        applied = [mode for mode in limit["modes"] if mode in modes]
        lines.append(f"Model limit {limit['name']}: {limit['direction']}s {', '.join(limit['pins'])} "
                     f"in {' and '.join(limit['modes'])}, faults left out: {', '.join(limit['faults'])}")
        lines += textwrap.wrap(limit["reason"], width=110, initial_indent="  ", subsequent_indent="  ")
        lines.append("")
        if not applied:
            lines += ["  Not applied: none of its modes is compared in this run.", ""]
            continue
        rows = [entry for entry in unjudged if entry[2]["limit"] is limit]
        lines.append(f"  {'pins':<15} {'rows':>5} {'setup_diff':>11} {'hold_diff':>11} "
                     f"{'flat_only_setup':>16} {'flat_only_hold':>15}")
        for pin in limit["pins"]:
            own = [row for _, _, row in rows if row["pins"] == pin]
            differences = {check: largest(row["figures"][check][2] for row in own) for check in CHECKS}
            flat_only = {check: least(row["figures"][check][1] for row in own
                                      if f"{check} only in flat" in row["faults"]) for check in CHECKS}
            lines.append(f"  {pin:<15} {len(own):>5} {number(differences['setup']):>11} "
                         f"{number(differences['hold']):>11} {number(flat_only['setup']):>16} "
                         f"{number(flat_only['hold']):>15}")
        lines.append("")
        lines.append(f"  {'mode':<6} {'corner':<6} {'copy':<8} {'dir':<7} {'pins':<15} {FIGURE_HEAD}")
        for mode, corner, row in rows:
            lines.append(f"  {mode:<6} {corner:<6} {row['copy']:<8} {row['direction']:<7} {row['pins']:<15} "
                         f"{figure_cells(row['figures'])}")
        lines.append("")
    for error in stale:
        lines.append(f"ERROR {error}")
    if stale:
        lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description="compare the top's timing on partition views with flat timing")
    parser.add_argument("--figures", required=True, help="folder of the figures files")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--partition-setup", required=True, help="the partition's setup.tcl")
    parser.add_argument("--top-setup", required=True, help="the top's setup.tcl")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    try:
        limits = tolerance(options.partition_setup, options.top_setup)
    except (CheckError, OSError) as error:
        print(f"ERROR {error}")
        return 1

    sections = []
    summary = []
    failing = 0
    judged = 0
    errors = []
    misses = {}
    unjudged = []
    for mode in options.modes:
        for corner in options.corners:
            for budgets in ("source", "mean"):
                try:
                    figures = {side: read_figures(os.path.join(options.figures, f"{side}_{budgets}_{mode}_{corner}.txt"),
                                                  side, budgets, mode, corner) for side in SIDES}
                    rows = compare(figures["views"], figures["flat"], budgets == "source", limits, mode)
                except CheckError as error:
                    errors.append(f"{mode} {corner} {budgets}: {error}")
                    continue
                failed = [row for row in rows if row["verdict"].startswith("FAIL")]
                for row in failed:
                    group = misses.setdefault((row["scope"], row["pins"], row["verdict"]),
                                              {"places": set(), "largest": None, "rows": 0})
                    group["places"].add(f"{mode} {corner}")
                    group["rows"] += 1
                    difference = largest(row["figures"][check][2] for check in CHECKS)
                    if difference is not None and (group["largest"] is None or difference > group["largest"]):
                        group["largest"] = difference
                counted = [row for row in rows if row["verdict"] not in ("-", "not judged")]
                unjudged += [(mode, corner, row) for row in rows if row["verdict"] == "not judged"]
                failing += len(failed)
                judged += len(counted)

                # Range of differences over the top and boundary rows, model limits left out
                shown = [row for row in rows[1:] if row["limit"] is None]
                spread = ""
                for check in CHECKS:
                    differences = [row["figures"][check][2] for row in shown]
                    spread += f" {number(least(differences)):>10} {number(largest(differences)):>10}"
                source = budgets == "source"
                summary.append(f"{mode:<6} {corner:<6} {budgets:<7}{spread} {len(counted) if source else '-':>6} "
                               f"{len(failed) if source else '-':>7} "
                               f"{sum(1 for row in rows if row['verdict'] == 'not judged') if source else '-':>10}")
                lines = [f"Mode {mode}, corner {corner}, budgets from the {'clock source' if source else 'mean clock arrival'}",
                         "",
                         f"{'scope':<9} {'copy':<8} {'dir':<7} {'pins':<15} {FIGURE_HEAD}  verdict"]
                lines += [row_line(row) for row in rows if row["verdict"] != "not judged"]
                lines += [f"  {'clock':<7} {copy:<8} {direction:<7} {pins}" for copy, direction, pins in
                          sorted(figures["views"]["clock"])]
                sections.append("\n".join(lines))

    # Every declared pin must show its fault in each of its modes compared
    seen = {(row["limit"]["name"], row["pins"], mode) for mode, _, row in unjudged}
    declared = [(limit, pin, mode) for limit in MODEL_LIMITS for mode in limit["modes"] if mode in options.modes
                for pin in limit["pins"]]
    stale = [f"model limit {limit['name']}: no row of {pin} in {mode} shows {' or '.join(limit['faults'])}"
             for limit, pin, mode in declared if (limit["name"], pin, mode) not in seen]

    verdict = "PASS" if not errors and not stale and failing == 0 else "FAIL"
    with open(options.report, "w") as out:
        out.write("Top timing on the partition's LEF and Liberty views, against flat timing of both levels' netlists.\n"
                  "Both read the top's routed netlist and parasitics. Flat timing also reads the partition's, for every copy.\n"
                  "Slack in ps. diff is views minus flat, so a positive diff is optimism of the views.\n"
                  f"A judged row fails where the views are optimistic by more than {limits['setup']:.1f} ps in setup "
                  f"or {limits['hold']:.1f} ps in hold,\nor where only one side times a path.\n"
                  "In the rows judged, every port budget counts from the clock's source in both designs, so that both are\n"
                  "timed against the same budgets. The rows with budgets from the mean clock arrival follow the constraints.\n"
                  "The views leave the partitions' registers out of that mean, so these rows are shown and not judged.\n"
                  "The worst row also counts paths inside the partitions in flat timing, and is not judged.\n"
                  "Flat timing adds the partition exceptions of constraints/*.flat.sdc, which the views do not hold.\n"
                  "Rows under a model limit are listed in a section of their own and left out of the largest differences.\n\n")
        out.write("Least and largest difference of the top and boundary rows, judged rows and rows under a model limit:\n\n")
        out.write(f"{'mode':<6} {'corner':<6} {'budgets':<7} {'setup_low':>10} {'setup_high':>10} {'hold_low':>10} "
                  f"{'hold_high':>10} {'rows':>6} {'failing':>7} {'not_judged':>10}\n")
        out.write("\n".join(summary) + "\n\n")
        if misses:
            out.write("Failing rows by pins, with their count and the largest optimism among them:\n\n")
            for (scope, pins, outcome), group in sorted(misses.items()):
                out.write(f"{scope:<9} {pins:<15} {group['rows']:>4} {number(group['largest']):>8}  {outcome}, "
                          f"in {', '.join(sorted(group['places']))}\n")
            out.write("\n")
        for error in errors:
            out.write(f"ERROR {error}\n")
        if errors:
            out.write("\n")
        out.write("\n".join(limit_section(unjudged, stale, options.modes)) + "\n\n")
        out.write("\n\n".join(sections) + "\n\n")
        line = (f"handoff_timing: {verdict}, {failing} of {judged} judged rows failing, "
                f"{len(unjudged)} rows not judged under model limits, {len(stale)} of {len(declared)} declared pins "
                f"and modes matching no row, "
                f"{len(errors)} of {len(options.modes) * len(options.corners) * 2} comparisons not read")
        out.write(line + "\n")
    for error in errors + stale:
        print(f"ERROR {error}")
    print(line)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
