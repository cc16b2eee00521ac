.. =============================================================================
.. r27_stall_run_lists.rst  --  epoch-change stall bound in the sign-off lists
.. =============================================================================

=========================================================
r27  Epoch-change stall bound in the sign-off run lists
=========================================================

The Interface, section 4.4, bounds the stall of an epoch change at 2,048
cycles per stream, and the testbench measures the stall cycles at every
advance (Specification, section 5.4). Every run's snapshot check fails an
advance above 2,048 stalled cycles while ``snap_tready`` is held high, but
the runs of the sign-off lists reach at most 874 in one advance
(``offsets``), because none of them fills every entry before it advances.
Only ``stall`` and ``stall_net`` do, and only they switch on the stall
window measured at the ports. Both ran in ``make bench`` alone, and neither
was in the run list of either design file, which is what the sign-off bench,
gate-level and mutant checks and CI run. A change of the flush, drain or
credit order that broke the bound could therefore pass them all (section 4.2
shows one).

1 Where the time goes
=====================

The sign-off command asks that all runs of a list stay under 40 s together.
Its bench check on commit 87a123e, before any change, noted::

    note: the runs took 57 s in all; over 40 s makes gatesim and mutants slow

The list of ten was over the limit before the stall runs were added. The
machine was shared with a layout run and another bench, at a load of 2 to
10 on 15 cores. The command runs up to four runs at once at ``-j 4``, so its
sum is higher than that of the same runs one after the other. The runs'
simulated cycles, which do not depend on the load, and their wall times in
two rounds one after the other are given in the following table (commit
25d20eb, before the merge of main).

+-----------------------+-----------+-----------+-----------+
| Run                   | Cycles    | Round 1   | Round 2   |
+=======================+===========+===========+===========+
| ``workload``          | 38,662    | 5.0 s     | 5.6 s     |
+-----------------------+-----------+-----------+-----------+
| ``spacing``           | 52,648    | 3.6 s     | 2.7 s     |
+-----------------------+-----------+-----------+-----------+
| ``hot``               | 77,286    | 7.5 s     | 4.3 s     |
+-----------------------+-----------+-----------+-----------+
| ``offsets``           | 104,440   | 6.3 s     | 8.6 s     |
+-----------------------+-----------+-----------+-----------+
| ``backpressure``      | 40,788    | 2.2 s     | 3.1 s     |
+-----------------------+-----------+-----------+-----------+
| ``ring``              | 84,036    | 8.9 s     | 11.6 s    |
+-----------------------+-----------+-----------+-----------+
| ``resets``            | 89,333    | 12.3 s    | 13.2 s    |
+-----------------------+-----------+-----------+-----------+
| ``crossing``          | 60,458    | 2.5 s     | 4.4 s     |
+-----------------------+-----------+-----------+-----------+
| ``byte_limit``        | 66,556    | 5.9 s     | 5.2 s     |
+-----------------------+-----------+-----------+-----------+
| ``byte_burst``        | 75,130    | 9.3 s     | 4.6 s     |
+-----------------------+-----------+-----------+-----------+
| ``stall_every_entry`` | 10,952    | 2.3 s     | 1.5 s     |
+-----------------------+-----------+-----------+-----------+
| ``stall_net``         | 18,992    | 1.6 s     | 1.4 s     |
+-----------------------+-----------+-----------+-----------+
| ``stall`` (seven      | 75,212    | 15.5 s    | 8.5 s     |
| variants)             |           |           |           |
+-----------------------+-----------+-----------+-----------+

On this RTL ``crossing`` stopped at its first error, at cycle 41,257. Its
cycles are those of a whole run with the top control and ring node of
commit 1130eb4, on which it passes.

``stall`` makes seven advances, one in each variant, and each variant
starts from a fresh core reset. Its windows from the ADVANCE header to the
trailer take 64,502 of its 75,212 cycles (8,788 to 9,495 each), because the
window ends only when the 2,853 records of the snapshot have been taken.
Reset, initialization, the old counts and the lead traffic take the other
1,500 or so cycles of a variant. The stalls fall in the first 2,000 cycles
of a window (run r16). The time of the run is therefore set by the number
of variants, and no variant can be shortened without ending its window
before the trailer, where the bound is counted. ``stall_net`` spends 8,192
of its 18,992 cycles on the baseline window that measures the collisions,
and was kept whole.

2 Change
========

The new run ``stall_every_entry`` (commit 96ec05a) is the every-entry
variant of ``stall`` by itself. It puts an old count in every flow group,
VF, tenant and port class of every slice, offers uniform traffic on all
eight streams through the change, reads every target on the ring and
checks the port-measured window against ``+stall_limit`` (2,048 by
default). It takes 10,952 cycles at seed 12. The bench comment lists the
six variants it leaves out, which stay in ``stall``.

