.. =============================================================================
.. r13_ports_reset_budget_eco.rst  --  port buffers, reset budget, ECO rounds
.. =============================================================================

======================================================================
r13  Port buffers, the reset budget, event inputs and the ECO's rounds
======================================================================

Run r12 left these misses that the layout could answer: the slice's rst_n
met the port reset synchronizer's clear with no buffer (sign-off's
electrical check), the top's event input ports missed setup at SS by 6.9
ps, nine pins of the top's reset-bypass select net and two more were over
the library's 320 ps slew, and flat timing found the reset release into
the far slice 148.3 ps after its one-period bound (design review D8). The
flow of this run's commits rebuilt both levels from synthesis; the RTL is
unchanged (commit 33b80f4). Figures before sign-off come from the flow's
timer on its own extraction.

Port buffers
============

Port buffering leaves out a port whose net reaches a cell held as placed,
and the slice's rst_n reaches the reset synchronizers' bypass gates, which
are held so that no repair merges the reset into other logic. Slew repair
then split rst_n's loads, and the port reset synchronizer's clear stayed on
the port's own net beside the new buffer. The placement stage now gives
each input port that is neither a clock source nor a scan control, and
whose net meets anything but one buffer, a buffer that takes all its
loads, and holds the port's net (``flow/port_buffers.tcl``); the ECO stage
runs the same pass after its repair. On the slice it buffered rst_n (two
loads). A first version also buffered the scan controls: at the top one
buffer then drove scan_mode's whole net with no repair behind it (2.2 ns at
the far slice's pin), so the scan controls are left to slew repair, as
before.

Reset budget between the levels
===============================

