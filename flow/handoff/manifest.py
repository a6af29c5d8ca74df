#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# manifest.py : manifest of the hand-off folder
# ---------------------------------------------------------------------------

import argparse
import fnmatch
import glob
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")

# What each file is, the levels whose databases made it, and what it rests
# on beyond them: "sram" for the SRAMs' timing, "abstract" for the
# partition's abstract in the top's database.
VIEWS = [
    ("rma_port/rma_port.gds", "GDS, merged with the standard cells", ["rma_port"], []),
    ("rma_port/rma_port.lef", "LEF abstract: pins, obstructions of M1 to M5, supply pins", ["rma_port"], []),
    ("rma_port/rma_port_??.lib", "Liberty timing model of one corner, functional mode", ["rma_port"], []),
    ("rma_port/rma_port.v", "routed netlist", ["rma_port"], []),
    ("rma_port/rma_port.lvs.v", "routed netlist with physical cells and supplies, for LVS", ["rma_port"], []),
    ("rma_port/rma_port.spef", "parasitics", ["rma_port"], []),
    ("rma_port/rma_port.func.sdc", "constraints, functional mode", ["rma_port"], []),
    ("rma_port/rma_port.shift.sdc", "constraints, scan shift mode", ["rma_port"], []),
    ("meaux_rma/meaux_rma.gds", "GDS, merged with the partition and the standard cells", ["meaux_rma", "rma_port"], []),
    ("meaux_rma/meaux_rma.lef", "LEF abstract of the whole top, with the notch", ["meaux_rma"], ["abstract"]),
    ("meaux_rma/meaux_rma_??.lib", "Liberty timing model of one corner, functional mode", ["meaux_rma", "rma_port"], ["sram"]),
    ("meaux_rma/meaux_rma.v", "routed netlist with the partition as a module", ["meaux_rma", "rma_port"], []),
    ("meaux_rma/meaux_rma.lvs.v", "the same with physical cells and supplies, for LVS", ["meaux_rma", "rma_port"], []),
    ("meaux_rma/meaux_rma.spef", "parasitics of the top's own nets", ["meaux_rma"], ["abstract"]),
    ("meaux_rma/meaux_rma.func.sdc", "constraints, functional mode", ["meaux_rma"], ["abstract"]),
    ("meaux_rma/meaux_rma.shift.sdc", "constraints, scan shift mode", ["meaux_rma"], ["abstract"]),
    ("meaux_rma/meaux_rma.crossing.rpt", "clk_core against clk_port at the crossing registers", ["meaux_rma", "rma_port"], []),
]

NOTES = [
    "Every Liberty model is written in a session of its own corner, from constraints without the port drivers.",
    "A LEF macro is a rectangle, so the notch of the top stands in its abstract as an obstruction on every layer, "
    "and the kit's technology LEF has no overlap layer that could draw the outline.",
    "The constraints are written by the router on the routed layout of each level, with every port budget counted "
    "from the register at the level's mean clock arrival, named as a reference pin.",
    "The partition's models are of the functional mode, in which scan_en is held low. Their scan_in pins carry "
    "checks, but scan_en carries none, so its paths into the partitions in the shift mode are timed only on the "
    "netlists.",
    "A bound set with -ignore_clock_latency into a partition, as on its reset pins, is optimistic in the "
    "partition's models by up to the clock's delay inside the partition, which a model folds into its checks. "
    "make handoff-check reports both against flat timing.",
    "The models leave out the path exceptions that name -through or -to points, such as the bounds between "
    "clk_core and clk_ring, so those paths may be tighter in a model than in the constraints.",
]

BASIS = {
    "abstract": "rests on the partition's abstract in the top's database, not on its routed database",
}


class ManifestError(Exception):
    pass


def sram_corners(platform, srams):
    """Corners of each SRAM's Liberty files, by the corner names in their file names."""
    found = {}
    for sram in srams:
        files = glob.glob(os.path.join(platform, "lib", "NLDM", f"{sram}*.lib*"))
        if not files:
            raise ManifestError(f"no Liberty file of {sram} in {platform}/lib/NLDM")
        corners = {corner for path in files for corner in CORNERS
                   if re.search(rf"[_.]{corner}[_.]", os.path.basename(path))}
        found[sram] = (sorted(os.path.basename(path) for path in files), corners)
    return found


# The notes on parasitics and SRAM layouts hold only for a platform with a
# single extraction model and no SRAM GDS, so both are read here.
def extraction_models(platform):
    path = os.path.join(platform, "rcx_patterns.rules")
    with open(path) as source:
        models = [line for line in source if re.match(r"^DensityModel\s+\d+\s*$", line)]
    if not models:
        raise ManifestError(f"{path}: no DensityModel")
    return len(models)


