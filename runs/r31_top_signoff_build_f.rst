.. =============================================================================
.. r31_top_signoff_build_f.rst  --  the top's whole sign-off on build f, pending rows as they stand
.. =============================================================================

=====================================================================
r31  The top's whole sign-off on build f, pending rows as they stand
=====================================================================

Run r30's whole run of the top on build f failed on three pending rows of
run r29 that nothing failed under any more, and on the drop check. Those
rows were removed after it (commit c37d344). This run is the top's whole
sign-off on the same build, with the rows of ``signoff/pending`` as commit
d298918 has them, and it tries both ``tool:`` rows again. No layout ran: build f of the top and
run r25's slice, as run r30 left them, and the slice's passing report of
run r29. The command was version 1.6d, as in runs r29 and r30.

1 Sign-off
==========

The run (commit d298918, ``-j 12``, ``--record``, alone on the machine)
took 4 h 40 min and read SIGNOFF OPEN: 27 checks passed, mutants and ir
open on their ``tool:`` rows, and nothing failed. Excerpt::

    PASS  bench        16 of 16 items passed, 187 s
            note: the runs took 52 s in all; over 40 s makes gatesim and mutants slow
    PASS  gatesim      24 of 24 items passed, 914 s
    OPEN  mutants      1 of 2 items passed, 1100 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 6592 s
    PASS  slack        42 of 42 items passed, 7655 s
            note: timed by the project's Liberty views as given, not flat: ctr_slice
    PASS  lvs          7 of 7 items passed, 8054 s
    OPEN  ir           0 of 2 items passed, 12434 s
            fail drop/VDD: 7.127 % (at most 2), 49.9 mV at u_slice2 (472.941, 115.944)
            fail drop/VSS: 7.1571 % (at most 2), 50.1 mV at u_slice2 (472.941, 115.56)
    PASS  constrained  19 of 19 items passed, 15306 s
    PASS  clocks       16 of 16 items passed, 15307 s
    PASS  routing      6 of 6 items passed, 16758 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN kerrera_ctr (not signed off): 27 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults, record

Slack passes at every mode and corner: setup
+3.0 ps at SS, +99.6 ps at TT and +149.2 ps at FF; hold +7.2 ps at FF,
+15.5 ps at TT and +23.1 ps at SS; shift setup +4.39 ns. The mutant check
drew the same five survivors (0, 7, 16, 19 and 28) over all modules, 25 of
30 against the bar of 26, and read 17 of 20 in control logic (survivors 91,
93 and 100). Power 968.5 mW, clock skew 48.6 ps, port skew 10.0 ps. The
run wrote its 25 figures to ``runs/signoff.csv`` (``--record``), and they
equal run r30's, so the file did not change. The bench's twelve runs took
52 s together.

2 The drop check
================

The run gave each slice the 218.6 mW of its own run, as run r30's did. Run
r29's whole run, whose script is still in run r29's build folder, gave
each of ``u_slice0`` to ``u_slice3`` 0.0 W, so its 1.14% on VDD was the
top's own cells alone; this is now checked.

The solver takes each slice as one node at the slice's centre, joined to
the centre of each of its pin shapes. The slice's supply pins are M6
stripes across its whole width, so all 218.6 mW of a slice enter the top's
grid in one column, at the stripes' midpoints, and the reading then
follows the distance from that column to the top's nearest M7 strap
(pitch 10.8 um). From the run's voltage and current reports:

+---------+------------------+------------------------+-------------------+
| Slice   | Centre x (um)    | Nearest M7 strap (um)  | Drop at the node  |
+=========+==================+========================+===================+
| 0       | 96.237           | 4.9                    | 6.99%             |
+---------+------------------+------------------------+-------------------+
| 1       | 284.589          | 0.2                    | 3.51%             |
+---------+------------------+------------------------+-------------------+
| 2       | 472.941          | 4.6                    | 7.13%             |
+---------+------------------+------------------------+-------------------+
| 3       | 661.293          | 1.5                    | 5.72%             |
+---------+------------------+------------------------+-------------------+

The heaviest segments are the M6-to-M7 vias in slice 1's centre column,
16.6 to 19.2 mA each. In the slice, the current is drawn along the whole
of every stripe, through the slice's own grid; a few micrometres of M6
between the point load and a strap double the reading, and even a strap
over the centre column (slice 1) leaves 3.5%. Moving or adding top straps was
not tried; slice 1 shows that a strap over the column alone does not
bring the reading under 2%. The row keeps its ``tool:`` reason, which now gives these figures. The own check
that spreads each slice's current over its pin stripes (``make
check-feed-drop``) read 1.33% on build f (run r30); it was not run again,
since no layout changed.

3 What is open
==============

- The top is not signed off: its verdict is SIGNOFF OPEN, on the
  ``tool:`` rows of the mutant and drop checks.
- Flat hold at the stream outputs (``make check-flat``, run r30: -13.5 ps
  at FF), a row of ``signoff/pending``; flat timing was not run again.
- Bench time over 40 s at both levels (52 s at the top in this run).
- ``stall_collide``, a listed miss of the bench.
- CI's 30-minute aim (3,858 s at the last landing).
