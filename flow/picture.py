"""Floorplan and congestion pictures of the layout, drawn with KLayout from the stage data."""

import argparse
import fnmatch
import math
import sys

import klayout.db as db
import klayout.lay as lay
import numpy as np

# Okabe-Ito colours, which stay apart for colour-blind readers
MAP_COLOUR = 0x0072B2
BANK_COLOUR = 0x009E73
CROSSBAR_COLOUR = 0x000000
INTERFACES = [
    ("readout", 0xCC79A7, ("ro_*",)),
    ("decoder", 0xD55E00, ("dec_*",)),
    ("scan", 0x6A3D9A, ("scan_*",)),
    ("APB", 0x56B4E9, ("p*",)),
    ("clock, reset", 0x999933, ("clk", "rst_n")),
]
SPARE_COLOURS = [("lane", 0xE69F00), ("gather", 0xA6761D), ("csr", 0xE7298A), ("grid", 0x66A61E)]
DENSITY_STEPS = [0.1, 0.2, 0.3, 0.4, 0.5, 0.6, 0.7, 0.8]
# Lower limits of the bands, each taking values above its limit up to the next
CONGESTION_STEPS = [(0.3, 0xFFF8DC), (0.5, 0xFEE391), (0.7, 0xFDB863), (0.85, 0xE66101), (0.95, 0xB2182B),
                    (1.0, 0x4A0016)]

# The default font is a bitmap of fixed size, about 8 x 12 pixels a character
CHAR_PIXELS = 8.0
LINE_PIXELS = 14.0


def grey(level, count):
    value = round(0xF0 - (0xF0 - 0x48) * level / max(1, count - 1))
    return (value << 16) | (value << 8) | value


