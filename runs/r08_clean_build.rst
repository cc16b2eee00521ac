.. =============================================================================
.. r08_clean_build.rst  --  both levels from a clean checkout
.. =============================================================================

============================================
r08  Both levels built from a clean checkout
============================================

Commit 7daa6be was cloned into an empty folder, with an empty ``HOME``, and
built as CI builds it: ``make ci-flow`` (synthesis to GDS, views and
pictures at both levels, 4 threads), then ``make ci-checks``. The flow took
14 minutes and the checks 11. The figures of the flow's own timer, at SS
for setup, are given in the following table.

+-------------+----------------+----------+----------+---------------+-----+-------------------+
| Level       | Stage          | WNS (ps) | TNS (ps) | Hold WNS (ps) | DRC | Cells             |
+=============+================+==========+==========+===============+=====+===================+
| ctr_slice   | placement      | +42.3    | 0        | -             | -   | 119,300           |
+-------------+----------------+----------+----------+---------------+-----+-------------------+
| ctr_slice   | clock tree     | +21.3    | 0        | -             | -   | 132,757           |
+-------------+----------------+----------+----------+---------------+-----+-------------------+
| ctr_slice   | global route   | +14.9    | 0        | -             | -   | 136,305           |
+-------------+----------------+----------+----------+---------------+-----+-------------------+
| ctr_slice   | detailed route | +10.5    | 0        | +14.1         | 0   | 136,804           |
+-------------+----------------+----------+----------+---------------+-----+-------------------+
| kerrera_ctr | placement      | -56.2    | -302.6   | -             | -   | 107,400           |
+-------------+----------------+----------+----------+---------------+-----+-------------------+
| kerrera_ctr | clock tree     | -112.9   | -67,327  | -             | -   | 128,217           |
+-------------+----------------+----------+----------+---------------+-----+-------------------+
| kerrera_ctr | global route   | -125.2   | -66,264  | -             | -   | 146,100           |
+-------------+----------------+----------+----------+---------------+-----+-------------------+
| kerrera_ctr | detailed route | -126.6   | -21,911  | -4.2          | 0   | 149,845           |
+-------------+----------------+----------+----------+---------------+-----+-------------------+

The routed hold figures are the CI gate's, which reads the constraints
again on extracted wires. The gate passed every check at the slice. At the
top it failed setup, hold and the constrained check (the four slices'
``rst_n`` pins are unconstrained ends), which the pending list now holds.
Early sign-off, the floorplan and scan target checks and their self-test,
the gate's bad case, the scan shift through every chain, the four-state
reset check, the bad inputs of the own checks, and the equivalence of both
levels' routed netlists with their RTL all passed.

An earlier clean build of commit 7132120 showed that a second ``make``
after a clean build redid both levels. The floorplan's input stamp had
been taken before synthesis wrote the netlist, and the top's synthesis
named the slice's timing view only if it existed when make started. Both
were fixed in commit 7daa6be, and in this run the checks redid no stage.

The top placed at -56.2 ps here, against +58.9 ps in the build that used
the wire RC fitted to extraction, because a clean build had no fit and
took the kit's wire values. The fit is now committed (run r09).