Flat timing read the reset release into the far slice as the top's reset
buffers (0.48 ns to the slice's pin) and then ten small slew buffers inside
the slice (0.37 ns) to its synchronizer, against one period (design review
D8). The slice's constraints now give the paths from rst_n to its
synchronizers' clears a quarter of the period (172.4 ps), and the top keeps
the rest. The first form of the bound named the port alone, so that it
also held the shift mode's paths through the bypass into the reset tree to
a quarter of the shift period; the slice's sign-off timing failed on them
(rst_n to up_valid, -2.93 ns, trial r13 x2). The quarter now ends at the
synchronizers' clears, and the whole period still bounds every path from
the port. A bound of three quarters on the top's paths to the slices' pins
was tried too (trial r13 x1): the constraints are an input of synthesis,
which then wrote another top netlist (88,288 cells) that reached -71.0 ps
at global route and -55.8 ps after the ECO stage. It was taken out; the
top's own bound stays one period, and flat timing checks the sum.

Event inputs
============

At sign-off the top read its event inputs into the slices 19 ps worse than
the slice read the same paths against its own budget, and the flow's timer
35 ps worse: the capture lies behind the slices' own clock branch, which
shares only the clock port with the top's register tree, so the derates
take both clock paths whole. The slice's event outputs already carried 40
ps for this; its event inputs now carry 30 ps. The window between that
budget at SS and the hold budget at FF is narrow. Timing repair left the
slice's u_ing_skid.ready_q 11.8 ps short of hold at the fast corner, with
38.6 ps of setup at the slow one: it inserted nothing there (RSZ-0064).
The ECO stage now gives each end that repair leaves under the hold margin
SLVT BUFx2 delay cells at its own pin, one at a time while the end's setup
stays above the margin. On the routed top, an SLVT BUFx2 keeps 0.56 of its
slow-corner delay at the fast corner and an RVT one 0.45 (medians over 14
and 3,973 cells), so the SLVT cell buys hold at less setup.

The ECO stage
=============

Timing repair in the ECO stage works on global-route wires. On the routed
top it took WNS from -110.1 to -25.1 ps, and the extraction then showed
the worst path with one BUFx2 driving 21 fF over a long wire (82.5 ps plus
78.0 ps of wire before it). Giving that buffer a BUFx6f alone took the top
from -24.9 to -9.8 ps. The stage now runs in rounds (two at the top, one
at the slice). Each round reads the extraction and, on each path under the
setup margin, gives the slowest of its stages (cell and the wire after it)
a stronger cell of its kind, trying up to three stages per path; a change
stays only if its end gains, the worst setup slack does not fall and the
worst hold slack neither falls nor drops under its margin. Slew drivers
are looked for with the scan controls' case analysis lifted, since the
reset-bypass select net of run r12 hung on such a net. Wires still over
the slew limit behind the strongest cell of their driver's kind get a
buffer halfway between the driver and their loads. The ECO stage now also
runs when hold is under its margin, not only under zero: sign-off read the
slice's hold 3 ps worse than the flow's timer in run r12.

On the top (runs of the ECO stage alone, from one routed database):

+----------------------------------+-----------+---------+-------------------+
| ECO stage                        | WNS (ps)  | TNS (ps)| Pins over 320 ps  |
+==================================+===========+=========+===================+
| one round, repair only (as r12)  | -25.1     | -353    | 17                |
+----------------------------------+-----------+---------+-------------------+
| two rounds, repair only          | -24.9     | -261    | 16                |
+----------------------------------+-----------+---------+-------------------+
| two rounds, with the drivers'    | -9.6      | -81     | 16                |
| pass                             |           |         |                   |
+----------------------------------+-----------+---------+-------------------+
| two rounds, with drivers and     | +2.7      | 0       | 1                 |
| wire splits (taken)              |           |         |                   |
+----------------------------------+-----------+---------+-------------------+
| three rounds                     | -12.6     | -12.6   | -                 |
+----------------------------------+-----------+---------+-------------------+

The third round split the one wire left over the limit, and its repair and
routing left another path at -12.6 ps; two rounds stand.

Synthesis
=========

The constraints are an input of synthesis, and the top's synthesis reads
the slice's timing view, so both netlists changed with this run's budgets
although the RTL did not: the slice has 108,796 cells (run r12: 108,853)
and the top 88,659 (90,162). Both are proved equal to the RTL (below).

Layout
======

+-----------------------------+-----------------------------+------------------------------+
| Figure                      | Slice                       | Top                          |
+=============================+=============================+==============================+
| Synthesized cells           | 108,796                     | 88,659                       |
+-----------------------------+-----------------------------+------------------------------+
| Die (66% start)             | 178.362 x 219.240 um        | 757.080 x 378.540 um         |
+-----------------------------+-----------------------------+------------------------------+
| Placed WNS                  | +54.0 ps                    | +56.6 ps                     |
+-----------------------------+-----------------------------+------------------------------+
| WNS after the clock tree    | +22.1 ps                    | +12.2 ps                     |
+-----------------------------+-----------------------------+------------------------------+
| Global route WNS, TNS       | +16.2 ps, 0 (overflow 501   | -8.4 ps, -16.5 ps (overflow  |
| (after repair)              | tracks, no edge short)      | 1,036 tracks, no edge short) |
+-----------------------------+-----------------------------+------------------------------+
| Routed WNS, TNS             | +6.0 ps before the ECO      | -15.4 ps, -2.4 ns before the |
|                             | stage, +5.1 ps after it     | ECO stage; -4.3 ps, -25 ps   |
|                             |                             | after it                     |
+-----------------------------+-----------------------------+------------------------------+
| Routed hold WNS             | +5.0 ps (11 delay cells)    | +7.7 ps                      |
+-----------------------------+-----------------------------+------------------------------+
| Router violations           | 0                           | 0                            |
+-----------------------------+-----------------------------+------------------------------+
| Cell area after routing     | 30,045 um2, 78%             | 194,692 um2, 68%             |
+-----------------------------+-----------------------------+------------------------------+
| SLVT share, routed          | 7.9%                        | 15.4%                        |
+-----------------------------+-----------------------------+------------------------------+

Own checks
==========

All run on the final layouts of this run:

+------------------------------+-----------------------------------------------+
| Check                        | Result                                        |
+==============================+===============================================+
| CI gate                      | slice setup +5.1 ps, hold +5.0 ps; top setup  |
|                              | -4.3 ps on event inputs (pending row), hold   |
|                              | +7.7 ps; 0 router violations at both levels   |
+------------------------------+-----------------------------------------------+
| Early sign-off, placed DEFs  | both levels pass                              |
+------------------------------+-----------------------------------------------+
| Floorplan and SLVT targets   | pass (slice 65.93%, top 65.99%; SLVT placed   |
|                              | 8.3% and 7.8%)                                |
+------------------------------+-----------------------------------------------+
| Scan shift                   | slice 8 of 8 chains, top 40 of 40             |
+------------------------------+-----------------------------------------------+
| Four-state reset             | every control output known after reset        |
+------------------------------+-----------------------------------------------+
| Clock tree (own script)      | slice skew 27.6 ps at SS, port registers      |
|                              | within 12.4 ps; top clk skew 76.1 ps, port    |
|                              | registers within 11.4 ps; ring_clk 7.9 ps     |
+------------------------------+-----------------------------------------------+
| Flat timing                  | func SS -25.1 ps (stream outputs), TT +82.5,  |
|                              | FF +126.3; hold +14.8, +6.1, +0.4 ps; shift   |
|                              | passes. Reset release into the far slice's    |
|                              | synchronizer +23.1 ps (run r12: -148.3); its  |
|                              | bypass gate's held input -6.7 ps              |
+------------------------------+-----------------------------------------------+
| RC correlation               | slice -1.87%, top +0.96% (limit 5%)           |
+------------------------------+-----------------------------------------------+
| Stage margins                | slice -17.0 ps, top -16.5 ps (limit 20)       |
+------------------------------+-----------------------------------------------+
| Equivalence, final netlists  | both levels proved                            |
+------------------------------+-----------------------------------------------+

Slice sign-off
==============

The first whole run of the slice (trial r13 x2) failed on slack alone: the
quarter-period reset bound, named by the port alone, also bound the shift
mode's paths through the reset bypass into the reset tree (rst_n to
up_valid, -2.93 ns at SS, 5 of 288 output endpoints). Commit d77b766 ends
the quarter at the synchronizers' clears, and the build and whole run were
repeated (``signoff run signoff/ctr_slice.toml -j 8 --record``, 35
minutes):

