.. =============================================================================
.. r22_top_eco_test_tree.rst  --  the top's ECO: scan tree, clock leaves, hold
.. =============================================================================

=====================================================
r22  Scan-control tree, clock leaves and stream hold
=====================================================

Run r21's top failed sign-off on two checks that its own layout caused,
and missed flat timing by 1.7 ps. The electrical check found 19 pins of
the scan-control nets over the 320 ps slew limit at SS (836 ps at worst),
the clocks check found six register clock pins of tier 1 at 62.0 ps of
clock slew at TT against 60, and flat timing of both levels read hold
-1.7 ps at FF on five stream outputs. All three were taken up in the
top's ECO on the routed database of run r21's build e, whose stages up to
detailed routing were rebuilt byte for byte (same routed DEF at both
levels, and the same final DEF of the slice). Four builds were made.

1 Diagnosis
===========

Scan-control nets. Placement's slew repair buffers ``scan_en`` and
``scan_mode``, and the top keeps those buffers from timing repair (commit
c57ad7c). Kept so, nothing sizes them once the wires are routed. The worst
nets were long single-load hops of the tree, such as ``rebuffer8`` (a
BUFx5) driving 6 loads over 200 um to ``rebuffer12``, and the inverter
behind ``scan_mode``, whose input was driven by the port itself across
360 um.

Clock leaf. The six pins share one leaf, ``clkbuf_leaf_18__026915_``, in
the branch of tier 1's clock gate. The tree builder placed the leaf at
(331.6, 246.2) um and its seven registers at 350.6 um and 385.6 to
386.9 um, so six of them hung on 55 um of wire. The flow's extraction
read 69.6 ps at those pins at the slow corner, and sign-off 62.0 ps at
TT (0.89 of the slow figure). The leaf was placed so at the clock tree
stage already, and no later stage judges clock pins' slew.

Other leaves read up to 61.7 ps at the slow corner (about 55 ps at TT).
One of them, ``clkbuf_leaf_33__026917_``, drives two groups of registers
40 um apart from a point inside their box.

Flat hold. As run r21 found, flat timing counts the stream's output budget
from a reference register in a slice, which shares no clock path with the
stream's registers, and reads their hold short of the top's own timing.
A bound on their hold in every layout stage (trial r21 x1) moved the top's
repairs from placement on, and its routed top ended at -33.8 ps.

2 Builds
========

Every build reran only the top's ECO. Its figures, from the flow's own
timer and extraction, are given in the following table. Slew is counted
at 320 ps with the scan controls' case analysis lifted, and clock slew is
the worst register clock pin at the slow corner.

+-------+------------------------------------+----------+-----------------+------------+-------------+
| Build | Change                             | ECO WNS  | Pins over       | Clock slew | Flat hold   |
|       |                                    | (ps)     | 320 ps          | (ps)       | FF (ps)     |
+=======+====================================+==========+=================+============+=============+
| r21 e | kept scan buffers, no leaf check   | +1.7     | 19              | 69.6       | -1.7        |
+-------+------------------------------------+----------+-----------------+------------+-------------+
| a     | scan tree rebuilt after repairs,   | +2.7     | 10 (2,821 at    | 67.3       | -           |
|       | leaves moved to their centre       |          | u_slice3)       |            |             |
+-------+------------------------------------+----------+-----------------+------------+-------------+
| b     | a, with a buffer at each scan      | +4.1     | 0               | 61.7       | -0.3        |
|       | port, leaves moved only from       |          |                 |            |             |
|       | outside their registers' box       |          |                 |            |             |
+-------+------------------------------------+----------+-----------------+------------+-------------+
| c     | b, with a 10 ps hold bound on the  | +2.5     | 1 (353 ps)      | 61.6       | +4.9        |
|       | stream outputs in the ECO alone    |          |                 |            |             |
+-------+------------------------------------+----------+-----------------+------------+-------------+
| d     | c, with slice outputs' wires split | +4.8     | 0               | 61.7       | +4.8        |
|       | and a last slew-only pass          |          |                 |            |             |
+-------+------------------------------------+----------+-----------------+------------+-------------+

Build a rebuilt the scan tree with every other net held and its own cells
freed, but the round's timing repair had taken the buffers off
``scan_mode`` first, and slew repair leaves a net that a port drives as it
stands. The port again drove the four slices' pins alone. Its leaf rule
moved two leaves. ``clkbuf_leaf_18__026915_`` went 62.3 um to its
registers' centre and its pins fell to 39 ps, but
``clkbuf_leaf_33__026917_`` went 23.5 um to the middle of its two groups
and its worst pin rose from 60.3 to 67.3 ps.

