=============================
Density record of release 1.3
=============================

Every density rule of the kit was measured on release 1.3's GDS before any
fill was written: the lane alone (``bdm_lane``, 740.16 x 1,625.40 um) and the
top with its four lanes and three SRAMs merged (``bdm_top``, 3,090.72 x
2,060.10 um, of which the lanes take 76%). The GDS came from the clean run of
commit fbac117. Two tools measured it and agreed to 0.01 point: the kit's
density deck (``density.drc``, global figures only, since it reports a window
only where it fails) and ``scripts/density.py``, which gives the global figure
and the lowest and highest 800 um window on the kit's 400 um step. The full
outputs are in ``runs/density/release_1_3_lane.txt`` and
``runs/density/release_1_3_top.txt``.

======== ===================== ===================== ================ ====================
Layer    Lane global (window)  Top global (window)   Kit's limits     Needed
======== ===================== ===================== ================ ====================
Activ    32.89% (32.81)        30.85% (28.05)        35-55%, >= 25%   +2.1 / +4.2 points
GatPoly  24.54% (23.26)        22.25% (21.07)        >= 15%           nothing
Metal1   24.64% (23.36)        23.86% (20.79)        35-60%, >= 25%   +10.4 / +11.1 points
Metal2   11.23% (6.22)         10.90% (5.78)         35-60%, >= 25%   +24 points
Metal3   13.27% (7.27)         14.03% (6.67)         35-60%, >= 25%   +22 points
Metal4   13.21% (7.35)         12.70% (6.72)         35-60%, >= 25%   +22 points
Metal5   10.20% (3.65)         12.32% (3.40)         35-60%, >= 25%   +23 to 25 points
TopMet1  26.38% (25.32)        25.85% (24.28)        25-70%           nothing
TopMet2  0.00%                 17.40% (16.73)        25-70%           +7.6 points (top)
======== ===================== ===================== ================ ====================

The lowest metal windows lie at the lane's south end (0 to 800 um) and at the
top's west edge. The highest window of any layer is under 34%, so no upper
limit is near.

What each layer needs:

- Metal2 to Metal5 need about 22 to 25 points everywhere. Their drawn metal is
  signal routing and supply straps at 10 to 14%, and the free area after a
  0.6 um clearance round every drawn shape is 53% (Metal2, where a via lands at
  every cell pin), 60% (Metal4) and 72% (Metal5) of the lane. Metal fill tiles in
  that area can reach the minimum.
- Metal1 needs about 11 points, but rows cover most of the area, and the
  only free Metal1 lies in the margins and the SRAM halos. Fill tiles can not
  reach 35% there; the row content has to change.
- Activ needs 2 points in the lane and 4 at the top. The lane's rows hold
  35,377 ``sg13g2_fill_8``, 3,601 ``fill_4``, 4,166 ``fill_2`` and 4,699
  ``fill_1``; ``fill_8`` alone covers 43% of the lane's area. The top's rows hold
  141,309 ``fill_2`` and 4,724 ``fill_1``. Measured on the kit's cell layouts,
  ``fill_8`` has 28.1% Activ and 17.8% Metal1 of its outline, ``fill_2`` 16.9%
  and 13.4%, while ``sg13g2_decap_8`` has 37.7% and 43.1% and ``decap_4`` 33.6%
  and 40.6%. Decap cells in place of ``fill_8`` and ``fill_4`` add about
  1.0 um2 of Activ and 3.9 um2 of Metal1 a cell, about +3.3 points of Activ and
  +11 points of Metal1 in the lane. The first attempt is therefore decap cells in
  the rows, placed before detailed routing, with Activ and GatPoly fill tiles
  in the GDS for the areas that hold no cell (margins, SRAM halos, channels).
- TopMetal2 exists only at the top (supply straps at 17.4%) and needs tiles
  between the straps.

Result of the first attempt, measured the same way on the lane's GDS with
decap cells and before any metal or Activ fill: Activ 38.96%, GatPoly 26.38%,
Metal1 39.94%. The decap cells met AFil.g and M1.j, so no second attempt on
Activ was needed.
