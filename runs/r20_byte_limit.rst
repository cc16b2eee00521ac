.. =============================================================================
.. r20_byte_limit.rst  --  bench and model on the staggered byte limit
.. =============================================================================

==========================================
r20  Staggered byte limit
==========================================

A narrow entry spills when a byte sum in either direction would exceed its
byte limit B, or a packet sum would exceed its threshold T (Specification,
section 3.4). Both depend on the entry's full index at its level::

    T(index) = 32 + index % 32
    B(index) = (T(index) + 1) * 65,536 - 1

The rule replaces one byte limit of 2^22 - 1 for every entry, under which
byte-only traffic brought every rotating entry to overflow in one pass
(run r19). The narrow banks and port classes take the new rule in commit
9b2eea1. The reference model, the testbench's READ check and two runs
were changed to match, and this record gives their results on the RTL
before and after that commit.

1 Limits
========

The limits of the residues that the runs use are given in the following
table. Since 65,536 = 4 x 16,384, B(index) equals 4 (33 + r) x 16,383 +
4 (33 + r) - 1 for r = index % 32, so an entry that gains 16,383 bytes per
pass first spills in pass 133 + 4r.

+--------------+-----+-----------+-------------------------------+
| index % 32   | T   | B (bytes) | First spill pass at 16,383 B  |
+==============+=====+===========+===============================+
| 0            | 32  | 2,162,687 | 133                           |
+--------------+-----+-----------+-------------------------------+
| 1            | 33  | 2,228,223 | 137                           |
+--------------+-----+-----------+-------------------------------+
| 6            | 38  | 2,555,903 | 157                           |
+--------------+-----+-----------+-------------------------------+
| 7            | 39  | 2,621,439 | 161                           |
+--------------+-----+-----------+-------------------------------+
| 30           | 62  | 4,128,767 | 253                           |
+--------------+-----+-----------+-------------------------------+
| 31           | 63  | 4,194,303 | 257                           |
+--------------+-----+-----------+-------------------------------+

At residue 31 the limit equals the old one, so only entries with a lower
residue tell the two rules apart.

2 Model and READ check
======================

The reference model's narrow update spills when either byte sum would
exceed ``byte_limit(index)``, a function beside ``threshold(index)``. The
testbench's READ of a narrow entry already failed on a packet count above
its threshold. It now also fails on a byte count above ``byte_limit(index)``
in either direction, with a line such as::

    narrow target 0 index 32 holds 2162688/0 bytes above its byte limit 2162687

3 Directed run
==============

The run ``byte_limit`` works on six groups of entries in every slice. A
group is one flow group, VF, tenant and port class that take the same
events, with indices of one residue, so that they share a byte limit. The
indices of slice s are given in the following table.

+---------+-------------------+-------------------+-------------------+----------------+
| Residue | Flow group        | VF                | Tenant            | Port class     |
+=========+===================+===================+===================+================+
| r       | r + 32 (2s + 1)   | r + 32 (8 + s)    | r + 32 (4 + s)    | r              |
+---------+-------------------+-------------------+-------------------+----------------+

The residues are 0, 1, 30 and 31, which fall in banks 0 to 3, and 6 and 7,
the two highest port classes. Port classes 30 and 31 do not exist, so
those two groups charge port classes 2 and 3, which are not read back.

Ingress is run first and egress after it, on one stream of every slice at
a time, so that the model is exact. Byte-only events of 16,383 bytes, and
a last one of the remainder, bring every entry of a group to exactly B.
A READ then shows B in that direction and zero elsewhere. One event of
one byte follows on every group, and the READ shows zero in all four
fields, because a spill sends the whole sum. Each group is read back in
two of the four slices, to save time on the ring. An advance and a
snapshot close each direction, and every record and every level sum must
match the model (71,565,312 bytes per level and direction).

The results are given in the following table. The old RTL is that of
commit e6bf43a and the new RTL that of commit 9b2eea1, both with the
testbench of commit 6e2f908.

+---------+---------+------------+------------------+---------------------------------+
| RTL     | Verdict | Cycles     | Errors (all)     | First failure                   |
+=========+=========+============+==================+=================================+
| old     | fail    | 62,984     | 152              | cycle 12,858, flow group 32 of  |
|         |         |            |                  | slice 0 holds 2,162,688 B after |
|         |         |            |                  | the extra byte, expected 0      |
+---------+---------+------------+------------------+---------------------------------+
| new     | pass    | 62,984     | 0                |                                 |
+---------+---------+------------+------------------+---------------------------------+

