.. =============================================================================
.. r14_slice_supply_drop.rst  --  the slice's drop beside its memories
.. =============================================================================

======================================
r14  The slice's drop beside memories
======================================

The slice's whole sign-off of run r13 failed only on its static drop on
VSS: 1.097% against 1.0% (7.68 mV), at sram_clock13577 (101.0, 120.4 um).
Run r12's layout had read 0.75% there; the placement moved with run r13's
netlist.

Diagnosis
=========

Three BUFx12f clock buffers stood within 1 um of each other at that place:
a leaf of the register tree and two SRAM clock buffers, which the clock
tree stage placed beside their leaf's driver. The rows there begin 1.5 um
east of the two back-to-back 64x64 regfiles (x 80.9 to 97.6 um) and meet
their first M5 VSS strap at x = 104.49 um, 5.4 um from their end. The core
strap that would stand at the rows' end falls inside the memories' grid
and is left out, and the memories' own straps stop over the halo, where no
rail reaches; so 7.5 um lie between straps there.

The own drop estimate (the flow's grid analysis with sign-off's
per-instance power of run r13 and the extraction rules' sheet resistances;
it reads higher than sign-off, and serves to compare layouts) gave, on VSS:

+-----------------------------------------------+-------------+-----------------------------+
| Slice layout                                  | VSS         | Worst node                  |
+===============================================+=============+=============================+
| run r13 (sign-off 1.097%)                     | 1.44%       | sram_clock13577             |
+-----------------------------------------------+-------------+-----------------------------+
| SRAM clock buffers halfway to their pin       | 1.30%       | clkbuf_1_0_0_clk, same rows |
| (trial r14 x1)                                |             |                             |
+-----------------------------------------------+-------------+-----------------------------+
| and M5 straps at 2.7 um (taken)               | 1.25%       | the 64x64 regfiles' centres |
|                                               | (VDD 1.15%) |                             |
+-----------------------------------------------+-------------+-----------------------------+

Fix
===

Commit 46ef699: the SRAM clock buffers stand halfway between their leaf's
driver and the SRAM's clock pin (``flow/cts.tcl``), and the slice's M5
straps stand 2.7 um apart (``vertical_strap_pitch``; the M6 straps and the
top keep 5.4 um). The slice was built again from the floorplan; its
netlist is that of run r13.

Layout
======

+-----------------------------+-----------------------------+------------------------------+
| Figure                      | Slice                       | Top                          |
+=============================+=============================+==============================+
| Synthesized cells           | 108,796 (as run r13)        | 89,912 (the slice's new      |
|                             |                             | views)                       |
+-----------------------------+-----------------------------+------------------------------+
| Die (66% start)             | 178.362 x 219.240 um        | 757.620 x 378.810 um         |
+-----------------------------+-----------------------------+------------------------------+
| Placed WNS                  | +52.5 ps                    | +53.3 ps                     |
+-----------------------------+-----------------------------+------------------------------+
| WNS after the clock tree    | +20.4 ps                    | +20.8 ps                     |
+-----------------------------+-----------------------------+------------------------------+
| Global route WNS, TNS       | +11.4 ps, 0 (overflow 610   | -30.4 ps, -0.56 ns (overflow |
| (after repair)              | tracks, no edge short)      | 2,477 tracks, no edge short) |
+-----------------------------+-----------------------------+------------------------------+
| Routed WNS, TNS             | +13.8 ps before the ECO     | -69.8 ps, -11.1 ns before    |
|                             | stage, +7.9 ps after it     | the ECO stage; +6.3 ps, 0    |
|                             |                             | after it                     |
+-----------------------------+-----------------------------+------------------------------+
| Routed hold WNS (CI gate)   | +5.0 ps                     | +11.3 ps                     |
+-----------------------------+-----------------------------+------------------------------+
| Router violations           | 0                           | 0                            |
+-----------------------------+-----------------------------+------------------------------+
| Cell area after routing     | 29,958 um2, 77%             | 194,742 um2, 68%             |
+-----------------------------+-----------------------------+------------------------------+
| SLVT share, routed          | 8.0%                        | 10.1%                        |
+-----------------------------+-----------------------------+------------------------------+

The top's synthesis reads the slice's timing view, so the top's netlist
changed with the slice's layout. Its ECO stage took the routed top from
-69.8 ps to +6.3 ps in two rounds (drivers' pass kept 5 of 34 and then
more; two slew drivers strengthened).

Slice sign-off
==============

``signoff run signoff/ctr_slice.toml -j 4 --record`` on this layout, 66
minutes: **SIGNOFF PASS**, 26 checks passed. The run was made from a
second checkout of commit 46ef699 beside the project's, which has no
specification lock beside it, so lock read "not applicable" there; the
lock check run on its own from the project's checkout passes (2 of 2).

