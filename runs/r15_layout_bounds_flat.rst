.. =============================================================================
.. r15_layout_bounds_flat.rst  --  layout-only bounds for flat timing
.. =============================================================================

===========================================================
r15  Layout-only bounds: the reset's share and the stream
===========================================================

Flat timing of run r14's routed levels (own check, both netlists, each
slice's SPEF by instance path) missed setup at SS in the functional mode by
36.4 ps (TNS -1.03 ns), while the top's own timing, with the slices as
timing views, passed. Its three misses:

- the far slice's reset release: rst_n reached
  ``u_slice3/u_reset_sync.release_n[1]`` at 718.4 ps, 12.2 ps past its
  one-period bound with recovery (design review D8);
- rst_n into the same slice's reset bypass gate
  (``u_slice3/u_reset_sync.u_bypass/A``, 722.7 ps against 689.6);
- the stream's outputs: ``snap_tvalid`` -36.4 ps, ``snap_tdata[15]``
  -36.0 ps.

Diagnosis
=========

Reset. The top's buffers from rst_n to ``u_slice3/rst_n`` took 604.0 ps
(three BUFx3 and BUFx5 stages with 90 to 138 ps of slew over the last
400 um); the slice's own buffers then took about 115 ps, within the quarter
that its constraints give it. The top's constraints bound rst_n by one
period from the port, but the slice's timing view gives its rst_n pin a
setup time of -224.7 ps at the slow corner, so the top's own timing read
that end with 310.3 ps to spare and its repairs never saw it. Both reset
misses lie on that one net: the bypass gate's input is a pin of the
synchronizer's reset buffer tree.

Stream outputs. The output budget counts from the registers' mean clock
arrival (``at_mean_arrival``). The top's own timing takes the mean over its
own registers and picks a top register as reference; the path shares the
register tree with it, and clock reconvergence gave back 42.7 ps, so
``snap_tvalid`` read +16.0 ps. Flat timing takes the mean over the slices'
registers too, four times as many, and picks a register inside
``u_slice0`` as reference. That register shares no clock path with the
stream's registers, so both branches carry the derates: the same end read
-36.4 ps, 52.4 ps under the top's own reading. The slices' port registers
themselves stand within 9 ps of the top's mean on the routed top (own
measurement on run r14's routed database: -5.4 to -8.7 ps at SS, -1.3 to
+1.0 ps at FF), so the clock trees are balanced; the gap is the derate on
the unshared branches.

A reset bound in the top's functional constraints is an input of
synthesis, which then wrote a slower top netlist (trial r13 x1, -55.8 ps).

Fix
===

Commit ca5986a: the layout stages read a second constraints file,
``constraints/kerrera_ctr.layout.sdc``, after the functional one
(``layout_sdc`` in ``flow/layout.mk``). Synthesis, the CI gate and
sign-off read the functional constraints alone. The file:

- cuts the slice view's check from ``clk`` to ``rst_n`` on the slice
  instances and bounds rst_n to each slice's rst_n pin by three quarters
  of the period (517.2 ps), the share that the slice's quarter leaves;
- gives the stream's outputs 60 ps less than their budget, the measured
  52.4 ps and some room.

Both netlists are run r14's. The slice was built again from its
floorplan, because a comment in its layout settings changed after run r14
and the stages follow their inputs' content. Its final DEF, database,
SPEF, netlist and timing views are byte for byte run r14's, and its GDS
differs only in the dates of its library and structure records, so the
slice's sign-off of run r14 judged this same layout.

Layout
======

The first build with the new file (trial r15 x1, commit ca5986a) kept the
ECO stage as run r14 had it. The run r15 layout (commit b0c8333) differs
from it only in the ECO stage (below). Their figures against run r14's
are given in the following table.

