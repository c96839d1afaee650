"""GDS merge of a routed layout"""

import os
import re
import sys

import klayout.db as db


def main():
    platform_dir = os.environ["PLATFORM_DIR"]
    level = os.environ["LEVEL"]
    def_file = os.environ["GDS_DEF"]
    out_file = os.environ["GDS_OUT"]
    cell_gds = os.environ["GDS_CELLS"].split()
    allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
    lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ.get("MACRO_LEFS", "").split()

    # Read the DEF with the kit's layer map, and every LEF by its full path, because the
    # technology file names its LEF relative to the DEF's folder
    technology = db.Technology()
    technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(level)
    if top is None:
        sys.exit(f"gds: no cell {level} in {def_file}")
    print(f"gds: read {def_file}, {top.child_instances()} instances in {level}")

    # Empty the cells that the LEF views made, keeping the vias, then read the cells' layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in cell_gds:
        layout.read(path)
        print(f"gds: merged {path}")

    # Read the hardened blocks' layouts last. Each holds its own copies of the kit's cells,
    # which replace the same cells rather than add to them.
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in os.environ.get("GDS_BLOCKS", "").split():
        layout.read(path, block_options)
        print(f"gds: merged block {path}")

    # Copy the design's own tree into a clean layout, which leaves out the unused cells
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(level)
    merged_top.copy_tree(top)

    # Check that every cell has a layout, but for the macros that may lack one
    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if allow_empty.match(cell.name):
                print(f"gds: {cell.name} has no layout and stays empty (a black box)")
            else:
                print(f"gds: error: {cell.name} has no layout")
                errors += 1
        elif cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            print(f"gds: error: {cell.name} is not placed")
            errors += 1
    if errors:
        sys.exit(f"gds: {errors} errors, nothing written")

    merged.write(out_file)
    print(f"gds: wrote {out_file}, {merged.cells()} cells")


if __name__ == "__main__":
    main()
