# ==============================================================================
# handoff_gds_pins.py : pin shapes, labels and outline of a GDS
# ==============================================================================

import re
import sys

import klayout.db as db


def layer_map(technology):
    """Layer names by (layer, datatype), from the layer map of a KLayout technology."""
    with open(technology) as stream:
        text = stream.read()
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    return names


def microns(value, dbu):
    return f"{value * dbu:.3f}"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: handoff_gds_pins.py LAYOUT.gds TECHNOLOGY.lyt")
    layout = db.Layout()
    layout.read(sys.argv[1])
    names = layer_map(sys.argv[2])
    if not names:
        sys.exit(f"handoff_gds_pins: no layer map in {sys.argv[2]}")
    top = layout.top_cell()
    dbu = layout.dbu

    outline = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get((info.layer, info.datatype), "")
        shapes = top.shapes(index)
        if name == "DIEAREA":
            outline = top.bbox_per_layer(index)
        elif name.endswith(".PIN"):
            metal = name[:-4]
            for shape in shapes.each():
                box = shape.bbox()
                print("shape", metal, *(microns(v, dbu) for v in (box.left, box.bottom, box.right, box.top)))
        elif name.endswith(".LABEL"):
            metal = name[:-6]
            for shape in shapes.each():
                if shape.is_text():
                    point = shape.text_trans.disp
                    print("label", metal, shape.text_string, microns(point.x, dbu), microns(point.y, dbu))

    # A layout without its die outline can't be held against the abstract
    if outline is None or outline.empty():
        sys.exit("handoff_gds_pins: no DIEAREA shape in the top cell")
    print("outline", top.name, *(microns(v, dbu) for v in (outline.left, outline.bottom, outline.right, outline.top)))


if __name__ == "__main__":
    main()