+--------------------------------+------------------------+------------------------+------------------------+
| Top figure                     | run r14                | trial r15 x1           | run r15                |
+================================+========================+========================+========================+
| Placed WNS (TNS)               | +53.3 ps (0)           | +57.2 ps (0)           | as trial r15 x1        |
+--------------------------------+------------------------+------------------------+------------------------+
| Clock tree WNS                 | +20.8 ps               | +18.1 ps               | as trial r15 x1        |
+--------------------------------+------------------------+------------------------+------------------------+
| Global route WNS after repair  | -30.4 ps               | -31.2 ps (TNS -229.1)  | as trial r15 x1        |
+--------------------------------+------------------------+------------------------+------------------------+
| Global-route overflow          | 2,477 tracks on 2,464  | 398 tracks on 396      | as trial r15 x1        |
|                                | edges                  | edges                  |                        |
+--------------------------------+------------------------+------------------------+------------------------+
| Routed, extracted, before ECO  | -69.8 ps               | -2.1 ps (TNS -4.6)     | as trial r15 x1        |
+--------------------------------+------------------------+------------------------+------------------------+
| After the ECO's two rounds     | +6.3 ps, hold +11.3 ps | +5.0 ps, hold +12.1 ps | +5.1 ps, hold +12.2 ps |
+--------------------------------+------------------------+------------------------+------------------------+
| Sign-off setup at SS (func)    | +10.3 ps               | -6.2 ps (2 ends)       | +2.8 ps                |
+--------------------------------+------------------------+------------------------+------------------------+
| Sign-off hold at FF (func)     | +2.9 ps                | -                      | +1.8 ps                |
+--------------------------------+------------------------+------------------------+------------------------+
| Router violations              | 0                      | 0                      | 0                      |
+--------------------------------+------------------------+------------------------+------------------------+
| Cells (routed), area           | 127,642; 194,742 um2,  | 125,982; 194,393 um2,  | 125,923; 194,387 um2,  |
|                                | 68%                    | 68%                    | 68%                    |
+--------------------------------+------------------------+------------------------+------------------------+

Sign-off's slack and the ECO
============================

Sign-off's slack check, run on its own on trial r15 x1, read setup -6.2
ps at SS on two ends, ``u_slice1/ctl_rsp_data[1]`` to
``control_rsp_data[131]``, where the layout timer read +10.9 ps. The path
carried nine hold buffers (0.345 ns at SS) left from an earlier stage,
with 189 ps of hold slack to spare at FF, and sign-off timed the slices'
clock branch to ``u_slice1/clk`` at 332.2 ps against the layout timer's
313.0. The ECO took hold buffers off late paths only, below its 5 ps
margin, so it never looked at this one.

A repair margin of 20 ps in the ECO (trial r15 x2) took the routed top to
-20.6 ps (TNS -102.6 ps): its second round's repair and routing made it
worse. Run r15 keeps the 5 ps repair margin and takes unneeded hold
buffers off paths within 25 ps of setup (``eco_hold_removal_margin``,
commit b0c8333): 252 hold buffers in the first round and 126 in the
second.

Checks on the run r15 layouts
=============================

