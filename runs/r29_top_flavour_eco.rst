.. =============================================================================
.. r29_top_flavour_eco.rst  --  the top's last setup misses, mended without new routing
.. =============================================================================

==========================================================================
r29  The top's last setup misses: stream pins, flavour steps and sign-off
==========================================================================

Run r25 left the routed top 1.96 ps short of setup in the flow gate and
2.0 ps short in flat timing, and neither level had a whole sign-off verdict
on its layout. This run finished run r25's build c (the stream's handshake
pins between the halves of its data), read its late paths, added flavour
steps to the top's clock-tree and ECO stages, laid the top out again from
its floorplan (build d) and signed both levels off. The slice's RTL,
netlist and layout are run r25's, byte for byte. The flow ran at its
8 threads throughout.

1 Changes
=========

+----------+------------------------------------------------------------------+
| Commit   | Change                                                           |
+==========+==================================================================+
| 0f1383b  | The stream's ``snap_tvalid``, ``snap_tready`` and ``snap_tlast`` |
|          | pins stand between the two halves of its data on the north edge  |
|          | (build c of run r25).                                            |
+----------+------------------------------------------------------------------+
| 1dd31db  | Flavour steps. At the clock tree, each buffer of the register    |
|          | tree's delay chain may take another threshold flavour while that |
|          | brings the slices' port registers nearer the top's mean, and the |
|          | drivers of the slices' clock pins take the LVT flavour. After    |
|          | the ECO's slew pass, with no new routing: cells on paths under   |
|          | the margin take the next faster flavour, and last the buffer     |
|          | that clocks the launching register; then each slice's clock-pin  |
|          | driver takes the flavour that gives the larger minimum of the    |
|          | slice's worst input and output setup slack, hold kept; then the  |
|          | first pass again.                                                |
+----------+------------------------------------------------------------------+
| b67567d  | The pending row of the flow gate's setup goes.                   |
+----------+------------------------------------------------------------------+

A cell of another flavour has the same footprint and pins in the kit's
LEFs (only the name and the threshold layer differ), so a swap on the
routed database needs no routing. The slice's settings list none of the
steps; its stages ran again on the new scripts and wrote the same final
DEF, netlist, SPEF and database (same MD5).

2 Build c finished
==================

Build c's ECO, killed twice in run r25 by the memory-limit killer, ran to
its end alone. Its first round took the top from -11.1 to -7.8 ps and its
total negative slack from -25.4 to -397.4 ps, and it ended at -8.5 ps with
the layout constraints. The late ends, read on its final database with the
functional and layout constraints, were:

- ``g_tier[1].u_tier.g_add[0].carried_over``, -3.0 ps: every cell on the
  path already SLVT, and its launching register clocked 42 ps after the
  capturing one (after reconvergence credit);
- the event inputs of slices 2 and 3, down to -2.5 ps, while their ready
  outputs had +1.7 and +1.3 ps; ``ev2_ing_ready`` went through an RVT
  ``BUFx2`` port buffer (37.4 ps) where ``ev0_ing_ready`` had an SLVT one
  (24.6 ps);
- the enable of a tier's clock gate, -1.9 ps, behind a long wire.

Each slice's clock pin splits one window between its inputs and its
outputs: slices 0 and 1 had +5.3 / +5.7 and +7.3 / +4.8 ps, slices 2 and 3,
clocked 8 ps earlier after routing although the tree builder had balanced
the four pins within 0.5 ps, -2.5 / +1.7 and -2.1 / +1.3 ps. On build c's
database, in a scratch session with the ECO's constraints, the flavour
passes took the worst setup from -3.0 to -2.5 ps and the total from -16.4
to -11.1 ps: the tier adder went to +8.9 ps by its launching leaf (RVT to
LVT), the clock gate's enable was mended and ``ev2_ing_ready`` went to
+9.7 ps. The inputs of slices 2 and 3 stayed late, because build c's pin
drivers are RVT and can only move earlier; hence the LVT drivers at the
clock tree.

3 Build d
=========

Build d is the top laid out again from its floorplan on commit 1dd31db.
Its stage figures, with the layout constraints (the ECO's with its own as
well), are given in the following table with run r25's builds.