Its report's lines, shortened::

    PASS  size, design, structure, placement, equiv, lvs, crossings, grid,
          bench, macros, parasitics, electrical, slack, corners, coverage,
          rtl, exceptions, constrained, clocks, sdc, power, routing,
          gatesim, ir, drc, mutants
            pass drop/VDD: 0.40443 % (at most 1), 2.83 mV at sram_clock14157
            pass drop/VSS: 0.72286 % (at most 1), 5.06 mV at _184542_
    SIGNOFF PASS ctr_slice: 26 passed; not applicable: lock, frozen, antenna,
          rebuilt, levels, goals, faults, record

+------------------------------+-----------------------------------------------+
| Check                        | Result                                        |
+==============================+===============================================+
| Setup, func (SS, TT, FF)     | +9.3, +99.1, +146.1 ps; shift +4,385 ps at SS |
+------------------------------+-----------------------------------------------+
| Hold, func (SS, TT, FF)      | +24.3, +22.1, +4.0 ps; shift the same         |
+------------------------------+-----------------------------------------------+
| Static IR drop               | VDD 0.40%, VSS 0.72% (limit 1.0%)             |
+------------------------------+-----------------------------------------------+
| Clocks                       | slew 37.5 ps at TT, port skew 12.4 ps at SS   |
+------------------------------+-----------------------------------------------+
| Coverage, mutants            | 98.44% lines, 98.03% branches; 29 of 30 and   |
|                              | 15 of 20                                      |
+------------------------------+-----------------------------------------------+
| Power (workload, TT)         | 218.5 mW                                      |
+------------------------------+-----------------------------------------------+
| DRC, LVS, equivalence,       | pass                                          |
| electrical, crossings        |                                               |
+------------------------------+-----------------------------------------------+

Own checks
==========

+------------------------------+-----------------------------------------------+
| Check                        | Result                                        |
+==============================+===============================================+
| CI gate                      | slice setup +7.9 ps, hold +5.0 ps; top setup  |
|                              | +6.3 ps, hold +11.3 ps; 0 router violations.  |
|                              | The top's setup row was taken out of the      |
|                              | pending list, since the gate fails a row that |
|                              | passes                                        |
+------------------------------+-----------------------------------------------+
| Early sign-off, placed DEFs  | both levels pass                              |
+------------------------------+-----------------------------------------------+
| Floorplan and SLVT targets   | pass (slice 65.93%, top 65.93%; SLVT placed   |
|                              | 7.3% and 7.9%)                                |
+------------------------------+-----------------------------------------------+
| Scan shift, four-state reset | pass (8 of 8 and 40 of 40 chains; every       |
|                              | control output known after reset)             |
+------------------------------+-----------------------------------------------+
| Clock tree (own script)      | slice skew 28.2 ps at SS, port registers      |
|                              | within 15.1 ps; top clk skew 67.7 ps, port    |
|                              | registers within 12.7 ps                      |
+------------------------------+-----------------------------------------------+
| Flat timing                  | func SS -36.4 ps (TNS -1.03 ns), TT +62.7, FF |
|                              | +113.5; hold +21.3, +12.7, +4.2 ps; shift     |
|                              | passes. Misses: the stream's outputs (-36.4   |
|                              | ps), the far slice's reset bypass gate's held |
|                              | input (-33.1 ps) and the reset release into   |
|                              | its synchronizer (-12.2 ps: the top's buffers |
|                              | took 0.585 ns, the slice 0.13 ns)             |
+------------------------------+-----------------------------------------------+
| RC correlation               | slice -3.26%, top +0.02% (limit 5%)           |
+------------------------------+-----------------------------------------------+
| Stage margins                | slice -12.5 ps, top -14.5 ps (limit 20)       |
+------------------------------+-----------------------------------------------+
| Equivalence, final netlists  | both levels proved                            |
+------------------------------+-----------------------------------------------+

Top sign-off
============

``signoff run signoff/kerrera_ctr.toml -j 8 --record`` on this layout, from
the project's checkout, nothing else running (the main process held up to
32 GB; run r13's top run had been ended by the machine's memory limit at
31.8 GB with other runs beside it). Its report's lines, shortened::

    PASS  lock, size, structure, bench (12 of 12), design, equiv,
          coverage, gatesim (16 of 16), rtl, placement, drc, grid,
          electrical (13 of 13), parasitics, slack (42 of 42), corners,
          power, lvs, crossings (10 of 10)
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught [open: tool: ...]

