.. =============================================================================
.. r17_bench_checks.rst  --  sweep end check and stall net of collisions
.. =============================================================================

=====================================================================
r17  Bench checks: sweep end and drain order, stall net of collisions
=====================================================================

Two checks were added to the testbench. The first watches internal signals
for the order that design review D3 requires between the narrow flow sweeps
and the wide drain, which no port shows. The second judges the epoch-change
stall of colliding traffic net of the cycles that its collisions cost, as
the Interface, section 4.4, now bounds it.

1 Sweep end and wide drain order
================================

1.1 Check
---------

A checker is bound to every narrow bank and to every slice's wide flow tier
(commit 55dfe63). It fails when a bank reports its sweep done while an
old-parity spill is still in its spill FIFO, counted where spills enter and
leave the FIFO, and when the wide tier issues a drain read while an old
flow spill waits at any of its banks. ``make check-d3`` builds it with the
bench in the four-state simulator. It is never among the bench files that
sign-off, gate simulation and the mutant check read, because the netlists
have no such names. A run that ends no sweep that waited for an old spill,
or issues no drain read, fails as not exercised.

With both guards removed, the nine runs of ``make bench`` still pass at the
ports. The sweep-end check then fails in eight of them (all but ``hot``),
but no drain read ever meets a waiting old spill, because the drain also
waits for the VF, tenant and port-class sweeps, and the flow banks' last
spills have been taken by then. The new run ``flow_epoch`` therefore
puts the old counts of three epochs in every flow group of every slice,
with all events of an epoch on one VF, tenant and port class. The tenant
and VF sweeps then end 69 and 133 cycles after the sweep starts, and the
flow sweeps, paced by the wide tier at one spill every second cycle, after
263 or 264, so the drain starts one cycle after the last flow sweep.
Without the bank's guard a flow sweep ends with four of its flush spills
still queued, and the drain starts while the spills of its last rows wait.

1.2 Results
-----------

``check-d3-bad`` applies ``tests/cases/d3_unguarded.patch`` to a copy of the
RTL. The patch ends a sweep without waiting for old spills and gives a
drain read the slot ahead of a waiting spill. The results of
``flow_epoch`` (seed 11, commit 55dfe63, four-state simulator) are given in
the following table. The two rows with one guard removed were run once on
scratch copies and are not part of the make targets.

+---------------------+--------+----------+-------------+-----------------+-----------------+--------+--------+
| RTL                 | Sweeps | Waited   | Drain reads | Sweeps ended    | Drain reads     | Bench  | Check  |
|                     | ended  | after    |             | with old spills | against a       |        |        |
|                     |        | last row |             | queued          | waiting spill   |        |        |
+=====================+========+==========+=============+=================+=================+========+========+
| as designed         | 144    | 48       | 6,144       | 0               | 0               | PASS   | PASS   |
+---------------------+--------+----------+-------------+-----------------+-----------------+--------+--------+
| both guards removed | 144    | 48       | 6,144       | 48              | 720             | PASS   | FAIL   |
+---------------------+--------+----------+-------------+-----------------+-----------------+--------+--------+
| bank guard removed  | 144    | 48       | 6,144       | 48              | 0               | PASS   | FAIL   |
+---------------------+--------+----------+-------------+-----------------+-----------------+--------+--------+
| wide guard removed  | 144    | 48       | 6,144       | 0               | 0               | PASS   | PASS   |
+---------------------+--------+----------+-------------+-----------------+-----------------+--------+--------+

The 48 waiting sweeps are those of the four flow banks of four slices in
three epochs. Seeds 12 and 13 gave the same counts. The wide tier's guard
was never needed while the bank's guard held, since no old spill is then
left when the drain starts. The output of ``make check-d3-bad``, which runs
``check-d3`` first, was the following (3.1 s for ``check-d3`` alone, 7.5 s
for both)::

    run flow_epoch seed 11: 25108 cycles, 3 snapshots checked, 0 errors
    BENCH PASS
    D3 sweeps ended 144, waited for old spills after the last row 48
    D3 drains started 12, drain reads 6144
    D3 sweeps done with old spills held 0, drain reads against a waiting old spill 0
    D3 PASS
    D3 VIOLATION kerrera_ctr_tb.dut.u_slice0.g_level[0].g_bank[0].u_bank.u_d3_check: level 0 bank 0 reports its sweep done with 4 old-parity spills in its FIFO
    D3 VIOLATION kerrera_ctr_tb.dut.u_slice0.u_flow_wide.u_d3_check: drain read of wide bank 0 row 0 while the old spill of flow group 500 waits at wide bank 0
    run flow_epoch seed 11: 25078 cycles, 3 snapshots checked, 0 errors
    BENCH PASS
    D3 sweeps ended 144, waited for old spills after the last row 48
    D3 drains started 12, drain reads 6144
    D3 sweeps done with old spills held 48, drain reads against a waiting old spill 720
    D3 FAIL 768 violations
    check-d3-bad: without the guards both the sweep end and the drain order failed

Three more VIOLATION lines of each kind are left out above. ``flow_epoch``
also passes in Verilator (1.4 s). Both targets are in the own checks, and
CI runs them through ``check-own-bad``.

2 Epoch-change stall net of bank collisions
===========================================

2.1 Method
----------

The run ``stall_net`` (commit 3b805ba) fills every entry with old counts,
then offers ``stall_collide``'s traffic, in which both streams of every
slice hit different entries of one bank. It counts each stream's stalls at
the ports over a baseline window of 8,192 cycles with no advance and ring
reads running, then over the advance window as ``stall`` does. The
collision cycles of the advance window are the baseline stalls scaled to
its length, and the rest is judged against ``+stall_limit`` (2,048 by
default). ``stall_collide`` is unchanged and still fails on its raw count
of 5,392.

