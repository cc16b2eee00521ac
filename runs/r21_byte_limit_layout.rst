.. =============================================================================
.. r21_byte_limit_layout.rst  --  both levels laid out on the byte limit
.. =============================================================================

==================================================
r21  Layout of both levels on the staggered limit
==================================================

The staggered byte limit of design review D10 (Specification, section 3.4)
changes the narrow banks and the port classes of the slice (commit
9b2eea1). Synthesis gave the slice 98 um2 more cells (16,795.8 um2 against
16,697.6), and the top's own netlist changed with the slice's timing view.
Both levels were laid out again with the flow at 8 threads. Five builds
were made before the layout was kept. The settings comment on the scan
controls and commit c57ad7c name these builds run r20, whose record holds
the bench; they are this run.

1 Builds
========

The builds and their figures from the flow's own timer (setup WNS and TNS
at SS in ps) are given in the following table. Builds a to d took the
outline that 66% starting utilization gives on the new netlist, build e the
outline frozen with the RTL.

+-------+-----------------------------+-------------+------------------+---------------------+
| Build | Change                      | Slice, ECO  | Top, global      | Top, ECO            |
|       |                             | end         | route (repaired) | end                 |
+=======+=============================+=============+==================+=====================+
| a     | new RTL, outline from the   | +2.6, 0     | -42.4, -3,028.7  | stopped (ODB-0368)  |
|       | netlist                     |             |                  |                     |
+-------+-----------------------------+-------------+------------------+---------------------+
| b, c  | scan-control buffers kept,  | +2.6, 0     | -56.2, -5,999.4  | -11.6, -57.3        |
|       | ECO leaves kept cells       |             |                  |                     |
+-------+-----------------------------+-------------+------------------+---------------------+
| d     | c, with the router's own    | +2.6, 0     | -45.3, -3,754.4  | -64.7, -1,147.4     |
|       | repair prices at the top    |             |                  |                     |
+-------+-----------------------------+-------------+------------------+---------------------+
| e     | c, outlines frozen with the | +4.2, 0     | -40.3, -2,294.3  | +1.7, 0             |
|       | RTL                         |             |                  |                     |
+-------+-----------------------------+-------------+------------------+---------------------+

Run r15's top, on the old slice, had reached -31.2 ps at global route and
+5.1 ps at the end of its ECO.

2 Diagnosis
===========

Outline. At 66% the new slice netlist asked for a die of 178.686 x 219.510
um in place of 178.362 x 219.240, and the top's die grew with it to 758.160
x 379.080 um. Every slice then stood at a new place, and the top's clock
tree, repairs and routing came out differently from run r15's, with the
top's own RTL unchanged.

Scan mode. Build a's ECO stopped on ODB-0368 when its slew pass tried to
give the reset bypass gate ``u_core_reset.u_bypass``, which the flow keeps
as the RTL gives it, a stronger cell. Its slew report showed why the gate
was on the list: ``scan_mode`` ran from its port to the four slices and one
inverter with no buffer, 2,873 ps of slew at ``u_slice3/scan_mode``,
1,065 ps behind the inverter at the reset bypass gates and about 1,100 ps
at the tiers' clock gates. Placement's slew repair had buffered the net,
and the timing repair that followed took the buffers out, since the
constraints hold ``scan_mode`` constant. Run r15's top had kept a buffer
there by chance.

Repair prices. At global route the top's repair stopped with the clock
missed, and its report gave the price of area as the reason while 423% of
the cells' area stood free. Build d set the router's own price of area and
its option to close reachable ends at the top. Global route came out 11 ps
better than build c, and the routed top 53 ps worse, its worst path now a
receive queue's read pointer. The setting was taken out again.

Worst paths. On build c the last miss was a tier's clock gate enable
(``g_tier[0].u_tier.s2_valid`` to ``g_tier[0].u_tier.u_gate.u_icg/ENA``,
-11.6 ps). The gate's own registers are clocked after the gate, by the
207 ps of the branch below it, and one of them feeds the enable, so that
path loses the branch's delay against the period. The top's tree hangs
each clock gate on a leaf of the register tree, and its registers then
stand about 220 ps after the ungated ones (a warning of the tree builder gives 221 ps, and gave 255.5 ps on run r15). The structure is the same as run r15's, and
the builds differ in which of the paths that it squeezes ends last.

