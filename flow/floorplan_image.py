# Floorplan picture

import argparse
import fnmatch
import os
import re
import sys
import tempfile
import time

import pya

# Pin groups by interface: label, name patterns, colour
PIN_GROUPS = [
    ("ring in", ["ring_in_*"], "#1f5fbf"),
    ("ring out", ["ring_out_*"], "#14853b"),
    ("I/O hub responses", ["io_rsp_*", "phase_io"], "#e07b00"),
    ("I/O hub requests", ["io_req_*"], "#b34700"),
    ("register port, resets, scan", ["cfg_*", "rst_*", "stop_id*", "scan_*", "phase_cfg"], "#7a3fb0"),
    ("ring_clk", ["ring_clk"], "#d0102a"),
]
SUPPLY_PINS = {"VDD", "VSS"}
FILL_CELLS = ["FILLER*", "DECAP*", "TAPCELL*"]
SPARE_PREFIX = "spare_"

# Layers of the picture, bottom to top: name, fill, frame, solid fill
STYLES = [
    ("rows", "#efeadb", "#efeadb", True),
    ("cells", "#b9bfc6", "#b9bfc6", True),
    ("spares", "#d0102a", "#d0102a", True),
    ("core", None, "#8a8a8a", False),
    ("macros", "#cfe0f2", "#24476b", True),
    ("pin_edges", "#24476b", "#24476b", True),
    ("die", None, "#000000", False),
    ("text", "#202020", "#202020", True),
] + [("pins_%d" % index, colour, colour, True) for index, (_, _, colour) in enumerate(PIN_GROUPS)] + [
    ("pins_other", "#808080", "#808080", True),
]

INSTANCE_NAME = 1
PIN_NAME = 2


def fail(message):
    print("floorplan image: " + message, file=sys.stderr)
    sys.exit(1)


def step(message):
    print("floorplan image: " + message, flush=True)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Draw the floorplan of a placed or routed DEF.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--macro", action="append", required=True, help="master name pattern of a macro")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1200)
    return parser.parse_args()


def read_def(def_file, lef_files):
    config = pya.LEFDEFReaderConfiguration()
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    # Leave out routing, supply straps, fill and the rest; keep pins and outlines
    for kind in ("routing", "special_routing", "via_geometry", "fills", "obstructions", "blockages",
                 "placement_blockages", "regions", "labels", "lef_labels"):
        setattr(config, "produce_" + kind, False)
    for kind in ("pins", "lef_pins", "cell_outlines"):
        setattr(config, "produce_" + kind, True)
    config.cell_outline_layer = "OUTLINE"
    config.instance_property_name = INSTANCE_NAME
    config.pin_property_name = PIN_NAME
    options = pya.LoadLayoutOptions()
    options.lefdef_config = config
    layout = pya.Layout()

    # Drop the reader's warning for every layer of the routing, supply grid and
    # labels that it is told to skip, and pass on any other message. The
    # reader writes them to the standard output.
    sys.stdout.flush()
    saved = os.dup(1)
    with tempfile.TemporaryFile(mode="w+") as capture:
        os.dup2(capture.fileno(), 1)
        try:
            layout.read(def_file, options)
        finally:
            os.dup2(saved, 1)
            os.close(saved)
        capture.seek(0)
        messages = capture.read().splitlines()
    skipped = [line for line in messages if "No mapping for" in line]
    for line in messages:
        if line not in skipped:
            print(line)
    if any("Macro not found" in line for line in messages):
        fail("a master of %s is in none of the LEFs" % def_file)
    return layout, len(skipped)