Build c's one pin over the limit was ``control_rsp_data[160]$_DFF_P_/D``,
on 33.8 fF of wire from the slice output ``u_slice1/ctl_rsp_data[30]``
(353 ps at SS). The ECO split only wires behind kit cells, and the last
round's repairs and routing were not judged on an extraction again.

3 Fixes
=======

The following changes were kept.

- Commit 169a89f: after each round's last timing repair, the top's ECO
  frees the buffers and inverters behind the scan controls, gives each
  scan port a buffer of its own where its net meets anything else, holds
  every other net, runs slew repair with the case analysis lifted, and
  holds the tree again (``flow/test_tree.tcl``, ``eco_test_tree``). The
  same commit moves a clock leaf buffer whose register clock pins exceed
  60 ps at the slow corner to its registers' centre, where it stands
  outside their box and more than 10 um from that centre
  (``flow/clock_leaves.tcl``, ``eco_clock_slew``).
- Commit 07c5bd1: the ECO alone reads ``kerrera_ctr.eco.sdc``, which gives
  the stream outputs 10 ps of hold to mend (``eco_sdc_files``).
- Commit 80fbd37: the ECO splits the wire of a slice output over the slew
  limit as it does for a kit cell at its strongest, and ends with a
  slew-only pass on the extraction of the last round's wires
  (``eco_slew_pass``). The pass strengthened two drivers and split one
  wire.
- Commits c0222fc and 5a5346a: the repair of nets on case-analysis ports
  is reached through a hook procedure (``repair_case_nets``), so that no
  layout script holds an option of the router's own. The routed DEFs of
  both levels were unchanged by it.
- Commit 9db040f: the GDS is written without time stamps, so that an
  unchanged DEF gives a byte-identical file.

4 Results
=========

Build d is the kept layout. Its flow figures are given in the following
table. The slice is run r21's build e, unchanged.

+-------------+-----------+----------+-----------+-----------+------------+----------+------------------+
| Level       | Placed    | Clock    | Global    | ECO end   | Hold at FF | Router   | Area             |
|             | WNS       | tree WNS | route WNS | WNS       |            | DRC      |                  |
+=============+===========+==========+===========+===========+============+==========+==================+
| ctr_slice   | +57.4     | +20.4    | -15.3     | +4.2      | +3.0       | 0        | 30,248 um2, 78%  |
+-------------+-----------+----------+-----------+-----------+------------+----------+------------------+
| kerrera_ctr | +56.6     | +7.5     | -40.3     | +4.8      | +9.9       | 0        | 194,039 um2, 68% |
+-------------+-----------+----------+-----------+-----------+------------+----------+------------------+

The top's ECO took 120,348 cells (run r21: 120,685), 7.5% of them SLVT.

5 Slice sign-off
================

The slice's layout is run r21's build e, byte for byte, and its GDS is now
written without time stamps. Because the top's levels check asks for the
slice's own run on the same GDS, the slice was run whole again at commit
9db040f (``-j 8``, 53 min, ``--record``). The verdict line was::

    SIGNOFF PASS ctr_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every figure equals run r21's: setup +3.9 ps at SS and +126.6 ps at FF,
hold +23.0 ps at SS and +3.5 ps at FF, shift setup +4,397 ps at SS,
coverage 98.44% of lines and 98.03% of branches, mutants 29 of 30 and 16
of 20, drop 0.39% on VDD and 0.48% on VSS, clock slew 33.3 ps at TT, port
skew 14.9 ps at SS and 220.3 mW on the workload at TT. The bench check
noted that its runs took 41 s in all, against the 40 s over which the
gate-level and mutant checks slow down; the own checks were running beside
it at a lower priority.

6 Own checks
============

