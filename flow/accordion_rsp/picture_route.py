"""Routed top picture"""

import fnmatch
import os
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

# Units by the first part of the instance name
UNITS = [
    ("port strip", "#e69f00", ["vault[[]*[]]"]),
    ("landing stages", "#56b4e9", ["u_landing_column*"]),
    ("merge and packer", "#2ec27e", ["u_frame_packer", "u_frame_scheduler", "u_credit_counter"]),
    ("sealer", "#f0e442", ["u_tail_sealer"]),
    ("APB and counters", "#e07ad0", ["u_apb_*", "u_config_crossing", "u_request_crossing", "u_error_counters"]),
]
NEUTRAL = ("clock tree and others", "#9a9a9a")
CLOCK_PATTERNS = ["clkbuf*", "partition_clock_delay*"]

# Colours of the rest
DROP_LAYER = "M7"
DROP_COLOR = "#44546f"
BLOCK_FILL = "#1e2126"
BLOCK_FRAME = "#d8d8d8"
TEXT_COLOR = "#f0f0f0"
BACKGROUND = "#000000"

point_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
connection_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
component_pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_macros(lef_files):
    macros = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[0] == "CLASS":
                macros[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return macros


def read_def(path):
    design = {"units": 1000, "die": None, "components": [], "nets": [], "drops": []}
    section = None
    lines = []
    for line in open(path):
        if section is None:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if line.startswith("END " + section):
            section = None
            continue
        lines.append(line)
        if not line.rstrip().endswith(";"):
            continue
        statement = " ".join(lines)
        lines = []
        if section == "COMPONENTS":
            match = component_pattern.match(statement)
            if match:
                name, master, x, y, orient = match.groups()
                design["components"].append((name, master, int(x), int(y), orient))
        else:
            read_net(statement, design)
    return design


def read_net(statement, design):
    head, _, rest = statement.partition(" + ")
    pins = [instance for instance, _ in connection_pattern.findall(head) if instance != "PIN"]
    design["nets"].append((pins, "+ USE CLOCK" in statement))
    if f" {DROP_LAYER} " not in rest:
        return
    for chunk in re.split(r"\b(?:ROUTED|NEW)\b", rest):
        words = chunk.split(None, 1)
        if not words or words[0] != DROP_LAYER:
            continue
        points = []
        for x, y in point_pattern.findall(re.split(r"\b(?:RECT|VIRTUAL)\b", chunk)[0]):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        design["drops"].extend(zip(points, points[1:]))


def unit_of(name):
    first = re.split(r"\\?[./]", name.lstrip("\\"), maxsplit=1)[0].replace("\\", "")
    for index, (_, _, patterns) in enumerate(UNITS):
        if any(fnmatch.fnmatchcase(first, pattern) for pattern in patterns):
            return index
    return None


def write(shapes, string, position, size, halign, valign):
    # Write each text five times, up to two pixels apart in the full-size picture, because the
    # font draws its letters as outlines one pixel wide, which are faint there
    for shift in range(-size // 60, size // 60 + 1, size // 120):
        text = db.Text(string, db.Trans(position + db.Vector(shift, shift)), size, -1)
        text.halign = halign
        text.valign = valign
        shapes.insert(text)


def main():
    def_file = os.environ["PICTURE_DEF"]
    lef_files = os.environ["CELL_LEFS"].split() + os.environ.get("MACRO_LEFS", "").split()

    # Read the cells' sizes and the routed top
    macros = read_macros(lef_files)
    design = read_def(def_file)
    units = design["units"]
    print(f"picture: read {def_file}, {len(design['components'])} components, "
          f"{len(design['nets'])} nets, {len(design['drops'])} {DROP_LAYER} wires")

    # Keep the hardened blocks and the cells on signal nets, which leaves out taps, fill and decaps
    connected = set()
    for pins, _ in design["nets"]:
        connected.update(pins)
    blocks = []
    cells = {}
    for name, master, x, y, orient in design["components"]:
        if master not in macros:
            sys.exit(f"picture: no LEF for {master}")
        width, height = (round(size * units) for size in macros[master]["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if macros[master]["class"] == "BLOCK":
            blocks.append((name, box))
        elif name in connected:
            cells[name] = box

    # Name the units' own cells, and the clock tree
    unit = {}
    neutral = set()
    for name in cells:
        index = unit_of(name)
        if index is not None:
            unit[name] = index
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in CLOCK_PATTERNS):
            neutral.add(name)
    for pins, clock in design["nets"]:
        if clock:
            neutral.update(pin for pin in pins if pin in cells and pin not in unit)
    print(f"picture: {len(unit)} cells named by unit, {len(neutral)} in the clock tree")

    # Give each other cell the unit that most of its nearest named neighbours have. Nets of
    # more than 64 pins carry resets, enables and scan, and are left out of the vote.
    neighbours = {}
    for pins, clock in design["nets"]:
        if clock or len(pins) > 64:
            continue
        for pin in pins:
            if pin in cells and pin not in unit and pin not in neutral:
                neighbours.setdefault(pin, []).extend(other for other in pins if other != pin)
    rounds = 0
    while True:
        found = {}
        for name, others in neighbours.items():
            votes = Counter(unit[other] for other in others if other in unit)
            if name not in unit and votes:
                found[name] = min(votes, key=lambda index: (-votes[index], index))
        if not found:
            break
        unit.update(found)
        rounds += 1
    neutral.update(name for name in cells if name not in unit)
    print(f"picture: {len(unit)} cells coloured by unit after {rounds} rounds, {len(neutral)} neutral")
    for index, (title, _, _) in enumerate(UNITS):
        print(f"picture:   {title}: {sum(1 for value in unit.values() if value == index)} cells")

    # Draw each set of shapes on a layer of its own
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = {}

    def shapes(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return top.shapes(layers[key])

    # Draw the blocks with their names, and the die's outline
    die = db.Box(*design["die"])
    frame_width = round(die.width() * 0.0015)
    for name, box in blocks:
        outline = db.Box(*box)
        shapes("block fill").insert(outline)
        shapes("block frame").insert(db.Region(outline) - db.Region(outline.enlarged(-frame_width)))
        write(shapes("text"), name, outline.center().to_v(), round(die.width() * 0.03),
              db.HAlign.HAlignCenter, db.VAlign.VAlignCenter)
    shapes("block frame").insert(db.Region(die.enlarged(frame_width)) - db.Region(die))

    # Draw the wires and the cells
    drop_width = round(0.04 * units)
    for start, end in design["drops"]:
        shapes("drops").insert(db.Path([db.Point(*start), db.Point(*end)], drop_width))
    for name, box in cells.items():
        shapes(("unit", unit[name]) if name in unit else "neutral").insert(db.Box(*box))

    # Draw the key below the die, in two columns of swatches and names
    entries = [(title, ("unit", index)) for index, (title, _, _) in enumerate(UNITS)]
    entries += [(NEUTRAL[0], "neutral"), (f"{DROP_LAYER} wires", "drops")]
    key_size = round(die.width() * 0.024)
    row_pitch = round(key_size * 1.6)
    rows = (len(entries) + 1) // 2
    for position, (title, key) in enumerate(entries):
        column, row = divmod(position, rows)
        x = die.left + column * die.width() // 2
        y = die.bottom - row_pitch * (row + 1)
        if key == "drops":
            for offset in range(0, key_size * 2, key_size // 4):
                shapes(key).insert(db.Box(x + offset, y, x + offset + key_size // 10, y + key_size))
        else:
            shapes(key).insert(db.Box(x, y, x + key_size * 2, y + key_size))
        write(shapes("text"), title, db.Vector(x + key_size * 3, y + key_size // 2), key_size,
              db.HAlign.HAlignLeft, db.VAlign.VAlignCenter)

    # Draw a scale bar of 100 um at the right of the key
    bar_bottom = die.bottom - row_pitch * rows
    bar = db.Box(die.right - 100 * units, bar_bottom, die.right, bar_bottom + frame_width * 2)
    shapes("block frame").insert(bar)
    write(shapes("text"), "100 um", db.Vector(bar.left, bar.top + key_size), key_size,
          db.HAlign.HAlignLeft, db.VAlign.VAlignCenter)

    # Open a viewer on the drawing
    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()

    # Take the viewer's third font, a sans serif that scales with the text's size
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", TEXT_COLOR)

    # Stack the layers from the bottom: blocks, wires, cells, frames and text. The text layer's
    # frame takes the background's colour, because the viewer marks each text's origin with it.
    order = [("block fill", BLOCK_FILL), ("drops", DROP_COLOR), ("neutral", NEUTRAL[1])]
    order += [(("unit", index), color) for index, (_, color, _) in enumerate(UNITS)]
    order += [("block frame", BLOCK_FRAME), ("text", BACKGROUND)]
    for key, color in order:
        if key not in layers:
            continue
        properties = lay.LayerProperties()
        properties.source = f"{layout.get_info(layers[key]).layer}/0@1"
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)

    # Save the small picture and the full-size one, smoothed by drawing at twice the size
    area = db.Box(die.left, bar.bottom - row_pitch, die.right, die.top).enlarged(die.width() // 50)
    area = db.DBox(area).transformed(db.DCplxTrans(layout.dbu))
    for variable, default_width in (("PICTURE", 800), ("PICTURE_LARGE", 3000)):
        path = os.environ.get(variable)
        if not path:
            continue
        width = int(os.environ.get(f"{variable}_WIDTH", default_width))
        height = round(width * area.height() / area.width())
        view.save_image_with_options(path, width, height, 0, 2, 0, area, False)
        print(f"picture: wrote {path}, {width} x {height} pixels, {os.path.getsize(path)} bytes")


if __name__ == "__main__":
    main()
