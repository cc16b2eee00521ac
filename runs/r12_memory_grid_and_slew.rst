.. =============================================================================
.. r12_memory_grid_and_slew.rst  --  memory straps, slew pass, sign-off
.. =============================================================================

=====================================================
r12  Memory straps, the ECO's slew pass and sign-off
=====================================================

Run r11 left three misses that the layout could answer: the slice's static
drop at its 64x64 regfiles (1.67% on VDD, 1.87% on VSS, against 1.0%), slew
over the library's 320 ps on 64 pins of the routed top at SS, and the
coverage build, which could not be compiled in the machine's memory. The
flow of commit 7fda082 built both levels from the netlists of run r11, and
commit 33b80f4 changed the RTL of the SEC-DED encoder and decoder without
changing either netlist. Both levels were then signed off by the runs
listed below. Figures before sign-off come from the flow's timer on its own
extraction.

Supply drop at the regfiles
===========================

A regfile is 8.36 um wide, and its supply pins are horizontal M4 bars
across it. The core's M5 straps stand 5.4 um apart, so each bar met one or
two of them, and the regfile's whole current crossed its bars sideways to
those few vias. Sign-off's drop map put the worst node at the centre of
each 64x64 regfile (9 mW each), with the cells beside it under 0.5%.

The memories now get a grid of their own, M5 straps of 0.12 um at a pitch
of 0.675 um joined to the core's M6 straps, in the slice only (the top's
drop had not been measured). An own static estimate (the same per-instance
power, sources on the slice's M6 pins, on the floorplan database) served to
choose the pitch:

+------------------------------+--------------+--------------+
| M5 straps over the memories  | VDD estimate | VSS estimate |
+==============================+==============+==============+
| core straps only (run r11)   | 2.51%        | 2.57%        |
+------------------------------+--------------+--------------+
| 1.35 um pitch                | 1.59%        | -            |
+------------------------------+--------------+--------------+
| 0.9 um pitch                 | 1.29%        | 1.44%        |
+------------------------------+--------------+--------------+
| 0.675 um pitch (taken)       | 1.15%        | 1.25%        |
+------------------------------+--------------+--------------+
| 0.54 um pitch                | 1.07%        | -            |
+------------------------------+--------------+--------------+

The estimate reads about 1.5 times sign-off's figure, which it was not
meant to match. Sign-off then read 0.84% on VDD (5.9 mV) and 0.75% on VSS
(5.2 mV), against 1.0%. Placing the grid gives 218 warnings that no via
fits where a strap's edge meets the end of a supply bar; those places carry
no via, and sign-off's grid, DRC and LVS checks pass.

Slew on the routed top
======================

Slew was repaired at placement only, and the routed wires of long nets
broke the limit (81 pins over 320 ps by the flow's timer on the routed top
of run r11). A full repair_design in the ECO stage was tried first (trial
x1, a build that also gave the slice's ctl_init_done a 70% output budget,
since taken out again): it buffered 1,774 nets and resized 1,598 cells, the
detailed router started from 12,040 violations, and the routed top fell
from -112.3 to -288.0 ps. It was taken out. The ECO now gives each driver of a pin over 288 ps (10%
inside the limit) a stronger cell of its own kind, at most four times its
drive, before timing repair and again after it. On the routed top this
strengthened 111 and then 9 drivers; 13 pins stayed over 320 ps by the
flow's timer, where no stronger cell of the driver's kind exists.

SEC-DED tables
==============

Sign-off's coverage build compiles the bench and RTL into one unit. The
SEC-DED encoder and decoder called their mask and position functions
inside always_comb, so every copy of them carried fully unrolled loops with
a line counter on each line: 634 MB of the unit's 679 MB of C++, and a
compiler process that grew past 40 GB. The functions now fill localparam
tables (design review D9). A SAT proof over all inputs found both modules
equal to the earlier ones, and synthesis wrote byte-identical netlists at
both levels, so the layouts stand. The coverage build then needs 0.7 GB.

Layout
======

+-----------------------------+-----------------------------+------------------------------+
| Figure                      | Slice                       | Top                          |
+=============================+=============================+==============================+
| Synthesized cells           | 108,853 (as run r11)        | 90,162 (as run r11)          |
+-----------------------------+-----------------------------+------------------------------+
| Placed WNS                  | +52.5 ps                    | +55.6 ps                     |
+-----------------------------+-----------------------------+------------------------------+
| WNS after the clock tree    | +20.0 ps                    | -15.9 ps                     |
+-----------------------------+-----------------------------+------------------------------+
| Global route WNS, TNS       | +3.4 ps, 0 (overflow 755    | -39.6 ps, -0.4 ns (overflow  |
| (after repair)              | tracks, no edge short)      | 643 tracks, no edge short)   |
+-----------------------------+-----------------------------+------------------------------+
| Routed WNS, TNS             | +1.3 ps before the ECO      | -45.2 ps, -9.7 ns before the |
|                             | stage, +5.6 ps after it     | ECO stage; -25.5 ps, -7.9 ns |
|                             |                             | after it                     |
+-----------------------------+-----------------------------+------------------------------+
| Routed hold WNS             | +11.4 ps                    | +2.3 ps                      |
+-----------------------------+-----------------------------+------------------------------+
| Router violations           | 0                           | 0                            |
+-----------------------------+-----------------------------+------------------------------+
| Cell area after routing     | 30,042 um2, 78%             | 194,696 um2, 68%             |
+-----------------------------+-----------------------------+------------------------------+
| SLVT share, routed          | 7.4%                        | 13.0%                        |
+-----------------------------+-----------------------------+------------------------------+

The slice's new grid moved its placement, and its port registers now sit
+2.9 ps (slow) and +3.3 ps (fast) from the top's mean with no delay buffer
ahead of the register tree (run r11: 12 buffers, +8.7 and +4.4 ps). The
top's flow reads its event input ports worse than before (-15.9 ps after
the clock tree, -22.6 ps in the CI gate); sign-off times them against the
specification's budgets.

