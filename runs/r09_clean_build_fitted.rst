.. =============================================================================
.. r09_clean_build_fitted.rst  --  clean build with the committed RC fit
.. =============================================================================

===============================================
r09  Clean build with the committed wire RC fit
===============================================

Commit 4b03caf, which commits the wire RC fit of the flow bring-up, was
built from an empty folder as CI builds it (``make ci-flow``, then ``make
ci-checks``), with a copy of the locked limits beside the checkout. The
flow's figures at SS are given in the following table.

+-------------+----------------+----------+----------+---------------+-----+---------+
| Level       | Stage          | WNS (ps) | TNS (ps) | Hold WNS (ps) | DRC | Cells   |
+=============+================+==========+==========+===============+=====+=========+
| ctr_slice   | placement      | +56.1    | 0        | -             | -   | 118,045 |
+-------------+----------------+----------+----------+---------------+-----+---------+
| ctr_slice   | clock tree     | +20.9    | 0        | -             | -   | 131,911 |
+-------------+----------------+----------+----------+---------------+-----+---------+
| ctr_slice   | global route   | +14.1    | 0        | -             | -   | 135,382 |
+-------------+----------------+----------+----------+---------------+-----+---------+
| ctr_slice   | detailed route | +8.6     | 0        | +12.5         | 0   | 136,223 |
+-------------+----------------+----------+----------+---------------+-----+---------+
| kerrera_ctr | placement      | +58.9    | 0        | -             | -   | 102,701 |
+-------------+----------------+----------+----------+---------------+-----+---------+
| kerrera_ctr | clock tree     | -54.7    | -12,503  | -             | -   | 120,130 |
+-------------+----------------+----------+----------+---------------+-----+---------+
| kerrera_ctr | global route   | -97.9    | -30,977  | -             | -   | 130,710 |
+-------------+----------------+----------+----------+---------------+-----+---------+
| kerrera_ctr | detailed route | -93.3    | -14,236  | -9.1          | 0   | 132,751 |
+-------------+----------------+----------+----------+---------------+-----+---------+

With the fitted wire values the top placed at +58.9 ps, against -56.2 ps
on the kit's values in run r08, so both levels now meet the placement
target of -34 ps. The slice meets setup and hold after routing. The top
loses 113 ps from placement to the clock tree, where its registers' clock
arrives about 780 ps after the source and the slices' clock pins are fed
about 400 ps earlier, and a further 39 ps by routing, which breaks the
clock tree's 20 ps stage margin. Its worst paths cross the die: the
slices' event inputs, the top control's DATA words and the merge's
round-robin select into the tiers. Those are the next RTL and floorplan
work. Hold at the top is 9.1 ps short at a slice event input in the CI
gate, which reads the constraints again on extracted wires; the flow's
own timer reads -0.2 ps there.

The CI gate, the early sign-off, the floorplan and scan target checks and
the equivalence proofs gave the same verdicts as in run r08. Utilization
at the floorplan was 66.0% for the slice and 65.9% for the top, and SLVT
7.4% and 10.3% of the routed cells.
