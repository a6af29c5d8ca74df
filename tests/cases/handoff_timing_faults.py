#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_timing_faults.py : bad views and figures for the timing comparison
# ---------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import sys

# The crossbar response bus is timed register to register through the
# partition boundary, and its views match flat timing within a fraction of
# a ps, so a setup check made 100 ps smaller must show as optimism there.
FAULT_BUS = "xrsp_data"
FAULT_PS = 100.0
SIDES = ("views", "flat")
BUDGETS = ("source", "mean")


def optimistic_library(source, target):
    """Copy of a Liberty view with the setup checks of FAULT_BUS lowered by FAULT_PS."""
    pin = None
    setup = False
    changed = set()
    numbers = re.compile(r"-?[0-9]+(?:\.[0-9]+)?")
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            stripped = line.strip()
            name = re.match(r'^pin\("([^"]+)"\)', stripped)
            if name:
                pin = name.group(1)
                setup = False
            elif stripped.startswith("timing()"):
                setup = False
            elif stripped == "timing_type : setup_rising;":
                setup = True
            elif setup and pin and re.match(rf"^{FAULT_BUS}\[", pin) and stripped.startswith(('values("', '"')):
                head, quoted, tail = line.partition('"')
                body, closing, rest = tail.rpartition('"')
                body = numbers.sub(lambda match: f"{float(match.group(0)) - FAULT_PS:.2f}", body)
                line = head + quoted + body + closing + rest
                changed.add(pin)
            out.write(line)
    if not changed:
        raise SystemExit(f"error: no setup check of {FAULT_BUS} in {source}")
    return len(changed)


def copy_case(figures, mode, corner, case, skip=()):
    os.makedirs(case, exist_ok=True)
    for side in SIDES:
        for budgets in BUDGETS:
            name = f"{side}_{budgets}_{mode}_{corner}.txt"
            if name in skip:
                continue
            source = os.path.join(figures, name)
            if not os.path.isfile(source):
                raise SystemExit(f"error: no clean figures {source}")
            shutil.copy(source, os.path.join(case, name))


def rewrite(path, change):
    with open(path) as source:
        lines = source.readlines()
    with open(path, "w") as out:
        out.writelines(change(lines))


def main():
    parser = argparse.ArgumentParser(description="write bad partition views and figures for handoff_timing.py")
    parser.add_argument("--lib", required=True, help="the partition's Liberty view of the corner")
    parser.add_argument("--figures", required=True, help="folder of the clean figures")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    views = os.path.join(options.out, "views")
    os.makedirs(views, exist_ok=True)
    count = optimistic_library(options.lib, os.path.join(views, os.path.basename(options.lib)))
    print(f"fault: setup checks of {count} {FAULT_BUS} pins lowered by {FAULT_PS:.0f} ps")

    mode, corner = options.mode, options.corner
    views_source = f"views_source_{mode}_{corner}.txt"
    case = lambda name: os.path.join(options.out, name)

    # The optimistic views are timed by make into this case
    copy_case(options.figures, mode, corner, case("optimistic"), skip=(views_source,))
    copy_case(options.figures, mode, corner, case("clean"))

    copy_case(options.figures, mode, corner, case("no_boundary"))
    rewrite(os.path.join(case("no_boundary"), views_source),
            lambda lines: [line for line in lines if not line.startswith("boundary ")])

    copy_case(options.figures, mode, corner, case("garbled"))
    rewrite(os.path.join(case("garbled"), f"flat_source_{mode}_{corner}.txt"),
            lambda lines: lines[:3] + ["boundary u_port0 input xrsp_data setup 12.5.3 somewhere\n"] + lines[4:])

    copy_case(options.figures, mode, corner, case("missing"), skip=(f"flat_mean_{mode}_{corner}.txt",))

    copy_case(options.figures, mode, corner, case("cut_short"))
    rewrite(os.path.join(case("cut_short"), f"flat_source_{mode}_{corner}.txt"), lambda lines: lines[:-1])

    # Case, whether the comparison must fail, and a line that its report must hold
    with open(os.path.join(options.out, "expected"), "w") as out:
        for copy in ("u_port0", "u_port3"):
            out.write(f"clean any ^boundary +{copy} +input +{FAULT_BUS} .* PASS$\n")
            out.write(f"optimistic fail ^boundary +{copy} +input +{FAULT_BUS} .*FAIL \\(setup optimistic\\)$\n")
        out.write(f"no_boundary fail ^ERROR {mode} {corner} source: .*no boundary lines$\n")
        out.write(f"garbled fail ^ERROR {mode} {corner} source: .*slack '12.5.3' is not a number$\n")
        out.write(f"missing fail ^ERROR {mode} {corner} mean: no figures file\n")
        out.write(f"cut_short fail ^ERROR {mode} {corner} source: .*cut short, no end line$\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
