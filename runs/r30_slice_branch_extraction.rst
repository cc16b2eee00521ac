.. =============================================================================
.. r30_slice_branch_extraction.rst  --  the slices' clock branch on sign-off's parasitics
.. =============================================================================

=====================================================================
r30  The slices' clock branch, trimmed on sign-off's parasitics
=====================================================================

The whole sign-off run of run r29's top (build d, commit b67567d) failed
its slack check on the slices' clock branch: setup -19.2 ps at SS from
``u_slice0/ctl_init_done`` to ``u_ctrl.init_done``, and hold -5.1 ps at FF
on the slices' event inputs, where the flow gate had read +5.32 and
+5.79 ps. This run found the cause on build d's database, changed the
ECO's extraction and trim, ran the top's ECO stage again on build d's
routed database (build f), and ran the top's whole sign-off on it. The slice's layout is
run r25's, byte for byte. The flow ran at its 8 threads.

1 Cause
=======

Read in scratch sessions on build d's final database, with the top's
functional constraints, the slice's slow view and one corner loaded:

- With the flow's final SPEF, ``u_slice0/clk`` is clocked at 305.0 ps at
  SS and the path above has +13.0 ps; with the SPEF of the sign-off run's
  own extraction, 329.5 ps and -19.2 ps, the sign-off figure.
- The clock paths part at ``clkbuf_1_0__f_slice_clock``, 94.6 ps against
  113.9 ps. Its input net ``clknet_0_slice_clock``, the branch's trunk, is
  375 um of M6 with about 4.8 kOhm, and the two extractions give it 53.7
  and 61.4 fF (coupling 24.7 and 29.9 fF). The pin's own net differs by
  0.1 fF.
- Setting the kit's cut resistances in the flow's session moved the pin by
  0.1 ps, and reading build d's DEF in place of its database changed
  nothing. OpenROAD's extractor, reading the DEF, gave the trunk 61.4 fF,
  and with the kit's cut resistances it wrote the sign-off run's SPEF byte
  for byte after the header. The difference is therefore the extractor of
  the flow's layout tool, whose trunk capacitance is 14% light there.

On the sign-off SPEF, each slice's worst input and output setup slacks at
SS, and input and output hold at FF, read as follows for flavours of the
branch's buffers (the branch: ``slice_clock_root``,
``clkbuf_0_slice_clock``, ``clkbuf_1_0__f`` for slices 0 and 1,
``clkbuf_1_1__f`` for slices 2 and 3, and a pin driver for each slice).

+------------------------------+------------------+------------------+------------------+------------------+
| Branch flavours              | Slice 0          | Slice 1          | Slice 2          | Slice 3          |
+==============================+==================+==================+==================+==================+
| as built (all RVT)           | +33.6 / -20.1,   | +32.3 / -18.5,   | +25.0 / -10.4,   | +25.8 / -11.3,   |
|                              | -4.9 / +31.7     | -4.0 / +30.9     | +2.9 / +24.7     | +1.9 / +25.6     |
+------------------------------+------------------+------------------+------------------+------------------+
| pin drivers LVT              | +24.0 / -8.9     | +22.7 / -7.5     | +15.6 / +0.5     | +16.3 / -0.3     |
+------------------------------+------------------+------------------+------------------+------------------+
| pin drivers SLVT             | +18.8 / -2.9     | +17.6 / -1.5     | +10.5 / +6.4     | +11.2 / +5.6     |
+------------------------------+------------------+------------------+------------------+------------------+
| and clkbuf_1 SLVT            | -10.7 / +30.6    | -11.9 / +32.0    | -17.7 / +38.4    | -17.0 / +37.7    |
+------------------------------+------------------+------------------+------------------+------------------+

The setup window of each slice (inputs and outputs together) is 13.5 to
14.6 ps, so each can have about +7 ps on both sides; slices 0 and 1 need
their pins about 27 ps earlier than as built, more than the pin driver's
fastest flavour gives (16 ps), and a step of ``clkbuf_1`` gives 33 ps.

2 Changes
=========

+----------+------------------------------------------------------------------+
| Commit   | Change                                                           |
+==========+==================================================================+
| 00ceffb  | The extraction command of the make files (``EXTRACT_RUN``) is    |
|          | OpenROAD's, reading the DEF.                                     |
+----------+------------------------------------------------------------------+
| 607a1d1  | The ECO's flavour passes and the final SPEF of a level that has  |
|          | them read that command's parasitics (``flow/extract.tcl``, with  |
|          | the kit's rules and cut resistances). The trim takes every       |
|          | buffer that clocks the slices alone, pin drivers first and the   |
|          | root last, in sweeps until none moves.                           |
+----------+------------------------------------------------------------------+

On build d's database with the sign-off SPEF, in a scratch session, the
new trim took the slices' least setup from -20.1 ps to +4.3 ps in two
sweeps (pin drivers SLVT, then ``clkbuf_1_0__f`` LVT, then the pin drivers
of slices 0 and 1 LVT and RVT).

