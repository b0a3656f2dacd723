# The routed rails, straps and a few wires reach some tens of nanometres past the outline into the
# notch, which the abstract leaves free. Each such metal or via shape of the GDS is added, clipped
# to the notch, to the abstract's obstruction on its layer.
# python3 flow/lef_notch.py --lef LEF --gds GDS --layer-map LYT --output LEF

import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.layer_map) as file:
        layer_map = {name: (int(layer), int(datatype))
                     for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", file.read())}
    drawn = {name: value for name, value in layer_map.items() if re.fullmatch(r"(M|V)\d", name)}

    with open(args.lef) as file:
        lines = file.read().splitlines()
    size = foreign = None
    obstruction = []
    obs_end = None
    layer_ends = {}
    layer = None
    in_obs = False
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        elif words[:1] == ["FOREIGN"]:
            foreign = (float(words[2]), float(words[3]))
        elif words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words == ["END"]:
            in_obs = False
            obs_end = number
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
            layer_ends[layer] = number
        elif in_obs and words[:1] == ["RECT"]:
            layer_ends[layer] = number
            if layer == "M1":
                obstruction.append(tuple(float(value) for value in words[1:5]))
    if size is None or foreign is None or obs_end is None or not obstruction:
        sys.exit(f"{args.lef}: no SIZE, FOREIGN or obstruction on M1")

    layout = kdb.Layout()
    layout.read(args.gds)
    dbu = layout.dbu
    top = layout.top_cells()[0]

    def to_gds(rect):
        return kdb.Box(round((rect[0] - foreign[0]) / dbu), round((rect[1] - foreign[1]) / dbu),
                       round((rect[2] - foreign[0]) / dbu), round((rect[3] - foreign[1]) / dbu))

    die = to_gds((0.0, 0.0) + size)
    free = (kdb.Region(die) - kdb.Region([to_gds(rect) for rect in obstruction])).merged()
    if free.count() != 1 or not free.is_box():
        sys.exit(f"{args.lef}: the free area under the obstruction is no single rectangle")
    notch = free.bbox()

    # shapes in the notch, clipped to it, in the LEF's coordinates
    added = {}
    depth = 0
    for name, value in drawn.items():
        index = layout.find_layer(*value)
        if index is None:
            continue
        region = kdb.Region()
        shapes = top.begin_shapes_rec_overlapping(index, notch.enlarged(-1, -1))
        while not shapes.at_end():
            clipped = shapes.shape().bbox().transformed(shapes.trans()) & notch
            if not clipped.empty() and clipped.area() > 0:
                region.insert(clipped)
                depth = max(depth, min(clipped.right - notch.left, clipped.top - notch.bottom))
            shapes.next()
        pieces = region.merged().decompose_trapezoids_to_region(kdb.Polygon.TD_htrapezoids)
        boxes = sorted((piece.bbox() for piece in pieces.each()), key=lambda box: (box.bottom, box.left))
        if boxes:
            added[name] = [(box.left * dbu + foreign[0], box.bottom * dbu + foreign[1],
                            box.right * dbu + foreign[0], box.top * dbu + foreign[1]) for box in boxes]

    def rects(layer):
        return [f"     RECT  {left:.10g} {bottom:.10g} {right:.10g} {top:.10g} ;"
                for left, bottom, right, top in added[layer]]

    inserts = {}
    for layer in added:
        if layer in layer_ends:
            inserts.setdefault(layer_ends[layer], []).extend(rects(layer))
        else:
            inserts.setdefault(obs_end - 1, []).extend([f"    LAYER {layer} ;"] + rects(layer))
    result = []
    for number, line in enumerate(lines):
        result.append(line)
        result.extend(inserts.get(number, []))
    with open(args.output, "w") as file:
        file.write("\n".join(result) + "\n")

    count = sum(len(boxes) for boxes in added.values())
    print(f"{args.output}: {count} rectangles on {' '.join(sorted(added))} reach into the notch, at most "
          f"{depth * dbu * 1000:.0f} nm past its edges, added to the obstruction")


if __name__ == "__main__":
    main()