# Read the rows from the DEF text, since the reader keeps none
def read_rows(def_file, row_height):
    pattern = re.compile(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+"
                         r"\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
    rows = pya.Region()
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                break
            match = pattern.match(line)
            if not match:
                continue
            x, y, columns, lines, step_x, step_y = (int(value) for value in match.groups())
            if lines != 1:
                fail("row with %d lines in %s is not supported" % (lines, def_file))
            rows.insert(pya.Box(x, y, x + columns * step_x, y + row_height))
    return rows


def short_macro_name(name):
    parts = name.split(".")
    label = parts[1] if len(parts) > 2 else parts[0]
    label = re.sub(r"^[ug]_", "", label)
    label = re.sub(r"_data(?=\[|$)", "", label)
    label = re.sub(r"\[(\d+)\]", r" \1", label)
    return label.replace("_", " ")


# Find the macro edge that holds most of its signal pins, in the macro's own
# coordinates, and the span of those pins along it
def pin_edge(layout, cell, outline, width):
    counts = {"west": [], "east": [], "south": [], "north": []}
    for layer in layout.layer_indexes():
        if not layout.get_info(layer).name.endswith(".PIN"):
            continue
        for shape in cell.shapes(layer).each():
            if shape.property(PIN_NAME) in SUPPLY_PINS:
                continue
            box = shape.bbox()
            if box.left == outline.left:
                counts["west"].append(box)
            if box.right == outline.right:
                counts["east"].append(box)
            if box.bottom == outline.bottom:
                counts["south"].append(box)
            if box.top == outline.top:
                counts["north"].append(box)
    edge = max(counts, key=lambda side: len(counts[side]))
    boxes = counts[edge]
    if not boxes:
        return None
    span = pya.Box()
    for box in boxes:
        span += box
    if edge == "west":
        bar = pya.Box(outline.left, span.bottom, outline.left + width, span.top)
    elif edge == "east":
        bar = pya.Box(outline.right - width, span.bottom, outline.right, span.top)
    elif edge == "south":
        bar = pya.Box(span.left, outline.bottom, span.right, outline.bottom + width)
    else:
        bar = pya.Box(span.left, outline.top - width, span.right, outline.top)
    return bar


def pin_group(name):
    for index, (_, patterns, _) in enumerate(PIN_GROUPS):
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return index
    return None


def nearest_side(box, die):
    distances = {
        "west": box.left - die.left,
        "east": die.right - box.right,
        "south": box.bottom - die.bottom,
        "north": die.top - box.top,
    }
    return min(distances, key=distances.get)


# Place a text as polygons, turned by a multiple of 90 degrees, centred on a
# point or starting at it, and shrunk to a length if it is longer
def add_text(shapes, generator, text, point, height, rotation=0, align="centre", length=None):
    scale = height * 0.001 / generator.dheight()
    glyphs = generator.text(text, 0.001, scale, False, 0.012 * scale)
    box = glyphs.bbox()
    if length is not None and box.width() > length:
        glyphs = generator.text(text, 0.001, scale * length / box.width(), False, 0.012 * scale)
        box = glyphs.bbox()
    if align == "centre":
        glyphs.move(-box.center().x, -box.center().y)
    else:
        glyphs.move(-box.left, -box.center().y)
    glyphs.transform(pya.Trans(rotation, False, point.x, point.y))
    shapes.insert(glyphs)
    return glyphs.bbox()


def main():
    arguments = parse_arguments()
    started = time.time()

    # Check the inputs
    for path in [arguments.def_file] + arguments.lef:
        if not os.path.isfile(path):
            fail("missing input " + path)

    # Read the DEF with its LEFs
    step("reading %s with %d LEFs" % (arguments.def_file, len(arguments.lef)))
    try:
        source, skipped = read_def(arguments.def_file, arguments.lef)
    except RuntimeError as error:
        fail("cannot read the layout: %s" % error)
    top = source.top_cell()
    outline_layer = source.find_layer("OUTLINE")
    if outline_layer is None or top.shapes(outline_layer).is_empty():
        fail("no DIEAREA in " + arguments.def_file)
    die = top.shapes(outline_layer).each().__next__().bbox()
    step("read in %.1f s, die %.3f x %.3f um, %d layer purposes of routing, grid and labels left out"
         % (time.time() - started, die.width() / 1000, die.height() / 1000, skipped))

    picture = pya.Layout()
    picture.dbu = source.dbu
    canvas = picture.create_cell(top.name)
    layers = {}
    for index, (name, _, _, _) in enumerate(STYLES):
        layers[name] = picture.layer(pya.LayerInfo(index + 1, 0, name))

    def shapes(name):
        return canvas.shapes(layers[name])

    # Sort the instances into macros, logic cells, spare groups and fill
    cells = pya.Region()
    spares = pya.Region()
    macros = []
    logic_count = 0
    fill_count = 0
    spare_count = 0
    spare_names = set()
    row_height = None
    for instance in top.each_inst():
        # Skip the via cells of the routing, which carry no instance name
        if instance.property(INSTANCE_NAME) is None:
            continue
        master = instance.cell
        outline = instance.cplx_trans * master.bbox(outline_layer)
        if any(fnmatch.fnmatchcase(master.name, pattern) for pattern in arguments.macro):
            macros.append((instance, master, outline))
            continue
        if row_height is None or outline.height() < row_height:
            row_height = outline.height()
        if any(fnmatch.fnmatchcase(master.name, pattern) for pattern in FILL_CELLS):
            fill_count += 1
            continue
        if str(instance.property(INSTANCE_NAME)).startswith(SPARE_PREFIX):
            spare_count += 1
            spare_names.add(str(instance.property(INSTANCE_NAME)).split("_")[1])
            spares.insert(outline)
            continue
        logic_count += 1
        cells.insert(outline)
    if not macros:
        fail("no macro matches %s" % " ".join(arguments.macro))
    if row_height is None:
        fail("no standard cell placed in " + arguments.def_file)
    step("%d macros, %d logic cells, %d spare cells, %d fill and tap cells"
         % (len(macros), logic_count, spare_count, fill_count))

    # Draw the rows, the core outline and the cells
    rows = read_rows(arguments.def_file, row_height)
    if rows.is_empty():
        fail("no ROW in " + arguments.def_file)
    row_count = rows.count()
    rows.merge()
    shapes("rows").insert(rows)
    core = rows.bbox()
    shapes("core").insert(core)
    cells.merge()
    shapes("cells").insert(cells)
    # Draw each spare group as one block, widened so that it shows at the picture's scale
    spares.merge()
    shapes("spares").insert(spares.sized(700).merged())
    shapes("die").insert(die)
    step("core %.3f x %.3f um from %d rows" % (core.width() / 1000, core.height() / 1000, row_count))

    # Draw the macros, their pin edges and their names
    generator = pya.TextGenerator.default_generator()
    label_height = 2000
    bar_width = 700
    edges = {}
    for instance, master, outline in macros:
        cell_outline = master.bbox(outline_layer)
        bar = pin_edge(source, master, cell_outline, bar_width)
        if bar is None:
            fail("macro %s has no signal pin on its outline" % master.name)
        shapes("macros").insert(outline)
        shapes("pin_edges").insert(instance.cplx_trans * bar)
        name = str(instance.property(INSTANCE_NAME))
        rotation = 1 if outline.height() > outline.width() else 0
        long_side = max(outline.width(), outline.height())
        add_text(shapes("text"), generator, short_macro_name(name), outline.center(), label_height, rotation,
                 length=long_side * 0.85)
        side = nearest_side(instance.cplx_trans * bar, outline)
        edges[side] = edges.get(side, 0) + 1
    step("macro pin edges: " + ", ".join("%d %s" % (count, side) for side, count in sorted(edges.items())))

    # Sort the pins by interface and side
    groups = {}
    other = set()
    for layer in source.layer_indexes():
        if not source.get_info(layer).name.endswith(".PIN"):
            continue
        for shape in top.shapes(layer).each():
            name = shape.property(PIN_NAME)
            if name is None or name in SUPPLY_PINS:
                continue
            group = pin_group(name)
            if group is None:
                other.add(name)
                group = len(PIN_GROUPS)
            entry = groups.setdefault(group, {"names": set(), "sides": {}, "span": pya.Box(), "boxes": []})
            box = shape.bbox()
            side = nearest_side(box, die)
            entry["names"].add(name)
            entry["sides"][side] = entry["sides"].get(side, 0) + 1
            entry["boxes"].append((box, side))

    # Draw the pins as ticks outside the die, a lone pin wider so that it shows
    tick = 1800
    for group, entry in groups.items():
        layer = "pins_other" if group == len(PIN_GROUPS) else "pins_%d" % group
        minimum = 600 if len(entry["names"]) == 1 else 250
        for box, side in entry["boxes"]:
            if side in ("west", "east"):
                middle = box.center().y
                low, high = min(box.bottom, middle - minimum), max(box.top, middle + minimum)
                x = die.left if side == "west" else die.right
                direction = -1 if side == "west" else 1
                marker = pya.Box(x, low, x + direction * tick, high)
            else:
                middle = box.center().x
                low, high = min(box.left, middle - minimum), max(box.right, middle + minimum)
                y = die.bottom if side == "south" else die.top
                direction = -1 if side == "south" else 1
                marker = pya.Box(low, y, high, y + direction * tick)
            entry["span"] += marker
            shapes(layer).insert(marker)
    other_entry = groups.pop(len(PIN_GROUPS), None)
    if not groups:
        fail("no signal pin in " + arguments.def_file)
    for index, (label, _, _) in enumerate(PIN_GROUPS):
        entry = groups.get(index)
        if entry is None:
            step("pins %-28s none" % label)
            continue
        sides = ", ".join(sorted(entry["sides"]))
        step("pins %-28s %4d on the %s edge" % (label, len(entry["names"]), sides))
    if other_entry is not None:
        step("%d pins in no group, drawn grey: %s" % (len(other), " ".join(sorted(other)[:8])))

    # Name each pin group beside its ticks
    gap = tick + 1600
    for index, entry in groups.items():
        label = PIN_GROUPS[index][0]
        if len(entry["names"]) > 1:
            label += " (%d)" % len(entry["names"])
        span = entry["span"]
        side = max(entry["sides"], key=entry["sides"].get)
        label_shapes = shapes("pins_%d" % index)
        if side == "west":
            add_text(label_shapes, generator, label, pya.Point(die.left - gap, span.center().y), label_height, 1)
        elif side == "east":
            add_text(label_shapes, generator, label, pya.Point(die.right + gap, span.center().y), label_height, 3)
        else:
            y = die.bottom - gap if side == "south" else die.top + gap
            text = add_text(pya.Shapes(), generator, label, pya.Point(0, 0), label_height)
            # Keep the label of a short span inside the die's width
            x = min(span.center().x, die.right - text.width() // 2)
            add_text(label_shapes, generator, label, pya.Point(x, y), label_height)

    # Write the title and the key under the die
    title = "%s  %.2f x %.2f um" % (top.name, die.width() / 1000, die.height() / 1000)
    y = die.bottom - gap - 2 * label_height
    written = add_text(shapes("text"), generator, title, pya.Point(die.left, y), label_height, align="left")
    x = written.right + 4 * label_height
    swatch = label_height
    key = [("rows", "rows"), ("cells", "standard cells"), ("macros", "macro"), ("pin_edges", "macro pin edge")]
    if spare_count:
        key.append(("spares", "spare cell group (%d)" % len(spare_names)))
    for layer, text in key:
        box = pya.Box(x, y - swatch // 2, x + swatch * 2, y + swatch // 2)
        if layer == "pin_edges":
            shapes("macros").insert(box)
            box = pya.Box(box.right - bar_width, box.bottom, box.right, box.top)
        shapes(layer).insert(box)
        written = add_text(shapes("text"), generator, text, pya.Point(x + swatch * 3, y), label_height, align="left")
        x = written.right + 3 * label_height

    # Render the picture
    frame = canvas.bbox().enlarged(1000, 1000)
    height = round(arguments.width * frame.height() / frame.width())
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(picture, False)
    view.active_cellview_index = index
    view.clear_layers()
    for number, (name, fill, frame_colour, solid) in enumerate(STYLES):
        properties = pya.LayerPropertiesNode()
        properties.source = "%d/0@%d" % (number + 1, index + 1)
        properties.dither_pattern = 0 if solid else 1
        if fill is not None:
            properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame_colour[1:], 16)
        properties.width = 2 if name in ("die", "macros") else 1
        if name == "core":
            properties.line_style = 2
        properties.name = name
        view.insert_layer(view.end_layers(), properties)

    # Draw the shapes of the top cell, not its frame
    view.max_hier()
    target = frame.to_dtype(picture.dbu)
    view.zoom_box(target)
    pixels = view.get_pixels_with_options(arguments.width, height, 0, 2, 0, target)

    # Check that the macros were drawn, which a wrong view setting silently
    # prevents, by their fill colour in a sample of the pixels
    macro_fill = int(STYLES[[name for name, _, _, _ in STYLES].index("macros")][1][1:], 16)
    sample = [pixels.pixel(x, y) & 0xffffff for x in range(0, arguments.width, 4) for y in range(0, height, 4)]
    share = sample.count(macro_fill) / len(sample)
    if share < 0.01:
        fail("the macros cover %.2f%% of the picture, so it was not drawn" % (100 * share))

    if os.path.exists(arguments.output):
        os.remove(arguments.output)
    try:
        pixels.write_png(arguments.output)
    except RuntimeError as error:
        fail("cannot write the picture: %s" % error)
    if not os.path.isfile(arguments.output) or os.path.getsize(arguments.output) == 0:
        fail("no picture written to " + arguments.output)
    step("wrote %s, %d x %d px, in %.1f s" % (arguments.output, arguments.width, height, time.time() - started))


if __name__ == "__main__":
    main()
