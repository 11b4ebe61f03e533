Run 18: decap cells as GatPoly fill (estimate only)
====================================================

The chip misses the kit's global GatPoly density rule GFil.g (15% at least). We looked at putting
``sg13g2_decap_8`` and ``sg13g2_decap_4`` into the free row space before detailed routing, in place of the
plain fill cells, on the assumption that the fill cells carry no poly. The idea was estimated first on the
layout of run 15 and was not built, because the estimate stays far below 15%. No flow stage was run and the
layout in the build folder is unchanged.

Estimate
--------

The cells' GatPoly was measured in the kit's standard cell GDS (drawn GatPoly, merged within each cell).
The fill cells do carry poly, about as much per micron of row as the decap cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Width (um)
     - GatPoly (um2)
     - GatPoly per um of row (um2)
   * - ``sg13g2_fill_8``
     - 3.84
     - 5.229
     - 1.362
   * - ``sg13g2_fill_4``
     - 1.92
     - 2.310
     - 1.203
   * - ``sg13g2_decap_8``
     - 3.36
     - 5.083
     - 1.513
   * - ``sg13g2_decap_4``
     - 1.92
     - 2.567
     - 1.337

The chip's final GDS was then measured as the density rule does it, with drawn and filler GatPoly merged
over the whole die and divided by the 4,993,200 um2 inside the die boundary. As built it gives
632,026 um2, which is 12.658% and equals the figure in the density log of the latest sign-off of this
layout. The run 15 record gives 12.74% for GFil.g. The layout reaches 15% only with 116,954 um2 more poly.

The same measurement was repeated on copies of the GDS with the fill cells' contents swapped:

.. list-table::
   :header-rows: 1

   * - Layout
     - Global GatPoly density
     - Change
   * - As built (run 15 layout)
     - 12.658%
     -
   * - Each ``fill_8`` as ``decap_8`` and ``fill_1``, each ``fill_4`` as ``decap_4``
     - 12.810%
     - +0.152 points
   * - Each ``fill_8`` as ``decap_8`` alone, each ``fill_4`` as ``decap_4``
     - 12.525%
     - -0.133 points

The chip level has 53,927 ``fill_8``, 6,142 ``fill_4``, 6,770 ``fill_2`` and 7,262 ``fill_1`` cells, about
228,900 um of row, which now hold 303,700 um2 of poly (1.33 um2 per um). Even if every micron of it held
poly as densely as ``decap_8``, the gain would be about 42,600 um2, or 0.85 points, for roughly 13.5% in
all. The lanes' own fill cells are part of the routed lane and were not counted as free space. In every
case the rule stays more than 1.5 points short, so the decap insertion was not tried in the flow.

What this leaves
----------------

The premise that the fill cells carry no poly does not hold for this kit, so decap cells can only trade one
poly pattern for a similar one. The missing 2.3 points must come from area that holds no cell today, from
denser filler in the space between cells and pads, or from a smaller die. GFil.g stays a listed miss of the
chip's sign-off.
