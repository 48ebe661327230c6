# ==============================================================================
# layout_picture.py : macros, rows and fronthaul pins of a GDS
# ==============================================================================

import os
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

# ------------------------------------------------------------------------------
# Layers, masters and picture size
# ------------------------------------------------------------------------------

DIEAREA  = (235, 0)
BOUNDARY = (100, 0)
LABELS   = [(19, 2)] + [(metal * 10, 2) for metal in range(2, 10)]

MASTERS = {
    "fakeram_256x128":    2,
    "fakeram_256x64":     2,
    "fakeregfile_128x64": 1,
    "fakeregfile_64x64":  1,
    "fakeram7_256x32":    1,
}

BUSES = [("fhi_data", "fronthaul in"), ("fho_data", "fronthaul out")]

WIDTH       = 640
HEIGHT      = 460
DIE_WIDTH   = 560
DIE_HEIGHT  = 396
LABEL_LINE  = 14
TITLE_LINE  = 15
GAP         = 3

# Picture layers: layer, fill, frame, frame width, solid
STYLES = {
    "rows":      (1, "#dfe9d3", "#a9c194", 1, True),
    "die":       (2, "#ffffff", "#404040", 2, False),
    "macro":     (3, "#bccbe2", "#2b4c7e", 2, True),
    "fronthaul": (4, "#e07b1a", "#e07b1a", 0, True),
    "name":      (5, "#14284a", "#14284a", 0, True),
    "band_name": (6, "#9a4500", "#9a4500", 0, True),
    "text":      (7, "#303030", "#303030", 0, True),
}


def fail(message):
    sys.exit(f"layout_picture: {message}")


# ------------------------------------------------------------------------------
# Reading the GDS
# ------------------------------------------------------------------------------

def read(path):
    """Die outline, cell boundaries and pin labels only, to keep memory low."""
    if not os.path.isfile(path):
        fail(f"no GDS at {path}")
    layer_map = db.LayerMap()
    for index, (layer, datatype) in enumerate([DIEAREA, BOUNDARY] + LABELS):
        info = db.LayerInfo(layer, datatype)
        layer_map.map(info, index, info)
    options = db.LoadLayoutOptions()
    options.set_layer_map(layer_map, False)
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells, expected one")
    return layout


def layer(layout, pair):
    return layout.find_layer(db.LayerInfo(*pair))


def die_box(layout, top):
    index = layer(layout, DIEAREA)
    box = top.bbox_per_layer(index) if index is not None else db.Box()
    if box.empty():
        fail(f"no die outline on {DIEAREA[0]}/{DIEAREA[1]} in {top.name}")
    return box