class Canvas:
    """A layout of plain shapes, one layer for each style, saved as a PNG."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.ink = self.layer(0x000000, width=0, on_top=True)

    def layer(self, fill, frame=None, width=1, hollow=False, on_top=False):
        """A new style. Later styles are drawn over earlier ones, and those on top over all.
        Text takes a frame width of 0, or KLayout marks its origin with a dot."""
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((on_top, index, fill, fill if frame is None else frame, width, hollow))
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    def polygon(self, layer, points):
        self.top.shapes(layer).insert(db.DPolygon([db.DPoint(x, y) for x, y in points]))

    def region(self, layer, region):
        self.top.shapes(layer).insert(region)

    def to_dbu(self, box):
        return box.to_itype(self.layout.dbu)

    def text(self, layer, x, y, string, align="left"):
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        text.halign = {"left": 0, "center": 1, "right": 2}[align]
        text.valign = 1
        self.top.shapes(layer).insert(text)

    def save(self, path, area, width):
        height = round(width * area.height() / area.width())
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.max_hier()
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "0"),
                           ("apply-text-trans", "false"), ("bitmap-oversampling", "1")):
            view.set_config(key, value)
        view.clear_layers()
        for _, index, fill, frame, width_px, hollow in sorted(self.styles, key=lambda style: style[0]):
            node = lay.LayerPropertiesNode()
            info = self.layout.get_info(index)
            node.source = f"{info.layer}/{info.datatype}@1"
            node.fill_color = fill
            node.frame_color = frame
            node.width = width_px
            node.dither_pattern = 1 if hollow else 0
            view.insert_layer(view.end_layers(), node)
        view.save_image_with_options(path, width, height, 0, 0, 0, area, False)
        return height


def read_records(path):
    records = {}
    with open(path) as data:
        for line in data:
            fields = line.split()
            if fields:
                records.setdefault(fields[0], []).append(fields[1:])
    return records


def outline_points(records):
    values = [float(v) for v in records["outline"][0]]
    return list(zip(values[0::2], values[1::2]))


def notch_corner(points):
    width = max(x for x, _ in points)
    height = max(y for _, y in points)
    inner = [(x, y) for x, y in points if 0 < x < width and 0 < y < height]
    return width, height, inner[0]


def macros(records):
    return [(role, int(lane), *map(float, box)) for role, lane, *box in records.get("macro", [])]


def interface_of(pin):
    for name, _, patterns in INTERFACES:
        if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns):
            return name
    return None


def pin_tick(points, x0, y0, x1, y1, length):
    """A short bar from the pin outward, across the nearest edge of the outline."""
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    nearest = None
    for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1]):
        if ax == bx and min(ay, by) <= cy <= max(ay, by):
            distance, edge = abs(cx - ax), ("x", ax)
        elif ay == by and min(ax, bx) <= cx <= max(ax, bx):
            distance, edge = abs(cy - ay), ("y", ay)
        else:
            continue
        if nearest is None or distance < nearest[0]:
            nearest = (distance, edge)
    axis, at = nearest[1]
    inside = db.DPolygon([db.DPoint(x, y) for x, y in points])
    if axis == "x":
        outward = 1 if not inside.inside(db.DPoint(at + 0.5, cy)) else -1
        half = max(y1 - y0, 0.5) / 2
        return (min(at, at + outward * length), cy - half, max(at, at + outward * length), cy + half)
    outward = 1 if not inside.inside(db.DPoint(cx, at + 0.5)) else -1
    half = max(x1 - x0, 0.5) / 2
    return (cx - half, min(at, at + outward * length), cx + half, max(at, at + outward * length))


def bin_area(boxes, size, columns, rows):
    """Area of the boxes in each bin of a square grid, split where a box spans bins."""
    area = np.zeros((columns, rows))
    boxes = np.asarray(boxes, dtype=float).reshape(-1, 4)
    x0, y0, x1, y1 = boxes.T
    span = int(math.ceil(np.max(np.maximum(x1 - x0, y1 - y0)) / size)) + 1
    first_x = np.floor(x0 / size).astype(int)
    first_y = np.floor(y0 / size).astype(int)
    for dx in range(span):
        column = first_x + dx
        wide = np.clip(np.minimum(x1, (column + 1) * size) - np.maximum(x0, column * size), 0, None)
        for dy in range(span):
            row = first_y + dy
            high = np.clip(np.minimum(y1, (row + 1) * size) - np.maximum(y0, row * size), 0, None)
            share = wide * high
            keep = (share > 0) & (column < columns) & (row < rows)
            np.add.at(area, (column[keep], row[keep]), share[keep])
    return area


def legend_row(canvas, x, y, entries, scale):
    """Swatches with labels from left to right. Each entry is (layer, label), or (None, label) for a label alone."""
    swatch = 10.0 / scale
    for layer, label in entries:
        if layer is not None:
            canvas.box(layer, x, y - swatch / 2, x + 1.6 * swatch, y + swatch / 2)
            x += 2.2 * swatch
        canvas.text(canvas.ink, x, y, label)
        x += (len(label) * CHAR_PIXELS + 18) / scale
    return x


def floorplan(args):
    records = read_records(args.data)
    points = outline_points(records)
    width, height, (notch_x, notch_y) = notch_corner(points)
    margin = 8.0
    scale = args.width / (width + 2 * margin)
    canvas = Canvas()

    # Area: the die, then a legend of three lines under it
    legend_top = -margin - 4.0
    line = LINE_PIXELS * 1.3 / scale
    area = db.DBox(-margin, legend_top - 3 * line - margin / 2, width + margin, height + margin)

    # The outline is drawn over everything else but the text
    canvas.polygon(canvas.layer(0x404040, width=2, hollow=True, on_top=True), points)

    # Cell density per bin
    size = args.bin
    columns, rows = int(math.ceil(width / size)), int(math.ceil(height / size))
    cells = records.get("cell", [])
    all_boxes = [list(map(float, c[1:])) for c in cells]
    crossbar_boxes = [list(map(float, c[1:])) for c in cells if c[0] == "crossbar"]
    roles_found = {role for role, *_ in macros(records)}
    if not crossbar_boxes or roles_found != {"map", "bank"}:
        print(f"error: {len(crossbar_boxes)} crossbar cells and macros of {sorted(roles_found)} in {args.data}")
        return 1
    density = bin_area(all_boxes, size, columns, rows) / (size * size)
    crossbar = bin_area(crossbar_boxes, size, columns, rows) / (size * size)
    levels = [canvas.layer(grey(i, len(DENSITY_STEPS))) for i in range(len(DENSITY_STEPS))]
    steps = np.searchsorted(DENSITY_STEPS, density, side="right") - 1
    for column in range(columns):
        for row in range(rows):
            if steps[column, row] >= 0:
                canvas.box(levels[steps[column, row]], column * size, row * size,
                           min(width, (column + 1) * size), min(height, (row + 1) * size))

    # Crossbar: the bins where its cells hold at least half of the cell area,
    # with gaps and islands up to four bins across smoothed away
    region = db.Region()
    for column, row in zip(*np.nonzero((crossbar >= 0.5 * density) & (density > 0.05))):
        region.insert(canvas.to_dbu(db.DBox(column * size, row * size, (column + 1) * size, (row + 1) * size)))
    grow = round(2 * size / canvas.layout.dbu)
    region = region.merged().sized(grow).sized(-grow).sized(-grow).sized(grow)
    crossbar_layer = canvas.layer(CROSSBAR_COLOUR, width=3, hollow=True)
    canvas.region(crossbar_layer, region)

    # Macros, numbered by lane
    roles = {"map": canvas.layer(MAP_COLOUR, 0x00406A), "bank": canvas.layer(BANK_COLOUR, 0x005A42)}
    white = canvas.layer(0xFFFFFF, width=0, on_top=True)
    for role, lane, x0, y0, x1, y1 in macros(records):
        canvas.box(roles[role], x0, y0, x1, y1)
        canvas.text(white, (x0 + x1) / 2, (y0 + y1) / 2, str(lane), "center")

    # Pins as short bars outward from their edge
    pin_layers = {name: canvas.layer(colour) for name, colour, _ in INTERFACES}
    unknown = []
    for name, *box in records.get("pin", []):
        interface = interface_of(name)
        if interface is None:
            unknown.append(name)
            continue
        canvas.box(pin_layers[interface], *pin_tick(points, *map(float, box), length=4.0))
    if unknown:
        print(f"error: {len(unknown)} pin(s) of no known interface, such as {unknown[0]}")
        return 1

    # Spare clusters, where the layout has them: each cluster's extent by kind, and the spares in use
    spares = records.get("spare", [])
    spare_layers = {kind: canvas.layer(colour, width=2, hollow=True, on_top=True) for kind, colour in SPARE_COLOURS}
    used_layer = canvas.layer(0xD01010, on_top=True)
    extents = {}
    for cluster, used, *box in spares:
        x0, y0, x1, y1 = map(float, box)
        low = extents.get(cluster, (x0, y0, x1, y1))
        extents[cluster] = (min(low[0], x0), min(low[1], y0), max(low[2], x1), max(low[3], y1))
        if used == "1":
            canvas.box(used_layer, x0 - 0.3, y0 - 0.3, x1 + 0.3, y1 + 0.3)
    for cluster, (x0, y0, x1, y1) in extents.items():
        kind = cluster.rstrip("0123456789")
        canvas.box(spare_layers[kind], x0 - 0.5, y0 - 0.5, x1 + 0.5, y1 + 0.5)

    notch_text = canvas.layer(0x808080, width=0, on_top=True)
    canvas.text(notch_text, (notch_x + width) / 2, (notch_y + height) / 2, "notch (decoder)", "center")

    # Legend: macros and crossbar, pins, then the density ramp and a 50 um scale bar
    left = -margin + 2
    y = legend_top - line / 2
    legend_row(canvas, left, y, [(roles["map"], "map SRAM (lane)"), (roles["bank"], "weight bank SRAM (lane)"),
                                 (crossbar_layer, "crossbar")], scale)
    legend_row(canvas, left, y - line, [(None, "pins:")] + [(pin_layers[name], name) for name, _, _ in INTERFACES],
               scale)
    if spares:
        area = db.DBox(area.left, area.bottom - line, area.right, area.top)
        legend_row(canvas, left, y - 3 * line, [(None, "spares:")] + [(spare_layers[kind], f"{kind} cluster")
                                                                      for kind, _ in SPARE_COLOURS]
                   + [(used_layer, "spare in use")], scale)
    x = legend_row(canvas, left, y - 2 * line, [(None, f"cell density {DENSITY_STEPS[0]:.0%}")], scale)
    swatch = 10.0 / scale
    x -= 12 / scale
    for layer in levels:
        canvas.box(layer, x, y - 2 * line - swatch / 2, x + swatch, y - 2 * line + swatch / 2)
        x += swatch
    x = legend_row(canvas, x + 4 / scale, y - 2 * line, [(None, f"{DENSITY_STEPS[-1]:.0%}")], scale)
    canvas.box(canvas.ink, x + 20 / scale, y - 2 * line - 0.3, x + 20 / scale + 50, y - 2 * line + 0.3)
    canvas.text(canvas.ink, x + 24 / scale + 50, y - 2 * line, "50 um")

    height_px = canvas.save(args.out, area, args.width)
    print(f"picture: {args.out}, {args.width} x {height_px} px, {len(all_boxes)} cells "
          f"({len(crossbar_boxes)} crossbar) in {size:g} um bins, densest bin {density.max():.0%}")
    return 0


def congestion(args):
    records = read_records(args.data)
    points = outline_points(records)
    width, height, (notch_x, notch_y) = notch_corner(points)
    layers = sorted(records["horizontal"][0] + records["vertical"][0], key=lambda name: int(name.lstrip("M")))
    if not records.get("gcell"):
        print(f"error: no gcells in {args.data}")
        return 1
    cells = np.array(records["gcell"], dtype=float)
    x0, y0, x1, y1, h_usage, h_capacity, v_usage, v_capacity = cells.T
    centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
    step = np.median(x1 - x0)

    macro_list = macros(records)

    def free(x, y):
        inside = (x > 0) & (x < width) & (y > 0) & (y < height) & ~((x > notch_x) & (y > notch_y))
        for _, _, mx0, my0, mx1, my1 in macro_list:
            inside &= ~((x > mx0) & (x < mx1) & (y > my0) & (y < my1))
        return inside

    # A gcell's horizontal figure is that of its edge to the east neighbour,
    # and its vertical one that of the edge to the north. Only edges between
    # two gcells clear of the notch and the macros count, because the router
    # books their blockages as usage.
    with np.errstate(divide="ignore", invalid="ignore"):
        h_ratio = np.where(h_capacity > 0, h_usage / h_capacity, np.where(h_usage > 0, np.inf, 0))
        v_ratio = np.where(v_capacity > 0, v_usage / v_capacity, np.where(v_usage > 0, np.inf, 0))
    own = free(centre_x, centre_y)
    h_ratio = np.where(own & free(centre_x + step, centre_y), h_ratio, 0)
    v_ratio = np.where(own & free(centre_x, centre_y + step), v_ratio, 0)
    ratio = np.maximum(h_ratio, v_ratio)

    window = db.DBox(notch_x - args.west, notch_y - args.south, notch_x + args.east, notch_y + args.north)
    near = own & (centre_x > window.left) & (centre_x < window.right) \
        & (centre_y > window.bottom) & (centre_y < window.top)
    for label, mask in (("die", own), ("window", near)):
        counts = ", ".join(f"{np.count_nonzero(ratio[mask] >= limit)} at or above {limit:.0%}"
                           for limit in (0.85, 0.95))
        print(f"{label}: {np.count_nonzero(mask)} gcells outside macros, {counts}, "
              f"{np.count_nonzero(ratio[mask] > 1.0)} over 100%, highest {ratio[mask].max():.0%}")

    canvas = Canvas()
    margin = 3.0
    scale = args.width / (window.width() + 2 * margin)
    line = LINE_PIXELS * 1.3 / scale
    area = db.DBox(window.left - margin, window.bottom - margin - 3 * line, window.right + margin,
                   window.top + margin)

    # The window is framed, and everything in it is cut to it, so that the
    # legend stays clear
    canvas.box(canvas.layer(0xA0A0A0, hollow=True, on_top=True), window.left, window.bottom, window.right, window.top)
    l_shape = db.DPolygon([db.DPoint(x, y) for x, y in points]).to_itype(canvas.layout.dbu)
    outline = db.Region(l_shape).edges() & db.Region(canvas.to_dbu(window))

    bands = [canvas.layer(colour) for _, colour in CONGESTION_STEPS]
    limits = [limit for limit, _ in CONGESTION_STEPS]
    for index in np.nonzero(near)[0]:
        band = np.searchsorted(limits, ratio[index], side="left") - 1
        if band >= 0:
            canvas.box(bands[band], max(x0[index], window.left), max(y0[index], window.bottom),
                       min(x1[index], window.right), min(y1[index], window.top))

    roles = {"map": canvas.layer(0xC8D8E8, 0x00406A), "bank": canvas.layer(0xC8E8DC, 0x005A42)}
    for role, lane, mx0, my0, mx1, my1 in macro_list:
        shown = db.DBox(mx0, my0, mx1, my1) & window
        if not shown.empty():
            canvas.box(roles[role], shown.left, shown.bottom, shown.right, shown.top)
            canvas.text(canvas.ink, shown.center().x, shown.center().y, f"{role} {lane}", "center")

    # Pins in one dark colour, which no band uses
    pin_layer = canvas.layer(0x303030)
    for name, *box in records.get("pin", []):
        bar = db.DBox(*pin_tick(points, *map(float, box), length=1.5)) & window
        if not bar.empty():
            canvas.box(pin_layer, bar.left, bar.bottom, bar.right, bar.top)

    canvas.region(canvas.layer(0x404040, width=2, on_top=True), outline)

    notch_text = canvas.layer(0x808080, width=0, on_top=True)
    canvas.text(notch_text, (notch_x + window.right) / 2, (notch_y + window.top) / 2, "notch", "center")

    # Legend of three lines, with a 10 um scale bar
    y = window.bottom - margin - line / 2
    entries = []
    for (limit, _), layer, following in zip(CONGESTION_STEPS, bands, limits[1:] + [None]):
        label = f"over {limit:.0%}" if following is None else f"{limit:.0%} to {following:.0%}"
        entries.append((layer, label))
    half = (len(entries) + 1) // 2
    prefix = f"tracks in use, {layers[0]} to {layers[-1]}:"
    x = legend_row(canvas, window.left, y, [(None, prefix)], scale)
    legend_row(canvas, x, y, entries[:half], scale)
    legend_row(canvas, x, y - line, entries[half:], scale)
    y -= 2 * line
    canvas.box(canvas.ink, window.left, y - 0.15, window.left + 10, y + 0.15)
    canvas.text(canvas.ink, window.left + 10 + 4 / scale, y, "10 um")
    legend_row(canvas, x, y, [(pin_layer, "decoder pins"), (roles["map"], "map SRAM"),
                              (roles["bank"], "weight bank SRAM")], scale)

    height_px = canvas.save(args.out, area, args.width)
    print(f"picture: {args.out}, {args.width} x {height_px} px, x {window.left:.1f} to {window.right:.1f} um, "
          f"y {window.bottom:.1f} to {window.top:.1f} um")
    return 0


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["floorplan", "congestion"])
    parser.add_argument("--data", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    parser.add_argument("--bin", type=float, default=3.24, help="density bin in um, twelve cell rows")
    parser.add_argument("--west", type=float, default=55.0, help="window reach from the notch corner, um")
    parser.add_argument("--east", type=float, default=45.0)
    parser.add_argument("--south", type=float, default=50.0)
    parser.add_argument("--north", type=float, default=35.0)
    args = parser.parse_args(argv)
    return floorplan(args) if args.kind == "floorplan" else congestion(args)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