+-----------------+-----------+-----------+-----------+-----------+------------+
| Build           | Placed    | Clock     | Global    | ECO end   | Flow gate  |
|                 | WNS       | tree WNS  | route WNS | WNS       | setup/hold |
+=================+===========+===========+===========+===========+============+
| r25 b (kept in  | +55.8     | +5.3      | -55.5     | -10.3     | -1.96 /    |
| run r25)        |           |           |           |           | +4.94      |
+-----------------+-----------+-----------+-----------+-----------+------------+
| r25 c           | +55.8     | +5.4      | -44.0     | -8.5      | not run    |
+-----------------+-----------+-----------+-----------+-----------+------------+
| r29 d           | +55.8     | -1.6      | -56.1     | +5.0      | +5.32 /    |
|                 |           |           |           |           | +5.79      |
+-----------------+-----------+-----------+-----------+-----------+------------+

The clock tree took 14 delay buffers ahead of the register tree's root and
one of them in LVT, which moved the slices' port registers from +4.1 /
+6.6 ps off the top's mean (slow / fast) to -1.5 / +5.0 ps. The ECO's two
rounds and slew pass ended at -1.0 ps (-4.9 ps on the extraction before
the flavour passes). The first flavour pass kept 15 of 15 swaps and reached
-0.9 ps; the trim then moved all four slices' pin drivers from LVT to RVT,
which read, for inputs and outputs, +1.4 / +15.9 to +10.5 / +5.4 ps
(slice 0), -1.0 / +18.5 to +7.8 / +8.3 ps (slice 1), +0.0 / +17.5 to +8.9 /
+7.2 ps (slice 2) and +0.8 / +16.7 to +9.7 / +6.3 ps (slice 3), with hold
at the fast corner from +13.4 to +15.5 ps; the worst setup was then
+5.0 ps with no negative slack, and the second pass found nothing to do.

Build d has 121,400 cells (24,009 flops), 194,145 um2 (68%), SLVT 6.8%
of cells, no router violation. Its clock trees pass the own check at every
corner and mode: skew 49.9 ps at SS (run r25: 87.6), port registers within
7.7 ps of the mean (limit 30).

4 Flat timing
=============

``make check-flat`` on build d with the slice of run r25::

    FLAT mode   corner      setup WNS      setup TNS     hold WNS       hold TNS
    FLAT func   slow              5.3            0.0          9.0            0.0
    FLAT func   typical          91.1            0.0         -7.2          -94.1
    FLAT func   fast            141.5            0.0         -9.9         -554.7

Setup passes at every corner. Hold misses at the stream outputs: at the
fast corner ``snap_tdata[165]`` reads -9.9 ps flat against +28.1 ps in the
top's own timing. Flat timing takes the output budget from the register
nearest the mean of all registers, a slice's
(``u_slice2/g_level[2].g_bank[3].u_bank.queue_entry[3][17]``), clocked
429.0 ps after the edge at the fast corner, while the snapshot's registers
behind their clock gate are clocked at 369.8 ps. The same end has 43.6 ps of
setup to spare under the layout constraints and 60.2 ps flat.

5 Build e, not kept
===================

Build e (branch commit 4eba9cc, not merged) gave the stream outputs 40 ps
of hold margin in the ECO's own constraints, in place of 10, and was laid
out from the floorplan like build d. Its ECO ended at +5.3 ps, and its flow
gate read +5.34 ps setup and +5.92 ps hold. Flat timing::

    FLAT func   slow            -18.5         -804.1         26.7            0.0
    FLAT func   typical          89.3            0.0         12.0            0.0
    FLAT func   fast            141.4            0.0          0.5            0.0

The hold margin mended flat hold (+0.5 ps at FF) and cost flat setup
(-18.5 ps at SS, 804.1 ps in all): the hold delay went onto stream bits
whose setup window in flat timing was the narrower one. Build d is kept;
its flat hold miss stays a listed miss.

6 Slice sign-off
================