The slice's ECO now repairs paths under +5 ps (run r11: under 0). It took
out 37 hold buffers on 26 late paths and reached +5.6 ps.

Own checks
==========

+------------------------------+-----------------------------------------------+
| Check                        | Result                                        |
+==============================+===============================================+
| CI gate                      | slice setup +9.3 ps, hold +9.2 ps; top setup  |
|                              | -22.6 ps (pending row), hold +7.2 ps; 0       |
|                              | router violations                             |
+------------------------------+-----------------------------------------------+
| Early sign-off, placed DEFs  | both levels pass                              |
+------------------------------+-----------------------------------------------+
| Floorplan and SLVT targets   | pass (slice 65.94%, top 65.98%; SLVT 7.9%)    |
+------------------------------+-----------------------------------------------+
| Scan shift                   | slice 8 of 8 chains, top 40 of 40             |
+------------------------------+-----------------------------------------------+
| Four-state reset             | every control output known after reset        |
+------------------------------+-----------------------------------------------+
| Clock tree (own script)      | slice skew 32.9 ps at SS, port registers      |
|                              | within 12.7 ps; top clk skew 84.6 ps, port    |
|                              | registers within 17.0 ps; ring_clk 4.3 ps     |
+------------------------------+-----------------------------------------------+
| RC correlation               | slice -1.04%, top +0.52% (limit 5%)           |
+------------------------------+-----------------------------------------------+
| Stage margins                | slice -14.4 ps, top -9.6 ps (limit 20 ps)     |
+------------------------------+-----------------------------------------------+
| Equivalence of the routed    | proved at both levels                         |
| netlists to the RTL          |                                               |
+------------------------------+-----------------------------------------------+
| Flat timing                  | func setup at SS -148.3 ps (TNS -8.7 ns), TT  |
|                              | +73.7, FF +132.3 ps; hold +20.4, +14.8, +6.0  |
|                              | ps; shift passes                              |
+------------------------------+-----------------------------------------------+

The flat misses are those of run r11: the reset release into the far
slice's synchronizer (-148.3 ps, design review D8) and the stream's data
outputs (-43.3 ps).