def footprint(master):
    """Width and height (um) of a kit macro, from its abstract."""
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    path = os.path.join(os.environ.get("PLATFORM_DIR", platform), "lef", master + ".lef")
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError:
        fail(f"{master} is empty in the GDS and has no abstract at {path}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        fail(f"no SIZE line in {path}")
    return float(size.group(1)), float(size.group(2))


def macro_boxes(layout, top):
    """Box of every kit macro placed in the top cell, by master."""
    boxes = {master: [] for master in MASTERS}
    for instance in top.each_inst():
        master = instance.cell.name
        if master not in boxes:
            continue

        # The merge keeps the kit macros as empty cells, so their outline
        # comes from the abstract and the placement transformation.
        if instance.cell.bbox().empty():
            width, height = footprint(master)
            outline = db.DBox(0, 0, width, height).to_itype(layout.dbu)
            boxes[master].append(instance.cplx_trans * outline)
        else:
            boxes[master].append(instance.bbox())

    for master, count in MASTERS.items():
        if len(boxes[master]) != count:
            fail(f"{len(boxes[master])} instances of {master} in {top.name}, expected {count}")
    return boxes


def roles(boxes):
    basis = sorted(boxes["fakeram_256x128"], key=lambda box: box.center().x)
    outrx = sorted(boxes["fakeram_256x64"], key=lambda box: -box.center().y)
    return [
        ("basis 0",       basis[0]),
        ("basis 1",       basis[1]),
        ("out/rx 0",      outrx[0]),
        ("out/rx 1",      outrx[1]),
        ("model matrix",  boxes["fakeregfile_128x64"][0]),
        ("filter matrix", boxes["fakeregfile_64x64"][0]),
        ("delay line",    boxes["fakeram7_256x32"][0]),
    ]


def standard_cells(layout, top):
    """Merged cell boundaries, which the fill cells close into whole rows."""
    iterator = db.RecursiveShapeIterator(layout, top, layer(layout, BOUNDARY))
    for master in MASTERS:
        iterator.unselect_cells(master)
    rows = db.Region(iterator)
    rows.merge()
    if rows.is_empty():
        fail(f"no cell boundaries on {BOUNDARY[0]}/{BOUNDARY[1]} in {top.name}")
    return rows


def fronthaul_span(layout, top, bus):
    """Lowest and highest pin label of a bus, and the mean x of its labels."""
    pattern = re.compile(re.escape(bus) + r"\[\d+\]$")
    heights = []
    x_sum = 0
    for pair in LABELS:
        index = layer(layout, pair)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            if pattern.match(shape.text_string):
                heights.append(shape.text_trans.disp.y)
                x_sum += shape.text_trans.disp.x
    if not heights:
        fail(f"no {bus}[*] pin labels in {top.name}")
    return min(heights), max(heights), x_sum / len(heights)


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

def text(string, line, scale, dbu):
    """Text as polygons, line pixels high, with its box at the origin."""
    generator = db.TextGenerator.default_generator()
    magnification = line * scale * dbu / generator.dheight()
    region = generator.text(string, dbu, magnification)
    box = region.bbox()
    return region.moved(-box.left, -box.bottom)


def centred(region, point):
    box = region.bbox()
    return region.moved(point.x - box.center().x, point.y - box.center().y)


def free(box, obstacles, frame):
    inside = frame.contains(box.p1) and frame.contains(box.p2)
    return inside and not any(box.overlaps(other) for other in obstacles)


def place_name(name, box, obstacles, frame, scale, dbu):
    """Name inside the macro if it fits, else beside it on the rows."""
    flat = text(name, LABEL_LINE, scale, dbu)
    upright = flat.transformed(db.Trans(db.Trans.R90))
    inner = box.enlarged(-GAP * scale, -GAP * scale)
    for region in (flat, upright):
        size = region.bbox()
        if size.width() <= inner.width() and size.height() <= inner.height():
            return centred(region, box.center())

    gap = GAP * scale
    width = flat.bbox().width()
    height = flat.bbox().height()
    below = box.bottom - gap - height
    above = box.top + gap
    spots = [(left, bottom) for bottom in (below, above)
             for left in (box.center().x - width / 2, box.left, box.right - width)]
    middle = box.center().y - height / 2
    spots += [(box.left - gap - width, middle), (box.right + gap, middle)]
    for left, bottom in spots:
        candidate = db.Box(int(left), int(bottom), int(left + width), int(bottom + height))
        if free(candidate.enlarged(gap, gap), obstacles, frame):
            return flat.moved(candidate.left, candidate.bottom)
    fail(f"no room for the name of {name}")


def picture(layout, top, gds_name):
    """Shapes of the picture, by style, in a layout of their own."""
    dbu = layout.dbu
    die = die_box(layout, top)
    boxes = macro_boxes(layout, top)
    rows = standard_cells(layout, top)
    scale = max(die.width() / DIE_WIDTH, die.height() / DIE_HEIGHT)
    gap = GAP * scale
    shapes = {style: db.Region() for style in STYLES}

    shapes["rows"] = rows
    shapes["die"].insert(die)

    # Fronthaul pins, a bar on each edge with its name outside
    bar = 5 * scale
    for bus, name in BUSES:
        low, high, x = fronthaul_span(layout, top, bus)
        west = x < die.center().x
        edge = die.left - gap - bar if west else die.right + gap
        band = db.Box(int(edge), int(low), int(edge + bar), int(max(high, low + bar)))
        shapes["fronthaul"].insert(band)
        label = text(name, LABEL_LINE, scale, dbu).transformed(db.Trans(db.Trans.R90))
        offset = -(gap + label.bbox().width() / 2) if west else bar + gap + label.bbox().width() / 2
        shapes["band_name"] += centred(label, db.Point(int(edge + offset), band.center().y))

    # Macros and their names
    frame = die.enlarged(-gap, -gap)
    obstacles = [box for box_list in boxes.values() for box in box_list]
    for name, box in roles(boxes):
        shapes["macro"].insert(box)
        label = place_name(name, box, obstacles, frame, scale, dbu)
        shapes["name"] += label
        if not box.contains(label.bbox().center()):
            obstacles.append(label.bbox())

    # Title above the die, legend below
    title = text(f"{top.name}   {gds_name}", TITLE_LINE, scale, dbu)
    shapes["text"] += title.moved(die.left, int(die.top + 2 * gap))
    x = die.left
    y = die.bottom - 2 * gap - TITLE_LINE * scale
    swatch = int(LABEL_LINE * scale * 0.8)
    legend = [("rows", "standard cells"), ("macro", "macros"), ("fronthaul", "fronthaul pins")]
    for style, name in legend:
        shapes[style].insert(db.Box(int(x), int(y), int(x) + swatch, int(y) + swatch))
        label = text(name, LABEL_LINE, scale, dbu)
        shapes["text"] += label.moved(int(x + swatch + 2 * gap), int(y))
        x += swatch + label.bbox().width() + 8 * gap

    result = db.Layout()
    result.dbu = dbu
    cell = result.create_cell(top.name)
    for style, region in shapes.items():
        index = result.layer(STYLES[style][0], 0)
        cell.shapes(index).insert(region)
    return result


def render(result, path):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("drawing-workers", "1")
    view.show_layout(result, False)
    view.max_hier()
    view.clear_layers()

    # Later layers are drawn over earlier ones
    for style in STYLES:
        number, fill, frame, width, solid = STYLES[style]
        properties = lay.LayerPropertiesNode()
        properties.source_layer = number
        properties.source_datatype = 0
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.width = width
        properties.dither_pattern = 0 if solid else 1
        view.insert_layer(view.end_layers(), properties)

    # Centre the drawing in a box of the image's shape
    box = result.top_cell().dbbox()
    scale = max(box.width() / (WIDTH - 16), box.height() / (HEIGHT - 16))
    target = db.DBox(box.center().x - scale * WIDTH / 2, box.center().y - scale * HEIGHT / 2,
                     box.center().x + scale * WIDTH / 2, box.center().y + scale * HEIGHT / 2)

    # Written beside the target first, so that a failed write leaves no
    # picture that looks current
    folder = os.path.dirname(os.path.abspath(path))
    try:
        handle, partial = tempfile.mkstemp(suffix=".png", dir=folder)
        os.close(handle)
    except OSError as error:
        fail(f"cannot write {path}: {error}")
    try:
        view.save_image_with_options(partial, WIDTH, HEIGHT, 0, 3, 0, target, False)
        with open(partial, "rb") as stream:
            if stream.read(8) != b"\x89PNG\r\n\x1a\n":
                raise OSError("no PNG data")
        os.replace(partial, path)
    except (OSError, RuntimeError) as error:
        os.remove(partial)
        fail(f"cannot write {path}: {error}")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layout_picture.py <gds> <png>")
    layout = read(sys.argv[1])
    result = picture(layout, layout.top_cell(), os.path.basename(sys.argv[1]))
    render(result, sys.argv[2])


if __name__ == "__main__":
    main()
