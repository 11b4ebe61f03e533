#!/usr/bin/env python3
"""Area, front-end-free area and GatPoly of each class of area on the chip, to plan the front-end fill."""

import argparse
import re

import klayout.db as db

EDGE_SEAL = (39, 0)
GATPOLY = [(5, 0), (5, 22)]
# Drawn front-end layers: Activ, GatPoly, Cont, nSD, nSD block, pSD, TRANS, SalBlock, NWell, nBuLay,
# PWell block
FEOL_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21)]
# GatPoly filler keeps 1.1 um from all of these (GFil.d, GFil.e, GFil.f)
GATPOLY_FILL_SPACE = 1.1
MACRO_HALO = 5.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("floorplan", help="floorplan.mk with CORE_AREA")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    scale = dbu * dbu

    def um(value):
        return round(value / dbu)

    def layers(pairs):
        region = db.Region()
        for layer, datatype in pairs:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region.insert(top.begin_shapes_rec(index))
        return region.merged()

    with open(args.floorplan) as handle:
        core_values = re.search(r"CORE_AREA = (\S+) (\S+) (\S+) (\S+)", handle.read()).groups()
    core = db.Region(db.Box(*(um(float(value)) for value in core_values)))

    # Cell boxes by kind
    kinds = {"pad": db.Region(), "io_filler": db.Region(), "bond_pad": db.Region(), "macro": db.Region(),
             "logic": db.Region(), "core_filler": db.Region()}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(("sealring", "VIA_", "lrx_fill")) or name.endswith("_DEF_FILL"):
            continue
        if name.startswith("sg13g2_Filler"):
            kind = "io_filler"
        elif name.startswith("sg13g2_IOPad") or name.startswith("sg13g2_Corner"):
            kind = "pad"
        elif name.startswith("bondpad"):
            kind = "bond_pad"
        elif name.startswith("sg13g2_fill_"):
            kind = "core_filler"
        elif name.startswith("sg13g2_"):
            kind = "logic"
        else:
            kind = "macro"
        kinds[kind].insert(instance.bbox())
    for region in kinds.values():
        region.merge()

    # Rings from the seal ring inwards
    die = db.Region(top.bbox())
    seal_hole = db.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL))).holes()
    pad_row = (kinds["pad"] + kinds["io_filler"]).merged()
    pad_outer = db.Region(pad_row.bbox())
    pad_inner = pad_row.holes()

    classes = []
    classes.append(("Seal ring", die - seal_hole))
    band = seal_hole - pad_outer
    classes.append(("Bond pads", band & kinds["bond_pad"]))
    classes.append(("Band between pad row and seal ring, outside bond pads", band - kinds["bond_pad"]))
    classes.append(("I/O pads and corners", pad_outer - pad_inner - kinds["io_filler"]))
    classes.append(("I/O fillers", (pad_outer - pad_inner) & kinds["io_filler"]))
    classes.append(("Ring space between pad row and core", pad_inner - core))
    halo = kinds["macro"].sized(um(MACRO_HALO)) & core
    classes.append(("Macros (SRAM, lanes)", kinds["macro"] & core))
    classes.append(("Macro halos", halo - kinds["macro"]))
    rest = core - halo
    classes.append(("Logic cells", rest & kinds["logic"]))
    rest -= kinds["logic"]
    classes.append(("Core fill cells", rest & kinds["core_filler"]))
    classes.append(("Core space without cells", rest - kinds["core_filler"]))

    # Fillable: 1.1 um or more from every drawn front-end shape
    feol = layers(FEOL_LAYERS)
    keep_out = feol.sized(um(GATPOLY_FILL_SPACE))
    gatpoly = layers(GATPOLY)

    print(f"{'Class':58s} {'Area':>12s} {'FEOL-free':>12s} {'Fillable':>12s} {'GatPoly':>12s} {'Density':>8s}")
    totals = [0, 0, 0, 0]
    for name, region in classes:
        region = region.merged()
        figures = [region.area(), (region - feol).area(), (region - keep_out).area(), (gatpoly & region).area()]
        totals = [total + figure for total, figure in zip(totals, figures)]
        area, free, fillable, poly = (figure * scale for figure in figures)
        density = 100 * poly / area if area else 0.0
        print(f"{name:58s} {area:12,.0f} {free:12,.0f} {fillable:12,.0f} {poly:12,.0f} {density:7.2f}%")
    area, free, fillable, poly = (figure * scale for figure in totals)
    print(f"{'Die':58s} {area:12,.0f} {free:12,.0f} {fillable:12,.0f} {poly:12,.0f} {100 * poly / area:7.2f}%")


if __name__ == "__main__":
    main()
