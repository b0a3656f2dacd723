# The platform's SRAM macros have no layout, so the routed GDS leaves their cells empty. The
# hand-off GDS puts each one's LEF abstract in its cell: the outline, and the pins on their pin
# layers with their labels. Obstructions are not drawn, since they are keep-outs, not metal.
# cd BUILD && python3 flow/gds_abstracts.py --gds final.gds --def final.def --tech klayout.lyt --output GDS

import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--cells", default=r"fakeram.*")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # the DEF with every macro's LEF geometry, on the platform's layer map
    tech = kdb.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.produce_obstructions = False
    abstracts = kdb.Layout()
    abstracts.read(args.def_file, options)

    layout = kdb.Layout()
    layout.read(args.gds)
    if abs(layout.dbu - abstracts.dbu) > 1e-9:
        sys.exit(f"database units differ: {layout.dbu} in {args.gds}, {abstracts.dbu} from {args.def_file}")

    filled = []
    for cell in layout.each_cell():
        if not re.fullmatch(args.cells, cell.name):
            continue
        if not cell.is_empty():
            sys.exit(f"{cell.name} already holds layout")
        source = abstracts.cell(cell.name)
        if source is None:
            sys.exit(f"{cell.name}: no abstract in {args.def_file} and its LEFs")
        shapes = 0
        for index in abstracts.layer_indexes():
            info = abstracts.get_info(index)
            if info.layer < 0 or source.shapes(index).is_empty():
                continue
            cell.shapes(layout.layer(info.layer, info.datatype)).insert(source.shapes(index))
            shapes += source.shapes(index).size()
        if not shapes:
            sys.exit(f"{cell.name}: its abstract has no shape on a mapped layer")
        filled.append(f"{cell.name} ({shapes} shapes)")
    if not filled:
        sys.exit(f"no cell matches {args.cells}")

    # the die area as the L that it is, and no placement blockage: the stream draws the DEF's die
    # area as a rectangle over the notch and the notch's placement blockage on a layer of its own,
    # and neither may reach the equalizer's layout at the top level
    with open(args.def_file) as file:
        text = file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    blockages = re.search(r"\nBLOCKAGES \d+ ;\n(.*?)\nEND BLOCKAGES", text, re.S)
    notches = re.findall(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                         blockages.group(1) if blockages else "")
    if len(notches) != 1:
        sys.exit(f"{args.def_file}: {len(notches)} placement blockages, where the notch is the only one")
    notch = [float(value) / units for value in notches[0]]

    def box(values):
        return kdb.Box(*(round(value / layout.dbu) for value in values))

    top = layout.top_cells()[0]
    with open(args.tech) as file:
        layer_map = {name: (int(layer), int(datatype))
                     for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", file.read())}
    mapped = set(layer_map.values())
    die_layer = [info for info in (layout.get_info(index) for index in layout.layer_indexes())
                 if (info.layer, info.datatype) == layer_map.get("DIEAREA")]
    if len(die_layer) != 1:
        sys.exit(f"{args.gds}: no die area layer")
    die_index = layout.layer(die_layer[0])
    top.shapes(die_index).clear()
    outline = (kdb.Region(box(die)) - kdb.Region(box(notch))).merged()
    top.shapes(die_index).insert(outline)
    removed = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = top.shapes(index)
        if (info.layer, info.datatype) in mapped or shapes.size() != 1:
            continue
        shape = next(iter(shapes.each()))
        if shape.is_box() and shape.box == box(notch):
            shapes.clear()
            removed.append(f"{info.layer}/{info.datatype}")
    if len(removed) != 1:
        sys.exit(f"{args.gds}: the notch's placement blockage was found on {len(removed)} layers")

    layout.write(args.output)
    print(f"abstracts in {', '.join(filled)}; die area drawn as the L, "
          f"placement blockage on layer {removed[0]} left out")



if __name__ == "__main__":
    main()
