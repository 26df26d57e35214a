#!/usr/bin/env python3
# ============================================================================
# route_map.py
# Global route demand map of the top
# ============================================================================

import argparse
import re
import struct
import textwrap
import zlib

# Signals stay off M1, whose guides only reach the cells' pins.
SIGNAL_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")

MAP_WIDTH = 1600
MARGIN = 20
LEGEND_HEIGHT = 80

# Colour ramp from no demand (black) to the top of the scale (pale yellow)
RAMP = [
    (0.000, (0, 0, 4)),
    (0.143, (40, 11, 84)),
    (0.286, (101, 21, 110)),
    (0.429, (159, 42, 99)),
    (0.571, (212, 72, 66)),
    (0.714, (245, 125, 21)),
    (0.857, (250, 193, 39)),
    (1.000, (252, 255, 164)),
]

TILE_COLOUR = (64, 200, 255)
MACRO_COLOUR = (255, 255, 255)
DIE_COLOUR = (150, 150, 150)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)

# 5 x 7 glyphs, one row a number, leftmost pixel in bit 4
GLYPHS = {
    " ": (0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00),
    ",": (0x00, 0x00, 0x00, 0x00, 0x0C, 0x04, 0x08),
    ".": (0x00, 0x00, 0x00, 0x00, 0x00, 0x0C, 0x0C),
    "0": (0x0E, 0x11, 0x13, 0x15, 0x19, 0x11, 0x0E),
    "1": (0x04, 0x0C, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "2": (0x0E, 0x11, 0x01, 0x02, 0x04, 0x08, 0x1F),
    "3": (0x1E, 0x01, 0x01, 0x0E, 0x01, 0x01, 0x1E),
    "4": (0x02, 0x06, 0x0A, 0x12, 0x1F, 0x02, 0x02),
    "5": (0x1F, 0x10, 0x1E, 0x01, 0x01, 0x11, 0x0E),
    "6": (0x06, 0x08, 0x10, 0x1E, 0x11, 0x11, 0x0E),
    "7": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x08, 0x08),
    "8": (0x0E, 0x11, 0x11, 0x0E, 0x11, 0x11, 0x0E),
    "9": (0x0E, 0x11, 0x11, 0x0F, 0x01, 0x02, 0x0C),
    "A": (0x0E, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11),
    "B": (0x1E, 0x11, 0x11, 0x1E, 0x11, 0x11, 0x1E),
    "C": (0x0E, 0x11, 0x10, 0x10, 0x10, 0x11, 0x0E),
    "D": (0x1E, 0x11, 0x11, 0x11, 0x11, 0x11, 0x1E),
    "E": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x1F),
    "G": (0x0E, 0x11, 0x10, 0x17, 0x11, 0x11, 0x0F),
    "H": (0x11, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11),
    "I": (0x0E, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "K": (0x11, 0x12, 0x14, 0x18, 0x14, 0x12, 0x11),
    "L": (0x10, 0x10, 0x10, 0x10, 0x10, 0x10, 0x1F),
    "M": (0x11, 0x1B, 0x15, 0x15, 0x11, 0x11, 0x11),
    "N": (0x11, 0x19, 0x15, 0x13, 0x11, 0x11, 0x11),
    "O": (0x0E, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E),
    "P": (0x1E, 0x11, 0x11, 0x1E, 0x10, 0x10, 0x10),
    "R": (0x1E, 0x11, 0x11, 0x1E, 0x14, 0x12, 0x11),
    "S": (0x0F, 0x10, 0x10, 0x0E, 0x01, 0x01, 0x1E),
    "T": (0x1F, 0x04, 0x04, 0x04, 0x04, 0x04, 0x04),
    "U": (0x11, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E),
    "Z": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x10, 0x1F),
}


# ============================================================================
# Inputs
# ============================================================================

