# ============================================================================
# stream_gds.py : final DEF to GDS with cell and block layouts
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and blocks")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
    parser.add_argument("--empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def reader_options(tech_file, lefs, layouts):
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    config = options.lefdef_config

    # The technology file names its LEF relative to the DEF's folder, which
    # would drop every via without an error, so all LEFs are given in full.
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.read_lef_with_def = False

    # Cells and blocks come from their GDS alone, never from LEF shapes.
    config.macro_resolution_mode = 2
    config.macro_layout_files = [os.path.abspath(path) for path in layouts]
    return technology, options


def main():
    arguments = parse_arguments()
    technology, options = reader_options(arguments.tech, arguments.lef, arguments.gds)

    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(arguments.def_file, options)

    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        sys.exit(f"expected one top cell, found {', '.join(cell.name for cell in top_cells)}")
    top = top_cells[0]

    # A placed cell without a layout would leave a hole that only LVS finds.
    allowed = re.compile(arguments.empty) if arguments.empty else None
    missing = sorted({layout.cell(index).name for index in top.each_child_cell()
                      if layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell()})
    unexpected = [name for name in missing if not (allowed and allowed.fullmatch(name))]
    if unexpected:
        sys.exit(f"cells without a layout: {', '.join(unexpected[:10])}")
    for name in missing:
        print(f"no layout, kept as an empty cell: {name}")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    layout.write(arguments.out, options)
    print(f"wrote {arguments.out}: top cell {top.name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
