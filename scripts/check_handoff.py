#!/usr/bin/env python3
# ============================================================================
# check_handoff.py
# Reads back the hand-off abstracts, netlists and GDS
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

# Pin sides follow the floorplan section of the Orchid-MXU specification.
# Layers follow the pin placement of each level: the top's west pins take the
# horizontal M4, its south pins the vertical M5, and the tile's north pins M3.
TOP_SIDES = [
    (r"clk|rst_n|link_.*", "west", "M4"),
    (r"ring_.*|scan_.*", "south", "M5"),
]
TILE_SIDES = [
    (r".*", "north", "M3"),
]
TOP_SUPPLY_LAYER = "M9"
TILE_SUPPLY_LAYER = "M6"
TILE_COUNT = 8

# The kit's layer map names 235/0 DIEAREA. It holds the die box of each cell.
DIE_AREA_LAYER = (235, 0)

TOLERANCE = 0.0005

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

PIN_IGNORED = ("SHAPE", "ANTENNA", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
               "GROUNDSENSITIVITY", "MUSTJOIN")
MACRO_IGNORED = ("CLASS", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE")


def parse_lef(path, macro):
    lines = [line.split("#")[0].strip() for line in open(path)]
    statements = " ".join(lines).split(";")
    abstract = {"size": None, "origin": (0.0, 0.0), "foreign": None, "pins": {}}
    found = False
    state = "outside"
    pin = None
    layer = None
    for raw in statements:
        words = raw.split()
        while words:
            head = words[0]
            if state == "outside":
                starts = [k for k in range(len(words) - 1) if words[k] == "MACRO" and words[k + 1] == macro]
                if starts:
                    found = True
                    state = "macro"
                    words = words[starts[0] + 2:]
                    continue
                break
            if state == "macro":
                if head == "PIN":
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    abstract["pins"][words[1]] = pin
                    state = "pin"
                    words = words[2:]
                    continue
                if head == "OBS":
                    state = "obs"
                    words = words[1:]
                    continue
                if head == "END" and len(words) > 1 and words[1] == macro:
                    return abstract
                if head == "SIZE":
                    abstract["size"] = (float(words[1]), float(words[3]))
                elif head == "ORIGIN":
                    abstract["origin"] = (float(words[1]), float(words[2]))
                elif head == "FOREIGN":
                    abstract["foreign"] = words[1]
                elif not head.startswith(MACRO_IGNORED):
                    raise ValueError(f"{path}: unparsed statement '{raw.strip()}' in {macro}")
                break
            if state in ("pin", "port"):
                if head == "PORT":
                    state = "port"
                    words = words[1:]
                    continue
                if head == "END" and state == "port":
                    state = "pin"
                    words = words[1:]
                    continue
                if head == "END":
                    state = "macro"
                    words = words[2:]
                    continue
                if head == "DIRECTION":
                    pin["direction"] = words[1]
                elif head == "USE":
                    pin["use"] = words[1]
                elif head == "LAYER" and state == "port":
                    layer = words[1]
                elif head in ("RECT", "POLYGON") and state == "port":
                    values = [float(word) for word in words[1:] if word not in ("MASK",)]
                    xs, ys = values[0::2], values[1::2]
                    pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
                elif not head.startswith(PIN_IGNORED):
                    raise ValueError(f"{path}: unparsed statement '{raw.strip()}' in a pin")
                break
            if state == "obs":
                if head == "END":
                    state = "macro"
                    words = words[1:]
                    continue
                if head not in ("LAYER", "RECT", "POLYGON", "VIA", "SPACING", "DESIGNRULEWIDTH"):
                    raise ValueError(f"{path}: unparsed statement '{raw.strip()}' in OBS")
                break
    if not found:
        raise ValueError(f"{path}: no macro {macro}")
    raise ValueError(f"{path}: macro {macro} has no END")


# ----------------------------------------------------------------------------
# Netlist ports
# ----------------------------------------------------------------------------

def netlist_ports(path, module):
    text = open(path).read()
    start = re.search(rf"^\s*module\s+{re.escape(module)}\s*\(", text, re.M)
    if not start:
        raise ValueError(f"{path}: no module {module}")
    header_end = text.index(");", start.end())
    names = [name.strip() for name in text[start.end():header_end].split(",")]
    body = text[header_end + 2:]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;\s]+)\s*;", body, re.M):
        direction, msb, lsb, name = match.groups()
        if name not in names:
            continue
        if msb is None:
            ports[name] = direction
        else:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        if len({port.split("[")[0] for port in ports}) == len(names):
            break
    declared = {port.split("[")[0] for port in ports}
    missing = [name for name in names if name not in declared]
    if missing:
        raise ValueError(f"{path}: ports without a declaration: {missing[:5]}")
    return ports


# ----------------------------------------------------------------------------
# Pins against ports, sides and layers
# ----------------------------------------------------------------------------

def on_side(shape, side, width, height):
    _, x1, y1, x2, y2 = shape
    return {
        "west": abs(x1) <= TOLERANCE,
        "east": abs(x2 - width) <= TOLERANCE,
        "south": abs(y1) <= TOLERANCE,
        "north": abs(y2 - height) <= TOLERANCE,
    }[side]


