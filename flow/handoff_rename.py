"""Copy of a stream, netlist or extraction of the routed block under the cell name of its hand-off."""

import argparse
import re
import sys
from pathlib import Path


def rename_lines(source, target, pattern, replacement, limit):
    """Rewrite the one line that names the cell, within the first limit lines, and copy the rest."""
    found = 0
    with open(source, encoding="ascii") as reader, open(target, "w", encoding="ascii", newline="") as writer:
        for number, line in enumerate(reader):
            if number < limit and pattern.match(line):
                line = pattern.sub(replacement, line, count=1)
                found += 1
            writer.write(line)
    return found


def rename_stream(source, target, old, new):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(source))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [old]:
        return f"top cells of {source} are {tops}, not {old} alone"
    if layout.cell(new) is not None:
        return f"{source} already has a cell {new}"
    layout.rename_cell(layout.cell(old).cell_index(), new)

    # Written as the layout stage writes it, without date records
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(str(target), options)
    return ""


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--from", dest="old", required=True, help="cell name of the layout")
    parser.add_argument("--to", dest="new", required=True, help="cell name of the view")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args(argv)

    source = Path(args.source)
    target = Path(args.target)
    partial = target.with_name(target.name + ".new")
    old = re.escape(args.old)
    if source.suffix == ".gds":
        error = rename_stream(source, partial, args.old, args.new)
    elif source.suffix == ".v":
        found = rename_lines(source, partial, re.compile(rf"^module {old}(?=[\s(;])"), f"module {args.new}", 10)
        error = "" if found == 1 else f"{found} module lines name {args.old} in the first lines of {source}"
    elif source.suffix == ".spef":
        found = rename_lines(source, partial, re.compile(rf'^\*DESIGN "{old}"$'), f'*DESIGN "{args.new}"', 10)
        error = "" if found == 1 else f"{found} *DESIGN lines name {args.old} in the header of {source}"
    else:
        error = f"no rule for {source.suffix} files"
    if error:
        partial.unlink(missing_ok=True)
        print(f"FAIL {error}")
        return 1
    partial.replace(target)
    print(f"{target}: {source} with the cell {args.old} named {args.new}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
