Run 21: denser front-end fill for the GatPoly density rule
==========================================================

The chip missed the kit's global GatPoly density rule GFil.g, 12.74% in the report of run 15 against a
minimum of 15%. Run 18 showed that the core's fill cells already carry as much poly as decap cells, so the
missing poly had to come from the space outside the rows. This run rebuilt only the GDS of the run 15
layout with a new front-end fill and checked it with ``signoff run signoff/lrx_chip.toml --only drc``.
Placement and routing were not run again.

Where the poly can go
---------------------

We measured each class of area on the run 15 GDS with ``flow/lrx_chip/fill_survey.py`` (area without any
drawn front-end shape, and drawn plus filler GatPoly). The same script was run on the new GDS for the last
column:

.. list-table::
   :header-rows: 1

   * - Class
     - Area (um2)
     - Without front-end shapes (um2)
     - GatPoly, run 15 (um2)
     - GatPoly, this run (um2)
   * - Seal ring
     - 332,470
     - 294,730
     - 0
     - 0
   * - Bond pads
     - 343,000
     - 343,000
     - 0
     - 0
   * - Band between pad row and seal ring, outside the bond pads
     - 542,530
     - 542,530
     - 61,669
     - 209,049
   * - I/O pads and corners
     - 1,132,246
     - 357,617
     - 18,329
     - 18,329
   * - I/O fillers
     - 203,356
     - 51,775
     - 0
     - 0
   * - Ring space between pad row and core
     - 204,671
     - 204,019
     - 14,888
     - 61,276
   * - SRAMs and lanes
     - 618,936
     - 158,834
     - 125,329
     - 125,329
   * - Macro halos
     - 56,753
     - 56,681
     - 0
     - 0
   * - Logic cells
     - 740,165
     - 166,998
     - 110,345
     - 110,345
   * - Core fill cells
     - 806,244
     - 77,604
     - 301,466
     - 301,466
   * - Core space without cells
     - 12,829
     - 12,829
     - 0
     - 0
   * - Die
     - 4,993,200
     - 2,266,618
     - 632,026
     - 825,794

The core fill cells are no free space: their layouts draw Activ, GatPoly, Cont, pSD and NWell, and they
hold 37% poly already. The I/O fillers are guard rings with Activ over half their area. The bond pads draw
no front-end shape, but they are cells, and the sign-off allows added shapes in the GDS only where no
device layer lies over a cell. The band between the pad row and the seal ring and the ring space round the
core were therefore the places to fill, about 0.75 mm2 together. The old filler covered them at 11% and 7%
with poly.

Fix
---

The old tile was 5 x 7 um with a 3.4 um Activ square and a separate 3.6 x 1.4 um GatPoly bar, 14.4% poly,
and it kept 1.5 um from the outline of every instance, vias included. The new tile follows the kit's own
fill pattern more closely. It is 5 um square, and a 3.8 x 2.8 um GatPoly filler bar crosses the 3.4 um
Activ filler as a dummy gate with 0.2 um end caps (GFil.j asks 0.18 um), so the tile holds 42.6% poly and
46.2% Activ. What the tiles leave is filled with a GatPoly-only tile of 2.5 um (1.3 um squares). Fill
keeps 0.6 um from the outline of a cell that draws front-end shapes, which with the tiles' insets of
0.6 um or more gives every filler at least 1.2 um to the cell's shapes (the kit asks 1.1 um). Bond pads,
vias and the router's metal fill draw no front-end shape, so fill now comes up to their outlines without
lying over them.

The script now prints the global densities that it reached and exits with an error, without writing the
GDS, when Activ falls outside 35 to 55% or GatPoly below 15%. To see that check fail, we ran it on a copy
of ``6_final.gds`` with one added cell holding a single Metal1 box over the whole inside of the seal ring,
so that no fill fits::

    fill_feol: Activ 32.00% of the chip, filler 0.00%
    fill_feol: GatPoly 11.24% of the chip, filler 0.12%
    fill_feol: Activ density outside 35% to 55%
    fill_feol: GatPoly density below 15%

On the real layout it gives::

    fill_feol: Activ 37.51% of the chip, filler 5.51%
    fill_feol: GatPoly 16.54% of the chip, filler 5.41%

Result
------

The density report of the sign-off run::

    Activ      Density % = 37.51%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 16.54%  [Min = 15.00%]

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15 layout, old fill
     - Run 15 layout, new fill
   * - Global GatPoly density (GFil.g, at least 15%)
     - 12.66% (12.74% in the run 15 report)
     - 16.54%
   * - Global Activ density (AFil.g, AFil.g1, 35 to 55%)
     - 35.51%
     - 37.51%
   * - Activ in 800 um windows (AFil.g2, AFil.g3, 25 to 65%)
     - no marker
     - no marker
   * - GatPoly filler
     - 76,558 um2
     - 270,326 um2
   * - Activ filler
     - 175,596 um2
     - 275,348 um2
   * - DRC items
     - 1 (GFil.g)
     - 0

The figures for the old fill were measured on the GDS of the run 15 layout as built, in the same way as
the script does it. The metal densities did not change. The first DRC run gave 0 violations and one
failed item, the pending row for GFil.g under which nothing failed any more. With the row removed from
``signoff/pending``, the second run gave::

    PASS  drc          3 of 3 items passed, 1008 s
    SIGNOFF PARTIAL lrx_chip (not signed off): 1 passed; not run: lock, design, ...

The GDS step took 44 s for the front-end fill and 147 s for the kit's metal fill. The two DRC runs took
20 and 17 minutes.

What was not checked
--------------------

The kit's extra rules, which hold the filler widths and spaces (AFil.a, AFil.b, GFil.a to GFil.c,
GFil.j), were not run, as at a release of this size. The tiles keep to them by their dimensions. The kit's
pad, filler and SRAM cells are black boxes to the sign-off, so the fill's spacing to their front-end
shapes rests on the 1.2 um that the margin gives. The density deck prints no figure for the 800 um Activ
windows, only markers, and there were none. LVS was not run on the new GDS. The fillers lie on their own
datatype, which the kit's extraction does not take for devices, so the dummy gates are expected to add
no transistor. The bond pads (343,000 um2) and the macro halos (56,753 um2) are left without fill, and the
margin to the GatPoly rule is 1.5 points.
