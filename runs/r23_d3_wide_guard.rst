.. =============================================================================
.. r23_d3_wide_guard.rst  --  wide tier's drain guard seen to fail alone
.. =============================================================================

================================================
r23  Wide tier's drain guard seen to fail alone
================================================

Design review D3 is closed by two guards. A narrow bank ends its sweep only
when no old-parity spill is left in its spill FIFO, and a bank of the slice
wide tier (``ctr_flow_wide``) issues a waiting spill ahead of a drain read
(Specification, section 5.1, rule 4). Run r17 saw ``check-d3`` fail with
both guards removed and with the bank's guard removed, but not with the wide
tier's guard removed alone. This run asks whether that guard can matter
while the bank's guard stands, and shows it failing on its own.

1 When the wide tier's guard matters
====================================

1.1 Path of a flow spill
------------------------

A flush or overflow of narrow flow bank k leaves its spill FIFO straight
into wide bank k (``wide_spill_valid`` in ``ctr_slice``). No up link, merge
unit or top tier lies on this path. Only the FLOW records (class 1) and the
cleared flow values (class 0, into the top's cleared totals) travel up the
link, and the top has no flow tier. The wide bank registers the FIFO head in
phase 1 (``spill_seen_q``) and issues it in phase 0 (``issue_spill``), which
pops the FIFO. A drain read of the same row two cycles later takes the sum
from stage 3 by forwarding, and any later read finds it written.

1.2 With the bank's guard in place
----------------------------------

The sweep starts once the skid buffers and steering hold no old-stamped
event (``skid_old``, ``steer_old``). ``sweep_active`` then falls only when
every row has passed stage 4 (``sweep_issued_all``, ``sweep_in_flight``),
no old-stamped update is pushed, queued or in stages 2 to 4
(``old_pending``), and no old-parity spill is in ``spill_new`` or the FIFO
(``old_in_fifo``). From then on every row holds the new tag, so no update
can flush an old word and no old-stamped update is left to meet rule 2. The
slice raises ``drain_start`` only after every narrow bank and the port
classes have swept (``all_swept``). When the drain starts, no old flow spill
is therefore in a FIFO or at ``spill_valid``, and the normal traffic cannot
make one.

One path is left. A RAW_WRITE of a narrow entry writes its 64 bits as given,
tag included, so it can give a swept row the old tag again. The next
new-stamped update of that row flushes the word with the old parity
(rule 1), and that spill reaches a wide bank while it drains. The wide
tier's guard (``!spill_seen_q`` in ``issue_drain``) then makes the bank add
it before its next drain read, so it is counted if the drain has not yet
read its row. A row that the drain has read keeps the count in the old copy
until the epoch after next. The Interface, section 7.3, holds the sums only
in epochs without a RAW_WRITE, so neither case breaks a promise at the
ports.

2 Stimulus and check
====================

The run ``late_flush`` (commit fc38f86) puts old counts in every flow group,
as ``flow_epoch`` does, and advances. Once the first FLOW record reaches the
stream, it writes DATA once and then, for each of 16 rows, sends a RAW_WRITE
of that word with the old tag to row 127 of one flow bank and an event on
that flow group. Every bank of every slice gets one such row. DATA keeps its
words after a RAW_WRITE, so each plant costs one ring access (about 90
cycles).
The run does this in two epochs, one of each parity. The model adds every
planted count to the closed epoch, and the snapshot check then requires it
in the FLOW record of the closed snapshot.

The checker ``tb/internal/ctr_d3_drain_check.sv`` (commit 54e0c94) binds to
``ctr_flow_wide``. It fails a drain read of a wide bank while an old-parity
spill has waited at that same bank since the previous cycle. A spill
presented in the cycle of the read is allowed, because the tier needs one
cycle to register it. The checker also counts the old spills taken once the
drain has started, and how many of them came after the drain had read their
row. A run that meets no such spill fails as not exercised. ``make
check-d3-wide`` runs ``late_flush`` with the bench and this checker in the
four-state simulator (seed 11). ``make check-d3-wide-bad`` runs it first,
then applies ``tests/cases/d3_wide_unguarded.patch``, which removes only the
wide tier's guard, to a copy of the RTL, and expects the checker to fail.
Both targets are in the own checks, and ``check-d3-wide-bad`` joins
``check-own-bad``.

The first checker (``check-d3``) does not apply to this run. It counts a
drain read of any bank against an old spill at any bank, which the drain
order of rule 4 rules out only while no raw write has given a row the old
tag back. On the RTL as designed it counts 19 such reads in ``late_flush``,
because the other banks go on draining while one bank takes its late spill.

3 Results
=========

The results of seed 11 are given in the following table. The make targets
give the first two rows. The other rows were run once on scratch copies of
the RTL with the same bench and checker.

+---------------------+------------+--------------+------------+------------+-------+----------------+
| RTL                 | Run        | Old spills   | Taken      | Drain      | Bench | Check          |
|                     |            | taken during | after the  | reads      |       |                |
|                     |            | a drain      | drain read | ahead of a |       |                |
|                     |            |              | their row  | waiting    |       |                |
|                     |            |              |            | old spill  |       |                |
+=====================+============+==============+============+============+=======+================+
| as designed         | late_flush | 32           | 0          | 0          | PASS  | PASS           |
+---------------------+------------+--------------+------------+------------+-------+----------------+
| wide guard removed  | late_flush | 32           | 0          | 5          | PASS  | FAIL           |
+---------------------+------------+--------------+------------+------------+-------+----------------+
| both guards removed | late_flush | 128          | 0          | 120        | PASS  | FAIL           |
+---------------------+------------+--------------+------------+------------+-------+----------------+
| bank guard removed  | late_flush | 128          | 0          | 0          | PASS  | PASS           |
+---------------------+------------+--------------+------------+------------+-------+----------------+
| as designed         | flow_epoch | 0            | 0          | 0          | PASS  | not exercised  |
+---------------------+------------+--------------+------------+------------+-------+----------------+
| wide guard removed  | flow_epoch | 0            | 0          | 0          | PASS  | not exercised  |
+---------------------+------------+--------------+------------+------------+-------+----------------+
| bank guard removed  | flow_epoch | 144          | 0          | 0          | PASS  | PASS           |
+---------------------+------------+--------------+------------+------------+-------+----------------+

Without the wide tier's guard a waiting spill loses only the slots in which
its bank's two-entry FLOW record queue has room. That queue is full for most
of the drain, because the stream takes at most one record a cycle for all
four slices, so 5 of the 32 late spills met a drain read first. Each was
still added before the drain reached row 127, so the FLOW records and every
level sum are right, and the ports show nothing. The last flush was taken
while its bank's drain stood at row 108. With the bank's guard removed,
``flow_epoch`` leaves 144 old spills in the FIFOs at the drain start, and
the wide tier's guard alone takes every one of them before a drain read.

Other seeds gave the counts in the following table, with 32 old spills taken
during a drain and none after its row in every case.

+------+--------------------------+--------------------------+-------+
| Seed | Drain reads ahead, as    | Drain reads ahead, wide  | Bench |
|      | designed                 | guard removed            |       |
+======+==========================+==========================+=======+
| 11   | 0                        | 5                        | PASS  |
+------+--------------------------+--------------------------+-------+
| 12   | 0                        | 3                        | PASS  |
+------+--------------------------+--------------------------+-------+
| 13   | 0                        | 3                        | PASS  |
+------+--------------------------+--------------------------+-------+
| 21   | 0                        | 5                        | PASS  |
+------+--------------------------+--------------------------+-------+

The output of ``make check-d3-wide-bad`` was the following (2.5 s for
``check-d3-wide`` alone, 5.0 s for both)::

    run late_flush seed 11: 16796 cycles, 2 snapshots checked, 0 errors
    BENCH PASS
    D3 drains started 8, drain reads 4096
    D3 old spills taken during a drain 32, after the drain had read their row 0
    D3 drain reads ahead of a waiting old spill 0
    D3 PASS
    D3 VIOLATION kerrera_ctr_tb.dut.u_slice0.u_flow_wide.u_d3_drain_check: drain read of wide bank 3 row 90 ahead of the old spill of flow group 511, parity 0
    run late_flush seed 11: 16796 cycles, 2 snapshots checked, 0 errors
    BENCH PASS
    D3 drains started 8, drain reads 4096
    D3 old spills taken during a drain 32, after the drain had read their row 0
    D3 drain reads ahead of a waiting old spill 5
    D3 FAIL 5 violations
    check-d3-wide-bad: without the wide tier's guard a drain read went ahead of a waiting old spill

Three more VIOLATION lines are left out above. ``make check-d3-bad`` gave the
same lines as in run r17.

4 No late spill without a raw write
===================================

The same checker was bound to every run of ``make bench`` at its own seed
and to ``flow_epoch`` on the RTL as designed. The counts are given in the
following table. No old spill reached a wide bank after its drain had
started in any of them, so the wide tier's guard is needed only after a raw
write.

+--------------+------+--------+-------------+------------------------+-------+
| Run          | Seed | Drains | Drain reads | Old spills taken       | Bench |
|              |      |        |             | during a drain         |       |
+==============+======+========+=============+========================+=======+
| workload     | 1    | 8      | 4,096       | 0                      | PASS  |
+--------------+------+--------+-------------+------------------------+-------+
| spacing      | 2    | 16     | 8,192       | 0                      | PASS  |
+--------------+------+--------+-------------+------------------------+-------+
| hot          | 3    | 12     | 6,144       | 0                      | PASS  |
+--------------+------+--------+-------------+------------------------+-------+
| offsets      | 4    | 48     | 24,576      | 0                      | PASS  |
+--------------+------+--------+-------------+------------------------+-------+
| backpressure | 5    | 12     | 6,144       | 0                      | PASS  |
+--------------+------+--------+-------------+------------------------+-------+
| ring         | 6    | 4      | 2,048       | 0                      | PASS  |
+--------------+------+--------+-------------+------------------------+-------+
| resets       | 7    | 19     | 8,228       | 0                      | PASS  |
+--------------+------+--------+-------------+------------------------+-------+
| crossing     | 8    | 8      | 4,096       | 0                      | PASS  |
+--------------+------+--------+-------------+------------------------+-------+
| stall        | 9    | 28     | 14,336      | 0                      | PASS  |
+--------------+------+--------+-------------+------------------------+-------+
| stall_net    | 10   | 4      | 2,048       | 0                      | PASS  |
+--------------+------+--------+-------------+------------------------+-------+
| byte_limit   | 13   | 8      | 4,096       | 0                      | PASS  |
+--------------+------+--------+-------------+------------------------+-------+
| byte_burst   | 11   | 16     | 8,192       | 0                      | PASS  |
+--------------+------+--------+-------------+------------------------+-------+
| flow_epoch   | 11   | 12     | 6,144       | 0                      | PASS  |
+--------------+------+--------+-------------+------------------------+-------+

The ``resets`` run cuts some drains short by a core reset, which gives the
odd read count.

An earlier form of ``late_flush`` wrote DATA before every plant (255 cycles
each) and planted 8 rows. In both epochs its last plant, in slice 3, came
after the drain had read row 127, so that flush was added to the old copy
after the read. The bench failed on the record, as the wide tier's guard
cannot help a row already read::

    epoch 0 FLOW port 3 index 509: got ing 0 B 0 p, egr 11684 B 1 p sat 0, expected ing 791 B 3 p, egr 11781 B 3 p sat 0

5 Not run
=========

The checkers were run only in the four-state simulator and only with
``BANKS`` = 4. ``late_flush`` also passes in Verilator (1.1 s), and the
twelve runs of ``make bench`` still pass there with their FIGURE lines
unchanged. ``late_flush`` is in neither ``BENCH_RUNS`` nor the sign-off run
list, and no gate-level or mutant run was made. No stimulus was found that
makes the missing guard visible at the ports, because every waiting spill
got a slot before the drain reached its row. Of ``check-own-bad`` only
``check-d3-bad`` and ``check-d3-wide-bad`` were run.
