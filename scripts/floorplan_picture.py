# ============================================================================
# floorplan_picture.py
# Floorplan picture of the top from its DEF
# ============================================================================

import re
import sys

import klayout.db as db
import klayout.lay as lay

# Register groups by the module in their names, with their fill colours
GROUPS = [
    ("link", r"^u_link_(rx|tx)\.", 0x4C78A8),
    ("sequencer", r"^u_cmd_seq\.", 0xF58518),
    ("scaler", r"^u_scaler\.", 0x54A24B),
    ("ring", r"^u_ring_node\.", 0xB279A2),
    ("gather", r"^u_slice_gather\.", 0xE45756),
    ("feeder", r"^u_feeder\.", 0x72B7B2),
    ("staging", r"^u_stage_mem\.", 0x9D755D),
    ("packer", r"^u_packer\.", 0xEECA3B),
]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def pin_span(path, macro):
    """West and east end of the signal pins of MACRO in its own frame."""
    inside = False
    signal = False
    xs = []
    for line in open(path):
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:1] == ["PIN"]:
            signal = words[1] not in ("VDD", "VSS")
        elif inside and signal and words[:1] == ["RECT"]:
            xs += [float(words[1]), float(words[3])]
        elif inside and words[:2] == ["END", macro]:
            break
    return (min(xs), max(xs)) if xs else None


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    components = []
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    pins = []
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if section:
        for match in re.finditer(r"- (\S+) \+ NET.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section.group(1), re.S):
            pins.append((match.group(1), float(match.group(2)) / units, float(match.group(3)) / units))
    blockages = []
    section = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    if section:
        for match in re.finditer(r"PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            blockages.append([float(v) / units for v in match.groups()])
    return die, components, pins, blockages


def macro_label(name, master):
    bank = re.search(r"g_bank\W*(\d)", name)
    kind = "A" if master.endswith("x128") else "B"
    return f"{kind}{bank.group(1) if bank else '?'}"


def main(def_path, png_path, lefs):
    sizes = lef_sizes(lefs)
    die, components, pins, blockages = read_def(def_path)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")

    layers = {}
    colours = []

    def layer(key, colour, dither, frame=None, width=1):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
            colours.append((len(layers), colour, dither, frame if frame is not None else colour, width))
        return layers[key]

    def box(key, x0, y0, x1, y1):
        top.shapes(key).insert(db.DBox(x0, y0, x1, y1))

    def label(text, x, y, centred=True):
        shape = db.DText(text, db.DTrans(x, y))
        if centred:
            shape.halign = db.HAlign.HAlignCenter
            shape.valign = db.VAlign.VAlignCenter
        else:
            shape.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(shape)

    # Die and strips
    die_layer = layer("die", 0xFFFFFF, 1, 0x000000, 2)
    box(die_layer, *die)
    strip_layer = layer("strip", 0xDDDDDD, 9, 0x888888)
    for rect in blockages:
        box(strip_layer, *rect)

    # Cells: registers by group, other logic grey
    other = layer("other", 0xBBBBBB, 0)
    group_layers = [(re.compile(pattern), layer(label, colour, 0)) for label, pattern, colour in GROUPS]
    tiles = layer("tile", 0xC6DBEF, 0, 0x3182BD, 2)
    macros = layer("macro", 0xFDAE6B, 0, 0xA63603, 2)
    text_layer = layer("text", 0x000000, 1)
    span_layer = layer("tile pins", 0x08306B, 0)
    span = None
    for path in lefs:
        span = span or pin_span(path, "mxu_tile")
    for name, master, x, y, orient in components:
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        width, height = sizes.get(master, (0.2, 0.27))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master == "mxu_tile":
            box(tiles, x, y, x + width, y + height)
            label(name, x + width / 2, y + height / 2)
            if span:
                west, east = span
                if orient in ("FN", "S"):
                    west, east = width - east, width - west
                edge = y + height - 1.2 if orient in ("N", "FN") else y
                box(span_layer, x + west, edge, x + east, edge + 1.2)
        elif master.startswith("fakeram"):
            box(macros, x, y, x + width, y + height)
            label(macro_label(name, master), x + width / 2, y + height / 2)
        else:
            target = other
            for pattern, group_layer in group_layers:
                if pattern.search(name):
                    target = group_layer
                    break
            box(target, x, y, x + width, y + height)

    # Pins
    pin_layer = layer("pin", 0xD62728, 0)
    for name, x, y in pins:
        box(pin_layer, x - 0.6, y - 0.6, x + 0.6, y + 0.6)

    # Legend below the die
    legend_y = die[1] - 8
    entries = GROUPS + [("other logic", "", 0), ("tile pins", "", 0), ("pins", "", 0)]
    step = (die[2] - die[0]) / len(entries)
    for index, (name, pattern, colour) in enumerate(entries):
        key = {"other logic": other, "pins": pin_layer}.get(name, layers.get(name))
        x = die[0] + index * step
        box(key, x, legend_y - 2, x + 4, legend_y + 2)
        label(name, x + 6, legend_y, centred=False)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "6")
    view.set_config("text-font", "0")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for number, colour, dither, frame, width in colours:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = colour
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] - 4, die[1] - 14, die[2] + 4, die[3] + 4))
    view.save_image(png_path, 1400, int(1400 * (die[3] - die[1] + 18) / (die[2] - die[0] + 8)))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