Sign-off of the slice
=====================

``signoff run signoff/ctr_slice.toml -j 2 --record``, the whole run, read
the layout of this build (2 h 10 min). Its report's lines, shortened::

    PASS  lock, size, structure, design, grid, lvs, placement, crossings,
          rtl, equiv, power, macros, parasitics, slack, corners, routing,
          bench, exceptions, constrained, clocks, sdc, gatesim, drc, mutants
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
    FAIL  ir           2 of 3 items passed
            pass drop/VDD: 0.84457 % (at most 1), 5.91 mV at clkbuf_leaf_1_clk
            pass drop/VSS: 0.748 % (at most 1), 5.24 mV at clkbuf_leaf_1_clk
            fail pending/*: nothing fails under the pending row ctr_slice:ir: remove the row
    FAIL  coverage     3 of 4 items passed
            pass lines: 98.441 % (at least 90), 1010 of 1026 covered
            pass branches: 98.026 % (at least 90), 447 of 456 covered
            fail pending/*: nothing fails under the pending row ctr_slice:coverage: remove the row
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row ctr_slice:record: remove the row
    SIGNOFF FAIL ctr_slice (not signed off): 24 passed; failed: coverage, ir, electrical, record

The coverage, IR and record checks failed only on their pending rows, which
the command reads at its start and which this run made stale; the rows are
gone. The port buffer is a fault of this layout. Placement's slew repair
split the loads of ``rst_n`` and left the port reset synchronizer's clear
on the port's own net beside the new buffer; the layout of run r11 had the
port buffered. It was not mended here, because any change to the slice
changes its timing views and calls for all of sign-off again at both
levels (pending row ``ctr_slice:electrical``).

Figures of the run: setup slack at SS, TT and FF in the functional mode
+9.1, +105.3 and +132.6 ps, hold +23.5, +20.7 and +8.3 ps; in the shift
mode setup +4,389 ps and the same hold. Clock latency 378 ps at SS, skew
31.5 ps, port-register skew 11.1 ps, clock slew 36.4 ps at TT. Power 220.2
mW on the workload (143.4 mW in the macros). Sampled DRC passes (80 of 396
windows), LVS passes. Mutants 29 of 30 over all modules and 15 of 20 in
control logic.

The function checks were run again on the bench of commit fa96a3b, which
adds the checks for design review S5 and for the top's mutant survivor 5
(below): ``--only lock,design,bench,coverage,mutants,gatesim``, 48 min. All
passed, with the same coverage (98.44% of lines, 98.03% of branches) and
mutant scores (29 of 30, 15 of 20).

Sign-off of the top
===================

The top was signed off in runs of parts, each with its own out folder: (1)
the function checks (``-j 2``, 35 min), first on the bench of commit
33b80f4 and again on that of commit fa96a3b; (2) the logic, layout and
timing groups (``-j 2``), which the machine's memory limit ended after
the IR drop check, with five other runs beside it; (3) the checks that run
(2) had not reached, again (``-j 3``); (4) LVS and DRC (``-j 2``), stopped
once LVS had passed, because its DRC windows ran too slowly beside the
other runs; (5) the sampled DRC alone (``-j 8``, 48 min). Their lines,
shortened::

    PASS  lock, design, bench, gatesim                              (run 1)
    PASS  coverage     3 of 3 items passed                          (run 1)
            lines: 98.437 % (at least 90), 1826 of 1855 covered
            branches: 97.356 % (at least 90), 847 of 870 covered
    OPEN  mutants      1 of 2 items passed                          (run 1)
            fail all: 83.333 % (at least 85), 25 of 30 caught
            control: 85 % (at least 70), 17 of 20 caught
    PASS  size, structure, equiv, rtl, crossings, placement, grid,
          power, parasitics, corners, ir                            (run 2)
    PASS  macros       15 of 15 items passed                        (run 3)
    OPEN  electrical   7 of 13 items passed                         (run 2)
            fail slew/func/SS: 11 pins over; worst _093247_/A 0.6958 ns (at most 0.32)
            fail slew/func/TT: 9 pins over; worst _093247_/A 0.4828 ns (at most 0.32)
            fail slew/func/FF: 8 pins over; worst _093247_/A 0.3884 ns (at most 0.32)
            (the same in the shift mode)
    OPEN  slack        41 of 42 items passed                        (run 2)
            fail setup/func/SS: -0.006929 ns (at least 0), ev1_egr_data[0] to u_slice1/egr_data[0];
                 143 of 50323 endpoints miss, by 0.3925 ns in all
    PASS  lvs          7 of 7 items passed                          (run 4)
    PASS  drc          3 of 3 items passed                          (run 5)
            note: the deck ran on 578 of the die's 2888 windows
    ERROR record       0 of 1 items passed                          (run 5)
            error run: the checks that ran gave no figure

Run 3 passed the macros check (15 of 15 items) and was still timing the
shift mode's audits when the session's time ran out; it was stopped, so
the top's clocks, sdc, constrained, exceptions and routing checks, and the
levels, goals and record checks, were not judged on this layout (run r11
passed the first five on its own layout, which does not count here).

Run 5 was given ``--record`` with the DRC check alone, which records no
figure, so its record check could only error; the figures of the other
parts were recorded.

Bench and mutant survivors
==========================

Two bench changes came in during the run (commits c4a7db8 and fa96a3b);
every run's FIGURE lines are unchanged, and the eight runs take 29.9 s
together (24.8 s before).

- The resets run now fills a full epoch, advances, and ring-resets a CLEAR
  of an untouched entry of slice 1 one or two cycles after the node takes
  it, sixteen times. With the guard of design review S5 removed in a copy
  of the RTL, the run fails ("ID in the first access after a reset is
  0") in three or four of the sixteen rounds on each of seeds 7, 11, 12
  and 13.
- The hot run now plants one single-bit error in each of the 48 narrow
  banks, at data positions whose syndrome has bit 3 set, and checks the
  corrected read-back and the error counts. It catches the top's new
  survivor 5 (a SEC-DED decoder compare), which the old bench let pass.

The top's survivors after these changes are 0, 7, 16, 19 and 28. Survivor
0 inverts bit 41 of a port class's response register only on its hold
path, while the response is not valid; the slice control reads that
register only in the cycle after a load, so no pin of either level shows
it, and a copy of the mutant passed all eight runs. Survivor 28 holds a
wide tier RAM's write enable high: every read then also writes a stale
word into the row it reads, the RAM returns the row as it was, and the
same operation rewrites the row three cycles later, so only power
changes. Survivor 16 inverts one bit of the merge's round-robin turn,
which changes only the order in which slices' spills are added. The
specification states no fairness bound to test it against. Survivors 7
and 19 are those of runs r07 and r11. No tool proved any of them.

D3 is still not seen to fail. With both of its guards removed in a copy,
all eight runs pass: the wide drain waits for every level's sweep and
reads rows in ascending order, and the spills still on their way are
those of rows 125 to 127, which land hundreds of cycles before the drain
reaches them. A directed flow-only epoch left such spills waiting at every
drain start and still gave a correct snapshot. A check on internal signals
would not build on the netlists that gate simulation and the mutant check
use.

A probe beside this work once held a stream for 2,106 cycles in an epoch
change, above the specification's 2,048 (VF indices 0 to 127 for 1,500
cycles, then an advance with the streams kept on and ring reads running).
Two attempts to repeat it gave at most 1,175 cycles. It is unconfirmed and
open.

Not run or not finished
=======================

- The top's whole run in one piece; its parts are listed above, and the
  top's clocks, sdc, constrained, exceptions, routing, levels, goals and
  record checks were not judged on this layout.
- The four-state bench (``make bench-sim``) ran on the bench of commit
  fa96a3b and passed all eight runs; the new checks' failing copies of the
  RTL were run in scratch copies only and are not part of the project.
- No layout change was made after the sign-off runs began. The slice's
  unbuffered ``rst_n``, the top's reset-bypass inverter and the event input
  ports stay open for the next layout run.
