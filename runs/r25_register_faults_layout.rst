.. =============================================================================
.. r25_register_faults_layout.rst  --  layout round: register faults, pins, views
.. =============================================================================

===================================================================
r25  Layout round: register faults, slice pin tracks and top views
===================================================================

Three faults of the top's registers and ring node, the slice's pin tracks
and the top's missing hand-off views were mended together, and both levels
were laid out once more from synthesis on an empty build area. The bench
tests of the three faults are run r26, and the stall runs that joined the
sign-off lists are run r27.

1 Changes
=========

The changes of the round are listed in the following table.

+----------+------------------------------------------------------------------+
| Commit   | Change                                                           |
+==========+==================================================================+
| 87a123e  | The core reset clears DATA0-DATA7. A slice command's response    |
|          | now settles DATA one core cycle after the response (state        |
|          | ``SLICE_END``): a refused command gets DATA0-DATA3 back from the |
|          | copy sent with the request. The ring node turns an answer not    |
|          | yet placed to ERROR while the core reset is seen.                |
+----------+------------------------------------------------------------------+
| de26452  | The ring node's header takes ERROR in the cycle in which an      |
|          | answer is placed while the core reset is seen. The first fix     |
|          | had zeroed the payload of an answer that was placed as DONE in   |
|          | that cycle, which the ``crossing`` run found (run r26).          |
+----------+------------------------------------------------------------------+
| 1130eb4, | Slice pin tracks. The filter took the strap phase from the       |
| 55fdc50  | horizontal pitch (5.4 um), while the slice's M5 straps stand at  |
|          | 2.7 um. It now reads the straps that the grid laid, memory grids |
|          | included, and the pins are placed after the grid.                |
+----------+------------------------------------------------------------------+
| 8d6418e  | LEF and Liberty views of the top at each corner, one session a   |
|          | corner, by the rules that write the slice's (``make views``).    |
+----------+------------------------------------------------------------------+

2 Slice pin tracks
==================

The floorplan check's new rule ``pin-straps`` counts the pins whose wire
comes within M5's spacing to wide metal (0.072 um) of a vertical strap that
reaches their edge. Its figures on the slice's 578 M5 pins are given in the
following table.

+------------------------------------------+-------------------+--------------+
| Floorplan                                | Pins under or     | Nearest gap  |
|                                          | beside a strap    | (um)         |
+==========================================+===================+==============+
| commit d3afa7c (5.4 um phase)            | 88                | -0.066       |
+------------------------------------------+-------------------+--------------+
| commit 1130eb4 (2.7 um phase)            | 26                | -0.069       |
+------------------------------------------+-------------------+--------------+
| commit 55fdc50 (straps of the built      | 0                 | +0.078       |
| grid), final DEF of this run             |                   |              |
+------------------------------------------+-------------------+--------------+

The 26 pins left by the pitch fix stood over the two north corner
memories, whose own grids lay M5 straps at 0.675 um up to 0.7 um from the
north edge. With the grid's own straps the slice keeps 2,815 free tracks
on the north edge and 2,970 on the south, and the top 14,250 on each edge,
where all 939 of its M5 pins pass the same rule.

3 Builds
========

The builds and the flow's own figures (setup WNS at SS and hold WNS at FF,
in ps) are given in the following table. Every build ran the flow at 8
threads. The slice was built once, and the top's builds a and b differ in
the ring node's RTL only.

+-------------+-------------------+--------+--------+----------------+--------+--------+-----+------------------+
| Build       | RTL               | Placed | Clock  | Global route   | ECO    | Hold   | DRC | Area             |
|             |                   |        | tree   | (repaired)     | end    | FF     |     |                  |
+=============+===================+========+========+================+========+========+=====+==================+
| slice       | 9b2eea1           | +47.2  | +10.1  | -37.9 (+2.6)   | +6.1   | +2.2   | 0   | 30,147 um2, 78%  |
+-------------+-------------------+--------+--------+----------------+--------+--------+-----+------------------+
| top a       | 87a123e           | +57.9  | +7.2   | -182.6 (-22.4) | -2.4   | +5.0   | 0   | 194,296 um2, 68% |
+-------------+-------------------+--------+--------+----------------+--------+--------+-----+------------------+
| top b       | de26452           | +56.2  | +5.3   | -114.8 (-55.5) | -10.3  | +4.9   | 0   | 194,522 um2, 68% |
+-------------+-------------------+--------+--------+----------------+--------+--------+-----+------------------+

Synthesis gave 110,292 cells for the slice and 88,372 for the top
(4 x 110,292 + 88,372 = 529,540). Build b routed 124,752 cells at the top
and 136,439 in the slice, with no router violation at either level.

Build b's late endpoints after its ECO, from the flow's timer at SS, were
the following::

    snap_tlast (output)                                      -7.00
    ev0_ing_ready (output)                                   -2.76
    ev3_ing_ready (output)                                   -2.02
    g_tier[4].u_tier.g_add[3].carried_over$_DFFE_PP_/D       -1.96
    g_tier[4].u_tier.g_add[2].carried_over$_DFFE_PP_/D       -1.37
    ev1_ing_ready (output)                                   -1.17
    g_tier[2].u_tier.g_add[3].carried_over$_DFFE_PP_/D       -0.95

``snap_tlast`` is launched by ``u_snapshot.read_side[0]``, which stands at
x = 443 um beside the snapshot's output slots, while the pin stood at
x = 604 um, at the east end of the stream's group, behind two BUFx12f and
the port buffer (147 ps from the register to the pin). The register sits
on the snapshot's gated branch, 118 ps after the reference at the port. The
``ev*_ing_ready`` paths come out of each slice: the slice's view gives
645.5 ps from its clock pin to ``ing_ready`` at SS, and the top adds its
port buffer (19.1 ps) a few microns from the pin. The ECO's repairs left
these paths as they were in its second round (-9.5 to -9.8 ps), because the
stream path is made of the strongest cells already and the event paths
hold only the port buffer that the electrical check asks for.