+------------------------------+-----------------------------------------------+
| Check                        | Result                                        |
+==============================+===============================================+
| Setup, func (SS, TT, FF)     | +10.3, +100.1, +144.3 ps; shift +4,390 ps at  |
|                              | SS (worst ends of the timing facts)           |
+------------------------------+-----------------------------------------------+
| Hold, func (SS, TT, FF)      | +24.2, +17.2, +2.9 ps; shift the same         |
+------------------------------+-----------------------------------------------+
| Electrical                   | passes: no pin over 320 ps at any corner      |
|                              | (run r12: 11 pins)                            |
+------------------------------+-----------------------------------------------+
| Mutants                      | 25 of 30 over all modules (bar 26; the        |
|                              | ``tool:`` row), survivors 0, 7, 16, 19 and 28 |
|                              | as in run r12; 17 of 20 in control logic      |
+------------------------------+-----------------------------------------------+
| Power (workload, TT)         | 55.2 mW in the top's own cells and macros     |
|                              | (sum of the check's per-instance table); the  |
|                              | check counts each slice with its run's 218.5  |
|                              | mW                                            |
+------------------------------+-----------------------------------------------+
| DRC, LVS, equivalence,       | pass                                          |
| gatesim, coverage            |                                               |
+------------------------------+-----------------------------------------------+

The timing audits ran one at a time, each alone: the shift mode's at SS
took about 28 minutes and ended about 6,600 s into the run, crossings then
passed (6,627 s), and the
run was stopped 15 minutes into the functional mode's audit at SS, before
the session's end. IR drop, macros, clocks, sdc, constrained, exceptions,
routing, levels, goals and record were not judged on this layout, so the
top has no verdict, and runs/signoff.csv keeps the top's figures of run
r12.

Second whole sign-off run of the top
====================================

The top's sign-off was run whole again on the same layouts, from the
project's checkout at commit 1c219af, which triples every tool's time-out
for the top (``patience = 3``), with ``-j 8`` and ``--record``. The
layout of run r15, its own checks and a partial sign-off of it ran beside
it, each marked first for the memory limit's killer. It took 10,034 s (2 h 47 min): the function
checks 20 minutes, DRC 67 minutes, slack 86 minutes, then the functional
and shift modes' timing audits at SS one after the other, about 29 minutes
each, then IR drop and routing. Its lines, shortened::

    PASS  lock, size, structure, bench, design, coverage, equiv,
          placement, gatesim, grid, rtl, lvs, crossings, macros, drc,
          power, electrical, parasitics, slack, corners, exceptions,
          clocks, constrained, sdc, routing, levels, goals
    OPEN  mutants      1 of 2 items passed, 1216 s
            fail all: 83.333 % (at least 85), 25 of 30 caught
    FAIL  ir           0 of 2 items passed, 9232 s
            fail drop/VDD: 7.1246 % (at most 2), 49.9 mV at u_slice2 (472.941, 115.944)
            fail drop/VSS: 7.1547 % (at most 2), 50.1 mV at u_slice2 (472.941, 115.56)
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL kerrera_ctr (not signed off): 27 passed; failed: ir;
          open: mutants

Its other figures: setup +10.3 ps and hold +2.9 ps (the recorded slacks);
clock slew at TT 47.8 ps (limit 60); port-register skew at SS 9.4 ps on
clk (limit 34.5); coverage 98.44% of lines and 97.36% of branches; control
mutants 17 of 20 with the same five survivors in the other group; power
968.1 mW on the workload, with each slice counted at its run's 218.5 mW.

The drop check loads each slice at one column. Its own table of currents
(``ir/VDD.current.csv``) shows all 312.1 mA of ``u_slice2`` entering the
slice's M6 pin stripes through the 82 segments that end at x = 472.941
um, the slice's centre (312.1 mA at ``u_slice0`` and ``u_slice3`` too),
and the highest currents of the top's grid, 11 mA in each M8 stripe, flow
from the M9 stripes on either side towards that column. The slice's own
grid spreads its current over all of its pins. The top's own cells read
at most 1.67% on VDD and 1.35% on VSS in the same run.

An own check (``checks/ir_top/slice_feed_drop.py``, ``make
check-feed-drop``) solves the top's M6 to M9 grid above each slice, with
the kit's resistances and the DEF's vias, supplied at the M9 stripes as
sign-off supplies it. Loaded at the centre column it gives 7.80% on VDD at
``u_slice2`` (sign-off 7.12%) and fails, as it should; with each slice's
current spread over its pin stripes by length it gives at most 1.33% on
VDD and 1.32% on VSS, within the top's 2%. It leaves out the top's own
cells, which draw their current through the lower layers elsewhere, and
it spreads the current evenly, while the slice's SRAMs draw 143.4 of its
218.5 mW at their own pins. The top's drop check stands in the pending
list with a reason that starts with ``tool:``.

Still open
==========

- The top's drop check (``tool:`` row above); every other check of the
  top passed in its second whole run.
- Flat timing: the stream's outputs (-36.4 ps), the far slice's reset
  bypass gate's held input (-33.1 ps) and the reset release into its
  synchronizer (-12.2 ps, design review D8): the top's three quarters of
  the reset period are bound in no constraint of the top, since a bound in
  its constraints reaches synthesis (trial r13 x1).
- The top's mutant bar (``tool:`` row).
