#!/usr/bin/env python3
"""Activ and GatPoly fill of a chip GDS in the space that no cell covers, inside the seal ring."""

import argparse

import klayout.db as db

EDGE_SEAL = (39, 0)
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
# Layers that the fillers keep their distance from: Activ, GatPoly, Cont, nSD, nSD block, SalBlock, pSD,
# TRANS, NWell, nBuLay and PWell block
FEOL_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (28, 0), (14, 0), (26, 0), (31, 0), (32, 0), (46, 21)]

# Tile of the kit's fill rules: Activ filler 3.4 um square, 1.6 um apart across and 3.6 um along y, and a
# GatPoly filler bar between the rows, 1.1 um from the Activ filler on both sides
TILE_X = 5.0
TILE_Y = 7.0
ACTIV_BOX = (0.8, 0.5, 4.2, 3.9)
GATPOLY_BOX = (0.7, 5.0, 4.3, 6.4)
# Distance from any cell outline, which covers the fillers' spacing to wells, contacts and devices in it
CELL_MARGIN = 1.5


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()
    dbu = layout.dbu

    def box(x0, y0, x1, y1):
        return db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))

    # Inside the seal ring, outside every cell but the ring
    seal = db.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
    if seal.is_empty():
        raise SystemExit("fill_feol: no seal ring in the layout")
    inside = seal.holes()
    # The ring's own corners reach into its hole on the device and implant layers, so its shapes count too
    cells = db.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith("sealring"):
            for layer, datatype in FEOL_LAYERS:
                shapes = instance.cell.begin_shapes_rec(layout.layer(layer, datatype))
                cells.insert(db.Region(shapes).transformed(instance.cplx_trans))
        else:
            cells.insert(instance.bbox())
    free = inside - cells.merged().sized(round(CELL_MARGIN / dbu))

    tile = layout.create_cell("lrx_fill_feol")
    tile.shapes(layout.layer(*ACTIV_FILL)).insert(box(*ACTIV_BOX))
    tile.shapes(layout.layer(*GATPOLY_FILL)).insert(box(*GATPOLY_BOX))
    top.fill_region(free, tile.cell_index(), box(0, 0, TILE_X, TILE_Y), None)

    die = top.bbox().area()
    for name, layer in (("Activ", ACTIV_FILL), ("GatPoly", GATPOLY_FILL)):
        filled = db.Region(top.begin_shapes_rec(layout.layer(*layer))).area()
        print(f"fill_feol: {name} filler covers {100 * filled / die:.1f}% of the die")
    layout.write(args.target)


if __name__ == "__main__":
    main()
