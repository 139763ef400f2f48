# Wire ends with an explicit extension

"""Check that the GDS holds every routed wire segment that ends with an explicit extension.

Usage: check_wire_ends.py DEF GDS TECH_LEF

The router ends some ECO wires a few nm past a via with an extension of 0, which the
database and the DEF keep. Each such segment is drawn from the DEF as the database
stores it, and the GDS metal of its layer, cells included, must cover it.
"""

import re
import sys

import klayout.db as db

GDS_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}


def layer_widths(path):
    """Return each metal layer's default width in um from a technology LEF."""
    widths = {}
    layer = None
    for line in open(path):
        found = re.match(r"\s*LAYER\s+(\S+)", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"\s*WIDTH\s+([\d.]+)\s*;", line)
        if found and layer in GDS_LAYERS and layer not in widths:
            widths[layer] = float(found.group(1))
    missing = [name for name in GDS_LAYERS if name not in widths]
    if missing:
        print(f"check_wire_ends: no width for {', '.join(missing)} in {path}")
        sys.exit(2)
    return widths


def explicit_ends(path, widths):
    """Yield (net, layer, box, DEF units) for every segment with an explicit extension."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    body = text[start:text.index("\nEND NETS", start)]
    for statement in body.split(";\n"):
        found = re.match(r"\s*-\s+(\S+)", statement)
        if not found:
            continue
        net = found.group(1)
        for route in re.split(r"\+ (?:ROUTED|FIXED|COVER)|\bNEW\b", statement)[1:]:
            tokens = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(\d+))?\s*\)|(\b[A-Za-z]\w*\b)", route)
            if not tokens or tokens[0][3] not in GDS_LAYERS:
                continue
            layer = tokens[0][3]
            previous = None
            for x, y, extension, word in tokens[1:]:

                # Follow the layer through each via
                if word:
                    if word in ("RECT", "VIRTUAL"):
                        break
                    via = re.match(r"VIA(\d)(\d)", word)
                    if via:
                        lower, upper = f"M{via.group(1)}", f"M{via.group(2)}"
                        layer = upper if layer == lower else lower
                    continue

                # Draw a segment that has an explicit extension at either end
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y),
                         None if extension == "" else int(extension))
                if previous is not None and point[:2] != previous[:2] and (point[2], previous[2]) != (None, None):
                    half = round(widths[layer] * units / 2)
                    (ax, ay, ae), (bx, by, be) = sorted(
                        (px, py, half if pe is None else pe) for px, py, pe in (previous, point))
                    if ay == by:
                        box = (ax - ae, ay - half, bx + be, by + half)
                    else:
                        box = (ax - half, ay - ae, bx + half, by + be)
                    yield net, layer, box, units
                previous = point


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    def_path, gds_path, lef_path = sys.argv[1:]
    for path in (def_path, gds_path, lef_path):
        try:
            open(path).close()
        except OSError as error:
            print(f"check_wire_ends: cannot read {path}: {error}")
            return 2
    widths = layer_widths(lef_path)

    # Read the GDS metal, cells included
    print(f"check_wire_ends: reading {gds_path}")
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    metal = {}
    for name, number in GDS_LAYERS.items():
        index = layout.find_layer(number, 0)
        metal[name] = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
        metal[name].merge()

    # Compare the segments, one layer at a time
    print(f"check_wire_ends: reading {def_path}")
    segments = list(explicit_ends(def_path, widths))
    missing = []
    for name in GDS_LAYERS:
        drawn = []
        for net, layer, box, units in segments:
            if layer == name:
                scale = 1.0 / (units * layout.dbu)
                drawn.append((net, db.Box(*[round(value * scale) for value in box])))
        if not drawn:
            continue
        uncovered = db.Region([box for net, box in drawn]) - metal[name]
        if uncovered.is_empty():
            continue
        for net, box in drawn:
            if not (db.Region(box) - metal[name]).is_empty():
                missing.append((net, name, box))

    # Report
    print(f"check_wire_ends: {len(segments)} wire segments with an explicit extension")
    for net, layer, box in missing:
        print(f"check_wire_ends: MISSING {net} on {layer} at "
              f"{box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f} {box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f} um")
    if not segments:
        print("check_wire_ends: FAIL, no segment with an explicit extension was found")
        return 1
    if missing:
        print(f"check_wire_ends: FAIL, {len(missing)} of {len(segments)} not covered by the GDS")
        return 1
    print(f"check_wire_ends: pass, all {len(segments)} covered by the GDS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
