.. =============================================================================
.. r11_signoff_both_levels.rst  --  layout and sign-off of both levels
.. =============================================================================

=============================================
r11  Layout and sign-off of both levels
=============================================

The flow of commit 246b85d built both levels at its fixed thread count
(8): the slice from the RTL of commit 239291f (the frozen RTL) with the
event-port budgets of commit 67c3a26, the top with the clock structure and
the ECO stage of run r10. The slice was then signed off by a whole run of
the sign-off command, and the top by the runs listed below. Figures before
sign-off come from the flow's timer on its own extraction.

Layout
======

+-----------------------------+-----------------------------+------------------------------+
| Figure                      | Slice                       | Top                          |
+=============================+=============================+==============================+
| Synthesized cells           | 108,853 (28,383 registers)  | 90,162 (24,020 registers)    |
+-----------------------------+-----------------------------+------------------------------+
| Die, starting utilization   | 178.308 x 219.240 um        | 757.080 x 378.540 um         |
|                             | (39,092 um2), 65.9%         | (286,585 um2), 66.0%         |
+-----------------------------+-----------------------------+------------------------------+
| Placed WNS                  | +51.8 ps                    | +52.3 ps                     |
+-----------------------------+-----------------------------+------------------------------+
| WNS after the clock tree    | +20.0 ps                    | +2.9 ps                      |
+-----------------------------+-----------------------------+------------------------------+
| Global route WNS, TNS       | +10.3 ps, 0 (overflow 325   | -37.9 ps, -1.9 ns (overflow  |
| (after repair)              | tracks, no edge short)      | 453 tracks, no edge short)   |
+-----------------------------+-----------------------------+------------------------------+
| Routed WNS, TNS             | +5.9 ps, 0                  | -51.5 ps, -18.8 ns before    |
|                             |                             | the ECO stage; -26.9 ps,     |
|                             |                             | -7.3 ns after it             |
+-----------------------------+-----------------------------+------------------------------+
| Routed hold WNS             | +13.8 ps                    | +5.2 ps                      |
+-----------------------------+-----------------------------+------------------------------+
| Router violations           | 0                           | 0                            |
+-----------------------------+-----------------------------+------------------------------+
| Cells after routing         | 134,147; 30,083 um2, 78%    | 126,147; 194,317 um2, 68%    |
+-----------------------------+-----------------------------+------------------------------+
| SLVT share, routed          | 7.4%                        | 13.5%                        |
+-----------------------------+-----------------------------+------------------------------+