3 Fixes
=======

The following changes were kept.

- Commit c57ad7c: the top marks the buffers and inverters behind
  ``scan_en`` and ``scan_mode`` (about 620) as kept after placement's slew
  repair (``keep_test_buffers`` in the top's settings), and the ECO skips
  a kept cell in its slew and late-path passes and says so.
- Commit 709ae20: both levels keep the outlines frozen with the RTL
  (``die_outline``), slice 178.362 x 219.240 um and top 757.620 x 378.810
  um. The top's floorplan is built around the slice's outline, and an RTL
  change after freeze is held to it. The slice now starts at 66.2%, within
  the floorplan check's 0.5 points of 66%, and the top at 65.9%.

4 Results
=========

Build e is the kept layout. Its flow figures are given in the following
table.

+-------------+-----------+----------+-----------+-----------+------------+----------+------------------+
| Level       | Placed    | Clock    | Global    | ECO end   | Hold at FF | Router   | Area             |
|             | WNS       | tree WNS | route WNS | WNS       |            | DRC      |                  |
+=============+===========+==========+===========+===========+============+==========+==================+
| ctr_slice   | +57.4     | +20.4    | -15.3     | +4.2      | +3.0       | 0        | 30,248 um2, 78%  |
+-------------+-----------+----------+-----------+-----------+------------+----------+------------------+
| kerrera_ctr | +56.6     | +7.5     | -40.3     | +1.7      | +10.9      | 0        | 194,069 um2, 68% |
+-------------+-----------+----------+-----------+-----------+------------+----------+------------------+

The slice's figures differ from run r14's (+7.9 ps at the end of its
ECO) within the spread that a new netlist brings. The top's netlist has
88,576 cells (run r14: 89,912) and the slice's 110,276 (108,796).

5 Slice sign-off
================

The slice was signed off whole on build e at commit 89938fd (``-j 8``,
41 min, ``--record``). The top's slack check ran alone beside it and was
stopped once it had timed the slow corner (setup +12.6 ps). The verdict
line was::

    SIGNOFF PASS ctr_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Items of its report, with the figures of run r15's whole run on commit
a4dd7d3 beside them, are given in the following table.

+----------------------------------+----------------------+----------------------+
| Figure (sign-off)                | r15, a4dd7d3         | r21, 89938fd         |
+==================================+======================+======================+
| func setup SS                    | +9.3 ps              | +3.9 ps              |
+----------------------------------+----------------------+----------------------+
| func hold SS / FF                | +24.3 / +4.0 ps      | +23.0 / +3.5 ps      |
+----------------------------------+----------------------+----------------------+
| func setup FF                    | +146.1 ps            | +126.6 ps            |
+----------------------------------+----------------------+----------------------+
| shift setup SS                   | +4,385 ps            | +4,397 ps            |
+----------------------------------+----------------------+----------------------+
| Coverage, lines / branches       | 98.44% / 98.03%      | 98.44% / 98.03%      |
+----------------------------------+----------------------+----------------------+
| Mutants, all / control           | 29 of 30 / 15 of 20  | 29 of 30 / 16 of 20  |
+----------------------------------+----------------------+----------------------+
| Drop, VDD / VSS                  | 0.40% / 0.72%        | 0.39% / 0.48%        |
+----------------------------------+----------------------+----------------------+
| Clock slew at TT, port skew SS   | 37.5 ps, 12.4 ps     | 33.3 ps, 14.9 ps     |
+----------------------------------+----------------------+----------------------+
| Power, workload at TT            | 218.5 mW             | 220.3 mW             |
+----------------------------------+----------------------+----------------------+

The worst setup end is ``egr_data[60]`` into the ingress skid buffer's pin
register, a port path whose budget the specification fixes; the worst
hold end at FF is ``egr_data[50]`` into the same register.

6 Flat timing
=============

Flat timing of build e's two routed levels (own check, ``make
check-flat``, both netlists, each slice's SPEF by instance path) passes
setup and fails hold by 1.7 ps at FF::

    FLAT mode   corner      setup WNS      setup TNS     hold WNS       hold TNS
    FLAT func   slow              1.7            0.0         20.2            0.0
    FLAT func   typical          93.6            0.0          4.4            0.0
    FLAT func   fast            144.7            0.0         -1.7           -6.8
    snap_tdata[121] (output)              424.88  423.21   -1.66 (VIOLATED)

The five failing ends are stream outputs. The top's own sign-off timing,
with the slices as timing views, reads +6.9 ps of hold at FF on the same
layout. The output budget counts from the registers' mean clock arrival,
which flat timing takes over the slices' registers too, so its reference
register shares no clock path with the stream's registers and the derates
fall on both branches, as run r15 found for setup. Run r15's layouts had
passed here with +2.5 ps.

A trial (r21 x1) gave the stream outputs 10 ps more hold in the top's
layout constraints, the counterpart of the setup bound there, and laid the
top out again on build e's slice. Its routed top ended at -33.8 ps (TNS
-439.3 ps) in the flow's timer, so it was not kept. The miss stands in
``signoff/pending`` as ``flat-timing``.

