.. =============================================================================
.. r19_byte_burst.rst  --  byte-limit spills of many entries in one pass
.. =============================================================================

==========================================
r19  Byte-limit spills of one pass
==========================================

A narrow entry spills when a byte sum in either direction would exceed
2^22 - 1, or a packet sum would exceed the entry's threshold. The packet
threshold depends on the index, so that entries filled at the same rate
spill in different passes, but the byte limit is the same for every entry
(Specification, section 3.4). An event may carry no packet, so byte-only
traffic can bring many entries to the byte limit in the same pass. The
Interface, section 4.1, requires a slice to take one event per cycle on
both streams at once outside the epoch-change window, unless the two
streams' events meet on different entries of one bank. The new testbench
run ``byte_burst`` offers such traffic without a bank collision, and the
slices stall. The RTL is unchanged. This is an open finding against the
Interface, section 4.1.

1 Traffic
=========

In every cycle both streams of every slice offer the same event, whose
fields are given in the following table.

+-------------+-------------------------------------------+
| Field       | Value                                     |
+=============+===========================================+
| flow group  | k                                         |
+-------------+-------------------------------------------+
| VF          | 0                                         |
+-------------+-------------------------------------------+
| tenant      | 2k                                        |
+-------------+-------------------------------------------+
| port class  | 0                                         |
+-------------+-------------------------------------------+
| bytes       | 16,383 (``+burst_bytes`` sets another)    |
+-------------+-------------------------------------------+
| packets     | 0                                         |
+-------------+-------------------------------------------+

Within a pass, k runs from 0 to N - 1, one value per cycle, and the run
offers 268 passes for each N of 16, 32, 48 and 64. The ingress and egress
events of a cycle are equal, so they combine on one entry at every level
and never meet on two entries of one bank. Each N starts from a core reset
with every counter at zero, and the advance that follows is made only once
the traffic has been taken, so the traffic lies outside any epoch change.

Each rotating entry gains 16,383 bytes per direction in every pass. After
256 passes it holds 4,194,048 bytes, and the next event would take it past
4,194,303, so every rotating flow group and tenant of all four slices
spills in pass 257. VF 0 and port class 0 take one event per cycle and
spill once every 257 cycles.

The figure is the lowest of the four slices' accepted events per cycle
over passes 255 to 266. Stalled cycles, in which valid is high and ready
is low, are counted per stream over the whole traffic. Every stalled cycle
of the run fell within those twelve passes. The run fails on any stalled
cycle, and on a rate below two events per cycle. The snapshot that follows
each N is checked against the reference model.

2 Results
=========

The results on the current RTL (Verilator, seed 11) are given in the
following table. The stalled cycles are the fewest and the most of the
eight streams.

+---------+----------------------+------------------+---------+
| Entries | Events per cycle,    | Stalled cycles   | Verdict |
| N       | slowest slice        | per stream       |         |
+=========+======================+==================+=========+
| 16      | 2.0000               | 0                | pass    |
+---------+----------------------+------------------+---------+
| 32      | 1.6198               | 67 to 73         | fail    |
+---------+----------------------+------------------+---------+
| 48      | 1.3576               | 179 to 185       | fail    |
+---------+----------------------+------------------+---------+
| 64      | 1.2266               | 291 to 297       | fail    |
+---------+----------------------+------------------+---------+

The two streams of a slice stall alike, slice 0 least and slice 3 most.
Seeds 1 and 12 give the same figures, because the traffic draws no random
numbers. All four snapshots match the model, so no count is
lost, only throughput. The run ends as follows::

    byte_burst: 64 entries, 16383 B, 1.2266 events per cycle on the slowest slice over passes 255 to 266
    byte_burst: 64 entries, stalled cycles per stream in the whole run 291 291 293 293 295 295 297 297
    FIGURE byte_burst_events_per_cycle 1.2266
    FIGURE byte_burst_stalled_cycles 297
    cycle 76850: slice 3 ingress had 297 stalled cycles with 64 entries of 16383 B events,
      outside an epoch change and with no bank collision

The verdict is BENCH FAIL. The four-state simulator gives the same lines,
figures and failure at the same cycle (``make bench-sim
BENCH_RUNS=byte_burst:11``, 7.1 s with 4 threads).

