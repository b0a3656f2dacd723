import argparse
import os
import re
import sys

import klayout.db as kdb


def read_lef(path):
    size = None
    foreign = (0.0, 0.0)
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obs = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "FOREIGN" and len(words) >= 4:
                foreign = (float(words[2]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "rects": []}
            elif words[0] == "USE" and pin:
                pins[pin]["use"] = words[1]
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 1 and in_obs:
                in_obs = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = tuple(float(value) for value in words[1:5])
                if in_obs:
                    obstructions.setdefault(layer, []).append(rect)
                elif pin:
                    pins[pin]["rects"].append((layer, rect))
            elif words[0] == "POLYGON":
                raise SystemExit(f"{path}: POLYGON is not handled")
    if size is None:
        raise SystemExit(f"{path}: no SIZE")
    return size, foreign, pins, obstructions


# the platform's stream layer map, e.g. 'M3.PIN : 30/251'
def read_layer_map(path):
    with open(path) as file:
        text = file.read()
    found = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        found[name] = (int(layer), int(datatype))
    return found


def read_pins(path):
    pins = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 5:
                raise SystemExit(f"{path}:{number}: not name, side, layer, x and y")
            pins.append((words[0], words[1], words[2], float(words[3]), float(words[4])))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--gds")
    parser.add_argument("--built-pins")
    parser.add_argument("--pins", required=True, help="the team's pin order")
    parser.add_argument("--south-band", type=float, default=0.0)
    parser.add_argument("--layer-map", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyt"))
    args = parser.parse_args()
    lef_path = args.lef or os.path.join(args.views, "chest.lef")
    gds_path = args.gds or os.path.join(args.views, "chest.gds")
    built_path = args.built_pins or os.path.join(args.views, "chest_pins.txt")
    faults = []

    size, foreign, lef_pins, obstructions = read_lef(lef_path)
    layer_map = read_layer_map(args.layer_map)
    layout = kdb.Layout()
    layout.read(gds_path)
    dbu = layout.dbu
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != "chest":
        raise SystemExit(f"{gds_path}: top cells {[cell.name for cell in tops]}, where chest alone is expected")
    top = tops[0]
    print(f"read {lef_path} and {gds_path}")

    # the GDS keeps the database's coordinates, FOREIGN places them in the macro
    def to_gds(rect):
        return kdb.Box(round((rect[0] - foreign[0]) / dbu), round((rect[1] - foreign[1]) / dbu),
                       round((rect[2] - foreign[0]) / dbu), round((rect[3] - foreign[1]) / dbu))

    die = to_gds((0.0, 0.0, size[0], size[1]))
    outline_layer = layout.find_layer(*layer_map["DIEAREA"])
    outline = kdb.Region(top.shapes(outline_layer)) if outline_layer is not None else kdb.Region()
    if outline.bbox() != die:
        faults.append(f"die {outline.bbox()} in the GDS, {die} from the LEF")
    if not top.bbox().inside(die):
        faults.append(f"layout {top.bbox()} reaches outside the die {die}")
    print(f"die: {die.width() * dbu:.3f} x {die.height() * dbu:.3f} um at "
          f"{die.left * dbu:.3f} {die.bottom * dbu:.3f}")

    # every LEF pin shape is a pin shape of its net in the GDS, with its label on it
    gds_pins = {}
    gds_labels = {}
    for name, (layer, datatype) in layer_map.items():
        if name.endswith(".PIN") or name.endswith(".LABEL"):
            index = layout.find_layer(layer, datatype)
            if index is None:
                continue
            for shape in top.shapes(index).each():
                metal = name.rsplit(".", 1)[0]
                if shape.is_text():
                    gds_labels.setdefault((shape.text_string, metal), []).append(kdb.Point(shape.text.x, shape.text.y))
                else:
                    net = shape.property(1)
                    gds_pins.setdefault((net, metal), []).append(shape.box)
    matched = 0
    for name, pin in lef_pins.items():
        if not pin["rects"]:
            faults.append(f"{name}: no shape in the LEF")
        for layer, rect in pin["rects"]:
            box = to_gds(rect)
            if box not in gds_pins.get((name, layer), []):
                faults.append(f"{name}: no {layer} pin shape at {rect} in the GDS")
            else:
                matched += 1
        labels = [point for layer, rect in pin["rects"]
                  for point in gds_labels.get((name, layer), []) if to_gds(rect).contains(point)]
        if not labels:
            faults.append(f"{name}: no label on its pin in the GDS")
    lef_keys = {(name, layer) for name, pin in lef_pins.items() for layer, rect in pin["rects"]}
    for key in sorted(set(gds_pins) - lef_keys, key=str):
        faults.append(f"{key[0]}: {key[1]} pin shape in the GDS but not in the LEF")
    extra = sum(len(boxes) for boxes in gds_pins.values()) - matched
    if extra > 0:
        faults.append(f"{extra} pin shapes in the GDS that the LEF does not have")
    supplies = sorted(name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND"))
    print(f"pins: {len(lef_pins)} in the LEF ({', '.join(supplies)} among them), {matched} shapes matched in the GDS")

    # the notch: one rectangle free of the obstruction of every layer that the block fills, and
    # every metal and via shape of the layout in it under its own layer's obstruction or pin
    covered = {layer: kdb.Region([to_gds(rect) for rect in rects]) for layer, rects in obstructions.items()}
    free = kdb.Region()
    for layer, region in covered.items():
        if region.area() > die.area() / 2:
            free += kdb.Region(die) - region
    notches = [polygon.bbox() for polygon in free.merged().each()]
    if len(notches) != 1 or notches[0].right != die.right or notches[0].top != die.top:
        faults.append(f"the free area is {[str(box) for box in notches]}, where one notch at the north-east corner is expected")
    else:
        notch = notches[0]
        share = max((region & kdb.Region(notch)).area() / notch.area() for region in covered.values())
        print(f"notch: {notch.left * dbu:.3f} {notch.bottom * dbu:.3f} {notch.right * dbu:.3f} {notch.top * dbu:.3f} um, "
              f"at most {share:.2%} of it obstructed on one of {len(covered)} layers")
        if share > 0.01:
            faults.append(f"{share:.2%} of the notch obstructed on one layer")
        if not (outline.merged() ^ (kdb.Region(die) - kdb.Region(notch))).is_empty():
            faults.append(f"the die area in the GDS, {[str(polygon) for polygon in outline.merged().each()]}, "
                          f"is not the die less the notch")
        pin_regions = {}
        for pin in lef_pins.values():
            for layer, rect in pin["rects"]:
                pin_regions.setdefault(layer, kdb.Region()).insert(to_gds(rect))
        for name, value in layer_map.items():
            if not re.fullmatch(r"(M|V)\d(\.PIN)?", name):
                continue
            index = layout.find_layer(*value)
            if index is None:
                continue
            layer = name.split(".")[0]
            allowed = covered.get(layer, kdb.Region()) + pin_regions.get(layer, kdb.Region())
            shapes = top.begin_shapes_rec_overlapping(index, notch.enlarged(-1, -1))
            while not shapes.at_end():
                box = shapes.shape().bbox().transformed(shapes.trans())
                if not ((kdb.Region(box) & kdb.Region(notch)) - allowed).is_empty():
                    faults.append(f"{name} shape {box} in the notch, outside the obstruction")
                    break
                shapes.next()

    # each sram cell holds its abstract, an outline and labelled pins, to be replaced at the top
    pin_layers = [layout.find_layer(*value) for name, value in layer_map.items() if name.endswith(".PIN")]
    label_layers = [layout.find_layer(*value) for name, value in layer_map.items() if name.endswith(".LABEL")]
    srams = sorted((cell for cell in layout.each_cell() if cell.name.startswith("fakeram")), key=lambda cell: cell.name)
    if not srams:
        faults.append("no SRAM cell in the GDS")
    for cell in srams:
        pin_shapes = sum(cell.shapes(index).size() for index in pin_layers if index is not None)
        labels = sum(cell.shapes(index).size() for index in label_layers if index is not None)
        if not pin_shapes or not labels:
            faults.append(f"{cell.name}: {pin_shapes} pin shapes and {labels} labels, where its abstract is expected")
        else:
            print(f"{cell.name}: abstract of {pin_shapes} pin shapes and {labels} labels")

    # pin order as built, against the team's with the south edge raised by the band
    built = read_pins(built_path)
    team = read_pins(args.pins)
    if len(built) != len(team):
        faults.append(f"{len(built)} pins in {built_path}, {len(team)} in {args.pins}")
    for have, want in zip(built, team):
        want_y = want[4] + (args.south_band if want[1] == "south" else 0.0)
        if have[:3] != want[:3] or abs(have[3] - want[3]) > 5e-4 or abs(have[4] - want_y) > 5e-4:
            faults.append(f"pin order: {' '.join(map(str, have))} where {args.pins} gives "
                          f"{want[0]} {want[1]} {want[2]} {want[3]:.3f} {want_y:.3f}")
    for name, side, layer, x, y in built:
        pin = lef_pins.get(name)
        if pin is None:
            faults.append(f"{name} of {built_path} is not in the LEF")
            continue
        centres = [to_gds(rect).center() for pin_layer, rect in pin["rects"] if pin_layer == layer]
        if not any(abs(point.x * dbu - x) < 1e-3 and abs(point.y * dbu - y) < 1e-3 for point in centres):
            faults.append(f"{name}: {built_path} gives {layer} {x:.3f} {y:.3f}, the LEF does not")
    print(f"pin order: {len(built)} pins in {built_path} against {args.pins}, south band {args.south_band} um")

    for fault in faults[:40]:
        print(f"fail: {fault}")
    if faults:
        print(f"views layout check: {len(faults)} faults")
        return 1
    print("views layout check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