The other own checks on build e pass: scan shift through every chain at
both levels (40 of 40 at the top), the four-state reset check, the clock
trees at every corner and mode (top port registers within 11.9 ps of the
mean, slice within 14.4 ps), the D3 check, the top's feed drop (1.34%
against 2.0%), the RC correlation (slice -1.94%, top +1.83%, limit 5%) and
the stage margins (slice -16.2 ps, top -5.8 ps, limit 20).

7 Scan-control slew
===================

The top's whole sign-off run found the price of commit c57ad7c: the
electrical check fails on 19 pins at SS (14 at TT and FF), all on the
scan-control nets::

    fail slew/func/SS: 19 pins over; worst _095734_/A 0.8361 ns (at most 0.32), rebuffer12/A 0.7366 ns (at most 0.32)
    g_tier[3].u_tier.u_gate.u_icg/SE        0.320000    0.582461   -0.262461 (VIOLATED)
    u_core_reset.u_bypass/B                 0.320000    0.508558   -0.188558 (VIOLATED)

The buffers and inverters behind ``scan_en`` and ``scan_mode`` are kept
as placement's slew repair leaves them, on the wires that placement
estimates, and no later stage may size them on the routed wires. The
flow's own slew pass in the ECO said so (``rebuffer8 is kept as it is and
not strengthened``) and left them. Run r15's top passed this check because
its repairs had left a buffer on ``scan_mode`` and could still size it.

A trial (r21 x2) let the ECO strengthen kept buffers and inverters and
split their wires, lifting the keep around each change. The ECO, run again
from build e's routed top, ended at +3.9 ps in the flow's timer, but its
repairs took the buffers off ``scan_mode`` once more (2,983 ps of slew at
``u_slice3/scan_mode``), so it was not kept. The miss stands in
``signoff/pending`` under the electrical check. The fix that remains is a
buffer tree on the scan-control nets built after the last timing repair of
each stage, or in the ECO after its repairs, and held from buffer removal.

8 Top sign-off
==============

The top was run whole through sign-off on build e at commit 89938fd
(``-j 8``, 3 h 9 min, ``--record``), after the slice's passing run and
with the flow trials r21 x1 and x2 beside it for part of the time. The
checks' lines of its log, with their notes left out, were::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 86 s
    PASS  structure    6 of 6 items passed, 93 s
    PASS  design       14 of 14 items passed, 96 s
    PASS  bench        14 of 14 items passed, 132 s
    PASS  equiv        6 of 6 items passed, 204 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 219 s
    PASS  rtl          6 of 6 items passed, 522 s
    PASS  gatesim      20 of 20 items passed, 742 s
    OPEN  mutants      1 of 2 items passed, 1009 s
    PASS  placement    4 of 4 items passed, 1262 s
    PASS  crossings    10 of 10 items passed, 1379 s
    PASS  lvs          7 of 7 items passed, 2459 s
    PASS  grid         7 of 7 items passed, 4060 s
    PASS  drc          3 of 3 items passed, 4992 s
    FAIL  electrical   7 of 13 items passed, 5022 s
    PASS  parasitics   3 of 3 items passed, 5026 s
    PASS  slack        42 of 42 items passed, 5029 s
    PASS  corners      11 of 11 items passed, 5029 s
    PASS  exceptions   3 of 3 items passed, 8810 s
    PASS  constrained  19 of 19 items passed, 8811 s
    FAIL  clocks       14 of 16 items passed, 8811 s
    PASS  sdc          21 of 21 items passed, 8812 s
    PASS  power        4 of 4 items passed, 9284 s
    PASS  macros       15 of 15 items passed, 9875 s
    OPEN  ir           0 of 2 items passed, 10267 s
    PASS  routing      6 of 6 items passed, 10931 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL kerrera_ctr (not signed off): 25 passed; failed: clocks, electrical; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults, record