The project's own checks were run on a copy of build d's build area
(``make own-checks check-rc check-margins``, and the feed drop on the build
area itself once the slice's run had written its report). Flat timing of
both routed levels now passes::

    FLAT mode   corner      setup WNS      setup TNS     hold WNS       hold TNS
    FLAT func   slow              4.8            0.0         17.4            0.0
    FLAT func   typical         102.6            0.0         11.7            0.0
    FLAT func   fast            148.5            0.0          4.8            0.0
    FLAT shift  slow           4392.1            0.0         17.4            0.0

The other checks pass as well: scan shift through every chain at both
levels (40 of 40 at the top, 8 of 8 in the slice), the four-state reset
check, the clock trees at every corner and mode (top port registers within
12.0 ps of the mean at SS, slice within 14.4 ps), both D3 checks, the top's
feed drop (1.34% against 2.0%), the RC correlation (slice -1.94%, top
+1.32%, limit 5%) and the stage margins (slice -16.2 ps, top -2.7 ps in
shift, limit 20).

The copied build area redid the slice's views and the top's floorplan,
because those two rules went by the files' dates. The top's floorplan came
out byte for byte the same, so no later stage ran again. Commit d6a1166
puts both rules, and the GDS, on content stamps.

7 Top sign-off
==============

The top was run whole through sign-off on build d at commit d6a1166
(``-j 8``, 3 h 13 min, ``--record``), after the slice's passing run, with
the pending rows of the electrical and clocks checks and of flat timing
taken out before it started. The verdict line was::

    SIGNOFF OPEN kerrera_ctr (not signed off): 27 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults, record

The electrical and clocks checks now pass. Both open checks are the rows
whose reasons start with ``tool:``, tried again: the mutant check drew the
same five survivors over all modules (25 of 30, bar 26) and reads 16 of 20
in control logic, and the drop check reads 7.18% on VDD and 7.21% on VSS
at the centre column of ``u_slice2``, where it loads the slice. Items of
its report::

    pass setup/func/SS: 0.005774 ns (at least 0), g_tier[0].u_tier.s1_valid$_SDFF_PP0_/QN to g_tier[0].u_tier.u_gate.u_icg/ENA
    pass hold/func/FF: 0.006825 ns (at least 0), ev0_egr_data[50] to u_slice0/egr_data[50]
    pass slew/func/SS: 0 pins over; worst rebuffer17489/A 0.286 ns (at most 0.32)
    pass slew/func/TT: 50.432 ps (at most 60), g_tier[5].u_tier.s3_operand[106]$_DFFE_PP_/CLK; 0 of 24009 pins over
    pass port_skew/func/SS/clk: 0.0098994 ns (at most 0.03448); 0 of 521 port registers over

Its figures against the whole run on run r21's layout are given in the
following table.

+----------------------------------+----------------------+----------------------+
| Figure (sign-off)                | r21 layout, 89938fd  | r22 layout, d6a1166  |
+==================================+======================+======================+
| Verdict                          | FAIL (clocks,        | OPEN (mutants, ir)   |
|                                  | electrical; open     |                      |
|                                  | mutants, ir)         |                      |
+----------------------------------+----------------------+----------------------+
| func setup SS / TT / FF          | +12.6 / +96.8 /      | +5.8 / +106.5 /      |
|                                  | +144.4 ps            | +149.0 ps            |
+----------------------------------+----------------------+----------------------+
| func hold SS / TT / FF           | +28.7 / +18.1 /      | +15.7 / +11.0 /      |
|                                  | +6.9 ps              | +6.8 ps              |
+----------------------------------+----------------------+----------------------+
| shift setup SS / FF              | +4,389 / +4,520 ps   | +4,397 / +4,525 ps   |
+----------------------------------+----------------------+----------------------+
| Clock slew at TT, port skew SS   | 62.0 ps (fails),     | 50.4 ps, 9.9 ps      |
|                                  | 10.2 ps              |                      |
+----------------------------------+----------------------+----------------------+
| Pin slew at SS                   | 19 pins over, worst  | 0 over, worst 286 ps |
|                                  | 836 ps               |                      |
+----------------------------------+----------------------+----------------------+
| Coverage, lines / branches       | 98.44% / 97.36%      | 98.44% / 97.36%      |
+----------------------------------+----------------------+----------------------+
| Mutants, all / control           | 25 of 30 / 16 of 20  | 25 of 30 / 16 of 20  |
+----------------------------------+----------------------+----------------------+
| Drop, VDD / VSS                  | 7.18% / 7.21%        | 7.18% / 7.21%        |
+----------------------------------+----------------------+----------------------+
| Power, workload at TT            | 975.2 mW             | 975.2 mW             |
+----------------------------------+----------------------+----------------------+
| Router DRC, sign-off DRC, LVS    | 0, pass, pass        | 0, pass, pass        |
+----------------------------------+----------------------+----------------------+

The worst setup end at SS is again a tier's clock gate enable, whose
gated registers stand after the gate (run r21, section 2).

8 Not run
=========

The bench changes of runs r23 and r24 (``late_flush`` out of the run
lists, and ``byte_limit``'s planted sums, which catch the top's control
mutant 97) landed after the top's whole run had started, so its mutant
figures are those of the earlier bench. The ECO's leaf rule and slew pass
were judged on this layout alone, and only ``BANKS`` = 4 was built. The
ECO was run again on a copy of the build area after commit 5c9496b and gave
byte-identical DEF and GDS at both levels.
