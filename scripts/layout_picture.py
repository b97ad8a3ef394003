#!/usr/bin/env python3
# Layout picture by unit

import argparse
import os
import re
import sys
import time
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# Cell classes, drawn in this order
UNITS = [
    ("register_file", "register file", 0x3465c8),
    ("lane0", "lane 0", 0xf08a24),
    ("lane1", "lane 1", 0xc8321e),
    ("reciprocal", "reciprocal", 0x2e9e3c),
    ("sequencer", "sequencer", 0x8a55c0),
    ("memory", "gain, state memory", 0x12b3c4),
    ("ports", "ports, registers", 0x9a7b2c),
    ("repair", "clock tree, repair", 0x6f6f6f),
    ("rest", "top level, ties", 0xbdbdbd),
]
UNIT_KEYS = [key for key, _, _ in UNITS]
HIGHLIGHT_COLOR = 0xff00e0

MODULE_UNIT = {
    "register_file": "register_file",
    "reciprocal": "reciprocal",
    "sequencer": "sequencer",
    "gain_memory": "memory",
    "state_memory": "memory",
    "sample_port": "ports",
    "resonance_port": "ports",
    "axil_slave": "ports",
    "history": "ports",
    "control_registers": "ports",
    "clk_reset_sync": "ports",
    "aclk_reset_sync": "ports",
}

# Pin groups on the die edge
PIN_GROUPS = [
    ("rf", "rf_*", re.compile(r"^rf_"), 0x1b9e77),
    ("rc", "rc_*", re.compile(r"^rc_"), 0xd95f02),
    ("m_axis", "m_axis_*", re.compile(r"^m_axis_"), 0x4b46b8),
    ("s_axil", "s_axil_*", re.compile(r"^s_axil_"), 0xe7298a),
    ("scan", "scan_*", re.compile(r"^scan_"), 0x5c9e10),
    ("clock", "clocks, resets", re.compile(r"^(clk|aclk|rst_n|aresetn)$"), 0x000000),
]

UNIT_NAME = re.compile(r"^u_([a-z_]+?)(?:\[(\d+)\])?[./]")
REPAIR_NAME = re.compile(
    r"^(clkbuf_|clkload\d|clock_|sram_clock_|delaybuf_|fanout\d|wire\d|rebuffer\d|split\d|hold\d|eco_|"
    r"input\d|output\d|load_slew\d|max_cap\d|max_length\d|ANTENNA_)")
GENERATED_NAME = re.compile(r"^_\d+_$")
TIE_NAME = re.compile(r"^(tie_|kenmare_kf(_\d+)?$)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")

# Nets with more loads than this are left out of the unit propagation (clocks, resets, scan enable)
PROPAGATION_FANOUT = 24

# Bin size of the unit label search, in database units
LABEL_BIN = 20000


class PictureError(Exception):
    pass


def log(message):
    print(f"layout_picture: {message}", flush=True)


def lef_files():
    platform = os.environ.get("PLATFORM_DIR")
    if not platform and os.environ.get("FLOW_HOME"):
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    files = []
    for variable, default in (("TECH_LEF", "sg13g2_tech.lef"), ("SC_LEF", "sg13g2_stdcell.lef")):
        if os.environ.get(variable):
            files.append(os.environ[variable])
        elif platform:
            files.append(os.path.join(platform, "lef", default))
    if os.environ.get("MACRO_LEFS"):
        files += os.environ["MACRO_LEFS"].split()
    elif platform:
        files += [os.path.join(platform, "lef", f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef")
                  for size in ("256x64", "512x64")]
    if len(files) < 3:
        raise PictureError("no LEF files: set PLATFORM_DIR or FLOW_HOME (or TECH_LEF, SC_LEF, MACRO_LEFS)")
    for path in files:
        if not os.path.isfile(path):
            raise PictureError(f"LEF file not found: {path}")
    return files


def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        name = None
        kind = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2 and not line[0].isspace():
                    kind, name = words[0], words[1]
                    macro_class = ""
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif name and words[0] == "CLASS" and kind == "MACRO":
                    macro_class = " ".join(word for word in words[1:] if word != ";")
                    macros.setdefault(name, [0, 0, ""])[2] = macro_class
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    size = [float(words[1]), float(words[3])]
                    if kind == "MACRO":
                        macros.setdefault(name, [0, 0, ""])[:2] = size
                    else:
                        sites[name] = size
    return macros, sites


def statements(handle, end):
    text = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith(end):
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": [], "unplaced": 0, "pins": [], "rows": [], "nets": [], "die": None, "units": 1000}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                design["rows"].append((words[2], int(words[3]), int(words[4]), words[5],
                                       int(words[7]), int(words[9]), int(words[11])))
            elif words[0] == "COMPONENTS":
                for statement in statements(handle, "END COMPONENTS"):
                    fields = statement.split()
                    placement = PLACEMENT.search(statement)
                    if not placement:
                        design["unplaced"] += 1
                    else:
                        design["components"].append((fields[1].replace("\\", ""), fields[2], int(placement[2]),
                                                     int(placement[3]), placement[4]))
            elif words[0] == "PINS":
                for statement in statements(handle, "END PINS"):
                    placement = PLACEMENT.search(statement)
                    if placement and "USE POWER" not in statement and "USE GROUND" not in statement:
                        design["pins"].append((statement.split()[1], int(placement[2]), int(placement[3])))
            elif words[0] == "NETS":
                design["nets"] = read_connections(handle)
    return design


