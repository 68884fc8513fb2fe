# GDS of the routed layout

import sys

import klayout.db as db

USAGE = "usage: gds.py DEF GDS TOP LAYER_MAP LEF... -- KIT_GDS..."


def main(arguments):
    if "--" not in arguments or arguments.index("--") < 5:
        raise SystemExit(USAGE)
    split = arguments.index("--")
    def_file, gds_file, top_name, layer_map = arguments[:4]
    lef_files = arguments[4:split]
    kit_files = arguments[split + 1:]
    if not kit_files:
        raise SystemExit(USAGE)

    # Read the DEF over the LEFs with the kit's layer map
    # The LEF paths are given whole: a technology file counts them from the DEF's folder, and the vias
    # that it cannot find are dropped with a warning only.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = layer_map
    config.lef_files = lef_files
    config.read_lef_with_def = False
    layout = db.Layout()
    print(f"gds: reading {def_file}")
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        raise SystemExit(f"gds: {def_file} has no cell {top_name}")

    # Replace the cells' abstracts with the kit's layouts
    placed = [layout.cell(index).name for index in top.each_child_cell()]
    placed = [name for name in placed if not name.startswith("VIA")]
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for kit_file in kit_files:
        print(f"gds: merging {kit_file}")
        layout.read(kit_file)

    # Copy the top and what it places
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top_name).copy_tree(top)

    # Check that every placed cell has a layout and that the routes kept their vias
    empty = [name for name in placed if merged.cell(name).is_empty()]
    for name in empty:
        print(f"gds: cell {name} has no layout")
    vias = [cell for cell in merged.each_cell() if cell.name.startswith("VIA")]
    empty_vias = [cell.name for cell in vias if cell.is_empty()]
    if empty or not vias or empty_vias:
        raise SystemExit(f"gds: {len(empty)} placed cells without layout, {len(vias)} via cells, "
                         f"{len(empty_vias)} of them empty")

    # Write without time stamps, so that the same layout always gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(gds_file, options)
    print(f"gds: wrote {gds_file}, {len(placed)} placed cells and {len(vias)} via cells")

if __name__ == "__main__":
    main(sys.argv[1:])
