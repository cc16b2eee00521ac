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

+--------------------------------+------------------------+------------------------+
| Top figure                     | run r14                | run r15                |
+================================+========================+========================+
| Placed WNS (TNS)               | +53.3 ps (0)           | +57.2 ps (0)           |
+--------------------------------+------------------------+------------------------+
| Clock tree WNS                 | +20.8 ps               | +18.1 ps               |
+--------------------------------+------------------------+------------------------+
| Global route WNS after repair  | -30.4 ps               | -31.2 ps (TNS -229.1)  |
+--------------------------------+------------------------+------------------------+
| Global-route overflow          | 2,477 tracks on 2,464  | 398 tracks on 396      |
|                                | edges                  | edges                  |
+--------------------------------+------------------------+------------------------+
| Routed, extracted, before ECO  | -69.8 ps               | -2.1 ps (TNS -4.6)     |
+--------------------------------+------------------------+------------------------+
| After the ECO's two rounds     | +6.3 ps, hold +11.3 ps | +5.0 ps (TNS 0), hold  |
|                                |                        | +12.1 ps               |
+--------------------------------+------------------------+------------------------+
| Router violations              | 0                      | 0                      |
+--------------------------------+------------------------+------------------------+
| Cells (routed), area           | 127,642; 194,742 um2,  | 125,982; 194,393 um2,  |
|                                | 68%                    | 68%                    |
+--------------------------------+------------------------+------------------------+

The ECO's first round took the routed top from -2.1 to +1.3 ps (37 of 788
stronger drivers kept, 71 hold buffers taken out, 165 port buffers
resized, 17 wires split), and its second to +5.0 ps.

Checks on the run r15 layouts
=============================

+------------------------------------+---------------------------------------------------+
| Check                              | Result                                            |
+====================================+===================================================+
| Flat timing, func (own)            | setup SS +5.2 ps, TT +97.9, FF +143.4; hold SS    |
|                                    | +13.5, TT +4.3, FF +2.6 ps: passes                |
+------------------------------------+---------------------------------------------------+
| Flat timing, shift (own)           | setup SS +4,390.5 ps; hold as func: passes        |
+------------------------------------+---------------------------------------------------+
| Far slice's reset release (flat)   | 495.3 ps at ``u_reset_sync.release_n[1]``, +210.9 |
|                                    | ps (run r14: 718.4 ps, -12.2); bypass gate input  |
|                                    | 522.4 ps, +167.2                                  |
+------------------------------------+---------------------------------------------------+
| Top's share of it (layout timer)   | 401.2 ps to ``u_slice3/rst_n`` against 517.2      |
|                                    | (run r14: 604.0 ps)                               |
+------------------------------------+---------------------------------------------------+
| Stream outputs (layout timer)      | +67.2 ps on the functional constraints alone,     |
|                                    | +7.2 ps with the 60 ps margin (run r14: +16.0)    |
+------------------------------------+---------------------------------------------------+
| CI gate, top (functional           | setup +5.04 ps, hold +12.12 ps, 0 router          |
| constraints)                       | violations: passes                                |
+------------------------------------+---------------------------------------------------+
| Stage margins, top                 | clock tree +18.1, routed +5.0, shift -13.1 ps     |
|                                    | (limit 20): passes                                |
+------------------------------------+---------------------------------------------------+
| RC correlation, top                | +0.66% (limit 5%): passes                         |
+------------------------------------+---------------------------------------------------+
| Clock tree, top (own)              | clk skew 79.6 ps at SS (run r14: 67.7), port      |
|                                    | registers within 9.9 ps of the mean (limit 30):   |
|                                    | passes at every corner and mode                   |
+------------------------------------+---------------------------------------------------+
| Scan shift, top                    | 40 of 40 chains shift                             |
+------------------------------------+---------------------------------------------------+
| Equivalence, top final netlist     | proved                                            |
+------------------------------------+---------------------------------------------------+

Flat hold at FF is now +2.6 ps on the stream's data outputs (run r14:
+4.2 ps), with the same reference register inside a slice; it passes, with
little room.

Not run on this layout
======================

The sign-off command's whole run of the top ran on run r14's layout (its
record is in run r14's sign-off section of the table); the run r15 top has
not had a whole sign-off run. The early sign-off of its placed database
and the four-state reset check (which reads the RTL, unchanged) were not
run again.
