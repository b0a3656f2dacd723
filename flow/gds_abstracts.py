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

    layout.write(args.output)
    print(f"abstracts in {', '.join(filled)}")


if __name__ == "__main__":
    main()
