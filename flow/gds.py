"""Stream the final DEF to GDS, with the kit's cell layouts in place of their LEF views."""

import argparse
import re
import sys

import klayout.db as db


def parse_args(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--black-box", default="", help="cells that have no layout and stay empty (regular expression)")
    parser.add_argument("--out", required=True)
    return parser.parse_args(argv)


def main(argv):
    args = parse_args(argv)

    # The technology's LEF paths are relative to the place the flow ran in,
    # so the LEFs are given here by their full paths.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"error: no cell {args.top} in {args.def_file}")
        return 1

    # Empty every cell that the DEF placed, keeping the vias, so that the
    # kit's layouts fill them when they are read into the same layout
    placed = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index()]
    for cell in placed:
        if not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # Every placed cell now has its layout, but for the black boxes
    black_box = re.compile(args.black_box) if args.black_box else None
    missing = []
    for cell in placed:
        if cell.is_empty():
            if black_box is None or not black_box.fullmatch(cell.name):
                missing.append(cell.name)
    if missing:
        print(f"error: {len(missing)} cell(s) without a layout, such as {missing[0]}")
        return 1

    # Only the design's tree goes out, without the rest of the libraries
    final = db.Layout()
    final.dbu = layout.dbu
    final_top = final.create_cell(args.top)
    final_top.copy_tree(top)
    orphans = [cell.name for cell in final.each_cell() if cell.cell_index() != final_top.cell_index() and cell.parent_cells() == 0]
    if orphans:
        print(f"error: cells outside {args.top}, such as {orphans[0]}")
        return 1
    # Without the structures' date records, so that a DEF streamed again
    # gives the same file
    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    save_options.gds2_write_timestamps = False
    final.write(args.out, save_options)

    boxes = sorted({cell.name for cell in final.each_cell() if cell.is_empty()})
    print(f"wrote {args.out}: {final.cells()} cells, black boxes {', '.join(boxes) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