+------------------------------------+---------------------------------------------------+
| Check                              | Result                                            |
+====================================+===================================================+
| Flat timing, func (own)            | setup SS +5.2 ps, TT +97.9, FF +143.5; hold SS    |
|                                    | +13.4, TT +4.3, FF +2.5 ps: passes                |
+------------------------------------+---------------------------------------------------+
| Flat timing, shift (own)           | setup SS +4,390.6 ps; hold as func: passes        |
+------------------------------------+---------------------------------------------------+
| Far slice's reset release (flat)   | 495.6 ps at ``u_reset_sync.release_n[1]``, +210.6 |
|                                    | ps (run r14: 718.4 ps, -12.2); bypass gate input  |
|                                    | 522.7 ps, +166.9                                  |
+------------------------------------+---------------------------------------------------+
| Top's share of it (layout timer,   | 401.2 ps to ``u_slice3/rst_n`` against 517.2      |
| trial r15 x1)                      | (run r14: 604.0 ps)                               |
+------------------------------------+---------------------------------------------------+
| Stream outputs (layout timer,      | +67.2 ps on the functional constraints alone,     |
| trial r15 x1)                      | +7.2 ps with the 60 ps margin (run r14: +16.0)    |
+------------------------------------+---------------------------------------------------+
| CI gate, top (functional           | setup +5.05 ps, hold +12.20 ps, 0 router          |
| constraints)                       | violations: passes                                |
+------------------------------------+---------------------------------------------------+
| Stage margins, top                 | clock tree +18.1, routed +5.1, shift -13.0 ps     |
|                                    | (limit 20): passes                                |
+------------------------------------+---------------------------------------------------+
| RC correlation, top                | +0.65% (limit 5%): passes                         |
+------------------------------------+---------------------------------------------------+
| Sign-off slack, electrical,        | pass (``--only``, ``-j 4``; slack after 41 min,   |
| parasitics, corners, clocks (run   | clocks after 98): setup SS +2.8, TT +95.8, FF     |
| alone)                             | +142.0 ps; hold SS +15.8, TT +17.0, FF +1.8 ps;   |
|                                    | shift setup SS +4,384.2 ps; clock slew at TT 42.8 |
|                                    | ps, port-register skew at SS 8.0 ps               |
+------------------------------------+---------------------------------------------------+
| Early sign-off of the placed top,  | pass (early sign-off: lock, placement,            |
| floorplan and SLVT targets         | exceptions, constrained, sdc); SLVT 7.7% placed   |
+------------------------------------+---------------------------------------------------+
| Clock tree, top (own)              | clk skew 79.6 ps at SS (run r14: 67.7), port      |
|                                    | registers within 9.9 ps of the mean (limit 30):   |
|                                    | passes at every corner and mode                   |
+------------------------------------+---------------------------------------------------+
| Scan shift and equivalence, top    | 40 of 40 chains shift; final netlist proved equal |
|                                    | to the RTL                                        |
+------------------------------------+---------------------------------------------------+

Flat hold at FF is +2.5 ps on the stream's data outputs (run r14: +4.2
ps), with the reference register inside a slice; it passes, with little
room.

The slice's whole sign-off run was repeated on commit 19cdee2, which holds
the bench's new stall count, on the run r15 build (``-j 8``, 41 min):
SIGNOFF PASS, 27 checks passed, lock included. Its figures equal run
r14's: setup +9.3 ps at SS, hold +4.0 ps at FF, 218.5 mW, drop 0.40% on
VDD and 0.72% on VSS, mutants 29 of 30 and 15 of 20, coverage 98.44% and
98.03%; ``--record`` left ``runs/signoff.csv`` unchanged. The run r15
build holds run r14's slice GDS, byte for byte the file that both runs
judged.

Whole sign-off run of the top
=============================

The top was signed off whole on run r15's layout at commit 617b8b7
(``-j 8``, 2 h 40 min, alone on the machine), with the slice's passing
run of commit 19cdee2 under ``build/signoff/ctr_slice``. The verdict line
was::

    SIGNOFF OPEN kerrera_ctr (not signed off): 27 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults, record

Both open checks are the pending rows whose reasons start with ``tool:``,
tried again as they stand. The mutant check drew the same 30 and 20
mutants and left the same survivors (0, 7, 16, 19 and 28 over all
modules). The drop check read the same figures as on run r14's layout,
since the grid is unchanged::

    fail drop/VDD: 7.1246 % (at most 2), 49.9 mV at u_slice2 (472.941, 115.944)
    fail drop/VSS: 7.1547 % (at most 2), 50.1 mV at u_slice2 (472.941, 115.56)

The checks' lines of the run's log, with their notes left out, were::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 78 s
    PASS  structure    6 of 6 items passed, 96 s
    PASS  bench        12 of 12 items passed, 117 s
    PASS  design       14 of 14 items passed, 123 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 214 s
    PASS  equiv        6 of 6 items passed, 224 s
    PASS  placement    4 of 4 items passed, 250 s
    PASS  gatesim      16 of 16 items passed, 666 s
    PASS  rtl          6 of 6 items passed, 1079 s
    OPEN  mutants      1 of 2 items passed, 1150 s
    PASS  grid         7 of 7 items passed, 1427 s
    PASS  lvs          7 of 7 items passed, 1783 s
    PASS  crossings    10 of 10 items passed, 3069 s
    PASS  drc          3 of 3 items passed, 3747 s
    PASS  power        4 of 4 items passed, 4667 s
    PASS  macros       15 of 15 items passed, 4670 s
    PASS  parasitics   3 of 3 items passed, 5459 s
    PASS  electrical   13 of 13 items passed, 5459 s
    PASS  slack        42 of 42 items passed, 5465 s
    PASS  corners      11 of 11 items passed, 5465 s
    OPEN  ir           0 of 2 items passed, 7308 s
    PASS  exceptions   3 of 3 items passed, 8913 s
    PASS  clocks       16 of 16 items passed, 8913 s
    PASS  constrained  19 of 19 items passed, 8913 s
    PASS  sdc          21 of 21 items passed, 8914 s
    PASS  routing      6 of 6 items passed, 9617 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared

Items of the slack and clocks checks, from the run's ``report.json``::

    pass setup/func/SS: 0.002793 ns (at least 0), u_core_reset.release_n[1]$_DFF_PN0_/QN
         to g_tier[2].u_tier.u_gate.u_icg/ENA
    pass hold/func/FF: 0.001847 ns (at least 0), ev2_egr_data[59] to u_slice2/egr_data[59]
    pass setup/shift/SS: 4.3842 ns (at least 0), snap_tready to u_snapshot.read_side[0]$_SDFFE_PP0P_/D
    pass slew/func/TT 42.776 ps (at most 60), g_tier[0].u_tier.s3_operand[99]$_DFFE_PP_/CLK
    pass port_skew/func/SS/clk: 0.0080197 ns (at most 0.03448); 0 of 521 port registers over

Its figures against the second whole run on run r14's layout are given in
the following table.

+----------------------------------+----------------------+----------------------+
| Figure (sign-off)                | r14 layout, 1c219af  | r15 layout, 617b8b7  |
+==================================+======================+======================+
| Verdict                          | FAIL (ir not yet     | OPEN (mutants, ir)   |
|                                  | pending)             |                      |
+----------------------------------+----------------------+----------------------+
| func setup SS / TT / FF          | +10.3 / +100.1 /     | +2.8 / +95.8 /       |
|                                  | +144.3 ps            | +142.0 ps            |
+----------------------------------+----------------------+----------------------+
| func hold SS / TT / FF           | +24.2 / +17.2 / +2.9 | +15.8 / +17.0 / +1.8 |
|                                  | ps                   | ps                   |
+----------------------------------+----------------------+----------------------+
| shift setup SS / FF              | +4,390 / +4,520 ps   | +4,384 / +4,518 ps   |
+----------------------------------+----------------------+----------------------+
| Clock slew at TT, port skew at   | 47.8 ps, 9.4 ps      | 42.8 ps, 8.0 ps      |
| SS on clk                        |                      |                      |
+----------------------------------+----------------------+----------------------+
| Router violations, DRC, LVS      | 0, pass, pass        | 0, pass, pass        |
+----------------------------------+----------------------+----------------------+
| Power (workload)                 | 968.1 mW             | 968.0 mW             |
+----------------------------------+----------------------+----------------------+
| Drop VDD / VSS                   | 7.12% / 7.15%        | 7.12% / 7.15%        |
+----------------------------------+----------------------+----------------------+
| Mutants all / control            | 25 of 30, 17 of 20   | 25 of 30, 17 of 20   |
+----------------------------------+----------------------+----------------------+
| Coverage lines / branches        | 98.44% / 97.36%      | 98.44% / 97.36%      |
+----------------------------------+----------------------+----------------------+
| Cells placed, all levels         | 127,642; 524,065     | 125,923; 524,065     |
+----------------------------------+----------------------+----------------------+

The slack check read the same worst paths as the run of the timing checks
alone: setup at SS from the core reset synchronizer into a tier's clock
gate, hold at FF on ``ev2_egr_data[59]`` into ``u_slice2``. DRC ran on 578
of the die's 2,888 windows, as the command draws them, and judged no
marker outside the 17 rules that stock blocks break too. The record step
wrote the run's 20 figures to ``runs/signoff.csv``.

Not run on this layout
======================

The layout timer's
reset and stream figures above were read on trial r15 x1 only. The four-state reset check reads the RTL, which is unchanged, and
was not run again.