def check_abstract(label, abstract, ports, sides, supply_layer):
    width, height = abstract["size"]
    signals = {name: pin for name, pin in abstract["pins"].items() if pin["use"] == "SIGNAL"}

    extra = sorted(set(signals) - set(ports))
    missing = sorted(set(ports) - set(signals))
    check(not extra, f"{label}: {len(extra)} pins are no netlist port, first {extra[:5]}")
    check(not missing, f"{label}: {len(missing)} netlist ports have no pin, first {missing[:5]}")

    wrong_direction = [name for name in sorted(set(signals) & set(ports))
                       if signals[name]["direction"] != ports[name].upper()]
    check(not wrong_direction,
          f"{label}: {len(wrong_direction)} pins differ in direction, first {wrong_direction[:5]}")

    counts = {}
    for name, pin in sorted(signals.items()):
        rule = next(((side, layer) for pattern, side, layer in sides if re.fullmatch(pattern, name)), None)
        if not check(rule is not None, f"{label}: pin {name} is on no side of the floorplan"):
            continue
        side, layer = rule
        if not check(pin["shapes"], f"{label}: pin {name} has no shape"):
            continue
        for shape in pin["shapes"]:
            check(shape[0] == layer, f"{label}: pin {name} is on {shape[0]}, not {layer}")
            check(on_side(shape, side, width, height),
                  f"{label}: pin {name} at ({shape[1]:.3f}, {shape[2]:.3f}) is not on the {side} edge")
            check(-TOLERANCE <= shape[1] and shape[3] <= width + TOLERANCE
                  and -TOLERANCE <= shape[2] and shape[4] <= height + TOLERANCE,
                  f"{label}: pin {name} lies outside the outline")
        counts[(side, layer)] = counts.get((side, layer), 0) + 1

    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = abstract["pins"].get(name)
        if not check(pin is not None, f"{label}: no supply pin {name}"):
            continue
        check(pin["use"] == use, f"{label}: {name} is USE {pin['use']}, not {use}")
        layers = sorted({shape[0] for shape in pin["shapes"]})
        check(layers == [supply_layer], f"{label}: {name} is on {layers or 'no layer'}, not {supply_layer}")
        counts[(name, supply_layer)] = len(pin["shapes"])

    print(f"{label}: outline {width:.3f} x {height:.3f} um, {len(signals)} signal pins, "
          f"{len(ports)} netlist ports")
    for (side, layer), count in sorted(counts.items()):
        print(f"  {side:<8} {layer:<4} {count:>5} {'shapes' if side in ('VDD', 'VSS') else 'pins'}")


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

def die_box(layout, cell):
    index = layout.find_layer(*DIE_AREA_LAYER)
    if index is None:
        return None
    box = cell.dbbox_per_layer(index)
    return None if box.empty() else box


def check_cell(label, layout, name, abstract):
    cell = layout.cell(name)
    if not check(cell is not None, f"{label}: no cell {name}"):
        return None
    width, height = abstract["size"]
    x0, y0 = (-value for value in abstract["origin"])
    box = die_box(layout, cell)
    if check(box is not None, f"{label}: cell {name} has no die area on {DIE_AREA_LAYER[0]}/{DIE_AREA_LAYER[1]}"):
        check(abs(box.left - x0) <= TOLERANCE and abs(box.bottom - y0) <= TOLERANCE
              and abs(box.width() - width) <= TOLERANCE and abs(box.height() - height) <= TOLERANCE,
              f"{label}: die area of {name} is {box}, the LEF outline is "
              f"({x0:.3f},{y0:.3f};{x0 + width:.3f},{y0 + height:.3f})")
    print(f"{label}: {name} die area {box}, every shape within {cell.dbbox()}")
    return cell


def check_gds(label, path, top, abstracts):
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    check(tops == [top], f"{label}: top cells {tops}, expected {top}")
    for name, abstract in abstracts.items():
        check_cell(label, layout, name, abstract)
    return layout


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-gds", required=True)
    arguments = parser.parse_args()

    try:
        top = parse_lef(arguments.lef, "mxu_top")
        tile = parse_lef(arguments.tile_lef, "mxu_tile")
        check(top["foreign"] == "mxu_top", f"top LEF: FOREIGN is {top['foreign']}, not mxu_top")
        check(tile["foreign"] == "mxu_tile", f"tile LEF: FOREIGN is {tile['foreign']}, not mxu_tile")

        check_abstract("top LEF", top, netlist_ports(arguments.netlist, "mxu_top"), TOP_SIDES, TOP_SUPPLY_LAYER)
        check_abstract("tile LEF", tile, netlist_ports(arguments.tile_netlist, "mxu_tile"), TILE_SIDES,
                       TILE_SUPPLY_LAYER)

        layout = check_gds("top GDS", arguments.gds, "mxu_top", {"mxu_top": top, "mxu_tile": tile})
        top_cell, tile_cell = layout.cell("mxu_top"), layout.cell("mxu_tile")
        if top_cell is not None and tile_cell is not None:
            placed = sum(1 for instance in top_cell.each_inst() if instance.cell_index == tile_cell.cell_index())
            check(placed == TILE_COUNT, f"top GDS: {placed} tile instances, expected {TILE_COUNT}")
            print(f"top GDS: {placed} instances of mxu_tile")
        check_gds("tile GDS", arguments.tile_gds, "mxu_tile", {"mxu_tile": tile})
    except (OSError, ValueError, IndexError, RuntimeError) as error:
        failures.append(str(error))

    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    print("CHECK FAIL" if failures else "CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
