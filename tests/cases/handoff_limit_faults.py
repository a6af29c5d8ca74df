#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_limit_faults.py : figures that the model limits must not hide
# ---------------------------------------------------------------------------

import argparse
import os
import shutil
import sys

SIDES = ("views", "flat")
BUDGETS = ("source", "mean")
RESET_PINS = ("rst_core_n", "rst_port_n", "rst_ring_n")
CROSSBAR_PIN = "xreq_credit"


def copy_case(figures, mode, corner, case):
    os.makedirs(case, exist_ok=True)
    for side in SIDES:
        for budgets in BUDGETS:
            source = os.path.join(figures, f"{side}_{budgets}_{mode}_{corner}.txt")
            if not os.path.isfile(source):
                raise SystemExit(f"error: no clean figures {source}")
            shutil.copy(source, case)


def read_lines(path):
    with open(path) as source:
        return source.readlines()


def write_lines(path, lines):
    with open(path, "w") as out:
        out.writelines(lines)


def slack(lines, copy, pins, check):
    for line in lines:
        words = line.split()
        if words[:2] == ["boundary", copy] and words[3:5] == [pins, check]:
            return None if words[5] == "none" else float(words[5])
    raise SystemExit(f"error: no {check} line of {copy} {pins}")


def set_slack(lines, copy, pins, check, value, endpoint):
    changed = []
    for line in lines:
        words = line.split()
        if words[:2] == ["boundary", copy] and words[3:5] == [pins, check]:
            line = " ".join(words[:5] + [f"{value:.2f}", endpoint]) + "\n"
        changed.append(line)
    return changed


def main():
    parser = argparse.ArgumentParser(description="write figures for handoff_timing.py around its model limits")
    parser.add_argument("--figures", required=True, help="folder of the clean figures")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    mode, corner = options.mode, options.corner
    case = lambda name: os.path.join(options.out, name)
    views_source = f"views_source_{mode}_{corner}.txt"
    flat_source = f"flat_source_{mode}_{corner}.txt"
    clean_views = read_lines(os.path.join(options.figures, views_source))
    clean_flat = read_lines(os.path.join(options.figures, flat_source))
    copies = clean_views[0].split()[5:]
    expected = []

    # A crossbar input given the setup optimism of the same copy's rst_port_n
    copy_case(options.figures, mode, corner, case("crossbar_optimistic"))
    lines = clean_views
    for copy in copies:
        optimism = slack(clean_views, copy, "rst_port_n", "setup") - slack(clean_flat, copy, "rst_port_n", "setup")
        if optimism <= 0:
            raise SystemExit(f"error: rst_port_n of {copy} is not optimistic in the clean figures ({optimism:.2f} ps)")
        raised = slack(lines, copy, CROSSBAR_PIN, "setup") + optimism
        lines = set_slack(lines, copy, CROSSBAR_PIN, "setup", raised, f"{copy}/{CROSSBAR_PIN}")
        expected.append(f"crossbar_optimistic fail ^boundary +{copy} +input +{CROSSBAR_PIN} .*FAIL \\(setup optimistic\\)$")
        expected.append(f"crossbar_optimistic fail ^  {mode} +{corner} +{copy} +input +rst_port_n ")
    write_lines(os.path.join(case("crossbar_optimistic"), views_source), lines)
    expected.append(f"crossbar_optimistic fail ^handoff_timing: FAIL, {len(copies)} of [0-9]+ judged rows failing, "
                    f"{len(copies) * len(RESET_PINS)} rows not judged")

    # scan_en timed in flat only, in a mode where the model limit does not hold
    copy_case(options.figures, mode, corner, case("scan_en_flat"))
    lines = clean_flat
    for check in ("setup", "hold"):
        scan_in = slack(clean_flat, copies[0], "scan_in", check)
        lines = set_slack(lines, copies[0], "scan_en", check, scan_in, f"{copies[0]}/scan_en")
    write_lines(os.path.join(case("scan_en_flat"), flat_source), lines)
    expected.append(f"scan_en_flat fail ^boundary +{copies[0]} +input +scan_en .*"
                    f"FAIL \\(setup only in flat, hold only in flat\\)$")

    # A reset input with a fault that its model limit does not name
    copy_case(options.figures, mode, corner, case("reset_hold"))
    lines = set_slack(clean_views, copies[0], "rst_core_n", "hold", 100.0, f"{copies[0]}/rst_core_n")
    write_lines(os.path.join(case("reset_hold"), views_source), lines)
    expected.append(f"reset_hold fail ^boundary +{copies[0]} +input +rst_core_n .*FAIL \\(.*hold only in views\\)$")

    # A declared pin that no longer appears
    copy_case(options.figures, mode, corner, case("stale_limit"))
    for side in SIDES:
        for budgets in BUDGETS:
            path = os.path.join(case("stale_limit"), f"{side}_{budgets}_{mode}_{corner}.txt")
            write_lines(path, [line for line in read_lines(path) if not line.startswith("boundary ")
                               or line.split()[3] != "rst_ring_n"])
    expected.append(f"stale_limit fail ^ERROR model limit reset: no row of rst_ring_n in {mode} shows setup optimistic$")

    with open(os.path.join(options.out, "limit_expected"), "w") as out:
        out.write("\n".join(expected) + "\n")
    print(f"wrote {len(expected)} expectations for 4 model limit cases in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
