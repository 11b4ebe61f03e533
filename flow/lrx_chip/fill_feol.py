#!/usr/bin/env python3
"""Activ and GatPoly fill of a chip GDS in the space that no cell covers, inside the seal ring."""

import argparse
import sys

import klayout.db as db

EDGE_SEAL = (39, 0)
EDGE_SEAL_BOUNDARY = (39, 4)
ACTIV = (1, 0)
GATPOLY = (5, 0)
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
# Layers that the fillers keep their distance from: Activ, GatPoly, Cont, nSD, nSD block, SalBlock, pSD,
# TRANS, NWell, nBuLay and PWell block
FEOL_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (28, 0), (14, 0), (26, 0), (31, 0), (32, 0), (46, 21)]

# Fill tile, 5 um square: an Activ filler of 3.4 um with a GatPoly filler bar across it, as a dummy gate
# with 0.2 um end caps (GFil.j asks 0.18). The bar stays 0.3 um inside the Activ filler at top and bottom.
TILE = 5.0
ACTIV_BOX = (0.8, 0.8, 4.2, 4.2)
GATPOLY_BOX = (0.6, 1.1, 4.4, 3.9)
# What the tiles leave of the free space takes a second, GatPoly-only tile
STRIP_TILE = 2.5
STRIP_GATPOLY_BOX = (0.6, 0.6, 1.9, 1.9)
# Distance from the outline of a cell with front-end shapes. With the tiles' insets of 0.6 um or more, every
# filler keeps the kit's 1.1 um from the cell's Activ, GatPoly, Cont, implants and NWell (AFil.c, AFil.d,
# GFil.d, GFil.e).
CELL_MARGIN = 0.6

# Global density limits (AFil.g, AFil.g1, GFil.g)
ACTIV_DENSITY = (0.35, 0.55)
GATPOLY_DENSITY_MIN = 0.15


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

    def shapes(cell, layers):
        region = db.Region()
        for layer, datatype in layers:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region.insert(cell.begin_shapes_rec(index))
        return region

    seal = db.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
    if seal.is_empty():
        sys.exit("fill_feol: no seal ring in the layout")
    inside = seal.holes()

    # Keep-out of every cell
    # Fill never lies over a cell, since the GDS may add no device layer over one, but only cells with
    # front-end shapes need the margin. Bond pads, vias and the router's metal fill draw none, so fill may
    # come up to their outlines. The router's metal fill is one cell that spans the core, which leaves the
    # macro halos empty.
    # The seal ring's corners reach into its hole on the device and implant layers, so its shapes count
    # instead of its outline.
    front_end = {}
    spaced = db.Region()
    plain = db.Region()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith("sealring"):
            spaced.insert(shapes(cell, FEOL_LAYERS).transformed(instance.cplx_trans))
            continue
        if cell.cell_index() not in front_end:
            front_end[cell.cell_index()] = not shapes(cell, FEOL_LAYERS).is_empty()
        if front_end[cell.cell_index()]:
            spaced.insert(instance.bbox())
        else:
            plain.insert(instance.bbox())
    free = inside - spaced.merged().sized(round(CELL_MARGIN / dbu)) - plain.merged()

    # Tiles
    tile = layout.create_cell("lrx_fill_feol")
    tile.shapes(layout.layer(*ACTIV_FILL)).insert(box(*ACTIV_BOX))
    tile.shapes(layout.layer(*GATPOLY_FILL)).insert(box(*GATPOLY_BOX))
    strips = db.Region()
    unfilled = db.Region()
    top.fill_region(free, tile.cell_index(), box(0, 0, TILE, TILE), None, strips, db.Vector(), unfilled)
    strips += unfilled

    strip_tile = layout.create_cell("lrx_fill_feol_strip")
    strip_tile.shapes(layout.layer(*GATPOLY_FILL)).insert(box(*STRIP_GATPOLY_BOX))
    top.fill_region(strips, strip_tile.cell_index(), box(0, 0, STRIP_TILE, STRIP_TILE), None)

    # Global densities over the seal ring's boundary, as the kit's density deck takes them
    chip = db.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL_BOUNDARY))).area()
    if chip == 0:
        sys.exit("fill_feol: no seal ring boundary in the layout")
    activ = shapes(top, [ACTIV, ACTIV_FILL]).area() / chip
    gatpoly = shapes(top, [GATPOLY, GATPOLY_FILL]).area() / chip
    activ_fill = shapes(top, [ACTIV_FILL]).area() / chip
    gatpoly_fill = shapes(top, [GATPOLY_FILL]).area() / chip
    print(f"fill_feol: Activ {100 * activ:.2f}% of the chip, filler {100 * activ_fill:.2f}%")
    print(f"fill_feol: GatPoly {100 * gatpoly:.2f}% of the chip, filler {100 * gatpoly_fill:.2f}%")
    failures = []
    if not ACTIV_DENSITY[0] <= activ <= ACTIV_DENSITY[1]:
        failures.append(f"Activ density outside {ACTIV_DENSITY[0]:.0%} to {ACTIV_DENSITY[1]:.0%}")
    if gatpoly < GATPOLY_DENSITY_MIN:
        failures.append(f"GatPoly density below {GATPOLY_DENSITY_MIN:.0%}")
    for failure in failures:
        print(f"fill_feol: {failure}", file=sys.stderr)
    if failures:
        sys.exit(1)

    layout.write(args.target)


if __name__ == "__main__":
    main()