The top's register tree took 360 to 377 ps, the slices' branch 223 ps, and
12 SLVT buffers ahead of the register tree's root brought the slices' port
registers to +8.7 ps of the top's mean at the slow corner and +4.4 ps at the
fast one. The ECO stage found 534 late ends, took out 243 hold buffers that
the routed wires no longer needed, and gave 520 port buffers a faster cell.
After it, only the event input ports miss setup (-2.6 to -26.9 ps by the
flow's timer); every register-to-register path meets.

The CI gate, which reads the constraints again on the extracted wires, gave
the routed top -13.5 ps of setup and +5.2 ps of hold, with no unconstrained
end and no router violation; the slice met both.

Flat timing
===========

The flat-timing script read both routed netlists, the top's extraction and
each slice's by its instance path, at every corner and in both modes. Its
first run on the routed levels timed every port against an ideal clock,
because the constraints' helper was not told that the trees were built
(setup -629.2 ps, hold -539.7 ps); the script was mended (commit f00cb5a).

+-------+---------+---------------+---------------+---------------+
| Mode  | Corner  | Setup WNS     | Setup TNS     | Hold WNS      |
+=======+=========+===============+===============+===============+
| func  | slow    | -96.1 ps      | -11.6 ns      | +26.5 ps      |
+-------+---------+---------------+---------------+---------------+
| func  | typical | +60.0 ps      | 0             | +18.9 ps      |
+-------+---------+---------------+---------------+---------------+
| func  | fast    | +115.8 ps     | 0             | +5.2 ps       |
+-------+---------+---------------+---------------+---------------+
| shift | slow    | +4,325.8 ps   | 0             | +26.5 ps      |
+-------+---------+---------------+---------------+---------------+
| shift | typical | +4,435.9 ps   | 0             | +18.9 ps      |
+-------+---------+---------------+---------------+---------------+
| shift | fast    | +4,491.7 ps   | 0             | +5.2 ps       |
+-------+---------+---------------+---------------+---------------+

The worst paths are the reset release into the far slice's synchronizer
(-96.1 ps against its one-period bound: 472 ps of the top's reset buffers
and 330 ps of the slice's, design review D8) and the stream's data outputs
(-50.1 ps), whose budget counts from a flat mean that takes in the slices'
registers. The event inputs do not show among the worst flat paths, since
there the launch and capture clocks are timed through the whole tree. A
budget of 329.6 ps from rst_n to the slices' pins was tried in the top's
constraints and then on the routed top alone: in the main constraints it
changed synthesis's netlist and the routed top came out at -61.9 ps (gate
-31.9 ps, hold -0.03 ps); on the routed top the ECO could not meet it
(-143.1 ps). It was taken out again (commit 246b85d).

Sign-off of the slice
=====================

``signoff run signoff/ctr_slice.toml -j 2``, the whole run, read the
layout of this build (2 h 26 min). Its report's lines, shortened::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  placement    4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    OPEN  coverage     1 of 2 items passed
            error run: make exited with 2: c++: fatal error: Killed signal terminated program cc1plus
    PASS  crossings    4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        3 of 3 items passed
    PASS  bench        11 of 11 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.672 % (at most 1), 11.7 mV at g_level[2].g_bank[3].u_bank.g_rf64.u_rf.u_macro
            fail drop/VSS: 1.8717 % (at most 1), 13.1 mV at g_level[2].g_bank[1].u_bank.g_rf64.u_rf.u_macro
    PASS  exceptions   3 of 3 items passed
    FAIL  clocks       10 of 11 items passed
            fail pending/*: nothing fails under the pending row ctr_slice:clocks: remove the row
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    PASS  macros       15 of 15 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      16 of 16 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 80 of the die's 396 windows
    PASS  mutants      2 of 2 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for ctr_slice: run once with --record, and commit it
    SIGNOFF FAIL ctr_slice (not signed off): 24 passed; failed: ir, clocks, record; open: coverage

Figures of the run: setup slack at SS, TT and FF in the functional mode
+6.4, +114.0 and +153.7 ps, hold +27.6, +20.6 and +12.7 ps; in the shift
mode setup +4,403 ps and the same hold. Clock latency 352 ps at SS, skew
29.6 ps, port-register skew 12.6 ps, clock slew 31.3 ps at TT. Power 220.9
mW on the workload (143.4 mW of it in the macros). Mutants 29 of 30 over
all modules and 15 of 20 in control logic (survivors listed in the report:
a clock-gate pin, a sweep flag, an init flag, a spill condition, an old-
epoch flag and a bank's init_done). The clocks check failed only on its
pending row, which the earlier build's port skew and clock slew had needed
and this build no longer does; the row is gone. The record check had no row
in ``runs/signoff.csv`` yet.

The DRC windows ran slowly beside the function checks; the drc check was
also run alone (``--only drc -j 6``, its own out folder) and passed 3 of 3
items in 597 s. The coverage check was then run alone twice (``--only
coverage -j 1``): beside the top's timing run its compiler process was
killed for memory at 26.7 GB; with the machine otherwise idle its first
compile unit had grown to 36.5 GB in 26 minutes, and it was stopped when
the session's time ran out. Coverage is not measured.

Sign-off of the top
===================

The top was signed off in runs of parts of the command, each with its own
out folder, because its sampled DRC alone runs 578 windows: (1) every check
of the logic, layout and timing groups but power and IR drop (``-j 2``, 1 h
55 min); (2) the crossings check again after its entries were completed
(commit 303859f); (3) the drc check alone (``-j 5``, 64 min); (4) the
function checks that CI runs (lock, design, bench, mutants; ``-j 1``, 41
min). Their lines, shortened::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
            note: cells inside ctr_slice are not counted
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  crossings    6 of 8 items passed                       (run 1)
            fail unlisted/func: 32 crossings with no [[crossing]] entry: scan_in[31] (asynchronous) to u_slice3.scan_in[7] (clk)
            fail reset/rst_n: rst_n reaches u_slice0.rst_n, which is no flip-flop, ...
    PASS  crossings    10 of 10 items passed                     (run 2)
    PASS  rtl          6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  placement    4 of 4 items passed
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 64 pins over; worst g_tier[0].u_tier.u_gate.u_icg/SE 0.4923 ns (at most 0.32)
            fail slew/func/TT: 24 pins over; worst rebuffer19580/A 0.463 ns (at most 0.32)
            fail slew/func/FF: 15 pins over; worst rebuffer19580/A 0.461 ns (at most 0.32)
            (the same in the shift mode)
    PASS  parasitics   3 of 3 items passed
    OPEN  slack        41 of 42 items passed
            fail setup/func/SS: -0.008781 ns (at least 0), u_slice0/ctl_init_done to u_ctrl.init_done$_SDFF_PP0_/D;
                 1 of 50323 endpoints miss
    PASS  corners      11 of 11 items passed
    PASS  macros       15 of 15 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    PASS  drc          3 of 3 items passed                       (run 3)
            note: the deck ran on 578 of the die's 2888 windows
    PASS  bench        12 of 12 items passed                     (run 4)
    OPEN  mutants      1 of 2 items passed                       (run 4)
            fail all: 83.333 % (at least 85), 25 of 30 caught
            note: survivors were not tried for differences that no output uses: the design is too large

Timing figures of run 1: setup slack in the functional mode +111.8 ps at TT
and +160.3 ps at FF, with the one miss of -8.8 ps at SS; hold +25.2, +18.8
and +5.6 ps at SS, TT and FF; in the shift mode setup +4,395 ps at SS and
the same hold. The event input ports, which the flow's timer reads at -26.9
ps, meet setup in sign-off's timing.

The top's mutant score is that of run r07, with the same five survivors.
Its row in ``signoff/pending`` starts with 'tool:', and such a row is tried
again on each new build of the RTL; this was that try, and the row stays.

Run 1 also reported an error on the goals check, because the bench was not
part of that run and the workload's figure was missing there; the bench of
run 4 gives it (2.0000 events per cycle), and the 2:1 outline goal passed.

Not run at the top in this milestone: gatesim, power, IR drop, LVS,
coverage and the levels check, which needs the slice's whole run to pass.
The record check has no row in ``runs/signoff.csv`` at either level yet.