On the old RTL every entry read back after the extra byte fails twice,
once against the model and once against its byte limit, except at residue
31 (76 entries, 152 errors, counted with the simulator's error limit
raised). The snapshots match on both, since the old RTL loses no count.
The run takes 2.9 s.

4 Byte burst
============

The run ``byte_burst`` keeps the traffic of run r19. Both streams of
every slice offer flow group k, VF 0, tenant 2k and port class 0 with
16,383 bytes and no packet, k rotating over N entries, for N of 16, 32,
48 and 64. A rotating entry first spills in pass 133 + 4r (section 1),
so the spills of the rotating entries fall in passes 133 to 257 (253 with
16 entries, whose flow groups stop at residue 15 and tenants at 30). The
measured window now runs from two passes before the first of these to
two passes after the last, and the traffic ends two passes after the
window. A second spill of a rotating entry would come in pass 266 at the
earliest, so every rotating spill of the run lies in the window. The
judgement is unchanged: the run fails on any stalled cycle, counted over
the whole run, and on a rate below two events per cycle over the window.

The results are given in the following table, with the stalled cycles as
the fewest and the most of the eight streams over the whole run.

+---------+------------------+------------------+--------------------+------------------+---------+
| Entries | Window (passes)  | Old RTL, events  | Old RTL, stalled   | New RTL, events  | New RTL |
| N       |                  | per cycle        | cycles per stream  | per cycle        | stalled |
+=========+==================+==================+====================+==================+=========+
| 16      | 131 to 255       | 2.0000           | 0                  | 2.0000           | 0       |
+---------+------------------+------------------+--------------------+------------------+---------+
| 32      | 131 to 259       | 1.9787           | 67 to 73           | 2.0000           | 0       |
+---------+------------------+------------------+--------------------+------------------+---------+
| 48      | 131 to 259       | 1.9722           | 179 to 185         | 2.0000           | 0       |
+---------+------------------+------------------+--------------------+------------------+---------+
| 64      | 131 to 259       | 1.9695           | 291 to 297         | 2.0000           | 0       |
+---------+------------------+------------------+--------------------+------------------+---------+

The old RTL fails as in run r19 with "slice 3 ingress had 297 stalled
cycles with 64 entries of 16383 B events". Its stalled cycles are the
same as there, and its rate is higher only because the window is ten
times longer. The new RTL ends::

    byte_burst: 64 entries, 16383 B, 2.0000 events per cycle on the slowest slice over passes 131 to 259
    byte_burst: 64 entries, stalled cycles per stream in the whole run 0 0 0 0 0 0 0 0
    FIGURE byte_burst_events_per_cycle 2.0000
    FIGURE byte_burst_stalled_cycles 0
    BENCH PASS

With ``+burst_bytes=200`` every N gives 2.0000 events per cycle and no
stalled cycle on both RTLs. No rotating entry spills there, but VF 0 and
port class 0 now spill once with 48 and 64 entries, because 200 bytes
times their 12,528 and 16,704 events passes B(0). The testbench of run
r19, with its window at passes 255 to 266, also gives 2.0000 and no
stalled cycle for every N on the new RTL. The run takes 4.1 s, so it
joins ``byte_limit`` in ``BENCH_RUNS`` and in the bench runs of both
designs, and ``make bench-burst`` no longer calls it a listed miss.

5 Bench before and after
========================

``make bench`` was run on commit e6bf43a (old RTL and testbench) and on
commit 6e2f908 (new RTL and testbench). Every run passes on both. The
ten earlier runs print the same lines on both, apart from the simulator's
timing lines, and also with the new testbench on the old RTL. None
of them brings a byte sum near its limit, which leaves the byte limit to
``byte_limit``. Their FIGURE lines are given in the following table.