def read_connections(handle):
    # Only the connection list ahead of the routing of each net is read.
    nets = []
    members = None
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END NETS"):
            break
        if stripped.startswith("- "):
            members = []
            nets.append(members)
        elif members is None or stripped.startswith(("+", "NEW")):
            members = None
            continue
        head = stripped.split(" + ", 1)[0].split(";", 1)[0]
        members.extend(instance.replace("\\", "") for instance, _ in CONNECTION.findall(head) if instance != "PIN")
        if " + " in stripped or stripped.endswith(";"):
            members = None
    return nets


def seed_unit(name):
    match = UNIT_NAME.match(name)
    if not match:
        return None
    module, index = match[1], match[2]
    if module in ("lane", "aux_select") and index is not None:
        return f"lane{index}"
    return MODULE_UNIT.get(module, "rest")


def classify(design, macros):
    cells = {}
    for name, master, x, y, orient in design["components"]:
        if master not in macros:
            raise PictureError(f"component {name} of master {master} has no LEF macro")
        macro_class = macros[master][2]
        if macro_class.startswith("BLOCK"):
            kind = "sram"
        elif "SPACER" in macro_class or "WELLTAP" in macro_class:
            kind = "fill"
        elif REPAIR_NAME.match(name):
            kind = "repair"
        elif TIE_NAME.match(name):
            kind = "tie"
        else:
            kind = seed_unit(name) or ("generated" if GENERATED_NAME.match(name) else "rest")
        cells[name] = kind
    return cells


def propagate(cells, nets):
    # Give every cell with a generated name the unit of the named cells nearest to it, wave by wave.
    label = {name: kind for name, kind in cells.items() if kind in UNIT_KEYS and kind != "repair"}
    open_cells = {name for name, kind in cells.items() if kind in ("generated", "repair")}
    cell_nets = defaultdict(list)
    usable = []
    for members in nets:
        members = [name for name in members if name in label or name in open_cells]
        if 2 <= len(members) <= PROPAGATION_FANOUT + 1:
            for name in members:
                cell_nets[name].append(len(usable))
            usable.append(members)
    frontier = set(label)
    waves = 0
    while frontier:
        tally = defaultdict(Counter)
        touched = {net for name in frontier for net in cell_nets.get(name, ())}
        for net in touched:
            members = usable[net]
            votes = Counter(label[name] for name in members if name in label)
            for name in members:
                if name in open_cells and name not in label:
                    tally[name].update(votes)
        frontier = set()
        for name, votes in tally.items():
            best = max(votes.items(), key=lambda item: (item[1], -UNIT_KEYS.index(item[0])))[0]
            label[name] = best
            frontier.add(name)
        waves += 1
    assigned = 0
    for name, kind in cells.items():
        if kind == "generated":
            cells[name] = label.get(name, "rest")
            assigned += name in label
        elif kind == "tie":
            cells[name] = "rest"
    return assigned, waves


def cell_box(component, macros, units):
    _, master, x, y, orient = component
    width, height = macros[master][:2]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    scale = 1000 / units
    return db.Box(round(x * scale), round(y * scale), round(x * scale + width * 1000),
                  round(y * scale + height * 1000))


def core_box(design, sites):
    scale = 1000 / design["units"]
    box = db.Box()
    for site, x, y, orient, count_x, count_y, step_x in design["rows"]:
        if site not in sites:
            raise PictureError(f"row site {site} is in no LEF file")
        height = sites[site][1]
        box += db.Box(round(x * scale), round(y * scale), round((x + count_x * step_x) * scale),
                      round(y * scale + count_y * height * 1000))
    return box