def read_lefs(paths):
    layers = {}
    macros = {}
    for path in paths:
        # Quoted properties hold lines that look like plain statements.
        text = re.sub(r"#[^\n]*", "", open(path).read())
        text = re.sub(r'"[^"]*"', '""', text)
        for match in re.finditer(r"^\s*LAYER (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S):
            name, body = match.groups()
            kind = re.search(r"\bTYPE (\w+)", body)
            if not kind or kind.group(1) != "ROUTING":
                continue
            direction = re.search(r"\bDIRECTION (\w+)", body).group(1)
            pitch = re.search(r"^\s*PITCH ([\d.]+)(?:\s+([\d.]+))?\s*;", body, re.M).groups()
            pitch = [float(value) for value in pitch if value]
            width = float(re.search(r"^\s*WIDTH ([\d.]+)\s*;", body, re.M).group(1))
            table = []
            found = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH(.*?);", body, re.S)
            if found:
                for row in re.findall(r"WIDTH ([\d.]+)((?:\s+[\d.]+)+)", found.group(1)):
                    table.append((float(row[0]), float(row[1].split()[-1])))
            spacing = re.search(r"^\s*SPACING ([\d.]+)\s*;", body, re.M)
            spacing = float(spacing.group(1)) if spacing else (table[0][1] if table else width)
            layers[name] = {
                "direction": direction,
                "pitch": pitch[-1] if direction == "HORIZONTAL" else pitch[0],
                "width": width,
                "spacing": spacing,
                "table": table,
            }
        for match in re.finditer(r"^\s*MACRO (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"\bSIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"\bCLASS (\w+)", body)
            obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
            macros[name] = {
                "size": (float(size.group(1)), float(size.group(2))),
                "class": kind.group(1) if kind else "",
                "blocked": set(re.findall(r"LAYER (\S+)", obstruction.group(1))) if obstruction else set(),
            }
    return layers, macros


def read_def(path, macros):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    steps = {}
    for axis, start, count, step in re.findall(r"^GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+)", text, re.M):
        steps.setdefault(axis, (int(start), int(step)))

    tracks = {}
    for axis, start, count, step, names in re.findall(
            r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+)(?: MASK \d+(?: SAMEMASK)?)? LAYER (.+?) ;", text, re.M):
        for name in names.split():
            positions = tracks.setdefault((name, axis), set())
            positions.update(int(start) + index * int(step) for index in range(int(count)))

    # Placed blocks
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    blocks = []
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        if macros.get(master, {}).get("class") != "BLOCK":
            continue
        width, height = (round(v * units) for v in macros[master]["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x), int(y)
        blocks.append({"name": name.replace("\\", ""), "master": master, "box": (x, y, x + width, y + height)})

    # Horizontal supply straps
    straps = []
    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if section:
        for match in re.finditer(r"(?:ROUTED|FIXED|COVER|SHIELD|NEW) (\S+) (\d+)[^(;]*?"
                                 r"\( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)",
                                 section.group(1)):
            layer, width, x0, y0, x1, y1 = match.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if int(width) == 0 or y0 != y1:
                continue
            half = int(width) // 2
            straps.append((layer, min(int(x0), int(x1)), int(y0) - half, max(int(x0), int(x1)), int(y0) + half))

    return {"units": units, "die": die, "steps": steps, "tracks": tracks, "blocks": blocks, "straps": straps}


# ============================================================================
# Gcell grid
# ============================================================================

class Grid:
    def __init__(self, die, steps):
        self.die = die
        self.x0, self.step = steps["X"]
        self.y0 = steps["Y"][0]
        # The last gcell of a row or column takes the rest of the die.
        self.columns = max(1, (die[2] - self.x0) // self.step)
        self.rows = max(1, (die[3] - self.y0) // self.step)

    def column(self, x):
        return min(max((x - self.x0) // self.step, 0), self.columns - 1)

    def row(self, y):
        return min(max((y - self.y0) // self.step, 0), self.rows - 1)

    def column_span(self, column):
        low = self.x0 + column * self.step
        return low, self.die[2] if column == self.columns - 1 else low + self.step

    def row_span(self, row):
        low = self.y0 + row * self.step
        return low, self.die[3] if row == self.rows - 1 else low + self.step

    def rows_over(self, low, high):
        """Rows whose middle lies between low and high."""
        return [row for row in range(self.rows) if low <= sum(self.row_span(row)) / 2 <= high]


# ============================================================================
# Demand
# ============================================================================

def merged(intervals):
    intervals.sort()
    result = [list(intervals[0])]
    for low, high in intervals[1:]:
        if low <= result[-1][1] + 1:
            result[-1][1] = max(result[-1][1], high)
        else:
            result.append([low, high])
    return result


def read_guides(path, grid, directions, cuts):
    """Nets on each layer in each gcell and across each gcell's east or north edge."""
    lines = {layer: grid.rows if direction == "HORIZONTAL" else grid.columns
             for layer, direction in directions.items()}
    length = {layer: grid.columns if direction == "HORIZONTAL" else grid.rows
              for layer, direction in directions.items()}
    steps = {layer: [[0] * (length[layer] + 1) for _ in range(lines[layer])] for layer in directions}
    edge_steps = {layer: [[0] * (length[layer] + 1) for _ in range(lines[layer])] for layer in directions}
    crossing = {name: {layer: set() for layer in directions} for name in cuts}

    def add_net(net, spans):
        for (layer, line), intervals in spans.items():
            counts = steps[layer][line]
            edges = edge_steps[layer][line]
            runs = merged(intervals)
            for low, high in runs:
                counts[low] += 1
                counts[high + 1] -= 1
                if high > low:
                    edges[low] += 1
                    edges[high] -= 1
            if directions[layer] != "HORIZONTAL":
                continue
            for name, (column, rows) in cuts.items():
                if line in rows and any(low <= column <= high for low, high in runs):
                    crossing[name][layer].add(net)

    net = None
    spans = {}
    for text in open(path):
        words = text.split()
        if len(words) == 5:
            layer = words[4]
            if layer not in directions:
                continue
            x0, y0, x1, y1 = (int(v) for v in words[:4])
            columns = (grid.column(x0), grid.column(x1 - 1))
            rows = (grid.row(y0), grid.row(y1 - 1))
            if directions[layer] == "HORIZONTAL":
                for row in range(rows[0], rows[1] + 1):
                    spans.setdefault((layer, row), []).append(columns)
            else:
                for column in range(columns[0], columns[1] + 1):
                    spans.setdefault((layer, column), []).append(rows)
        elif words == [")"]:
            add_net(net, spans)
            spans = {}
        elif len(words) == 1 and words[0] != "(":
            net = words[0]

    def table(source, layer):
        result = [[0] * grid.columns for _ in range(grid.rows)]
        for line, counts in enumerate(source[layer]):
            total = 0
            for index in range(length[layer]):
                total += counts[index]
                if directions[layer] == "HORIZONTAL":
                    result[line][index] = total
                else:
                    result[index][line] = total
        return result

    demand = {layer: table(steps, layer) for layer in directions}
    edges = {layer: table(edge_steps, layer) for layer in directions}
    return demand, edges, crossing


def summed(demand, layers, grid):
    return [[sum(demand[layer][row][column] for layer in layers) for column in range(grid.columns)]
            for row in range(grid.rows)]


def free_tracks(layer, low, high, x, tracks, straps, rules, units):
    """Tracks of a layer between low and high at x, less those beside a supply strap."""
    rule = rules[layer]
    half = rule["width"] * units / 2
    usable = 0
    for y in tracks.get((layer, "Y"), ()):
        if not low <= y < high:
            continue
        clear = True
        for strap_layer, x0, y0, x1, y1 in straps:
            if strap_layer != layer or not x0 <= x <= x1:
                continue
            spacing = rule["spacing"]
            for threshold, value in rule["table"]:
                if (y1 - y0) / units >= threshold:
                    spacing = value
            reach = spacing * units + half
            if y0 - reach < y < y1 + reach:
                clear = False
                break
        usable += clear
    return usable


# ============================================================================
# Picture
# ============================================================================

def colour(value):
    value = min(max(value, 0.0), 1.0)
    for (low, start), (high, end) in zip(RAMP, RAMP[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(start, end))
    return RAMP[-1][1]


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.rows = [bytearray(BACKGROUND * width) for _ in range(height)]

    def fill(self, x0, y0, x1, y1, rgb):
        x0, x1 = max(0, min(x0, x1)), min(self.width, max(x0, x1))
        y0, y1 = max(0, min(y0, y1)), min(self.height, max(y0, y1))
        if x1 <= x0:
            return
        for y in range(y0, y1):
            self.rows[y][3 * x0:3 * x1] = bytes(rgb) * (x1 - x0)

    def outline(self, x0, y0, x1, y1, rgb, width=2):
        self.fill(x0, y0, x1, y0 + width, rgb)
        self.fill(x0, y1 - width, x1, y1, rgb)
        self.fill(x0, y0, x0 + width, y1, rgb)
        self.fill(x1 - width, y0, x1, y1, rgb)

    def text(self, x, y, string, rgb, scale=2):
        for character in string:
            for line, bits in enumerate(GLYPHS[character]):
                for bit in range(5):
                    if bits & (0x10 >> bit):
                        left, top = x + bit * scale, y + line * scale
                        self.fill(left, top, left + scale, top + scale, rgb)
            x += 6 * scale

    def save(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                      + chunk(b"IEND", b""))


def text_width(string, scale=2):
    return 6 * scale * len(string) - scale


def tick_step(top):
    for step in (1, 2, 5, 10, 20, 50, 100):
        if top / step <= 10:
            return step
    return 200


def draw(path, grid, total, blocks, labels, top, layers):
    die = grid.die
    scale = MAP_WIDTH / (die[2] - die[0])
    height = round((die[3] - die[1]) * scale)
    canvas = Canvas(MAP_WIDTH + 2 * MARGIN, height + 2 * MARGIN + LEGEND_HEIGHT)

    def px(x):
        return MARGIN + round((x - die[0]) * scale)

    def py(y):
        return MARGIN + round((die[3] - y) * scale)

    # Demand
    columns = [grid.column(die[0] + int((index + 0.5) / scale)) for index in range(MAP_WIDTH)]
    palette = [bytes(colour(value / top)) for value in range(max(max(map(max, total)), top) + 1)]
    for index in range(height):
        row = total[grid.row(die[3] - int((index + 0.5) / scale))]
        pixels = b"".join(palette[row[column]] for column in columns)
        canvas.rows[MARGIN + index][3 * MARGIN:3 * (MARGIN + MAP_WIDTH)] = pixels

    # Outlines and names
    canvas.outline(px(die[0]) - 1, py(die[3]) - 1, px(die[2]) + 1, py(die[1]) + 1, DIE_COLOUR, 1)
    for block in blocks:
        x0, y0, x1, y1 = block["box"]
        rgb = TILE_COLOUR if block["master"] == "mxu_tile" else MACRO_COLOUR
        canvas.outline(px(x0), py(y1), px(x1), py(y0), rgb)
        label = labels.get(block["name"])
        if label:
            canvas.text((px(x0) + px(x1) - text_width(label)) // 2, (py(y0) + py(y1)) // 2 - 7, label, rgb)

    # Colour scale
    bar_x, bar_y = MARGIN, height + 2 * MARGIN + 4
    bar_width = 640
    for offset in range(bar_width):
        canvas.fill(bar_x + offset, bar_y, bar_x + offset + 1, bar_y + 18, colour(offset / (bar_width - 1)))
    canvas.outline(bar_x - 1, bar_y - 1, bar_x + bar_width + 1, bar_y + 19, INK, 1)
    step = tick_step(top)
    for value in range(0, top + 1, step):
        x = bar_x + round(value / top * (bar_width - 1))
        canvas.fill(x, bar_y + 19, x + 1, bar_y + 25, INK)
        label = str(value)
        canvas.text(x - text_width(label) // 2, bar_y + 29, label, INK)
    caption = "HORIZONTAL DEMAND, TRACKS PER GCELL, " + " ".join(layers)
    canvas.text(bar_x + bar_width + 30, bar_y + 2, caption, INK)
    canvas.save(path)


# ============================================================================
# Report
# ============================================================================

def block_label(block):
    if block["master"] == "mxu_tile":
        number = re.search(r"(\d+)$", block["name"])
        return "T" + number.group(1) if number else ""
    bank = re.search(r"g_bank\W*(\d)", block["name"])
    kind = "A" if block["master"].endswith("x128") else "B"
    return kind + (bank.group(1) if bank else "")


def main():
    parser = argparse.ArgumentParser(description="Global route demand map of the top")
    parser.add_argument("guides")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("report")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--scale", type=int, default=0, help="top of the colour scale in tracks per gcell")
    options = parser.parse_args()

    rules, macros = read_lefs(options.lefs)
    design = read_def(options.def_file, macros)
    units = design["units"]
    grid = Grid(design["die"], design["steps"])
    directions = {layer: rules[layer]["direction"] for layer in SIGNAL_LAYERS if layer in rules}
    horizontal = [layer for layer in SIGNAL_LAYERS if directions.get(layer) == "HORIZONTAL"]
    vertical = [layer for layer in SIGNAL_LAYERS if directions.get(layer) == "VERTICAL"]

    def um(value):
        return value / units

    # Spine and staging macros
    blocks = design["blocks"]
    labels = {block["name"]: block_label(block) for block in blocks}
    tiles = [block for block in blocks if block["master"] == "mxu_tile"]
    middle = (grid.die[1] + grid.die[3]) / 2
    spine = (max(b["box"][3] for b in tiles if b["box"][3] <= middle),
             min(b["box"][1] for b in tiles if b["box"][1] >= middle))
    memories = sorted((b for b in blocks if b["master"] != "mxu_tile"), key=lambda b: labels[b["name"]])
    groups = {}
    for block in memories:
        # B0 stacked on B1 forms one cut.
        key = labels[block["name"]][0] if labels[block["name"]].startswith("B") else labels[block["name"]]
        groups.setdefault(key, []).append(block)

    all_rows = list(range(grid.rows))
    cuts = {}
    for key, members in groups.items():
        west = min(b["box"][0] for b in members)
        east = max(b["box"][2] for b in members)
        column = grid.column((west + east) // 2)
        rows = sorted({row for b in members for row in grid.rows_over(b["box"][1], b["box"][3])})
        cuts[key] = (column, rows, members)
        cuts[key + " die"] = (column, all_rows, members)

    demand, edges, crossing = read_guides(options.guides, grid, directions,
                                          {name: (column, set(rows)) for name, (column, rows, _) in cuts.items()})
    total = summed(demand, horizontal, grid)
    peak = max(map(max, total))
    top = options.scale or max(5, -(-peak // 5) * 5)

    draw(options.png, grid, total, blocks, labels, top, horizontal)

    # Figures
    report = []

    def paragraph(text):
        report.extend(textwrap.wrap(text, 80, break_on_hyphens=False))
        report.append("")

    def line(*fields, widths=None):
        report.append("  ".join(f"{field:<{width}}" for field, width in zip(fields, widths)).rstrip())

    def maximum(table):
        value, row, column = max((value, row, column) for row, values in enumerate(table)
                                 for column, value in enumerate(values))
        return value, f"{um(grid.column_span(column)[0]):.2f}, {um(grid.row_span(row)[0]):.2f}"

    def track_range(layers):
        counts = []
        for layer in layers:
            if directions[layer] == "HORIZONTAL":
                positions = design["tracks"].get((layer, "Y"), set())
                spans = [grid.row_span(row) for row in range(grid.rows - 1)]
            else:
                positions = design["tracks"].get((layer, "X"), set())
                spans = [grid.column_span(column) for column in range(grid.columns - 1)]
            counts.append([sum(1 for y in positions if low <= y < high) for low, high in spans])
        fewest = sum(min(values, default=0) for values in counts)
        most = sum(max(values, default=0) for values in counts)
        return f"{fewest}" if fewest == most else f"{fewest} to {most}"

    report += [
        "Global route demand of the top",
        "",
        f"guides   {options.guides}",
        f"DEF      {options.def_file}",
        f"gcells   {um(grid.step):.3f} um, {grid.columns} columns by {grid.rows} rows",
        f"spine    y {um(spine[0]):.2f} to {um(spine[1]):.2f} um",
        "",
    ]
    paragraph("A gcell's demand on a layer is the number of nets whose guide on that layer passes through "
              "the gcell. A net counts once on each layer of a gcell, however many of its boxes overlap "
              "there, and a box that only lands a via counts too. An edge's demand counts the nets whose "
              "guide runs on across the gcell's east edge (horizontal layers) or north edge (vertical "
              "layers). The picture shows the gcell demand of the horizontal layers.")

    report += ["Maximum demand", ""]
    paragraph("Gcells are given by their lower left corner, and tracks are those of the DEF's track grid "
              "in one gcell, before blockages and the router's own adjustment.")
    widths = (10, 6, 16, 6, 16, 8)
    line("layers", "gcell", "at (um)", "edge", "at (um)", "tracks", widths=widths)
    for layers in [horizontal, vertical] + [[layer] for layer in SIGNAL_LAYERS if layer in directions]:
        gcell_value, gcell_at = maximum(summed(demand, layers, grid))
        edge_value, edge_at = maximum(summed(edges, layers, grid))
        line("+".join(layers), gcell_value, gcell_at, edge_value, edge_at, track_range(layers), widths=widths)
    report.append("")

    report += ["Cuts through the staging macros", ""]
    paragraph("Each cut is the gcell column at the middle of a macro, or of the B stack. Its macro rows "
              "are the gcell rows whose middle lies over a macro, and its die rows are all rows of the "
              "column, which take in the channels at the tiles' edges and along the die's top and bottom "
              "edges. The demand of a cut is the sum over its rows, so it counts the horizontal guides "
              "that cross that x, and the nets are those with such a guide. A net that jogs inside the "
              "column counts in each row it takes there. The edge demand counts only the guides that run "
              "on across the column's east edge. Free tracks are the tracks of the macro rows on the "
              "layers that the macros leave open, less those within spacing of a supply strap "
              "(wide-metal spacing of the technology LEF), and the use is the edge demand of the macro "
              "rows against them.")
    widths = (4, 14, 10, 14) + tuple(4 for _ in horizontal) + (6, 5, 5, 12, 5)
    line("cut", "x (um)", "rows", "y (um)", *horizontal, "total", "nets", "edge", "free tracks", "use",
         widths=widths)
    for name, (column, rows, members) in cuts.items():
        x_low, x_high = grid.column_span(column)
        sums = [sum(demand[layer][row][column] for row in rows) for layer in horizontal]
        across = sum(edges[layer][row][column] for layer in horizontal for row in rows)
        nets = set().union(*crossing[name].values())
        y_range = f"{um(grid.row_span(rows[0])[0]):.2f}-{um(grid.row_span(rows[-1])[1]):.2f}"
        supply = use = "-"
        if not name.endswith("die"):
            open_layers = [layer for layer in horizontal
                           if not any(layer in macros[b["master"]]["blocked"] for b in members)]
            free = sum(free_tracks(layer, *grid.row_span(row), (x_low + x_high) // 2, design["tracks"],
                                   design["straps"], rules, units) for layer in open_layers for row in rows)
            supply = f"{free} {'+'.join(open_layers)}"
            use = f"{100 * across / free:.0f}%" if free else "-"
        kind = "die" if name.endswith("die") else "macro"
        line(name.split()[0], f"{um(x_low):.2f}-{um(x_high):.2f}", f"{kind} {len(rows)}", y_range,
             *sums, sum(sums), len(nets), across, supply, use, widths=widths)
    report.append("")

    report += ["Demand across the cluster", ""]
    paragraph("Horizontal demand summed over every row of each gcell column across the cluster and "
              "2 um beyond it on each side, with the macros over the column's middle.")
    west = min(b["box"][0] for b in memories) - 2 * units
    east = max(b["box"][2] for b in memories) + 2 * units
    widths = (7, 6) + tuple(4 for _ in horizontal) + (6,)
    line("x (um)", "over", *horizontal, "total", widths=widths)
    for column in range(grid.column(west), grid.column(east) + 1):
        x_low, x_high = grid.column_span(column)
        over = [labels[b["name"]] for b in memories if b["box"][0] < (x_low + x_high) / 2 < b["box"][2]]
        sums = [sum(demand[layer][row][column] for row in all_rows) for layer in horizontal]
        line(f"{um(x_low):.2f}", "+".join(over) or "-", *sums, sum(sums), widths=widths)

    with open(options.report, "w") as out:
        out.write("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
