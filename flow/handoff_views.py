"""Hand-off views held against each other: one cell name and one set of pins in every view, the stream's shapes against the signed-off stream, and the layers on which a metal-only revision's stream differs from its base's."""

import argparse
import re
import sys
from pathlib import Path

failures = 0


def result(passed, text):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {text}")
    if not passed:
        failures += 1


def differences(pins, reference):
    """Pins missing from a view, pins that only it has, and pins of another direction, a few of each."""
    missing = sorted(set(reference) - set(pins))
    extra = sorted(set(pins) - set(reference))
    turned = sorted(name for name in set(pins) & set(reference) if pins[name] != reference[name])
    parts = []
    for label, names in (("missing", missing), ("not in the abstract", extra), ("of another direction", turned)):
        if names:
            parts.append(f"{len(names)} {label}, such as {' '.join(names[:3])}")
    return ", ".join(parts)


# Readers: each returns the cell names and the pins with their directions
# (input, output, inout, or supply)

def read_abstract(path):
    macros = []
    foreign = []
    pins = {}
    pin = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "MACRO":
            macros.append(fields[1])
        elif fields[0] == "FOREIGN":
            foreign.append(fields[1])
        elif fields[0] == "PIN":
            pin = fields[1]
            pins[pin] = None
        elif pin and fields[0] == "DIRECTION" and pins[pin] is None:
            pins[pin] = fields[1].lower()
        elif pin and fields[0] == "USE" and fields[1] in ("POWER", "GROUND"):
            pins[pin] = "supply"
        elif pin and fields == ["END", pin]:
            pin = None
    return macros, foreign, pins