The slice's layout, netlists and views are run r25's, byte for byte. Its
first whole run of this round, at commit 990abf0 (``-j 6``, 1 h 31 min),
passed 27 checks and failed on the record check alone::

    fail listed: 3 figures are not in runs/signoff.csv (--record writes them): bench_stall_every_entry, bench_stall_net_collide, bench_stall_net_collide_raw
    fail excepted_endpoints: 3360, recorded as 3358 (within 0.02)
    SIGNOFF FAIL ctr_slice (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The three figures are those of the stall runs that joined the run list in
run r27. The second whole run, at commit b67567d with ``--record``
(``-j 3``, beside the top's run, 3 h 10 min), wrote them::

    SIGNOFF PASS ctr_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures: setup +3.2 ps at SS and +107.1 ps at FF, hold +2.3 ps at FF
and +26.1 ps at SS, shift setup +2,393 ps at SS, coverage 98.44% of lines
and 98.03% of branches, mutants 29 of 30 and 16 of 20, drop 0.59%, clock
slew 37.6 ps at TT, port skew 8.8 ps, 218.6 mW on the workload at TT, no
DRC marker in the judged rules. Its bench runs took 46 s in all (52 s in
the first run).

7 Top sign-off
==============

The top was run whole on build d at commit b67567d (``-j 8``,
``--record``), beside the slice's second run for its first 3 h 10 min. It
was stopped after 3 h 58 min for the session's end, before its verdict,
while the constraint audit of the functional mode at SS ran (that of the
shift mode had taken about 55 min). It had reported lock, size, structure,
design, bench (16 of 16), equiv, coverage, placement, rtl, gatesim (24 of
24), crossings, grid, electrical (13 of 13), parasitics, corners, LVS,
power, DRC and drop as passed, mutants open on its ``tool:`` row and slack
failed; exceptions, constrained, clocks, sdc, macros, routing and levels
were not reported, and no figure was recorded. Lines of its log::

    FAIL  slack        39 of 42 items passed, 7177 s
    fail setup/func/SS: -0.019234 ns (at least 0), u_slice0/ctl_init_done to u_ctrl.init_done$_SDFF_PP0_/D; 3 of 50323 endpoints miss, by 0.03066 ns in all
    fail hold/func/FF: -0.005077 ns (at least 0), ev0_egr_data[3] to u_slice0/egr_data[3]; 142 of 50356 endpoints miss, by 0.224 ns in all
    fail hold/shift/FF: -0.005077 ns (at least 0), ev0_egr_data[3] to u_slice0/egr_data[3]; 142 of 50352 endpoints miss, by 0.224 ns in all
    OPEN  mutants      1 of 2 items passed, 1433 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  ir           2 of 2 items passed, 13355 s
            note: static, with ideal supplies: VDD over its 35 pin shapes on M9; VSS over its 35 pin shapes on M9
            note: nothing fails under the pending row kerrera_ctr:ir in signoff 1.6d: remove the row if its fault is mended

The setup miss is a slice output: sign-off clocks ``u_slice0``'s pin at
329.6 ps at SS (the flow's extraction put build c's slice 0 pin, on the
same RVT driver, at 310.5 ps) and reads the slice's arc to
``ctl_init_done`` at 678.2 ps into 27.3 fF, through two buffers to
``u_ctrl.init_done``. The hold misses are the slices' event inputs, which
the trim had read at +13.4 to +15.5 ps at FF on the flow's extraction.
Both lie on the slices' clock branch, which run r15 found sign-off timing
19 ps later than the flow. The trim moved all four slices' pin drivers
later (LVT to RVT) on the flow's numbers, by about 6 ps at SS; judged on
sign-off's, those moves took margin from both misses. The three items
stand in ``signoff/pending`` since this run.

The drop check passes: 1.14% on VDD and 1.40% on VSS (limit 2%), where the
whole run on run r22's layout had read 7.18% and 7.21% with each slice's
current at its centre column. Its ``tool:`` row is removed, since nothing
fails under it; what changed between the two readings was not examined.
Electrical (13 of 13), parasitics, corners, LVS,
power, DRC (578 of 2,888 windows, as the command draws them), grid,
crossings, coverage, gatesim (24 of 24), bench (16 of 16, 46 s) and rtl
pass.

8 Own checks
============

On build d, with run r25's slice:

- flow gate: top setup +5.32 ps, hold +5.79 ps (passes; its pending row
  went);
- flat timing: section 4 (fails at hold, pending row);
- clock trees at every corner and mode (``make check-clocks-kerrera_ctr``):
  skew 49.9 ps at SS, port registers within 7.7 ps of the mean at SS
  (limit 30), ``ring_clk`` within 2.8 ps;
- stage margins: top +5.0 ps routed against -1.6 ps after the tree, +6.6
  ps in shift (limit 20); slice -4.0 ps;
- RC correlation: top -0.55%, slice -1.18% (limit 5%);
- SLVT share: top 6.8% routed, 6.5% placed; slice 9.7% and 8.0%;
- feed drop (``make check-feed-drop``, the slice's power of its first
  whole run, 218.6 mW): 1.33% on VDD and 1.32% on VSS (limit 2.0%);
- four-state reset (``make check-xreset``) and both D3 checks pass (RTL
  unchanged since run r25);
- scan shift through every chain (``make check-scan``): 40 of 40 at the
  top (lengths 240 to 3,553), 8 of 8 in the slice.
