# ---------------------------------------------------------------------------
# gds_merge.py : final DEF to GDS with cells and blocks
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys
import tempfile

import klayout.db as db


def arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS, merged with cell and block layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS of the standard cells")
    parser.add_argument("--block", action="append", default=[], help="NAME=GDS of a hardened block")
    parser.add_argument("--empty", default="", help="cells that may stay empty, as a regular expression")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_def(args):
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(name) for name in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    return layout


# The block's own cells get its name as a prefix, so that its via cells do
# not merge with the top's of the same name. Its standard cells are emptied
# and take their shapes from the top's copies.
def block_stream(name, gds_file, cell_names, work_dir):
    block = db.Layout()
    block.read(gds_file)
    top = block.cell(name)
    if top is None:
        raise SystemExit(f"error: {gds_file} holds no cell {name}")
    for cell in block.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name in cell_names:
            cell.clear()
        else:
            cell.name = f"{name}_{cell.name}"
    stream = os.path.join(work_dir, f"{name}.gds")
    block.write(stream)
    return stream


def main():
    args = arguments()
    layout = read_def(args)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"error: {args.def_file} holds no cell {args.top}")

    # Cells from LEF are emptied; via cells made from the DEF stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    cell_names = set()
    for gds_file in args.gds:
        library = db.Layout()
        library.read(gds_file)
        cell_names.update(cell.name for cell in library.each_cell())
        layout.read(gds_file)

    with tempfile.TemporaryDirectory() as work_dir:
        for entry in args.block:
            name, gds_file = entry.split("=", 1)
            if layout.cell(name) is None:
                raise SystemExit(f"error: {args.top} has no instance of the block {name}")
            layout.read(block_stream(name, gds_file, cell_names, work_dir))

    # Every used cell has a layout, unless it may stay empty
    errors = 0
    allowed = re.compile(args.empty) if args.empty else None
    used = set(top.called_cells())
    for cell in layout.each_cell():
        if cell.cell_index() not in used or not cell.is_empty():
            continue
        if allowed is not None and allowed.fullmatch(cell.name):
            print(f"empty cell allowed: {cell.name}")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1

    # Only the top is written, without cells that nothing places
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    orphans = [cell.name for cell in result.top_cells() if cell.name != args.top]
    for name in orphans:
        print(f"error: cell {name} is placed nowhere")
        errors += 1

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    result.write(args.out, options)
    print(f"wrote {args.out}: {result.cells()} cells, {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
