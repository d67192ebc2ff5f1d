import os
import sys

import klayout.db as db

# TopVia2 and TopMetal2 belong to the chip.
CHIP_LAYERS = {133: "TopVia2", 134: "TopMetal2"}
METAL1 = 8


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_gds_layers.py LAYOUT.gds")
    path = sys.argv[1]
    if not os.path.isfile(path):
        raise SystemExit(f"check_gds_layers: {path} is missing")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"check_gds_layers: {path} has {len(tops)} top cells, expected 1")
    top = tops[0]

    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = 0
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
        counts[info.layer] = counts.get(info.layer, 0) + shapes
    if counts.get(METAL1, 0) == 0:
        raise SystemExit(f"check_gds_layers: {path} has no Metal1 shape, so it is no layout of the block")

    failed = False
    for number, name in CHIP_LAYERS.items():
        print(f"{name:<10} {number:>4} {counts.get(number, 0):>8} shapes")
        if counts.get(number, 0):
            failed = True
    if failed:
        print(f"check_gds_layers: {top.name} has shapes on layers that belong to the chip")
        sys.exit(1)
    print(f"check_gds_layers: {top.name} has nothing on TopVia2 or TopMetal2")


if __name__ == "__main__":
    main()
