"""Placement and routing pictures"""
import argparse
import json
import math
import os
import re
import struct
import subprocess
import sys
import zlib
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

WIDTH = 1200
TEXT = 12
TITLE = 15
ROW = 20
TICK = 7

# Units by top-level instance, in legend order
# The lanes of the covariance stage are matched by pattern, so that one or two lanes share a color.
UNITS = [
    ("input", "u_re_in", 0x1F77B4),
    ("sequences", "u_gold", 0x17BECF),
    ("estimates", "u_ce_buf", 0x9467BD),
    ("residual", "g_lane[*].u_residual", 0xF7B6D2),
    ("covariance lane", "g_lane[*].u_cov_lane", 0xD62728),
    ("accumulate", "u_accum", 0xFF7F0E),
    ("filter", "u_filter", 0x2CA02C),
    ("SINR", "u_sinr", 0xBCBD22),
    ("report", "u_report", 0x8C564B),
    ("registers", "u_regs", 0x393B79),
    ("crossings", "u_cdc", 0xF0E442),
    ("clock tree and repair buffers", "", 0x252525),
    ("other", "", 0x969696),
    ("well taps and end caps", "", 0xDDDDDD),
]
LANE = re.compile(r"g_lane\[(\d+)\]\.u_(residual|cov_lane)")
BUFFER = re.compile(r"(BUF|INV|CKINV|HB)")

# Instances of the RTL begin with u_ or g_, and the tools name their buffers otherwise
# A clock buffer is named after the net it drives, so its name can hold a slash, as in clkbuf_0_u_cdc/...
RTL = re.compile(r"[ug]_")
TAP = re.compile(r"TAPCELL")

# Wire colors by layer, drawn from the bottom up
# M1 is listed only where the router used it. M4 is pale because it covers most of M2 and M3.
LAYERS = [
    ("M1", 0xBDBDBD),
    ("M2", 0x9ECAE1),
    ("M3", 0x74C476),
    ("M4", 0xFDD0A2),
    ("M5", 0xE31A1C),
    ("M6", 0x6A3D9A),
    ("M7", 0x000000),
]

# Pin edges by bus prefix
SIDES = {"re_": "west", "ce_": "north", "rpt_": "east"}
BUS_COLORS = [0x08519C, 0xA63603, 0x006D2C, 0x54278F, 0x7F2704, 0x252525]


def fail(message):
    print(f"picture: {message}", flush=True)
    sys.exit(1)


def unit_of(top, master):
    lane = LANE.fullmatch(top)
    if lane:
        return "residual" if lane.group(2) == "residual" else "covariance lane"
    for name, instance, _ in UNITS:
        if instance and instance == top:
            return name
    if BUFFER.match(master) and not RTL.match(top):
        return "clock tree and repair buffers"
    if TAP.match(master):
        return "well taps and end caps"
    return "other"


def bus_label(name, indices):
    if not indices:
        return name
    return f"{name}[{max(indices)}:{min(indices)}]" if len(indices) > 1 else f"{name}[{indices[0]}]"


def text_width(text, size=TEXT):
    # Estimate the width of the view's sans-serif stroke font, a little wide on purpose
    return 0.95 * size * len(text)


class Picture:
    """A layout in picture coordinates (1 um of the layout is one pixel), drawn by a klayout view"""

    def __init__(self, height):
        self.height = height
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("PICTURE")
        self.styles = []

    def layer(self, color, outline=None):
        number = len(self.styles) + 1
        self.styles.append((number, color, color if outline is None else outline))
        return self.layout.layer(number, 0)

    def text_layer(self):
        return self.layout.layer(0, 0)

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    def frame(self, layer, x0, y0, x1, y1, width):
        self.box(layer, x0, y0, x1, y0 + width)
        self.box(layer, x0, y1 - width, x1, y1)
        self.box(layer, x0, y0, x0 + width, y1)
        self.box(layer, x1 - width, y0, x1, y1)

    def line(self, layer, x0, y0, x1, y1, width=1.0):
        self.top.shapes(layer).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], width))

    def text(self, layer, string, x, y, size=TEXT, align="left", rotate=False):
        label = db.DText(string, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(x, y)))
        label.size = size
        label.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter,
                        "right": db.HAlign.HAlignRight}[align]
        label.valign = db.VAlign.VAlignCenter
        self.top.shapes(layer).insert(label)

    def save(self, path, oversampling, source):
        view = lay.LayoutView()
        for key, value in {"background-color": "#ffffff", "grid-visible": "false", "text-visible": "true",
                           "apply-text-trans": "true", "text-font": "2", "text-color": "#000000",
                           "cell-box-visible": "false"}.items():
            view.set_config(key, value)
        view.show_layout(self.layout, False)
        for number, color, outline in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.fill_color = color
            properties.frame_color = outline
            properties.dither_pattern = 0
            properties.width = 1
            view.insert_layer(view.end_layers(), properties)

        # Draw the texts last in the view's text color
        # The view marks each text's origin with a dot in the layer's frame color, which white hides.
        properties = lay.LayerPropertiesNode()
        properties.source = "0/0@1"
        properties.frame_color = 0xFFFFFF
        view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        target = db.DBox(0, 0, WIDTH, self.height)
        view.zoom_box(target)
        view.save_image_with_options(str(path), WIDTH, self.height, 0, oversampling, 0, target, False)

        # Say in the file what drew it, in a text chunk after the header
        data = Path(path).read_bytes()
        note = b"Comment\0" + f"Drawn by scripts/picture.py from {source}".encode()
        chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
        header = 8 + 4 + 4 + 13 + 4
        Path(path).write_bytes(data[:header] + chunk + data[header:])
        print(f"picture: wrote {path} ({WIDTH} x {self.height} px, {Path(path).stat().st_size // 1024} kB)",
              flush=True)


