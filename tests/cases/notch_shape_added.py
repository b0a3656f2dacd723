# bad input of the notch check: the hand-off GDS with one M2 box that crosses the notch's south edge
# by 20 nm, at the middle of the edge
# python3 tests/cases/notch_shape_added.py --gds GDS --output GDS

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cells()[0]
    outline = kdb.Region(top.shapes(layout.layer(235, 0)))
    notch = (kdb.Region(outline.bbox()) - outline).merged()
    if notch.count() != 1:
        sys.exit(f"{args.gds}: the die area is no L")
    edge = notch.bbox()
    middle = (edge.left + edge.right) // 2
    reach = round(0.020 / layout.dbu)
    box = kdb.Box(middle, edge.bottom - reach, middle + round(0.2 / layout.dbu), edge.bottom + reach)
    top.shapes(layout.layer(20, 0)).insert(box)
    layout.write(args.output)
    print(f"M2 box {box} added across the notch's south edge")


if __name__ == "__main__":
    main()
