#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_image.py
# Picture of the ECO's layout with its new cells marked
# -----------------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {"OUTLINE": 0x9FB8D8, "TopMetal1": 0xE8C890, "ECO": 0xD02020}
MARK_UM = 14.0


def added_cells(report):
    """Lower-left corners in um of the cells listed under 'Cells added'."""
    places = []
    listing = False
    with open(report) as handle:
        for line in handle:
            if line.startswith("Cells added"):
                listing = True
                continue
            if listing and not line.startswith("  "):
                break
            if listing:
                fields = line.split()
                if len(fields) < 4:
                    sys.exit(f"eco_image: unparsed line in {report}: {line.rstrip()}")
                places.append((float(fields[-2]), float(fields[-1])))
    if not places:
        sys.exit(f"eco_image: {report} lists no added cell")
    return places


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_image.py DESIGN.def CHANGES.rpt IMAGE.png")
    def_file, report, image = sys.argv[1:]
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    places = added_cells(report)

    # Views
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = [
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
    ]
    lefdef.produce_cell_outlines = True
    lefdef.cell_outline_layer = "OUTLINE (200/0)"
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # Macro outlines and supply straps only; standard cells would fill the die
    die = top.bbox()
    layout.flatten(top.cell_index(), -1, True)
    outline = None
    for info in list(layout.layer_infos()):
        index = layout.layer(info)
        if not any(key in info.name for key in COLOURS):
            layout.delete_layer(index)
        elif "OUTLINE" in info.name:
            outline = index
            for shape in list(top.shapes(index).each()):
                box = shape.bbox()
                if box == die or box.width() * layout.dbu < 50.0:
                    top.shapes(index).erase(shape)
    if outline is None:
        sys.exit("eco_image: the DEF gave no cell outlines")

    # A square round every new cell
    marks = layout.layer(db.LayerInfo(300, 0, "ECO"))
    half = MARK_UM / 2.0
    for x, y in places:
        top.shapes(marks).insert(db.DBox(x - half, y - half, x + half, y + half))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.add_missing_layers()
    for layer in view.each_layer():
        key = next((key for key in COLOURS if key in layer.source_name or key in layer.name), None)
        if key:
            layer.fill_color = COLOURS[key]
            layer.frame_color = 0x30507F if key == "OUTLINE" else COLOURS[key]
            layer.dither_pattern = 0
    view.max_hier_levels = 1
    view.zoom_box(die.to_dtype(layout.dbu))
    view.save_image(image, 900, 650)
    print(f"eco_image: {len(places)} cells marked in {image}")


if __name__ == "__main__":
    main()
