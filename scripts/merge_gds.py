# Routed DEF to GDS with the kit's cell and SRAM layouts

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS, the cells' layouts merged in")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--map", required=True, help="LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells'")
    parser.add_argument("--gds", action="append", required=True, help="GDS files of the cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("def_file")
    parser.add_argument("output")
    arguments = parser.parse_args()

    for path in [arguments.tech, arguments.map, arguments.def_file, *arguments.lef, *arguments.gds]:
        if not os.path.isfile(path):
            sys.exit(f"merge_gds: {path} is missing")

    # Read the DEF with its LEF, every cell's own drawing taken from the GDS files
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.abspath(arguments.map)
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layout_files = [os.path.abspath(path) for path in arguments.gds]
    layout = db.Layout()
    print(f"merge_gds: reading {arguments.def_file}")
    layout.read(arguments.def_file, options)

    # Refuse a cell that no GDS file holds. Some of the SRAM's own leaf cells are empty there, as the kit ships them.
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"merge_gds: no top cell {arguments.top}")
    missing = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_ghost_cell()]
    if missing:
        sys.exit(f"merge_gds: {len(missing)} cells have no layout, such as {', '.join(sorted(missing)[:5])}")

    # Keep only the design's own tree
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)
    layout.write(arguments.output)
    print(f"merge_gds: wrote {arguments.output} with {len(list(top.called_cells()))} cells below {arguments.top}")


if __name__ == "__main__":
    main()