class Canvas:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.swatches = {}
        self.generator = db.TextGenerator.default_generator()
        self.letter = self.generator.text("H", self.layout.dbu, 1).bbox().height() * self.layout.dbu

    def layer(self, fill, frame=None, pattern=0, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, fill if frame is None else frame, pattern, width))
        return self.top.shapes(index)

    def measure(self, text, height):
        return self.generator.text(text, self.layout.dbu, height / self.letter).bbox().width()

    def swatch(self, color):
        if color not in self.swatches:
            self.swatches[color] = self.layer(color, 0x303030, 0, 1)
        return self.swatches[color]

    def text(self, shapes, text, x, y, height, anchor="left", rotate=False, avoid=(), step=0, halo=None):
        region = self.generator.text(text, self.layout.dbu, height / self.letter)
        box = region.bbox()
        dx = {"left": 0, "center": -box.width() // 2, "right": -box.width()}[anchor]
        region.move(round(x * 1000) + dx - box.left, round(y * 1000) - box.bottom)
        if rotate:
            center = db.Point(round(x * 1000), round(y * 1000))
            region.transform(db.Trans(center) * db.Trans(db.Trans.R90) * db.Trans(-center.x, -center.y))
        # Move a label clear of the labels already placed, by one step at a time.
        while step and any(region.bbox().enlarged(4000).overlaps(other) for other in avoid):
            region.move(step * 1000 if rotate else 0, 0 if rotate else step * 1000)
        if halo is not None:
            halo.insert(region.sized(round(height * 120)))
        shapes.insert(region)
        return region.bbox()

    def render(self, path, view_box, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("drawing-workers", "1")
        index = view.show_layout(self.layout, False)
        view.clear_layers()
        for layer, fill, frame, pattern, line_width in self.styles:
            info = self.layout.get_info(layer)
            properties = lay.LayerPropertiesNode()
            properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = pattern
            properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = round(width * view_box.height() / view_box.width())
        view.save_image_with_options(path, width, height, 0, 3, 0, view_box, False)
        return height


def main():
    parser = argparse.ArgumentParser(description="Draw a routed DEF by unit as a PNG picture.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--highlight", help="a file of instance names to mark")
    parser.add_argument("--highlight-prefix", help="mark every instance whose name starts with this")
    parser.add_argument("--highlight-label", default="highlighted", help="the marks' name in the legend")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()
    started = time.monotonic()

    # Read the LEF sizes
    if not os.path.isfile(args.def_file):
        raise PictureError(f"DEF file not found: {args.def_file}")
    if not os.path.isdir(os.path.dirname(os.path.abspath(args.out))):
        raise PictureError(f"no folder for the picture: {args.out}")
    paths = lef_files()
    macros, sites = read_lefs(paths)
    log(f"read {len(paths)} LEF files, {len(macros)} macros")

    # Read the DEF
    design = read_def(args.def_file)
    if design["die"] is None:
        raise PictureError(f"no DIEAREA in {args.def_file}")
    if not design["components"]:
        raise PictureError(f"no placed components in {args.def_file}")
    if design["unplaced"]:
        log(f"{design['unplaced']} unplaced components left out")
    log(f"read {args.def_file}: {len(design['components'])} components, {len(design['pins'])} signal pins, "
        f"{len(design['nets'])} nets")

    # Read the highlight list
    highlight = []
    if args.highlight:
        if not os.path.isfile(args.highlight):
            raise PictureError(f"highlight file not found: {args.highlight}")
        with open(args.highlight) as handle:
            highlight = [line.strip().replace("\\", "") for line in handle if line.strip()]
        known = {component[0] for component in design["components"]}
        missing = [name for name in highlight if name not in known]
        if missing:
            raise PictureError(f"{len(missing)} of {len(highlight)} highlighted instances are not in the DEF: "
                               + " ".join(missing[:5]) + (" ..." if len(missing) > 5 else ""))
        log(f"highlight {len(highlight)} instances from {args.highlight}")
    if args.highlight_prefix:
        named = [component[0] for component in design["components"]
                 if component[0].startswith(args.highlight_prefix)]
        if not named:
            raise PictureError(f"no instance in the DEF starts with {args.highlight_prefix}")
        highlight += named
        log(f"highlight {len(named)} instances starting with {args.highlight_prefix}")

    # Classify the cells by unit
    cells = classify(design, macros)
    generated = sum(kind == "generated" for kind in cells.values())
    assigned, waves = propagate(cells, design["nets"])
    counts = Counter(cells.values())
    log(f"units: {generated} cells with generated names, {assigned} placed in a unit after {waves} waves; "
        + ", ".join(f"{key} {counts[key]}" for key in UNIT_KEYS))

    # Draw the die, the core and the cells
    canvas = Canvas()
    scale = 1000 / design["units"]
    die = db.Box(*(round(value * scale) for value in design["die"]))
    core = core_box(design, sites)
    canvas.layer(0xffffff, 0x202020, 1, 2).insert(die)
    canvas.layer(0xffffff, 0xa0a0a0, 1, 1).insert(core)
    unit_layers = {key: canvas.layer(color, pattern=0, width=0) for key, _, color in UNITS}
    sram_layer = canvas.layer(0xf2f2f2, 0x303030, 0, 2)
    highlight_layer = canvas.layer(HIGHLIGHT_COLOR, 0x000000, 0, 1)
    pin_layers = {key: canvas.layer(color, pattern=0, width=1) for key, _, _, color in PIN_GROUPS}
    halo_layer = canvas.layer(0xffffff, pattern=0, width=0)
    text_layer = canvas.layer(0x151515, pattern=0, width=0)
    srams = []
    boxes = {}
    for component in design["components"]:
        kind = cells[component[0]]
        box = cell_box(component, macros, design["units"])
        boxes[component[0]] = box
        if kind == "sram":
            sram_layer.insert(box)
            srams.append((component[0], box))
        elif kind in unit_layers:
            unit_layers[kind].insert(box)
    log(f"drew {sum(kind in unit_layers for kind in cells.values())} cells and {len(srams)} SRAMs, "
        f"{counts['fill']} fill and decap cells left blank")

    # Mark the highlighted cells
    # Each listed cell gets a marker at least 14 um wide, because a single buffer is under 3 px.
    for name in highlight:
        center = boxes[name].center()
        marker = db.Box(center.x - 7000, center.y - 7000, center.x + 7000, center.y + 7000)
        highlight_layer.insert(marker + boxes[name])

    # Draw the pins on the die edge
    spans = defaultdict(list)
    tick, half = 24000, 1600
    for name, x, y in design["pins"]:
        group = next((key for key, _, pattern, _ in PIN_GROUPS if pattern.match(name)), None)
        if group is None:
            raise PictureError(f"pin {name} is in no pin group")
        x, y = round(x * scale), round(y * scale)
        distances = [x - die.left, die.right - x, y - die.bottom, die.top - y]
        edge = "WESN"[distances.index(min(distances))]
        if edge == "W":
            box = db.Box(die.left - tick, y - half, die.left, y + half)
        elif edge == "E":
            box = db.Box(die.right, y - half, die.right + tick, y + half)
        elif edge == "S":
            box = db.Box(x - half, die.bottom - tick, x + half, die.bottom)
        else:
            box = db.Box(x - half, die.top, x + half, die.top + tick)
        pin_layers[group].insert(box)
        spans[group, edge].append(y if edge in "WE" else x)
    pin_counts = Counter({group: len(values) for (group, _), values in spans.items()})
    log("pins: " + ", ".join(f"{key} {pin_counts[key]}" for key, _, _, _ in PIN_GROUPS))

    # Label the pin groups beside their pins
    edge_labels = []
    for (group, edge), values in sorted(spans.items(), key=lambda item: min(item[1])):
        label = next(short for key, short, _, _ in PIN_GROUPS if key == group)
        middle = (min(values) + max(values)) / 2000
        size = 24
        if edge in "SN":
            y = die.bottom / 1000 - tick / 1000 - 8 - size if edge == "S" else die.top / 1000 + tick / 1000 + 8
            box = canvas.text(text_layer, label, middle, y, size, "center", avoid=edge_labels,
                              step=-(size + 8) if edge == "S" else size + 8)
        else:
            x = die.left / 1000 - tick / 1000 - 8 if edge == "W" else die.right / 1000 + tick / 1000 + 8 + size
            box = canvas.text(text_layer, label, x, middle, size, "center", rotate=True, avoid=edge_labels,
                              step=-(size + 8) if edge == "W" else size + 8)
        edge_labels.append(box)

    # Label the units where each is densest
    # The gain and state memory cells sit in the SRAM channels, so the legend alone names them.
    size = 30
    column = db.Box()
    for _, box in srams:
        column += box
    taken = [db.Box(column.left - 20000, die.bottom, die.right, die.top)]
    score = unit_scores(cells, boxes)
    for key, label, _ in UNITS:
        if key in ("memory", "repair", "rest") or not counts[key]:
            continue
        width = canvas.measure(label, size)
        spot = best_spot(score, key, width + 16000, size * 1000 + 16000, taken, core)
        if spot is None:
            log(f"no room for the label of {label}")
            continue
        taken.append(spot)
        canvas.text(text_layer, label, spot.center().x / 1000, spot.bottom / 1000 + 8, size, "center",
                    halo=halo_layer)

    # Label the SRAMs
    for name, box in srams:
        size = min(32, 0.85 * box.width() / 1000 / (len(name) * 0.86))
        canvas.text(text_layer, name, box.center().x / 1000, box.center().y / 1000 - size / 2, size, "center",
                    halo=halo_layer)

    # Draw the title
    bounds = canvas.top.bbox()
    if args.title:
        canvas.text(text_layer, args.title, die.left / 1000, bounds.top / 1000 + 30, 40)

    # Draw the legends under the die
    entries = [(color, label) for key, label, color in UNITS]
    if highlight:
        entries.append((HIGHLIGHT_COLOR, f"{args.highlight_label} ({len(highlight)})"))
    top = bounds.bottom / 1000 - 50
    right = legend(canvas, text_layer, "cells", entries, die.left / 1000, top, 3)
    legend(canvas, text_layer, "pins", [(color, short) for _, short, _, color in PIN_GROUPS], right + 40, top, 2)
    bottom = canvas.top.bbox().bottom / 1000 - 24
    for line in ("Cells with generated names take the unit of the named cells they connect to.",
                 "Fill and decap cells, supply straps and signal wires are not drawn."):
        canvas.text(text_layer, line, die.left / 1000, bottom - 22, 22)
        bottom -= 34

    # Render the picture
    view_box = canvas.top.dbbox().enlarged(30, 30)
    height = canvas.render(args.out, view_box, args.width)
    if not os.path.isfile(args.out):
        raise PictureError(f"no picture written to {args.out}")
    log(f"wrote {args.out} ({args.width} x {height} px) in {time.monotonic() - started:.1f} s")


def unit_scores(cells, boxes):
    score = defaultdict(Counter)
    for name, kind in cells.items():
        if kind in UNIT_KEYS:
            box = boxes[name]
            score[box.center().x // LABEL_BIN, box.center().y // LABEL_BIN][kind] += box.area()
    return score


def best_spot(score, key, width, height, taken, core):
    # Take the label position whose footprint holds the most of the unit and the least of the others.
    best = None
    for column, row in score:
        x, y = column * LABEL_BIN + LABEL_BIN // 2, row * LABEL_BIN + LABEL_BIN // 2
        spot = db.Box(x - width // 2, y - height // 2, x + width // 2, y + height // 2)
        if not (core.contains(spot.p1) and core.contains(spot.p2)) or any(spot.overlaps(box) for box in taken):
            continue
        own = others = 0
        for bin_x in range(spot.left // LABEL_BIN, spot.right // LABEL_BIN + 1):
            for bin_y in range(spot.bottom // LABEL_BIN - 1, spot.top // LABEL_BIN + 2):
                areas = score.get((bin_x, bin_y))
                if areas:
                    own += areas[key]
                    others += sum(areas.values()) - areas[key]
        if own > 0 and (best is None or own - 0.5 * others > best[0]):
            best = (own - 0.5 * others, spot)
    return None if best is None else best[1]


def legend(canvas, text_layer, title, entries, x, y, columns):
    canvas.text(text_layer, title, x, y - 26, 26)
    rows = (len(entries) + columns - 1) // columns
    left = x
    for column in range(columns):
        chunk = entries[column * rows:(column + 1) * rows]
        if not chunk:
            break
        for row, (color, label) in enumerate(chunk):
            base = y - 30 - (row + 1) * 40
            canvas.swatch(color).insert(db.Box(round(left * 1000), round(base * 1000), round((left + 36) * 1000),
                                               round((base + 26) * 1000)))
            canvas.text(text_layer, label, left + 48, base + 1, 24)
        left += 48 + max(canvas.measure(label, 24) for _, label in chunk) / 1000 + 50
    return left - 50


if __name__ == "__main__":
    try:
        main()
    except PictureError as error:
        print(f"layout_picture: FAIL: {error}", file=sys.stderr, flush=True)
        sys.exit(1)