+--------------+--------------------------------------+--------+--------+
| Run          | Figure                               | Before | After  |
+==============+======================================+========+========+
| workload     | slice_events_per_cycle               | 2.0000 | 2.0000 |
+--------------+--------------------------------------+--------+--------+
| workload     | rotation_events_per_cycle            | 2.0000 | 2.0000 |
+--------------+--------------------------------------+--------+--------+
| workload     | epoch_change_stall_cycles            | 732    | 732    |
+--------------+--------------------------------------+--------+--------+
| workload     | cycles                               | 38642  | 38642  |
+--------------+--------------------------------------+--------+--------+
| hot          | hot_events_per_cycle                 | 2.0000 | 2.0000 |
+--------------+--------------------------------------+--------+--------+
| hot          | epoch_change_stall_cycles            | 128    | 128    |
+--------------+--------------------------------------+--------+--------+
| backpressure | held_stream_events_per_cycle         | 2.0000 | 2.0000 |
+--------------+--------------------------------------+--------+--------+
| stall        | stall_recipe                         | 751    | 751    |
+--------------+--------------------------------------+--------+--------+
| stall        | stall_every_entry                    | 1155   | 1155   |
+--------------+--------------------------------------+--------+--------+
| stall        | stall_every_entry_top_reads          | 1159   | 1159   |
+--------------+--------------------------------------+--------+--------+
| stall        | stall_even_tenants                   | 1146   | 1146   |
+--------------+--------------------------------------+--------+--------+
| stall        | stall_low_threshold                  | 1194   | 1194   |
+--------------+--------------------------------------+--------+--------+
| stall        | stall_recipe_low_threshold           | 847    | 847    |
+--------------+--------------------------------------+--------+--------+
| stall        | stall_bank_per_stream                | 1349   | 1349   |
+--------------+--------------------------------------+--------+--------+
| stall_net    | stall_net_collide                    | 647    | 647    |
+--------------+--------------------------------------+--------+--------+
| stall_net    | stall_net_collide_raw                | 5362   | 5362   |
+--------------+--------------------------------------+--------+--------+
| byte_burst   | byte_burst_events_per_cycle          | 1.2266 | 2.0000 |
+--------------+--------------------------------------+--------+--------+
| byte_burst   | byte_burst_stalled_cycles            | 297    | 0      |
+--------------+--------------------------------------+--------+--------+

The byte_burst figures before are those of ``make bench-burst`` on commit
e6bf43a, where the run was in no run list and failed. The ten runs of the
designs' bench lists took 36.5 s together after the change, and their
eight runs 27.7 s before, against the 40 s that sign-off allows.

6 Four-state simulator
======================

``make bench-sim BENCH_RUNS="byte_limit:13 byte_burst:11"`` gives the
results in the following table, with 4 threads.

+------------+-----+---------+-------+-----------------------------------------+
| Run        | RTL | Verdict | Time  | Figures                                 |
+============+=====+=========+=======+=========================================+
| byte_limit | new | pass    | 4.2 s | 62,984 cycles, 2 snapshots, 0 errors    |
+------------+-----+---------+-------+-----------------------------------------+
| byte_burst | new | pass    | 5.7 s | 2.0000 events per cycle, 0 stalled      |
+------------+-----+---------+-------+-----------------------------------------+
| byte_limit | old | fail    | 4.1 s | 152 errors                              |
+------------+-----+---------+-------+-----------------------------------------+
| byte_burst | old | fail    | 6.0 s | 1.9695 events per cycle, 297 stalled    |
+------------+-----+---------+-------+-----------------------------------------+

Its lines match those of the other simulator, apart from the order of a
few lines and stall windows one cycle longer or shorter.

7 Checks seen to fail
=====================

Every new check was seen to fail as follows.

- The READ check against B failed on 76 entries of ``byte_limit`` on the
  old RTL.
- The model's byte rule failed the same 76 entries against their READ
  values on the old RTL.
- The READ of B before the extra byte passes on the old RTL, whose limit
  is higher. It failed on 36 entries on a scratch copy of the new RTL
  whose narrow banks spill at an ingress sum of exactly B (72 errors,
  the first on flow group 32 of slice 0, which read 0 B where 2,162,687 B
  was expected).
- ``byte_burst`` with the new window failed on the old RTL on its stalled
  cycles. Its rate check failed on a first build whose window started
  before the traffic (1.9899 events per cycle with 200 B events and no
  stalled cycle).

8 Commands
==========

The runs are started as follows::

    make bench
    make bench-burst
    make bench-sim BENCH_RUNS="byte_limit:13 byte_burst:11"
    build/bench/obj/bench +verilator+rand+reset+2 +verilator+seed+13 +test=byte_limit \
      +seed=13 +period_ns=0.6896 [+verilator+error+limit+1000]

9 Commits
=========

Commit 79b3eac changes the model, the READ check and ``byte_burst`` and
adds ``byte_limit``. Commit 23e2a9b merges the RTL change, commit f8e3f2f
puts both runs in the run lists, and commit 6e2f908 reads each group in
two slices. This record follows them.

10 Not run
==========

The runs were made with ``BANKS`` = 4 only and one seed each. The 200 B
case of ``byte_burst`` was not run in the four-state simulator. A count
raised above its limit by a raw write, which spills on its next update,
is not tested. No sign-off check was run, so the bench, coverage, mutant
and netlist checks of either level have not yet seen the two runs, and
the layout of both levels has not been rebuilt on the changed RTL.
