import argparse
import os

import klayout.db as db

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
BOUNDARY = (189, 4)
CELLS = ["sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_dfrbp_1", "sg13g2_buf_2", "sg13g2_fill_2", "sg13g2_nor2_1"]


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="drc_extra_bad")
    arguments = parser.parse_args()

    library = db.Layout()
    library.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds",
                              "sg13g2_stdcell.gds"))
    layout = db.Layout()
    layout.dbu = library.dbu
    top = layout.create_cell(arguments.top)

    # one row of kit cells, abutted
    x = 0.0
    for name in CELLS:
        source = library.cell(name)
        target = layout.create_cell(name)
        target.copy_tree(source)
        top.insert(db.DCellInstArray(target.cell_index(), db.DTrans(x, 0.0)))
        x += source.dbbox_per_layer(library.find_layer(*BOUNDARY)).width()

    # Metal2 island of 0.10 um2, under the 0.144 um2 minimum area
    box(top, layout, METAL2, 2.0, 6.0, 2.2, 6.5)

    # Metal2 wire that ends flush with its Via1, so no end cap
    box(top, layout, METAL1, 5.845, 5.845, 6.345, 6.345)
    box(top, layout, VIA1, 6.0, 6.0, 6.19, 6.19)
    box(top, layout, METAL2, 6.0, 5.995, 9.0, 6.195)

    # 4 x 4 Via1 array at 0.22 um space, legal for a small group but not for an array
    box(top, layout, METAL1, 9.0, 5.0, 11.0, 7.0)
    box(top, layout, METAL2, 9.0, 5.0, 11.0, 7.0)
    for column in range(4):
        for row in range(4):
            left = 9.275 + 0.41 * column
            bottom = 5.275 + 0.41 * row
            box(top, layout, VIA1, left, bottom, left + 0.19, bottom + 0.19)

    layout.write(arguments.out)


if __name__ == "__main__":
    main()