Build c (branch ``r25-c``, not merged) is build b with the stream's
handshake and last pins set between the two halves of its data, at 0.66 to
0.67 of the north edge, which shortens the wire from the snapshot's output
slots to ``snap_tlast`` and from ``snap_tready``. Its figures are given in
the following table, against build b at the same point.

+-------+--------+--------+----------------+-------------------------------+
| Build | Placed | Clock  | Global route   | Routed, the ECO's first       |
|       |        | tree   | (repaired)     | extraction                    |
+=======+========+========+================+===============================+
| b     | +56.2  | +5.3   | -114.8 (-55.5) | -20.9                         |
+-------+--------+--------+----------------+-------------------------------+
| c     | +55.8  | +5.4   | -137.4 (-44.0) | -11.1                         |
+-------+--------+--------+----------------+-------------------------------+

On the routing stage's own extraction, build c's ten worst ends were a tier
adder (-2.95 ps) and slice event inputs, with no stream or ``ev*_ready``
port among them. Its ECO was stopped twice by the kernel's memory-limit killer
while sign-off runs held most of the memory, so no ECO end figure exists
for it.

4 Views of the top
==================

``make views`` now writes the top's LEF and its Liberty at SS, TT and FF
from build b's final database and extraction, one session a corner, each
with the slice's Liberty of the same corner. Each Liberty holds the 941
signal pins of the LEF and 1,836 timing arcs, at the corner's voltage
(0.63, 0.70 and 0.77 V). The views' logs give the mean latency of the
top's 595 port registers as 622.2, 463.3 and 374.5 ps, so no corner's view
took another corner's delays. The views were read back only by counting
pins and arcs; no design was timed against them.

5 Sign-off runs
===============

All sign-off runs of this round read commit b2a89e9, with the run lists of
run r27. The first pair, the slice's and the top's whole runs side by side
at ``-j 8`` each, beside build c's layout, was ended about nine minutes in,
when the kernel's memory-limit killer took their gate-level and mutant
builds (8.5 GB each) and then the runs themselves. The top's run, started
again alone at ``-j 8``, holds about 22 GB in its own process. Its memory
left a second slice run at ``-j 3`` to the killer 36 minutes in, and build
c's ECO twice. The slice was then run whole at ``-j 2`` beside it.

The top's whole run had reached the following at 1 h 58 min, about twice
as slow as alone::

    PASS  bench        16 of 16 items passed, 280 s
            note: the runs took 66 s in all; over 40 s makes gatesim and mutants slow
    PASS  gatesim      24 of 24 items passed, 1434 s
    OPEN  mutants      1 of 2 items passed, 2602 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  crossings    10 of 10 items passed, 4154 s
    PASS  grid         7 of 7 items passed, 7101 s

At that pace it would have ended long after the session, so it was stopped
there, and slack, electrical and clocks were run alone with ``--only``
(``-j 6``). The mutant check drew the same five survivors over all modules
(0, 7, 16, 19 and 28) and caught 17 of 20 in control logic, survivor 97
included (run r24); 91, 93 and 100 survived.

The slice's whole run at ``-j 2`` had passed the following when it was
stopped at 1 h 41 min, since at that pace it would not have ended within
the session::

    PASS  lvs          7 of 7 items passed, 1476 s
    PASS  crossings    4 of 4 items passed, 2083 s
    PASS  electrical   13 of 13 items passed, 6854 s
    PASS  parasitics   3 of 3 items passed, 6859 s
    PASS  slack        42 of 42 items passed, 6871 s
    PASS  corners      11 of 11 items passed, 6874 s
    PASS  power        3 of 3 items passed, 7147 s

A last slice run alone at ``-j 8`` passed lock, size, design, structure,
grid, bench (15 of 15, 61 s of runs), coverage, equiv, crossings, LVS,
macros and rtl, and was stopped at 43 min for the session's end, as was
the top's run of slack, electrical and clocks, before its first verdict.
Neither level has a verdict on this layout. The slice's gatesim, mutants,
DRC, clocks, drop and routing checks, and the top's checks after grid,
were not reached.

6 Own checks
============

The project's own checks ran on a copy of build b's build area
(``make check-flat check-scan check-xreset check-clocks check-d3
check-d3-wide check-rc check-margins``). Flat timing of both routed levels
misses by a few picoseconds::

    FLAT mode   corner      setup WNS      setup TNS     hold WNS       hold TNS
    FLAT func   slow             -2.0           -6.5         19.0            0.0
    FLAT func   typical          89.5            0.0          5.9            0.0
    FLAT func   fast            135.4            0.0         -0.5           -0.5

Setup misses at the wide tier adders that the top's flow gate also reads
(-1.96 ps), and hold at ``snap_tdata[30]`` (-0.49 ps), a stream output
whose budget flat timing counts from a register inside a slice. Scan shift
at both levels, the four-state reset check, the clock trees at every corner
and mode (port skew at most 27.4 ps at FF against 30), both D3 checks, the
RC correlation (slice -1.18%, top -0.77%) and the stage margins (slice
-4.0 ps, top -15.6 ps, limit 20) pass. The feed drop was not run, because
it reads the sign-off run's drop report.

7 Not run
=========

The top's DRC, LVS, parasitics, power, drop, macros, routing and levels
checks on this layout, since its whole run was stopped. Build c's ECO. The
top's views were not read by a timing run.
