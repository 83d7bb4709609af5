"""Streams a routed DEF to GDS with KLayout, with the cells' own layouts merged in."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--empty", default="", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF path is relative to where KLayout runs, so every LEF is
    # named here in full, or the vias would be lost.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cells of the LEF libraries that the DEF places are drawn from the GDS libraries.
    # Vias, which the DEF reader makes as cells too, stay as they are.
    macros = set()
    for path in args.lef:
        macros |= set(re.findall(r"^MACRO\s+(\S+)", open(path).read(), re.M))
    placed = {layout.cell(index).name for index in top.each_child_cell()} & macros
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in placed:
            cell.clear()

    drawn = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        drawn |= {cell.name for cell in library.each_cell()}
        layout.read(path)

    missing = sorted(name for name in placed if name not in drawn)
    allowed = re.compile(args.empty) if args.empty else None
    unexplained = [name for name in missing if not (allowed and allowed.fullmatch(name))]
    for name in missing:
        print(f"no layout for {name}" + ("" if name in unexplained else ", left empty"))
    if unexplained:
        sys.exit(f"{len(unexplained)} cells have no layout")

    # library cells that the design does not place
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    layout.write(args.out)
    print(f"wrote {args.out}: {layout.cells()} cells, {len(missing)} without layout")


if __name__ == "__main__":
    main()
