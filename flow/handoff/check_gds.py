"""GDS of a hardened level against its LEF abstract: top cell, outline, pin labels and fill layers."""

import re
import sys

import klayout.db as db

TOLERANCE = 0.005


def read_lef(path, cell):
    """SIZE, ORIGIN and the pin rectangles by layer of one macro."""
    words = re.findall(r";|[^\s;]+", re.sub(r"#[^\n]*", "", open(path).read()))
    macro = None
    pins = {}
    pin = layer = None
    obstruction = False
    index = 0
    while index < len(words):
        word = words[index]
        following = words[index + 1:index + 6]
        if word == "MACRO":
            macro = {"origin": (0.0, 0.0)} if following[0] == cell else None
        elif macro is None:
            pass
        elif word == "END" and following[0] == cell:
            return macro, pins
        elif word == "END" and following[0] == pin:
            pin = layer = None
        elif word == "END" and obstruction:
            obstruction = False
        elif word == "OBS":
            obstruction = True
        elif word == "SIZE":
            macro["size"] = (float(following[0]), float(following[2]))
        elif word == "ORIGIN":
            macro["origin"] = (float(following[0]), float(following[1]))
        elif word == "PIN" and pin is None:
            pin = following[0]
            pins[pin] = []
        elif word == "LAYER" and pin is not None and not obstruction:
            layer = following[0]
        elif word == "RECT" and pin is not None and not obstruction:
            if following[0] == "MASK":
                following = words[index + 3:index + 7]
            pins[pin].append((layer, tuple(float(number) for number in following[:4])))
        index += 1
    raise SystemExit(f"FAIL {path}: no complete MACRO {cell}")


def label_layers(lyt):
    """The GDS layer of each LEF layer's labels, from the technology's layer map."""
    found = {}
    for name, layer, datatype in re.findall(r"'(\w+)\.label : (\d+)/(\d+)'", open(lyt).read()):
        found[name] = (int(layer), int(datatype))
    return found


def outside(layout, top, outline):
    """Shapes beyond the LEF outline, by GDS layer, with the extent of each group."""
    strips = [db.DBox(box.left, box.bottom, box.right, box.top) for box in (
        db.DBox(-1e6, -1e6, 1e6, outline.bottom), db.DBox(-1e6, outline.top, 1e6, 1e6),
        db.DBox(-1e6, -1e6, outline.left, 1e6), db.DBox(outline.right, -1e6, 1e6, 1e6))]
    found = []
    for index in layout.layer_indexes():
        beyond = db.Region()
        for strip in strips:
            shapes = db.Region(top.begin_shapes_rec_overlapping(index, strip))
            beyond += shapes & db.Region(strip.to_itype(layout.dbu))
        beyond.merge()
        if not beyond.is_empty():
            extent = beyond.bbox().to_dtype(layout.dbu)
            found.append(f"beyond the outline on {layout.get_info(index)}: {beyond.count()} shapes within "
                         f"({extent.left:.3f} {extent.bottom:.3f}) ({extent.right:.3f} {extent.top:.3f})")
    return found


def fill_layers(lyt):
    """The GDS layer of each metal's fill, from the technology's layer map."""
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'(\w+)\.FILL : (\d+)/(\d+)'", open(lyt).read())}


def check_fill(layout, top, lyt, metals):
    """Fill of this level on the fill datatype of the given metals only, and none over a macro."""
    found = []
    mapped = fill_layers(lyt)
    allowed = {mapped[metal] for metal in metals if metal in mapped}
    if len(allowed) != len(metals):
        return [f"fill: {lyt} maps no fill layer for some of {' '.join(metals)}"]
    fill = layout.cell(f"{top.name}_DEF_FILL")
    if fill is None:
        return [f"fill: no cell {top.name}_DEF_FILL"]
    counts = {}
    for index in layout.layer_indexes():
        count = fill.shapes(index).size()
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = count
    for layer, count in sorted(counts.items()):
        if layer not in allowed:
            found.append(f"fill: {count} shapes on {layer[0]}/{layer[1]}, not a fill layer of {' '.join(metals)}")
    if not counts:
        found.append("fill: no fill shapes")
    macros = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if not name.startswith(("sky130_fd_sc_", "VIA_")) and name != fill.name:
            macros.insert(instance.bbox())
    for index in layout.layer_indexes():
        over = db.Region(fill.begin_shapes_rec(index)) & macros
        if not over.is_empty():
            found.append(f"fill: {over.count()} shapes on {layout.get_info(index)} over a macro")
    print("fill shapes by GDS layer: " + ", ".join(f"{layer[0]}/{layer[1]} {count}" for layer, count in sorted(counts.items())))
    return found


def main(gds, lef, lyt, cell, metals=""):
    macro, pins = read_lef(lef, cell)
    failures = []
    if "size" not in macro:
        failures.append(f"{lef}: MACRO {cell} has no SIZE")
    if not pins:
        failures.append(f"{lef}: MACRO {cell} has no PIN")

    layout = db.Layout()
    layout.read(gds)
    tops = [top.name for top in layout.top_cells()]
    if tops != [cell]:
        failures.append(f"top cell: the GDS has {tops}, the LEF names {cell}")
    top = layout.cell(cell)
    if top is None:
        raise SystemExit("\n".join(f"FAIL {failure}" for failure in failures))

    # Outline
    box = top.dbbox()
    origin_x, origin_y = macro["origin"]
    if "size" in macro:
        width, height = macro["size"]
        expected = (origin_x, origin_y, origin_x + width, origin_y + height)
        actual = (box.left, box.bottom, box.right, box.top)
        if any(abs(a - e) > TOLERANCE for a, e in zip(actual, expected)):
            failures.append("bounding box: GDS ({:.3f} {:.3f}) ({:.3f} {:.3f}), LEF ({:.3f} {:.3f}) ({:.3f} {:.3f})"
                            .format(*actual, *expected))
            failures += outside(layout, top, db.DBox(*expected))

    # Pin labels on each pin's own layer, inside one of its rectangles
    layers = label_layers(lyt)
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each():
            if shape.is_text():
                text = shape.dtext
                labels.setdefault(text.string, []).append(((info.layer, info.datatype), text.x, text.y))
    for pin, rects in pins.items():
        if not rects:
            failures.append(f"pin {pin}: no rectangle in the LEF")
            continue
        placed = False
        for layer, (x0, y0, x1, y1) in rects:
            if layer not in layers:
                failures.append(f"pin {pin}: no label layer for {layer} in {lyt}")
                continue
            for gds_layer, x, y in labels.get(pin, []):
                if (gds_layer == layers[layer]
                        and x0 + origin_x - TOLERANCE <= x <= x1 + origin_x + TOLERANCE
                        and y0 + origin_y - TOLERANCE <= y <= y1 + origin_y + TOLERANCE):
                    placed = True
        if not placed:
            failures.append(f"pin {pin}: no label of that name on its layer inside its LEF rectangle")

    if metals:
        failures += check_fill(layout, top, lyt, metals.split(","))

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS {gds}: top cell {cell}, outline {box.width():.3f} x {box.height():.3f} um, {len(pins)} pin labels")
    return 0


if __name__ == "__main__":
    if len(sys.argv) not in (5, 6):
        raise SystemExit("usage: check_gds.py GDS LEF LYT CELL [FILL_METALS]")
    sys.exit(main(*sys.argv[1:]))