The slice's ECO stage ran again on the new scripts (its settings give it
no flavour pass) and wrote the same final DEF, netlist and SPEF as run
r25's, compared byte for byte.

3 Build f
=========

Only the top's ECO stage ran again, from build d's routed database, since
no input of the earlier stages changed. Its rounds and slew pass ended as
build d's (-1.0 ps on the flow's own extraction). On the extraction
command's parasitics the top then read -26.9 ps setup (TNS -83.6 ps) and
-1.1 ps hold, with the layout and ECO constraints. The first flavour pass
kept 28 of 28 swaps (-4.1 ps; among them the four pin drivers, to SLVT), the trim moved ``clkbuf_1_0__f_slice_clock``
from RVT to LVT and the pin drivers of slices 0 and 1 from SLVT to LVT,
which left setup in/out at +4.4 / +12.1 (slice 0), +4.5 / +13.6 (1), +11.8 /
+5.2 (2) and +12.5 / +4.4 ps (3), and the top at +4.4 ps setup with no
negative slack and +4.1 ps hold; the second pass kept one swap. The
branch's buffers are now RVT at the root and ``clkbuf_0``, LVT at
``clkbuf_1_0__f``, RVT at ``clkbuf_1_1__f``, LVT at the pins of slices 0
and 1 and SLVT at those of slices 2 and 3.

Build f has 121,400 cells (24,009 flops), as build d, with 6.8% SLVT
cells. Own checks on it:

- flow gate: setup +3.16 ps, hold +4.71 ps (functional constraints, on the
  final SPEF, which is now the sign-off extraction's);
- clock trees: skew 52.8 ps at SS, port registers within 11.1 ps of the
  mean (limit 30), pass at every corner and mode;
- stage margins: routed and extracted +4.4 ps, shift +6.0 ps, pass;
- SLVT share 6.5% of placed cells, pass; feed drop 1.33% (limit 2%), pass;
- flat timing (``make check-flat``): setup +6.3 ps at SS, pass; hold
  -13.5 ps at FF (TNS -1478.0 ps) and -6.5 ps at TT, at ``snap_tdata``, a
  miss (run r29: -9.9 and -7.2 ps).

4 Sign-off
==========

The top's whole run on build f (commit 607a1d1, ``-j 12``, ``--record``,
alone on the machine but for the own checks above in its first
20 minutes) took 4 h 52 min and read SIGNOFF FAIL: 26 checks passed, ir
and slack failed, mutants open. Excerpt::

    PASS  bench        16 of 16 items passed, 265 s
            note: the runs took 67 s in all; over 40 s makes gatesim and mutants slow
    OPEN  mutants      1 of 2 items passed, 1475 s
            fail all: 83.333 % (at least 85), 25 of 30 caught
    PASS  drc          3 of 3 items passed, 6035 s
    FAIL  slack        42 of 45 items passed, 8691 s
            fail pending/setup/func/SS: nothing fails under the pending row kerrera_ctr:slack:setup/func/SS: remove the row
            fail pending/hold/func/FF: nothing fails under the pending row kerrera_ctr:slack:hold/func/FF: remove the row
            fail pending/hold/shift/FF: nothing fails under the pending row kerrera_ctr:slack:hold/shift/FF: remove the row
    PASS  constrained  19 of 19 items passed, 15323 s
    PASS  clocks       16 of 16 items passed, 15323 s
    PASS  sdc          21 of 21 items passed, 15324 s
    FAIL  ir           0 of 2 items passed, 15830 s
            fail drop/VDD: 7.127 % (at most 2), 49.9 mV at u_slice2 (472.941, 115.944)
            fail drop/VSS: 7.1571 % (at most 2), 50.1 mV at u_slice2 (472.941, 115.56)
    PASS  routing      6 of 6 items passed, 17491 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL kerrera_ctr (not signed off): 26 passed; failed: ir, slack; open: mutants

Slack passes at every mode and corner: setup +3.0 ps at SS
(``ev1_ing_data[58]`` into slice 1), hold +7.2 ps at FF (``snap_tready``),
read from the run's setup and hold reports; the flow gate read +3.16 and
+4.71 ps. The check failed on the three pending rows of run r29 alone,
which were still in ``signoff/pending`` when the run began; they are
removed since. The drop check failed at 7.13% and 7.16% at slice 2's
centre, as in run r22 (7.18%), where run r29's run had read 1.14% and
1.40% on the same grid while the slice's own run was still going beside
it, probably without the slices' power (not checked); its ``tool:`` row is
back. Constrained, exceptions, clocks, sdc, macros, routing and levels
passed, none of which run r29's stopped run had reached. Power 968.5 mW.
The run wrote its 25 figures to ``runs/signoff.csv`` (``--record``).

Still open: a whole run with the rows as they now stand, which should read
SIGNOFF OPEN (mutants and ir on their ``tool:`` rows) unless the drop check
is mended; flat hold at the stream outputs.
