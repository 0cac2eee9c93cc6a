#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds.py
# Streams the routed DEF with the kit's cell layouts
# -----------------------------------------------------------------------------

import os
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds.py DESIGN.def OUT.gds")
    def_file, gds_file = sys.argv[1:]
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    macros = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

    # Views
    # LEF paths are absolute, so the DEF's folder does not matter.
    technology = db.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.join(platform, "sg13g2.map")
    lefdef.read_lef_with_def = False
    lefdef.lef_files = [
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    ] + [os.path.join(kit, "sg13g2_sram", "lef", f"{name}.lef") for name in macros]

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    name = top.name

    # Cell abstracts from the LEF give way to the kit's layouts; vias stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    layout.read(os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"))
    for macro in macros:
        layout.read(os.path.join(kit, "sg13g2_sram", "gds", f"{macro}.gds"))

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(name).copy_tree(layout.cell(name))

    # Checks: every cell the DEF places has a layout (some SRAM leaf cells are
    # empty in the kit's own stream)
    placed = {result.cell(index).name for index in result.cell(name).each_child_cell()}
    empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name in placed]
    orphans = [cell.name for cell in result.each_cell() if cell.name != name and cell.parent_cells() == 0]
    for cell in empty:
        print(f"GDS ERROR: cell {cell} has no layout")
    for cell in orphans:
        print(f"GDS ERROR: cell {cell} is not placed")
    vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
    print(f"GDS: {result.cells()} cells, {vias} via cells")
    if empty or orphans or vias == 0:
        sys.exit("gds.py: the stream is incomplete")

    result.write(gds_file)
    print(f"GDS: wrote {gds_file}")


if __name__ == "__main__":
    main()