def platform_notes(platform, srams):
    notes = []
    if extraction_models(platform) != 1:
        raise ManifestError("the platform's extraction rules hold more than one model, so each corner can have "
                            "its own SPEF, which this hand-off does not yet write")
    notes.append("The platform's extraction rules (rcx_patterns.rules) hold one model and no corners, so each "
                 "level has one SPEF, extracted once, for SS, TT and FF alike. No SPEF of another corner could be "
                 "extracted with what is installed.")
    layouts = [sram for sram in srams if glob.glob(os.path.join(platform, "gds", f"{sram}*"))]
    if not layouts:
        notes.append("The SRAM cells of the top's GDS are empty, because the kit ships no SRAM layout.")
    return notes


def read_record(path):
    if not os.path.isfile(path):
        raise ManifestError(f"no record {path}")
    commit = None
    databases = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) == 2 and words[0] == "commit":
                commit = words[1]
            elif len(words) == 4 and words[0] == "database":
                databases.append((words[1], f"{words[2]} {words[3]}"))
            elif words:
                raise ManifestError(f"{path}: unparsed line: {line.strip()}")
    if commit is None or not databases:
        raise ManifestError(f"{path}: no commit or no database")
    return commit, databases


def main():
    parser = argparse.ArgumentParser(description="write the manifest of the hand-off folder")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--records", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--srams", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        srams = sram_corners(options.platform, options.srams)
        typical_only = sorted(name for name, (_, corners) in srams.items() if not {"SS", "FF"} <= corners)
        notes = NOTES + platform_notes(options.platform, options.srams)

        manifest = os.path.relpath(options.out, options.handoff)
        files = sorted(name for name in (os.path.relpath(os.path.join(folder, entry), options.handoff)
                                         for folder, _, entries in os.walk(options.handoff) for entry in entries)
                       if name != manifest)
        rows = []
        for pattern, _, _, _ in VIEWS:
            if not any(fnmatch.fnmatch(name, pattern) for name in files):
                raise ManifestError(f"no file {pattern} in {options.handoff}")
        for name in files:
            entry = next((view for view in VIEWS if fnmatch.fnmatch(name, view[0])), None)
            if entry is None:
                raise ManifestError(f"{name} is no hand-off view")
            _, what, levels, basis = entry
            commit, databases = read_record(os.path.join(options.records, os.path.basename(name)))
            made_from = [os.path.basename(os.path.dirname(path)) for path, _ in databases]
            if sorted(made_from) != sorted(levels):
                raise ManifestError(f"{name} was made from {made_from}, not from {levels}")
            reasons = [BASIS[key] for key in basis if key != "sram"]
            if "sram" in basis and typical_only:
                reasons.append("rests on the typical-only Liberty of " + " and ".join(typical_only))
            rows.append((name, what, commit, databases, reasons))

        crossing = os.path.join(options.handoff, "meaux_rma", "meaux_rma.crossing.rpt")
        with open(crossing) as source:
            verdicts = [line.strip() for line in source if line.startswith("crossing ")]
        if len(verdicts) != 1:
            raise ManifestError(f"{crossing}: no verdict line")
    except (ManifestError, OSError) as error:
        print(f"ERROR {error}")
        return 1

    width = max(len(row[0]) for row in rows)
    path_width = max(len(path) for row in rows for path, _ in row[3])
    with open(options.out, "w") as out:
        out.write("Meaux-RMA hand-off views for NIC integration\n")
        out.write("Written by flow/handoff/manifest.py (make handoff); every file below is generated.\n\n")
        out.write("Each file is listed with the commit of the working tree that made it (-dirty where the tree held\n"
                  "changes that were not committed), the layout databases that it was made from and their dates, and\n"
                  "whether it is an estimate.\n\n")
        out.write(f"{'file':<{width}}  {'commit':<14} {'status':<9} {'database':<{path_width}}  date\n")
        for name, _, commit, databases, reasons in rows:
            status = "estimate" if reasons else "routed"
            for index, (path, date) in enumerate(databases):
                if index == 0:
                    out.write(f"{name:<{width}}  {commit:<14} {status:<9} {path:<{path_width}}  {date}\n")
                else:
                    out.write(f"{'':<{width}}  {'':<14} {'':<9} {path:<{path_width}}  {date}\n")

        out.write("\nContents\n\n")
        for name, what, _, _, reasons in rows:
            out.write(f"{name:<{width}}  {what}\n")
            for reason in reasons:
                out.write(f"{'':<{width}}  estimate: {reason}\n")

        out.write("\nSRAM Liberty files in the platform\n\n")
        for sram, (names, corners) in sorted(srams.items()):
            covered = ", ".join(corner for corner in CORNERS if corner in corners) or "none of SS, TT and FF"
            out.write(f"{sram:<18} {' '.join(names)}  (corners named: {covered})\n")

        out.write("\nNotes\n\n")
        for number, note in enumerate(notes, start=1):
            out.write(f"{number}. {note}\n")
        out.write(f"\nCrossing report: {verdicts[0]}\n")
    print(f"manifest: {len(rows)} files, {sum(1 for row in rows if row[4])} estimates, in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