A scratch run of the same kind in run r18, section 2.3, had read 1.9983
events per cycle and 6 or 7 stalled cycles per stream with 32 entries. Its
VF, port class and measuring window were not kept, and this run does not
reproduce those figures. Both runs stall a slice on traffic that the
Interface, section 4.1, requires it to take.

3 Pass case
===========

With ``+burst_bytes=200`` the same traffic spills no entry. The fullest
entries are VF 0 and port class 0 with 64 entries, which take 268 x 64 =
17,152 events per direction, or 3,430,400 bytes. Every N then gives 2.0000
events per cycle and no stalled cycle, and the run prints BENCH PASS.

The rate check was seen to fail once on a copy of the testbench whose
traffic ends after 260 passes, inside the measured passes. That copy
failed with "a slice took 1.0026 events per cycle over the burst passes
with no stalled cycle".

4 Cause
=======

Tenant spills leave the slice over the up link and are added at the top.
The top tenant tier has two banks, chosen by the low index bit, so every
even tenant lies in bank 0, and a bank takes one spill every second cycle.
In pass 257 the four slices send N tenant spills each into bank 0, which
needs 8N cycles for them while the pass lasts N cycles. Up-link credits
and queues take up the first part of the backlog. The narrow tenant banks
then wait, their queues fill and the event ready outputs fall. The
slowest stream's stalls grow by exactly 7 cycles per entry from 32 to 64
entries, the 8 cycles of bank 0 less the one cycle of the pass. At 16
entries the queues hold the whole backlog.

Three changes of the traffic were run once on copies of the testbench to
confirm this. Their most stalled cycles on one stream are given in the
following table.

+----------------------------------------+------+------+------+------+
| Traffic                                | N=16 | N=32 | N=48 | N=64 |
+========================================+======+======+======+======+
| as in the run                          | 0    | 73   | 185  | 297  |
+----------------------------------------+------+------+------+------+
| flow group held at 5                   | 0    | 73   | 185  | 297  |
+----------------------------------------+------+------+------+------+
| tenant k, spread over both top banks   | 0    | 0    | 8    | 56   |
+----------------------------------------+------+------+------+------+
| VF k as well                           | 0    | 106  | 218  | 330  |
+----------------------------------------+------+------+------+------+

The flow-group spills, which stay in the slice's wide tier, cost nothing.
Spreading the tenants over both top banks reduces the stall but does not
remove it. Spills of rotating VFs add to the up link and make it worse.

No fix was made here. The Specification, section 3.4, holds that the
packet threshold governs in normal traffic, because a byte sum reaches
2^22 only after 256 events of the largest size. Byte-only events break
that argument, and the byte limit has no stagger to spread its spills. The
choice of a fix is open.

5 Commands
==========

The run is in no run list and is started as follows::

    make bench-burst
    make bench-sim BENCH_RUNS=byte_burst:11
    build/bench/obj/bench +verilator+rand+reset+2 +verilator+seed+11 +test=byte_burst \
      +seed=11 +period_ns=0.6896 [+burst_bytes=N]

``make bench-burst`` builds the Verilator bench and runs the 16,383 B and
200 B cases with seed 11. Each takes about 4 s. The target fails while the
first case fails.

6 Bench before and after
========================

``make bench`` was run on the commit before this run (4d3fedf) and on the
commit that adds it. Its ten runs pass on both (33.6 s and 34.3 s of
runs), and every line they print is the same apart from the simulator's
timing lines. Their FIGURE lines are given in the following table.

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

``stall_collide`` (seed 9) and ``flow_epoch`` (seed 12), which are in no
run list either, also print the same lines on both commits.

7 Commits
=========

Commit a450049 adds the run, its entry in the testbench's run table and the
``bench-burst`` target. This record follows it.

8 Not run
=========

The run was made with ``BANKS`` = 4 only. The up-link credits and the
slice's queues were not probed, so the account of the backlog above rests
on the port figures and the traffic changes. The 200 B case was not run in
the four-state simulator. After the merge (commit a4dd7d3), the slice's
whole sign-off run, with its bench, coverage and mutant checks, gave
SIGNOFF PASS with 28 checks passed, and the top's design and bench checks
run alone passed (12 of 12 bench items); the top's coverage and mutant
checks were not rerun, since ``byte_burst`` is in no run list.
