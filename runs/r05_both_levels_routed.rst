.. =============================================================================
.. r05_both_levels_routed.rst  --  both levels routed on the fixed RTL
.. =============================================================================

========================================
r05  Both levels routed on the fixed RTL
========================================

Both levels were rebuilt from synthesis to GDS with ``make`` after the RTL
timing fixes: the slice on the RTL of commit ea01841 and the top on that of
commit 1cb1fec, with the flow of the same time. The figures, from the
flow's own timer, are given in the following table.

+-------------+----------------+----------+----------+---------------+-----------+-----+
| Level       | Stage          | WNS (ps) | TNS (ps) | Hold WNS (ps) | Overflow  | DRC |
+=============+================+==========+==========+===============+===========+=====+
| ctr_slice   | placement      | +53.3    | 0        | -             | -         | -   |
+-------------+----------------+----------+----------+---------------+-----------+-----+
| ctr_slice   | clock tree     | -9.1     | -11.1    | +0.8          | -         | -   |
+-------------+----------------+----------+----------+---------------+-----------+-----+
| ctr_slice   | global route   | +10.8    | 0        | +4.4          | 0         | -   |
+-------------+----------------+----------+----------+---------------+-----------+-----+
| ctr_slice   | detailed route | +5.8     | 0        | +5.2          | -         | 0   |
+-------------+----------------+----------+----------+---------------+-----------+-----+
| kerrera_ctr | clock tree     | -119.0   | -30,946  | +0.9          | -         | -   |
+-------------+----------------+----------+----------+---------------+-----------+-----+
| kerrera_ctr | global route   | -121.5   | -54,096  | +6.5          | 3,510     | -   |
+-------------+----------------+----------+----------+---------------+-----------+-----+
| kerrera_ctr | detailed route | -103.2   | -17,127  | +7.6          | -         | 0   |
+-------------+----------------+----------+----------+---------------+-----------+-----+

The slice has 130,000 cells after routing (118,306 placed), 78% of its
core, SLVT 8.3%. Its tree arrives at 397 to 416 ps at SS with 19.4 ps of
skew in the tree. The top has 130,424 cells, 68% of its core, SLVT 12.1%.
Its registers' mean clock arrival is 796 ps at SS and 463 ps at FF, and the
slices' clock pins are fed 368 to 390 ps earlier at SS (201 to 218 ps at
FF), so the slices' port registers land 8 to 31 ps before the top's mean
at SS.

The top's worst setup groups are the slices' ``ctl_rsp_valid`` into the
top control's data registers (-93 ps), the event inputs into the slices
(-34 to -52 ps) and ``up_valid`` into the link stages (-40 ps). Each
crosses the slice boundary, where the slice view's clock-to-output already
holds the slice's insertion delay.

Not checked in this run: sign-off timing, power and drop, DRC and LVS.