class Frame:
    """The die's place in the picture"""

    def __init__(self, die, left, right, top, bottom):
        self.die = die
        self.scale = (WIDTH - left - right) / (die[2] - die[0])
        self.left = left
        self.bottom = bottom
        self.die_height = (die[3] - die[1]) * self.scale
        self.height = math.ceil(bottom + self.die_height + top)

    def x(self, microns):
        return self.left + (microns - self.die[0]) * self.scale

    def y(self, microns):
        return self.bottom + (microns - self.die[1]) * self.scale

    def box(self, box):
        return self.x(box[0]), self.y(box[1]), self.x(box[2]), self.y(box[3])


def pin_groups(dump, frame):
    """Pins grouped by bus, with their edge and places along it in picture coordinates"""
    die = dump["die"]
    buses = {}
    for name, _, x0, y0, x1, y1 in dump["pins"]:
        bus, _, index = name.partition("[")
        x = 0.5 * (x0 + x1)
        y = 0.5 * (y0 + y1)

        # Take the nearest edge
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        group = buses.setdefault((side, bus), {"side": side, "bus": bus, "indices": [], "places": []})
        if index:
            group["indices"].append(int(index.rstrip("]")))
        group["places"].append(frame.x(x) if side in ("north", "south") else frame.y(y))

    # Anchor each label at the median pin, since some buses are spread thinly along a whole edge
    for group in buses.values():
        group["label"] = bus_label(group["bus"], sorted(set(group["indices"])))
        group["places"].sort()
        group["anchor"] = group["places"][len(group["places"]) // 2]
    groups = sorted(buses.values(), key=lambda group: (group["side"], group["anchor"]))
    for side in ("west", "north", "east", "south"):
        found = [group for group in groups if group["side"] == side]
        planned = sorted(prefix for prefix, edge in SIDES.items() if edge == side)
        print(f"picture: {side} edge has {sum(len(group['places']) for group in found)} pins in {len(found)} buses"
              f"{', planned for ' + ' '.join(planned) if planned else ''}", flush=True)
    return groups


def spread(groups, extent, low, high, gap):
    """Centers for labels in one row, in the order of their anchors, pushed apart where they would overlap"""
    lows = []
    for group in groups:
        start = max(group["anchor"] - 0.5 * extent(group), low)
        if lows:
            start = max(start, lows[-1] + extent(groups[len(lows) - 1]) + gap)
        lows.append(start)
    limit = high
    for index in range(len(groups) - 1, -1, -1):
        lows[index] = min(lows[index], limit - extent(groups[index]))
        limit = lows[index] - gap
    if lows and lows[0] < low:
        fail(f"no room for the labels {', '.join(group['label'] for group in groups)}")
    for group, start in zip(groups, lows):
        group["center"] = start + 0.5 * extent(group)
        group["low_end"] = start
        group["high_end"] = start + extent(group)


def draw_pins(picture, frame, groups):
    """Pins marked in the color of their bus, and labels fanned out with leaders that never cross"""
    die_left, die_bottom, die_right, die_top = frame.box(frame.die)
    inks = [picture.layer(color) for color in BUS_COLORS]
    for side in ("north", "south", "west", "east"):
        found = [group for group in groups if group["side"] == side]
        for number, group in enumerate(found):
            group["ink"] = inks[number % len(inks)]

        # Mark each pin
        for group in found:
            for place in group["places"]:
                if side == "north":
                    picture.box(group["ink"], place - 0.5, die_top, place + 0.5, die_top + TICK)
                elif side == "south":
                    picture.box(group["ink"], place - 0.5, die_bottom - TICK, place + 0.5, die_bottom)
                elif side == "west":
                    picture.box(group["ink"], die_left - TICK, place - 0.5, die_left, place + 0.5)
                else:
                    picture.box(group["ink"], die_right, place - 0.5, die_right + TICK, place + 0.5)

        # Stack west and east labels beside the edge
        if side in ("west", "east"):
            spread(found, lambda group: ROW, die_bottom + 10, die_top - 10, 0)
            sign = -1 if side == "west" else 1
            start = (die_left if side == "west" else die_right) + sign * TICK
            elbow = start + sign * 24
            for group in found:
                picture.line(group["ink"], start, group["anchor"], elbow, group["center"], 1)
                picture.text(picture.text_layer(), group["label"], elbow + sign * 4, group["center"],
                             align="left" if sign > 0 else "right")
            continue

        # Fan north and south labels out in two rows along the edge
        # Every other label goes to the far row, and its leader passes through the gap between its neighbours
        # in the near row. The leaders keep the order of the pins, so none crosses another or a label.
        sign = 1 if side == "north" else -1
        start = (die_top if side == "north" else die_bottom) + sign * TICK
        near = start + sign * 26
        far = near + sign * (ROW + 6)
        half = 0.5 * (ROW - 4)
        spread(found[0::2], lambda group: text_width(group["label"]), 6, WIDTH - 6, 18)
        spread(found[1::2], lambda group: text_width(group["label"]), 6, WIDTH - 6, 18)
        for index, group in enumerate(found):
            if index % 2 == 0:
                picture.line(group["ink"], group["anchor"], start, group["center"], near - sign * half, 1)
                picture.text(picture.text_layer(), group["label"], group["center"], near, align="center")
                continue
            before = found[index - 1]["high_end"]
            after = found[index + 1]["low_end"] if index + 1 < len(found) else before + 18
            gap = 0.5 * (before + after)
            picture.line(group["ink"], group["anchor"], start, gap, near - sign * half, 1)
            picture.line(group["ink"], gap, near - sign * half, gap, near + sign * half, 1)
            picture.line(group["ink"], gap, near + sign * half, group["center"], far - sign * half, 1)
            picture.text(picture.text_layer(), group["label"], group["center"], far, align="center")


def draw_macros(picture, frame, macros):
    fill = picture.layer(0xF2F2F2)
    outline = picture.layer(0x000000)
    names = picture.text_layer()
    for macro in macros:
        x0, y0, x1, y1 = frame.box(macro["box"])
        picture.box(fill, x0, y0, x1, y1)
        picture.frame(outline, x0, y0, x1, y1, 2)

        # Name it by its wrapper, along its long side where it is narrow
        name = macro["name"].split("/")
        name = name[-2] if name[-1] == "u_macro" and len(name) > 1 else name[-1]
        if x1 - x0 < text_width(name) + 8:
            if y1 - y0 < text_width(name) + 8 or x1 - x0 < 1.5 * TEXT + 4:
                fail(f"macro {macro['name']} is too small for its name")
            picture.text(names, name, 0.5 * (x0 + x1), 0.5 * (y0 + y1), size=TEXT, align="center", rotate=True)
        else:
            picture.text(names, name, 0.5 * (x0 + x1), 0.5 * (y0 + y1), align="center")


def draw_die(picture, frame):
    outline = picture.layer(0x000000)
    picture.frame(outline, *frame.box(frame.die), 1.5)


def legend_columns(entries):
    """Columns of legend entries, as many as fit across the picture"""
    for count in range(len(entries), 0, -1):
        rows = (len(entries) + count - 1) // count
        columns = [entries[start:start + rows] for start in range(0, len(entries), rows)]
        widths = [max(text_width(text) for _, text in column) + 40 for column in columns]
        if sum(widths) <= WIDTH - 40 or count == 1:
            return columns, widths


def draw_legend(picture, entries, top):
    """Swatches and names in columns under the die"""
    x = 20
    for column, width in zip(*legend_columns(entries)):
        for row, (color, text) in enumerate(column):
            y = top - row * ROW
            swatch = picture.layer(color, outline=0x000000)
            picture.box(swatch, x, y - 6, x + 18, y + 6)
            picture.text(picture.text_layer(), text, x + 26, y)
        x += width


def legend_height(entries):
    return len(legend_columns(entries)[0][0]) * ROW + 20


def title_of(dump):
    database = Path(dump["database"])
    parts = database.parts
    run = parts[-6] if len(parts) >= 6 and parts[-5] == "results" else database.parent.name
    die = dump["die"]
    return f"run {run} ({database.name}), die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um"


def placement(dump, path):
    # Count the cells of each unit
    counts = {}
    boxes = {}
    for top, master, *box in dump["cells"]:
        unit = unit_of(top, master)
        counts[unit] = counts.get(unit, 0) + 1
        boxes.setdefault(unit, []).append(box)
    lanes = sorted({int(LANE.fullmatch(top).group(1)) for top, *_ in dump["cells"] if LANE.fullmatch(top)})

    # Lay out the legend under the pins
    entries = []
    for name, instance, color in UNITS:
        if name not in counts:
            continue
        if "[*]" in instance:
            instance = instance.replace("[*]", f"[{lanes[0]}]" if len(lanes) == 1 else f"[{lanes[0]}..{lanes[-1]}]")
        entries.append((color, f"{name} ({instance}), {counts[name]:,}" if instance else f"{name}, {counts[name]:,}"))
    legend = legend_height(entries)
    labels = TICK + 26 + ROW + 6 + ROW
    frame = Frame(dump["die"], 190, 190, labels + 40, labels + legend)
    groups = pin_groups(dump, frame)

    picture = Picture(frame.height)
    picture.text(picture.text_layer(), f"Placement of ime, {title_of(dump)}", 20, frame.height - 16, size=TITLE)

    # Draw the cells of each unit
    for name, _, color in UNITS:
        if name in boxes:
            layer = picture.layer(color)
            for box in boxes[name]:
                picture.box(layer, *frame.box(box))
    draw_die(picture, frame)
    draw_macros(picture, frame, dump["macros"])
    draw_pins(picture, frame, groups)
    draw_legend(picture, entries, legend - 14)
    picture.save(path, 2, title_of(dump))


def routing(dump, path):
    wires = dump["wires"]
    scale = 1.0 / dump["dbu"]
    lengths = {layer: sum(max(x1 - x0, y1 - y0) for x0, y0, x1, y1 in shapes) * scale * 1e-3
               for layer, shapes in wires.items()}
    entries = [(color, f"{layer}, {lengths.get(layer, 0.0):.2f} mm") for layer, color in LAYERS
               if layer != "M1" or layer in wires]
    others = sorted(set(wires) - {layer for layer, _ in LAYERS})
    if others:
        fail(f"wires on layers {', '.join(others)}, which the picture has no color for")
    legend = legend_height(entries)
    frame = Frame(dump["die"], 40, 40, 40, legend + 20)

    picture = Picture(frame.height)
    picture.text(picture.text_layer(), f"Signal routing of ime, {title_of(dump)}", 20, frame.height - 16, size=TITLE)
    for layer, color in LAYERS:
        ink = picture.layer(color)
        for x0, y0, x1, y1 in wires.get(layer, []):
            picture.box(ink, frame.x(x0 * scale), frame.y(y0 * scale), frame.x(x1 * scale), frame.y(y1 * scale))
    draw_die(picture, frame)
    outline = picture.layer(0x000000)
    for macro in dump["macros"]:
        x0, y0, x1, y1 = frame.box(macro["box"])
        picture.frame(outline, x0, y0, x1, y1, 2)
    draw_legend(picture, entries, legend - 14)
    picture.save(path, 1, title_of(dump))


def main():
    parser = argparse.ArgumentParser(description="Draw the placement and routing pictures of a layout database")
    parser.add_argument("database")
    parser.add_argument("--placement", help="placement picture to write")
    parser.add_argument("--routing", help="routing picture to write")
    parser.add_argument("--scratch", default="build/pictures", help="folder for the layout dump")
    arguments = parser.parse_args()
    if not arguments.placement and not arguments.routing:
        fail("name a picture to write with --placement or --routing")

    # Dump the database with openroad
    database = Path(arguments.database)
    if not database.is_file():
        fail(f"no database {database}")
    scratch = Path(arguments.scratch)
    scratch.mkdir(parents=True, exist_ok=True)
    dump_path = scratch / "layout.json"
    dump_path.unlink(missing_ok=True)
    driver = Path(__file__).with_name("picture_dump.py")
    environment = dict(os.environ, IME_PICTURE_ODB=str(database.resolve()), IME_PICTURE_DUMP=str(dump_path))
    result = subprocess.run(["openroad", "-python", "-exit", "-no_splash", str(driver)], env=environment)
    if result.returncode != 0 or not dump_path.is_file():
        fail(f"openroad could not dump {database} (status {result.returncode})")
    with open(dump_path) as source:
        dump = json.load(source)

    # Refuse a database without a placement
    if not dump["cells"] or dump["unplaced"] > 0:
        fail(f"{database} has {dump['unplaced']} unplaced cells and {len(dump['cells'])} placed ones")
    if len(dump["macros"]) != 8:
        fail(f"{database} has {len(dump['macros'])} macros, not eight")
    if arguments.routing and not dump["wires"]:
        fail(f"{database} has no routed wires")

    # Draw the pictures
    if arguments.placement:
        Path(arguments.placement).parent.mkdir(parents=True, exist_ok=True)
        placement(dump, arguments.placement)
    if arguments.routing:
        Path(arguments.routing).parent.mkdir(parents=True, exist_ok=True)
        routing(dump, arguments.routing)


if __name__ == "__main__":
    main()
