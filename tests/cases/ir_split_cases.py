#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ir_split_cases.py : writes the sign-off run folders of ir_split
# ---------------------------------------------------------------------------

# The folders under tests/cases/ir_split are written by this script. Each
# case holds a report.json for each level, in the form that ir_split.py
# reads and sign-off writes: one ir item for each rail, named drop/NET, with
# the drop in percent at the start of its text.

import json
import os

SUPPLY_MV = 700.0
LIMITS = {"meaux_rma": 2.0, "rma_port": 1.0}

# Drops in percent by case, level and rail
CASES = {
    "pass":            {"meaux_rma": {"VDD": 1.62, "VSS": 1.48}, "rma_port": {"VDD": 0.71, "VSS": 0.64}},
    "over_sum":        {"meaux_rma": {"VDD": 2.35, "VSS": 1.48}, "rma_port": {"VDD": 0.92, "VSS": 0.64}},
    "over_share":      {"meaux_rma": {"VDD": 1.62, "VSS": 1.48}, "rma_port": {"VDD": 0.71, "VSS": 1.21}},
    "missing_rail":    {"meaux_rma": {"VDD": 1.62},              "rma_port": {"VDD": 0.71, "VSS": 0.64}},
    "figure_mismatch": {"meaux_rma": {"VDD": 1.62, "VSS": 1.48}, "rma_port": {"VDD": 0.71, "VSS": 0.64}},
}

# The level figure that disagrees with the rail items
WRONG_FIGURE = {("figure_mismatch", "rma_port"): 0.95}


def figures(drop):
    return {"ir_drop_pct": drop, "ir_drop_mv": round(drop * SUPPLY_MV / 100, 1)}


def run_report(case, level, rails):
    items = []
    for rail, drop in rails.items():
        items.append({
            "name": f"drop/{rail}",
            "status": "pass" if drop <= LIMITS[level] else "fail",
            "text": f"{drop:.5f} % (at most {LIMITS[level]:g}), {drop * SUPPLY_MV / 100:.2f} mV at _0001_ (10.0, 20.0)",
        })
    worst = WRONG_FIGURE.get((case, level), max(rails.values()))
    return {
        "generated_by": "tests/cases/ir_split_cases.py",
        "name": level,
        "top": level,
        "verdict": "PARTIAL",
        "not_run": [],
        "figures": figures(worst),
        "checks": {
            "ir": {
                "status": "pass" if all(item["status"] == "pass" for item in items) else "fail",
                "items": items,
                "figures": {name: {"value": value, "recorded": False, "scale": None}
                            for name, value in figures(worst).items()},
                "notes": [],
            },
        },
    }


def main():
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ir_split")
    for case, levels in CASES.items():
        for level, rails in levels.items():
            folder = os.path.join(root, case, level)
            os.makedirs(folder, exist_ok=True)
            with open(os.path.join(folder, "report.json"), "w") as out:
                json.dump(run_report(case, level, rails), out, indent=1)
                out.write("\n")


if __name__ == "__main__":
    main()