Mutants and drop are the pending rows whose reasons start with ``tool:``,
tried again as the issue's header asked. The mutant check drew the same
survivors (0, 7, 16, 19 and 28) on the bench with the byte_limit and
byte_burst runs, and the drop check read 7.18% on VDD and 7.21% on VSS at
the same column of ``u_slice2``. The electrical and clocks checks failed
(section 7 and ``signoff/pending``); their pending rows were written while the run went
on, after it had read the list, so the verdict counts them as failures.

Items of the slack and clocks checks, from the run's ``report.json``::

    pass setup/func/SS: 0.012607 ns (at least 0), snap_tready to u_snapshot.read_side[1]$_SDFFE_PP0P_/D
    pass hold/func/FF: 0.006861 ns (at least 0), ev0_egr_data[49] to u_slice0/egr_data[49]
    pass setup/shift/SS: 4.3885 ns (at least 0), snap_tready to u_snapshot.read_side[1]$_SDFFE_PP0P_/D
    fail slew/func/TT: 62.017 ps (at most 60), g_tier[1].u_tier.s1_operand[65]$_DFFE_PP_/CLK; 6 of 24009 pins over
    pass port_skew/func/SS/clk: 0.010235 ns (at most 0.03448); 0 of 521 port registers over

Its figures against the whole run on run r15's layout are given in the
following table.

+----------------------------------+----------------------+----------------------+
| Figure (sign-off)                | r15 layout, 617b8b7  | r21 layout, 89938fd  |
+==================================+======================+======================+
| Verdict                          | OPEN (mutants, ir)   | FAIL (clocks,        |
|                                  |                      | electrical; open     |
|                                  |                      | mutants, ir)         |
+----------------------------------+----------------------+----------------------+
| func setup SS / TT / FF          | +2.8 / +95.8 /       | +12.6 / +96.8 /      |
|                                  | +142.0 ps            | +144.4 ps            |
+----------------------------------+----------------------+----------------------+
| func hold SS / TT / FF           | +15.8 / +17.0 /      | +28.7 / +18.1 /      |
|                                  | +1.8 ps              | +6.9 ps              |
+----------------------------------+----------------------+----------------------+
| shift setup SS / FF              | +4,384 / +4,518 ps   | +4,389 / +4,520 ps   |
+----------------------------------+----------------------+----------------------+
| Clock slew at TT, port skew SS   | 42.8 ps, 8.0 ps      | 62.0 ps (fails),     |
|                                  |                      | 10.2 ps              |
+----------------------------------+----------------------+----------------------+
| Pin slew                         | met                  | 19 pins over at SS   |
+----------------------------------+----------------------+----------------------+
| Coverage, lines / branches       | 98.44% / 97.36%      | 98.44% / 97.36%      |
+----------------------------------+----------------------+----------------------+
| Mutants, all / control           | 25 of 30 / 17 of 20  | 25 of 30 / 16 of 20  |
+----------------------------------+----------------------+----------------------+
| Drop, VDD / VSS                  | 7.12% / 7.15%        | 7.18% / 7.21%        |
+----------------------------------+----------------------+----------------------+
| Power, workload at TT            | 968.0 mW             | 975.2 mW             |
+----------------------------------+----------------------+----------------------+
| Router DRC, sign-off DRC, LVS    | 0, pass, pass        | 0, pass, pass        |
+----------------------------------+----------------------+----------------------+

9 Not run
=========

The whole top was not run again with the electrical and clocks rows
listed, and no layout with a fix for either was made. The six clock pins
over 60 ps were not traced to their leaf. Trials x1 and x2 were judged by
the flow's timer alone. Only ``BANKS`` = 4 was built. The slice's layout
of build e is the one signed off; the trials rebuilt it byte for byte
(same DEF) before their top stages.