Both design files now end their run lists with ``+test=stall_every_entry
+seed=12`` and ``+test=stall_net +seed=10`` (commit 25d20eb). That makes
twelve runs, the most that a bench may have. In ``tb/bench.mk``,
``BENCH_RUNS`` is now the list (``LIST_RUNS``, in the designs' order) plus
the run that only ``make bench`` takes (``EXTRA_RUNS``, the seven-variant
``stall``). ``stall_collide`` stays out of both, as a listed miss.

The ten other runs were not shortened, because that would cut what they
test. The list therefore stays over 40 s, and ``signoff/pending`` holds one
row for each level. The bench check only notes the time, so a row keyed
``ctr_slice:bench:time`` covers nothing and fails the check::

    fail pending/time: nothing fails under the pending row ctr_slice:bench:time: remove the row

The rows are therefore keys of the project's own, without a colon.

3 Results
=========

3.1 Stall figures
-----------------

The most stalls on one stream are given in the following table (Verilator,
on the merged commit, the same before the merge).

+-----------------------------------+------+-------------------+--------+-----------+
| Run and variant                   | Seed | Stream            | Stalls | Window    |
|                                   |      |                   |        | (cycles)  |
+===================================+======+===================+========+===========+
| ``stall_every_entry``             | 12   | slice 3 ingress   | 1,139  | 9,340     |
+-----------------------------------+------+-------------------+--------+-----------+
| ``stall_net``, net of collisions  | 10   | slice 0 ingress   | 647    | 9,410     |
| (5,355 raw)                       |      |                   |        |           |
+-----------------------------------+------+-------------------+--------+-----------+
| ``stall``, recipe                 | 9    | slice 0 egress    | 751    | 8,788     |
+-----------------------------------+------+-------------------+--------+-----------+
| ``stall``, every entry            | 9    | slice 0 egress    | 1,219  | 9,329     |
+-----------------------------------+------+-------------------+--------+-----------+
| ``stall``, top reads only         | 9    | slice 3 egress    | 1,179  | 9,323     |
+-----------------------------------+------+-------------------+--------+-----------+
| ``stall``, even tenants           | 9    | slice 1 ingress   | 1,152  | 9,340     |
+-----------------------------------+------+-------------------+--------+-----------+
| ``stall``, low thresholds         | 9    | slice 0 ingress   | 1,193  | 9,400     |
+-----------------------------------+------+-------------------+--------+-----------+
| ``stall``, recipe, low thresholds | 9    | slice 1 ingress   | 829    | 8,827     |
+-----------------------------------+------+-------------------+--------+-----------+
| ``stall``, bank per stream        | 9    | slice 2 ingress   | 1,347  | 9,495     |
+-----------------------------------+------+-------------------+--------+-----------+
| ``stall_collide`` (fails)         | 9    | slice 1 ingress   | 5,385  | 9,423     |
+-----------------------------------+------+-------------------+--------+-----------+

In the four-state simulator ``stall_every_entry`` reads 1,174 and
``stall_net`` 662 net (5,376 raw), and both pass (``make bench-sim``).

3.2 Sign-off bench check
------------------------

The bench check (``signoff run ... -j 4 --only lock,design,bench``) gave
the results in the following table. Lock and design passed in every run.

+-----------------------------+-------------+-------+------------+------------------------+
| Commit                      | Level       | Runs  | Runs' time | Bench                  |
+=============================+=============+=======+============+========================+
| 87a123e, before             | ctr_slice   | 10    | 57 s       | FAIL, ``crossing``     |
+-----------------------------+-------------+-------+------------+------------------------+
| 25d20eb, stall runs added   | ctr_slice   | 12    | 61 s       | FAIL, ``crossing``     |
+-----------------------------+-------------+-------+------------+------------------------+
| 25d20eb, stall runs added   | kerrera_ctr | 12    | 61 s       | FAIL, ``crossing``     |
+-----------------------------+-------------+-------+------------+------------------------+
| main merged (84cbe39)       | ctr_slice   | 12    | 65 s       | FAIL, test row in      |
|                             |             |       |            | pending (section 2)    |
+-----------------------------+-------------+-------+------------+------------------------+
| main merged (84cbe39)       | ctr_slice   | 12    | 70 s       | PASS, 15 of 15         |
+-----------------------------+-------------+-------+------------+------------------------+
| main merged (84cbe39), two  | kerrera_ctr | 12    | 71 s, 77 s | PASS, 16 of 16         |
| runs                        |             |       |            |                        |
+-----------------------------+-------------+-------+------------+------------------------+

The ``crossing`` failure came from the ring node of commit 87a123e, on
which three ID reads cut by a core reset were answered DONE with zero
data. Commit de26452 on main mended it (run r26), and the merge brought it
in. In the run of 65 s every run of the list passed, and only the test
row of section 2 failed. The runs of 70 s and 77 s were made with the rows
as committed (commit 6938b55, whose bench equals that of the merge). The
top was not run before the change.

The list's totals before and after are given in the following table. The
simulated cycles are the figure that does not move with the load.

+-----------------------------------+------------------+------------------+------------------+
| Measurement                       | Ten runs,        | Twelve runs,     | Twelve runs,     |
|                                   | commit 87a123e   | commit 25d20eb   | main merged      |
+===================================+==================+==================+==================+
| Simulated cycles                  | 689,337          | 719,281          | 729,435          |
+-----------------------------------+------------------+------------------+------------------+
| Sign-off bench check, slice       | 57 s             | 61 s             | 65 s, 70 s       |
+-----------------------------------+------------------+------------------+------------------+
| One after the other, two rounds   | 63.4 s, 63.2 s   | 67.3 s, 66.2 s   | 70.4 s, 67.7 s   |
+-----------------------------------+------------------+------------------+------------------+

In the first two columns the cycles count ``crossing`` whole, while its
times are those of a run stopped at its first error, about 2 s short. The
merge adds the tests of run r26 to ``ring`` and ``resets`` (10,154 cycles).
At the rate of run r24 on an idle machine (37.9 s for 684,837 cycles) the
list would take about 38.1 s before, 39.8 s with the stall runs and 40.4 s
after the merge, which is an estimate and not a measurement.

4 Bad inputs
============

4.1 A lowered limit
-------------------

A scratch copy of commit 25d20eb whose slice list held the two stall runs
at the default limit and again with ``+stall_limit`` lowered gave, in the
sign-off bench check::

    FAIL  bench        5 of 7 items passed, 73 s
            fail run/test=stall_every_entry,seed=12,stall_limit=1000: ... cycle 10673: slice 3 ingress had 1139 stalled cycles in the epoch change, above the limit of 1000
            fail run/test=stall_net,seed=10,stall_limit=512: ... cycle 18973: slice 0 ingress had 647 stalled cycles net of collisions in the epoch change, above the limit of 512

With ``+stall_limit=1139`` the every-entry run passes, and with 1,138 it
fails, so the check fails exactly above the limit.

4.2 Fewer up-link credits
-------------------------

A scratch copy of the RTL with ``UP_CREDITS`` at 2 instead of 8 slows the
spills of the old epoch to the top. The results are given in the following
table (Verilator, bench of commit 25d20eb).

+-----------------------+------------------------------------+--------+
| Run                   | Most stalls on one stream          | Result |
+=======================+====================================+========+
| ``stall_every_entry`` | 2,311 (window of 10,508 cycles)    | FAIL   |
+-----------------------+------------------------------------+--------+
| ``stall``             | 2,418 (its second variant)         | FAIL   |
+-----------------------+------------------------------------+--------+
| ``stall_net``         | 1,196 net, 6,462 raw               | PASS   |
+-----------------------+------------------------------------+--------+
| ``workload``          | 1,444                              | PASS   |
+-----------------------+------------------------------------+--------+

The other runs of the list of ten passed, and ``crossing`` failed at the
same cycle as on the RTL of commit 87a123e without the change. The list
before this run would have passed the change but for that known failure, and
``stall_every_entry`` now fails it.

5 Mutants
=========

The slice's mutant check (``--only mutants``, ``-j 4``) could not run on
commit 25d20eb, because ``crossing`` failed with no mutant on::

    error run: with no mutant on, run test=crossing,seed=8 of kerrera_ctr_tb does not pass on the RTL as Yosys reads it

It was run twice more with the list of twelve, on the slice's unchanged RTL.
The results are given in the following table. The last recorded counts
were 29 of 30 and 16 of 20 (run r22).

+------------------------------------------+------------+------------------+---------+
| Tree                                     | All        | Control logic    | Time    |
+==========================================+============+==================+=========+
| scratch copy of commit 25d20eb, with the | 29 of 30   | 16 of 20, one    | 13.5    |
| top control and ring node of 1130eb4     |            | set aside        | min     |
+------------------------------------------+------------+------------------+---------+
| main merged (84cbe39)                    | 29 of 30   | 16 of 20, one    | 14.0    |
|                                          |            | set aside        | min     |
+------------------------------------------+------------+------------------+---------+

Both runs left the same survivors: 2 (a clock gate's clock) over all
modules, and 91, 93, 100 and 104 in control logic, with 95 set aside by
rule. The counts equal the last ones.

6 Not run
=========

The list was not timed on an idle machine, so whether it can be brought
under 40 s there is not shown. Gate-level simulation of the new runs and
coverage were not run, nor the top's mutant check. The lowered limit was
tried once, in the slice's bench check, and the credit change once, in
Verilator outside the sign-off command. ``stall_collide`` was run only at
seed 9. No layout was made.