def read_liberty(path):
    text = path.read_text()
    libraries = re.findall(r'^library\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    pins = {}
    for kind, name, body in re.findall(r'^\s*(pin|pg_pin)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{([^{}]*)', text, re.M):
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        pins[name] = "supply" if kind == "pg_pin" else (direction.group(1) if direction else None)
    return libraries, cells, pins


def read_netlist(path):
    modules = []
    pins = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+);")
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["module"]:
            modules.append(re.split(r"[\s(;]", line.strip())[1])
            continue
        match = declaration.match(line)
        if not match:
            continue
        direction, high, low, names = match.groups()
        for name in (name.strip() for name in names.split(",")):
            if high is None:
                pins[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    pins[f"{name}[{bit}]"] = direction
    return modules, pins


def read_extraction(path):
    designs = []
    name_map = {}
    pins = {}
    section = None
    directions = {"I": "input", "O": "output", "B": "inout"}
    with open(path) as reader:
        for line in reader:
            if line.startswith("*D_NET"):
                break
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*DESIGN":
                designs.append(fields[1].strip('"'))
            elif fields[0] in ("*NAME_MAP", "*PORTS"):
                section = fields[0]
            elif fields[0].startswith("*") and not re.fullmatch(r"\*\d+", fields[0]):
                section = None
            elif section == "*NAME_MAP":
                name_map[fields[0]] = fields[1]
            elif section == "*PORTS":
                name = name_map.get(fields[0], fields[0]).replace("\\", "")
                pins[name] = directions.get(fields[1])
    return designs, pins


def read_stream(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    labels = set()
    if len(tops) == 1:
        top = layout.top_cell()
        for index in layout.layer_indexes():
            for shape in top.shapes(index).each(db.Shapes.STexts):
                labels.add(shape.text_string)
    return tops, labels


def check_names(args):
    cell = args.cell
    folder = Path(args.dir)

    # The abstract is the reference for the pins
    macros, foreign, abstract = read_abstract(folder / f"{cell}.lef")
    signals = {name: direction for name, direction in abstract.items() if direction != "supply"}
    supplies = sorted(name for name, direction in abstract.items() if direction == "supply")
    result(macros == [cell] and foreign == [cell] and len(signals) > 0,
           f"abstract: MACRO {' '.join(macros) or 'none'}, FOREIGN {' '.join(foreign) or 'none'}, "
           f"{len(signals)} signal pins, supplies {' '.join(supplies) or 'none'}")

    tops, labels = read_stream(folder / f"{cell}.gds")
    result(tops == [cell], f"stream: top cell {' '.join(tops) or 'none'}")
    if labels:
        label_pins = {name: abstract.get(name, "label") for name in labels}
        mismatch = differences(label_pins, abstract)
        result(not mismatch, f"stream: {len(labels)} pin labels{', ' + mismatch if mismatch else ', the abstract pins'}")
    else:
        print("NOTE stream: no text labels, so its pins are not compared")

    for corner in args.corners.split():
        libraries, cells, pins = read_liberty(folder / f"{cell}_{corner}.lib")
        mismatch = differences(pins, abstract)
        result(libraries == [f"{cell}_{corner}"] and cells == [cell] and not mismatch,
               f"{corner} timing view: library {' '.join(libraries) or 'none'}, cell {' '.join(cells) or 'none'}, "
               f"{len(pins)} pins{', ' + mismatch if mismatch else ', the abstract pins'}")

    modules, ports = read_netlist(folder / f"{cell}.v")
    mismatch = differences(ports, signals)
    result(modules == [cell] and not mismatch,
           f"netlist: module {' '.join(modules) or 'none'}, {len(ports)} ports{', ' + mismatch if mismatch else ', the abstract signal pins'}")

    designs, ports = read_extraction(folder / f"{cell}.spef")
    mismatch = differences(ports, signals)
    result(designs == [cell] and not mismatch,
           f"extraction: *DESIGN {' '.join(designs) or 'none'}, {len(ports)} *PORTS{', ' + mismatch if mismatch else ', the abstract signal pins'}")


def check_shapes(args):
    import klayout.db as db

    layouts = {}
    for role, path, name in (("view", args.view, args.cell), ("layout", args.layout, args.layout_cell)):
        layout = db.Layout()
        layout.read(path)
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [name]:
            result(False, f"{role} stream {path}: top cells {' '.join(tops) or 'none'}, not {name}")
            return
        layouts[role] = layout
    view = layouts["view"]
    layout = layouts["layout"]
    view_top = view.top_cell()
    layout_top = layout.top_cell()

    # Child cells by name, the renamed top left out
    view_cells = {view.cell(index).name for index in view_top.called_cells()}
    layout_cells = {layout.cell(index).name for index in layout_top.called_cells()}
    mismatch = differences(dict.fromkeys(view_cells), dict.fromkeys(layout_cells))
    result(not mismatch and view_top.child_instances() == layout_top.child_instances(),
           f"stream: {len(view_cells)} child cells and {view_top.child_instances()} instances in the top"
           f"{', ' + mismatch if mismatch else ''}"
           f"{'' if view_top.child_instances() == layout_top.child_instances() else f' against {layout_top.child_instances()}'}")

    # Flattened shapes of each layer, exclusive-or of the two tops. The deep
    # store keeps the work hierarchical, since both hold the same cells.
    layers = {}
    for source in (view, layout):
        for index in source.layer_indexes():
            info = source.get_info(index)
            layers[(info.layer, info.datatype)] = info
    store = db.DeepShapeStore()
    store.threads = args.threads
    differing = []
    for key in sorted(layers):
        regions = []
        for source, top in ((view, view_top), (layout, layout_top)):
            index = source.find_layer(layers[key])
            regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
        if not (regions[0] ^ regions[1]).is_empty():
            differing.append(f"{key[0]}/{key[1]}")

    # Texts of the top, which the regions leave out
    texts = []
    for source, top in ((view, view_top), (layout, layout_top)):
        texts.append(sorted((source.get_info(index).to_s(), str(shape.text))
                            for index in source.layer_indexes() for shape in top.shapes(index).each(db.Shapes.STexts)))
    result(not differing and texts[0] == texts[1],
           f"stream: {len(layers)} layers and {len(texts[0])} texts of {args.cell} the same as the signed-off {args.layout_cell}"
           f"{', shapes differ on ' + ' '.join(differing) if differing else ''}"
           f"{'' if texts[0] == texts[1] else ', texts differ'}")


def layer_names(path):
    """Layer names of the kit's layer properties, by (layer, datatype): "M2 drawing", say."""
    text = Path(path).read_text()
    names = {}
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+(.*?)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)@", block)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1).strip()
    if not names:
        raise ValueError(f"no layer names in {path}")
    return names


def check_layers(args):
    """Every layer on which the view's stream differs from the base's, by name; only metal and via
    layers may differ, since the base layers' masks are the base revision's."""
    import klayout.db as db

    names = layer_names(args.names)
    layouts = []
    for path, name in ((args.view, args.cell), (args.base, args.base_cell)):
        layout = db.Layout()
        layout.read(path)
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [name]:
            result(False, f"stream {path}: top cells {' '.join(tops) or 'none'}, not {name}")
            return
        layouts.append(layout)
    keys = sorted({(info.layer, info.datatype) for layout in layouts
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    store = db.DeepShapeStore()
    store.threads = args.threads
    differing = []
    for key in keys:
        regions = []
        for layout in layouts:
            index = layout.find_layer(key[0], key[1])
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store) if index is not None else db.Region())
        if not (regions[0] ^ regions[1]).is_empty():
            differing.append(key)

    # Routing layers are the metals and the vias between them; V0 and everything under the
    # first metal belong to the cells
    below = []
    for key in differing:
        name = names.get(key, "unnamed")
        routing = re.match(r"(M[1-9]|V[1-9])\b", name) is not None
        print(f"layer {key[0]}/{key[1]} {name}: shapes differ{'' if routing else ', below the first metal'}")
        if not routing:
            below.append(f"{key[0]}/{key[1]} {name}")
    result(differing and not below,
           f"stream of {args.cell} against {args.base}: {len(differing)} of {len(keys)} layers differ"
           f"{', all of them metal or via' if differing and not below else ''}"
           f"{', none at all' if not differing else ''}"
           f"{', ' + str(len(below)) + ' below the first metal: ' + ', '.join(below) if below else ''}")


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    names = commands.add_parser("names", help="cell name and pins across the views of one folder")
    names.add_argument("--dir", required=True)
    names.add_argument("--cell", required=True)
    names.add_argument("--corners", required=True)
    shapes = commands.add_parser("shapes", help="the view's stream against the signed-off stream")
    shapes.add_argument("--view", required=True)
    shapes.add_argument("--cell", required=True)
    shapes.add_argument("--layout", required=True)
    shapes.add_argument("--layout-cell", required=True)
    shapes.add_argument("--threads", type=int, default=4)
    layers = commands.add_parser("layers", help="the layers on which the view's stream differs from a base revision's")
    layers.add_argument("--view", required=True)
    layers.add_argument("--cell", required=True)
    layers.add_argument("--base", required=True)
    layers.add_argument("--base-cell", required=True)
    layers.add_argument("--names", required=True, help="the kit's KLayout layer properties")
    layers.add_argument("--threads", type=int, default=4)
    args = parser.parse_args(argv)

    # A view that is missing or can't be read fails the check
    try:
        {"names": check_names, "shapes": check_shapes, "layers": check_layers}[args.command](args)
    except Exception as error:
        result(False, f"{args.command}: {error}")
    print(f"handoff_views {args.command}: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
