# every shape of the layout, on every layer, must lie outside the notch, whose edges the LEF gives as
# the part of the die that the abstract's M1 obstruction leaves free
# python3 checks/notch_shapes.py --lef LEF --gds GDS

import argparse
import collections
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    args = parser.parse_args()

    size = foreign = None
    obstruction = []
    layer = None
    in_obs = False
    with open(args.lef) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif words[:1] == ["FOREIGN"]:
                foreign = (float(words[2]), float(words[3]))
            elif words[:1] == ["OBS"]:
                in_obs = True
            elif in_obs and words == ["END"]:
                in_obs = False
            elif in_obs and words[:1] == ["LAYER"]:
                layer = words[1]
            elif in_obs and words[:1] == ["RECT"] and layer == "M1":
                obstruction.append(tuple(float(value) for value in words[1:5]))
    if size is None or foreign is None or not obstruction:
        sys.exit(f"FAIL {args.lef}: no SIZE, FOREIGN or obstruction on M1")

    layout = kdb.Layout()
    layout.read(args.gds)
    dbu = layout.dbu
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL {args.gds}: {len(tops)} top cells")
    top = tops[0]

    def to_gds(rect):
        return kdb.Box(round((rect[0] - foreign[0]) / dbu), round((rect[1] - foreign[1]) / dbu),
                       round((rect[2] - foreign[0]) / dbu), round((rect[3] - foreign[1]) / dbu))

    die = to_gds((0.0, 0.0) + size)
    free = (kdb.Region(die) - kdb.Region([to_gds(rect) for rect in obstruction])).merged()
    if free.count() != 1 or not free.is_box():
        sys.exit(f"FAIL {args.lef}: the free area under the M1 obstruction is no single rectangle")
    notch = free.bbox()
    if notch.area() < die.area() // 20:
        sys.exit(f"FAIL {args.lef}: the free area under the obstruction, {notch}, is too small for the notch")

    # shapes with area inside the notch, by layer, with the deepest reach past its edges
    counts = collections.Counter()
    depths = collections.Counter()
    examples = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = f"{info.layer}/{info.datatype}"
        shapes = top.begin_shapes_rec_overlapping(index, notch)
        while not shapes.at_end():
            shape = shapes.shape()
            if shape.is_text():
                point = shape.text.transformed(shapes.trans()).position()
                inside = kdb.Box(point, point) if notch.left < point.x < notch.right and \
                    notch.bottom < point.y < notch.top else kdb.Box()
            else:
                inside = (kdb.Region(shape.polygon.transformed(shapes.trans())) & kdb.Region(notch)).bbox()
            if not inside.empty() and (shape.is_text() or inside.area() > 0):
                counts[name] += 1
                depth = min(inside.right - notch.left, inside.top - notch.bottom)
                depths[name] = max(depths[name], depth)
                examples.setdefault(name, (shape.bbox().transformed(shapes.trans()), layout.cell(shapes.cell_index()).name))
            shapes.next()

    left = notch.left * dbu + foreign[0]
    bottom = notch.bottom * dbu + foreign[1]
    print(f"notch from x {left:.3f} um and y {bottom:.3f} um, {len(layout.layer_indexes())} layers read")
    for name in sorted(counts):
        box, cell = examples[name]
        print(f"FAIL layer {name}: {counts[name]} shapes reach into the notch, up to {depths[name] * dbu * 1000:.0f} nm, "
              f"first in {cell} at ({box.left * dbu + foreign[0]:.3f}, {box.bottom * dbu + foreign[1]:.3f})")
    total = sum(counts.values())
    if total:
        sys.exit(f"FAIL {total} shapes on {len(counts)} layers reach into the notch")
    print("PASS no shape reaches into the notch")


if __name__ == "__main__":
    main()
