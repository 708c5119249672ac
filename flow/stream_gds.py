# GDS of a routed level

import os
import re
import sys

import klayout.db as db


def main():
    def_file = os.environ["DEF"]
    gds_file = os.environ["GDS"]
    lef_files = [os.path.abspath(name) for name in os.environ["LEFS"].split()]
    cell_files = [os.path.abspath(name) for name in os.environ["CELL_GDS"].split()]
    allow_empty = re.compile(os.environ.get("ALLOW_EMPTY", "^$"))

    # Read the DEF with the kit's layer map, and take each cell's layout from
    # the kit's GDS. The LEFs are named in full, because the technology file
    # gives them relative to the DEF's folder and vias go missing otherwise.
    technology = db.Technology()
    technology.load(os.environ["LYT"])
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lef_files
    config.macro_resolution_mode = 2
    config.macro_layout_files = cell_files
    layout = db.Layout()
    layout.read(def_file, options)
    print(f"stream: read {def_file} with {len(lef_files)} LEF and {len(cell_files)} GDS files")

    # Keep the design's own cell at the top and drop the libraries' others
    tops = layout.top_cells()
    design = max(tops, key=lambda cell: cell.child_instances())
    for cell in tops:
        if cell.cell_index() != design.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # Stop on a used cell without layout, unless it is allowed to be empty
    empty = []
    for index in design.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() or cell.is_ghost_cell():
            empty.append(cell.name)
    refused = sorted(name for name in empty if not allow_empty.search(name))
    for name in sorted(empty):
        print(f"stream: {name} has no layout{'' if name in refused else ', allowed'}")
    if refused:
        print(f"stream: FAIL {len(refused)} cells have no layout")
        return 1

    # Leave the time stamps out, so that the same layout gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(gds_file, save)
    print(f"stream: wrote {gds_file}, top cell {design.name}, {len(list(design.each_child_cell()))} cell masters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