+------------------------------+-----------------------------------------------+
| Check                        | Result                                        |
+==============================+===============================================+
| Verdict                      | SIGNOFF FAIL: 26 passed, failed: ir           |
+------------------------------+-----------------------------------------------+
| Setup, func (SS, TT, FF)     | +5.7, +91.9, +101.5 ps; shift +2,393 ps at SS |
+------------------------------+-----------------------------------------------+
| Hold, func (SS, TT, FF)      | +22.7, +21.8, +4.1 ps; shift the same         |
+------------------------------+-----------------------------------------------+
| Electrical                   | passes: rst_n now meets one buffer            |
+------------------------------+-----------------------------------------------+
| Static IR drop               | VDD 0.54%; VSS 1.097% (limit 1.0%), at        |
|                              | sram_clock13577 (101.0, 120.4 um)             |
+------------------------------+-----------------------------------------------+
| Clocks                       | slew 36.9 ps at TT, port skew 13.0 ps at SS   |
+------------------------------+-----------------------------------------------+
| Coverage, mutants            | 98.44% lines, 98.03% branches; 29 of 30 and   |
|                              | 15 of 20                                      |
+------------------------------+-----------------------------------------------+
| Power (workload, TT)         | 218.7 mW                                      |
+------------------------------+-----------------------------------------------+
| DRC, LVS, equivalence        | pass                                          |
+------------------------------+-----------------------------------------------+

Its report's lines, shortened::

    PASS  lock, size, placement, structure, design, grid, bench, coverage,
          crossings, equiv, lvs, electrical, parasitics, macros, slack,
          corners, rtl, routing, gatesim, power, drc, exceptions,
          constrained, clocks, sdc, mutants
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 1.0974 % (at most 1), 7.68 mV at sram_clock13577 (101.034, 120.42)
    SIGNOFF FAIL ctr_slice (not signed off): 26 passed; failed: ir

and of trial r13 x2, which was stopped once its timing had been read::

    FAIL  slack        39 of 42 items passed
            fail output_setup/shift/SS: -2.9307 ns (at least 0), rst_n to up_valid;
                 5 of 288 endpoints miss, by 13.5 ns in all

The drop on VSS peaked where three BUFx12f clock buffers stood together:
the SRAM clock buffers had been placed beside their leaf's driver, in rows
that begin 1.5 um east of the two back-to-back 64x64 regfiles and meet
their first M5 VSS strap at x = 104.49 um, 5.4 um on. The core strap that
would have stood at the rows' end falls inside the memories' grid and is
left out, so the nearest memory strap stands 2.1 um west of the rows' end,
over the halo, where no rail reaches. The fix is run r14.

Top sign-off
============

A whole run of the top on this run's layout (``-j 8``) passed lock, size,
structure, design, bench (12 of 12), equiv, coverage, placement, gatesim
(16 of 16) and rtl, and read mutants 25 of 30 over all modules (bar 26,
the ``tool:`` row) and passing in control logic, with the same survivors
0, 7, 16, 19 and 28 as run r12. The machine's memory limit then ended it,
18 minutes in: its main process held 31.8 GB while the slice's run of run
r14 and the flow of run r14 ran beside it. Since the slice's layout changed
in run r14, the top was signed off on that run's layout instead.

Still open after this run
=========================

- The slice's static drop on VSS (run r14).
- Flat timing: the stream's outputs (-25.1 ps; their budget counts from a
  flat mean that takes in the slices' registers) and the reset bypass
  gate's held input in the far slice (-6.7 ps).
- The CI gate's top setup (-4.3 ps on event inputs into slices 2 and 3).
