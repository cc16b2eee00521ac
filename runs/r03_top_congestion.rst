.. =============================================================================
.. r03_top_congestion.rst  --  top congestion between slices and tiers
.. =============================================================================

================================================
r03  Top congestion between the slices and tiers
================================================

The top was placed and routed on slice views from run r02. At global route
in pass top3, 72,080 tracks were over the adjusted capacity on 53,910
edges (tightest 139% at 405, 314 um), all with real tracks free. The map
showed two hot rows, y = 220 to 240 um (the strip between the slices' north
edges and the tiers) and y = 320 to 370 um. The four up links and the
control ports leave the slices' north edges and all turn into that strip.
Pass top4, with newer slice views and the same floorplan, was stopped at
global route with 84,281 tracks over.

The strip was widened to 24 um, and the layer adjustments at global route
were lowered to 0.3, 0.2 and 0.1, since the estimate kept back more of the
upper layers than the router needed. The results are given in the following
table.

+--------+-----------------+------------------+--------------+-----------+-------+
| Pass   | Stage           | Overflow         | Tightest     | WNS (ps)  | DRC   |
+========+=================+==================+==============+===========+=======+
| top3   | global route    | 72,080 on 53,910 | 139%         | -175.5    | -     |
|        |                 | edges            |              |           |       |
+--------+-----------------+------------------+--------------+-----------+-------+
| top4   | global route    | 84,281 on 60,875 | 140%         | -322.7    | -     |
|        |                 | edges            |              | (before   |       |
|        |                 |                  |              | repair)   |       |
+--------+-----------------+------------------+--------------+-----------+-------+
| top5   | global route    | 3,727 on 3,549   | 135%         | -120.2    | -     |
|        |                 | edges            |              |           |       |
+--------+-----------------+------------------+--------------+-----------+-------+
| top5   | detailed route  | -                | -            | -110.1    | 0     |
+--------+-----------------+------------------+--------------+-----------+-------+

The detailed route closed with no violation. Setup still misses by 110 ps
on paths that cross the slice boundary (run r05). Hold was lost after
routing (run r04).
