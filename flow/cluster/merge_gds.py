"""Places the layout of each hardened block into the top's GDS, under the block's empty cell.

Library cells keep their names, and those that the top already holds are shared. The block's other cells, vias among
them, take the block's name as a prefix, since the DEF reader names the vias of both levels alike.
"""

import argparse
import re
import sys

import klayout.db as db


def merge(top, block_file, name, library):
    block = db.Layout()
    block.read(block_file)
    source = block.cell(name)
    if source is None:
        sys.exit(f"{block_file} has no cell {name}")
    target = top.cell(name)
    if target is None:
        sys.exit(f"the top places no {name}")
    if not target.is_empty():
        sys.exit(f"the top's {name} is not empty")
    if abs(block.dbu - top.dbu) > 1e-12:
        sys.exit(f"{block_file} has a database unit of {block.dbu}, the top {top.dbu}")

    shared = {cell.name for cell in top.each_cell() if library.fullmatch(cell.name)}
    mapping = {source.cell_index(): target.cell_index()}
    created = 0
    for index in source.called_cells():
        cell = block.cell(index)
        if cell.name in shared:
            mapping[index] = top.cell_by_name(cell.name)
        elif library.fullmatch(cell.name):
            mapping[index] = top.add_cell(cell.name)
        else:
            mapping[index] = top.add_cell(f"{name}_{cell.name}")
            created += 1

    layers = {index: top.layer(block.get_info(index)) for index in block.layer_indexes()}
    for index, target_index in mapping.items():
        cell = block.cell(index)
        if index != source.cell_index() and cell.name in shared:
            continue
        copy = top.cell(target_index)
        for layer, target_layer in layers.items():
            copy.shapes(target_layer).insert(cell.shapes(layer))
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[instance.cell_index]
            copy.insert(array)
    return created


def place(top, name, def_file, size):
    """Places every instance of the block again from the DEF.

    The DEF reader places an empty cell as if it had no extent, so a mirrored or rotated block would land a whole
    width or height away from its DEF location."""
    text = open(def_file).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    width, height = (round(value / top.dbu) for value in size)
    corners = {"N": (db.Trans.R0, 0, 0), "S": (db.Trans.R180, width, height),
               "FS": (db.Trans.M0, 0, height), "FN": (db.Trans.M90, width, 0)}
    parent = top.top_cell()
    block = top.cell(name)
    for instance in list(parent.each_inst()):
        if instance.cell_index == block.cell_index():
            instance.delete()
    placed = 0
    pattern = rf"^\s*-\s+(\S+)\s+{re.escape(name)}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for instance, x, y, orient in re.findall(pattern, text, re.M):
        if orient not in corners:
            sys.exit(f"{instance}: orientation {orient} is not handled")
        rotation, dx, dy = corners[orient]
        origin_x = round(int(x) / units / top.dbu) + dx
        origin_y = round(int(y) / units / top.dbu) + dy
        parent.insert(db.CellInstArray(block.cell_index(), db.Trans(rotation, origin_x, origin_y)))
        placed += 1
    if not placed:
        sys.exit(f"{def_file} places no {name}")
    return placed


def lef_size(lef_file, name):
    match = re.search(rf"^MACRO\s+{re.escape(name)}\b.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", open(lef_file).read(), re.M | re.S)
    if not match:
        sys.exit(f"{lef_file} gives no size for {name}")
    return float(match[1]), float(match[2])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", nargs=2, action="append", metavar=("NAME", "GDS"), required=True)
    parser.add_argument("--library", required=True, help="names of the library cells that both levels share")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's DEF, for the blocks' placements")
    parser.add_argument("--lef", nargs="+", required=True, help="the blocks' LEF views, for their sizes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top = db.Layout()
    top.read(args.top)
    for name, path in args.block:
        created = merge(top, path, name, re.compile(args.library))
        print(f"merged {name} from {path}: {created} cells of its own")
        lef = next((path for path in args.lef if re.search(rf"^MACRO\s+{re.escape(name)}\b", open(path).read(), re.M)), None)
        if lef is None:
            sys.exit(f"no LEF names {name}")
        placed = place(top, name, args.def_file, lef_size(lef, name))
        print(f"placed {placed} instances of {name} from {args.def_file}")
    top.write(args.out)
    print(f"wrote {args.out}: {top.cells()} cells")


if __name__ == "__main__":
    main()