2.2 Results
-----------

The counts of seed 10 are given in the following table. The two streams of
each slice gave equal counts, and the advance window was 9,424 cycles long.

+-------+----------------+-----------------+-----------------+-------+
| Slice | Window stalls  | Baseline stalls | Collision share | Net   |
|       |                | (8,192 cycles)  | of the window   |       |
+=======+================+=================+=================+=======+
| 0     | 5,352          | 4,099           | 4,715           | 637   |
+-------+----------------+-----------------+-----------------+-------+
| 1     | 5,361          | 4,099           | 4,715           | 646   |
+-------+----------------+-----------------+-----------------+-------+
| 2     | 5,362          | 4,099           | 4,715           | 647   |
+-------+----------------+-----------------+-----------------+-------+
| 3     | 5,354          | 4,100           | 4,717           | 637   |
+-------+----------------+-----------------+-----------------+-------+

Every stream stalls in half the cycles outside the change, so the slice
takes one event per cycle. The worst net count over seeds is given in the
following table.

+--------------------------+------+-------+-------+
| Simulator and seed       | Net  | Raw   | Limit |
+==========================+======+=======+=======+
| Verilator, seed 10       | 647  | 5,362 | 2,048 |
+--------------------------+------+-------+-------+
| Verilator, seed 21       | 664  | 5,382 | 2,048 |
+--------------------------+------+-------+-------+
| Verilator, seed 33       | 673  | 5,398 | 2,048 |
+--------------------------+------+-------+-------+
| four-state, seed 10      | 651  | 5,349 | 2,048 |
+--------------------------+------+-------+-------+

With ``+stall_limit=512`` the run fails, as it should::

    FIGURE stall_net_collide 647
    FIGURE stall_net_collide_raw 5362
    %Error: kerrera_ctr_tb.sv:142: Assertion failed in kerrera_ctr_tb.fail: cycle 18927: slice 2 ingress had 647 stalled cycles net of collisions in the epoch change, above the limit of 512

The run takes 1.2 to 1.7 s, so it is the tenth run of ``make bench``
(seed 10). It is not in the sign-off run list.

3 Bench before and after
========================

The ``make bench`` lines before (commit 617b8b7) and after (commit 3b805ba)
are given in the following table. Times are wall clock on a shared
machine.

+--------------+----------+---------+------------------------------------------------+
| Run          | Before   | After   | FIGURE lines (equal before and after)          |
+==============+==========+=========+================================================+
| workload     | 3.8 s    | 3.0 s   | slice_events_per_cycle 2.0000,                 |
|              |          |         | rotation_events_per_cycle 2.0000,              |
|              |          |         | epoch_change_stall_cycles 732, cycles 38642    |
+--------------+----------+---------+------------------------------------------------+
| spacing      | 2.7 s    | 2.8 s   |                                                |
+--------------+----------+---------+------------------------------------------------+
| hot          | 4.9 s    | 4.5 s   | hot_events_per_cycle 2.0000,                   |
|              |          |         | epoch_change_stall_cycles 128                  |
+--------------+----------+---------+------------------------------------------------+
| offsets      | 6.1 s    | 6.0 s   |                                                |
+--------------+----------+---------+------------------------------------------------+
| backpressure | 2.5 s    | 3.0 s   | held_stream_events_per_cycle 2.0000            |
+--------------+----------+---------+------------------------------------------------+
| ring         | 5.5 s    | 6.5 s   |                                                |
+--------------+----------+---------+------------------------------------------------+
| resets       | 5.8 s    | 6.5 s   |                                                |
+--------------+----------+---------+------------------------------------------------+
| crossing     | 3.2 s    | 3.8 s   |                                                |
+--------------+----------+---------+------------------------------------------------+
| stall        | 6.5 s    | 6.4 s   | stall_recipe 751, stall_every_entry 1155,      |
|              |          |         | stall_every_entry_top_reads 1159,              |
|              |          |         | stall_even_tenants 1146, stall_low_threshold   |
|              |          |         | 1194, stall_recipe_low_threshold 847,          |
|              |          |         | stall_bank_per_stream 1349                     |
+--------------+----------+---------+------------------------------------------------+
| stall_net    | not run  | 1.7 s   | stall_net_collide 647 (new),                   |
|              |          |         | stall_net_collide_raw 5362 (new)               |
+--------------+----------+---------+------------------------------------------------+

Every line that the nine earlier runs and ``stall_collide`` print is the same
on both commits, apart from the simulator's own timing lines.

4 Sign-off on the merged commit
===============================

After the checks were merged (commit a76af6a), the slice's whole sign-off
run on run r15's layout gave SIGNOFF PASS, with 27 checks passed, lock
included (``-j 8``, 36 min), and the same figures as before: setup
+9.3 ps at SS, hold +4.0 ps at FF, mutants 29 of 30 and 15 of 20,
coverage 98.44% and 98.03%. The top's function checks, run alone
(``--only design,bench,gatesim,coverage,mutants``, ``-j 6``, 13 min),
passed design, bench, gate simulation and coverage (98.44% and 97.36%),
and left mutants open on its ``tool:`` row with the same 25 of 30 and
17 of 20 and the same survivors. The top's whole run on run r15's layout
had run on commit 617b8b7, before this bench.

5 Not run
=========

The D3 check was run only with ``BANKS`` = 4. The four-state bench
(``make bench-sim``) was run whole on commit a76af6a afterwards: all ten
runs print BENCH PASS (``stall_net`` in 3.1 s, the ten in 58 s).
