.. =============================================================================
.. r26_register_faults.rst  --  bench tests for DATA and held ring answers
.. =============================================================================

=========================================================
r26  Bench tests for the DATA register and held answers
=========================================================

Commit 87a123e changes the top control and the ring node to mend three
faults against the Interface. This run adds one test for each to the bench
runs ``ring`` and ``resets`` (commit 200f352), which are in the sign-off run
lists of both levels. The tests follow the Interface and the Specification.
Each fails on the RTL of the parent commit 1130eb4 and passes on that of
87a123e. No layout was made, and the RTL is unchanged by this run.

1 Faults
========

The three faults are given in the following table, with what the RTL of
commit 1130eb4 does.

+-------+-------------------------------------+--------------------------------------------+
| Fault | Rule                                | RTL of commit 1130eb4                      |
+=======+=====================================+============================================+
| 1     | The core reset clears every         | DATA0-DATA7 keep the words written before  |
|       | register, DATA0-DATA7 included      | a core reset, and after the first reset    |
|       | (Interface, sections 8.3 and 9;     | they hold their power-up values            |
|       | Specification, section 7.3)         |                                            |
+-------+-------------------------------------+--------------------------------------------+
| 2     | A bad op, target, index or address  | A command refused in a slice (narrow index |
|       | on the ring is answered REFUSED,    | out of range, READ_STATUS index above 5)   |
|       | nothing changed (Interface,         | is answered REFUSED and writes zero into   |
|       | sections 6.2 and 10)                | every DATA word                            |
+-------+-------------------------------------+--------------------------------------------+
| 3     | The node answers ERROR to a request | An answer that waits in the node for an    |
|       | pending while the core reset is     | EMPTY frame over a core reset is placed as |
|       | seen, an answer not yet placed      | DONE                                       |
|       | included (Interface, sections 8.2   |                                            |
|       | and 9)                              |                                            |
+-------+-------------------------------------+--------------------------------------------+

2 Tests
=======

2.1 DATA after a core reset
---------------------------

The ``resets`` run reads DATA0-DATA7 just after the reset from power-up. It
then writes 0xA5A50000 + n into DATAn, holds ``rst_n`` low for 16 ns,
reads STATUS until bit 0 is 1 and reads DATA0-DATA7 again. Every word must
read 0 both times, compared with ``!==`` so that an unknown word fails. A
STATUS read answered ERROR while the node still sees the reset is repeated.

2.2 DATA after refused and completed commands
---------------------------------------------

The ``ring`` run writes distinct words into DATA0-DATA7 and sends 13
commands that must be refused. Five are refused in the top (op 0, op 9,
target 9, top port class 32, top tenant 256) and eight in a slice (READ of
narrow tenant 256 and 511, READ of narrow port class 8, CLEAR of narrow
port class 8 and 511, READ_STATUS 6 and 511, RAW_WRITE of narrow tenant
300), spread over all four slices. After each, one DATA word is read back,
the next word each time, and all eight after the last. The refused register
accesses before them (a read of 0x0050, a write of ID, a read of COMMAND and
a write of 0x0018, next to DATA7) are covered by that last read.

Commands that are carried out are checked with a pattern in the DATA words
above their value, against the outcomes of Interface, section 8.4:

* READ_STATUS of slice 1: DATA2-DATA7 read zero.
* RAW_WRITE of narrow flow group 260 with all eight words written: every
  word reads as written.
* READ of that entry, with requests behind it: DATA0-1 hold the word and
  DATA2-DATA7 read zero.
* CLEAR of the slice wide tier (round 0 of the clears): DATA4-DATA7 read
  zero.
* READ of a double-bit error in VF 400 of slice 3, answered ERROR: DATA0-1
  hold the raw word and DATA2-DATA7 read zero.

2.3 Answer held over a core reset
---------------------------------

The ``resets`` run sends a request to node 0x2A and then only requests for
node 0x05, which the node passes, so no EMPTY frame can carry the answer.
After 64 ring cycles, several times the 52 core cycles (about 9 ring cycles)
that the ``crossing`` run prints for an ADVANCE, ``rst_n`` is held low for
16 ns. The frames for node 0x05 run out a few ring cycles after the release,
and the answer that an EMPTY frame then carries must have status ERROR, with
a zero payload for a write. EPOCH must then read 0. This is done for a write of 0x12340000 to
EPOCH, an ADVANCE and a read of ID.

3 Results
=========

The two runs were built on the RTL of each commit, with the same bench, in
Verilator (``make bench``, with the RTL of commit 1130eb4 taken into a
scratch folder through ``BENCH_RTL``) and in the four-state simulator
(``make bench-sim``). The results are given in the following table. A run
in Verilator stops at its first error, so the error counts there come from
the same build run again with ``+verilator+error+limit+1000``.

+--------+--------------+-------------+------------------+------------------+
| Run    | RTL          | Simulator   | Result           | Simulated cycles |
+========+==============+=============+==================+==================+
| ring   | 1130eb4      | Verilator   | FAIL, 16 errors  | 89,144           |
+--------+--------------+-------------+------------------+------------------+
| ring   | 1130eb4      | four-state  | FAIL, 16 errors  | 89,146           |
+--------+--------------+-------------+------------------+------------------+
| ring   | 87a123e      | Verilator   | PASS             | 89,710           |
+--------+--------------+-------------+------------------+------------------+
| ring   | 87a123e      | four-state  | PASS             | 89,722           |
+--------+--------------+-------------+------------------+------------------+
| resets | 1130eb4      | Verilator   | FAIL, 19 errors  | 93,851           |
+--------+--------------+-------------+------------------+------------------+
| resets | 1130eb4      | four-state  | FAIL, 35 errors  | 278,779          |
+--------+--------------+-------------+------------------+------------------+
| resets | 87a123e      | Verilator   | PASS             | 93,813           |
+--------+--------------+-------------+------------------+------------------+
| resets | 87a123e      | four-state  | PASS             | 93,892           |
+--------+--------------+-------------+------------------+------------------+

On the RTL of commit 1130eb4 every error of ``ring`` comes from the refused
commands. The five refusals decided in the top leave DATA as written, and
from the first refusal in a slice on, every DATA word reads zero::

    cycle 3158: DATA5 is 00000000 after the refused command op 2 target 2 slice 0 index 256, expected 66666666
    cycle 3645: DATA0 is 00000000 after the refused command op 3 target 3 slice 3 index 8, expected 11111111
    cycle 3969: DATA2 is 00000000 after the refused command op 5 target 0 slice 1 index 6, expected 33333333
    cycle 4943: DATA7 is 00000000 after the refused commands, expected 88888888

The checks of completed commands pass on both commits. In ``resets``, all
eight DATA words hold their power-up values after the first reset, random
in Verilator and unknown in the four-state simulator. There the ring checker
fails each unknown payload, and each of the eight reads then waits 4,000
ring cycles for an answer, which accounts for the longer run and the larger
error count. The other failures are the same in both simulators, at later
cycles in the four-state one. Those of Verilator are the following::

    cycle 364: DATA0 is 6f59d4cd after the reset from power-up, expected 00000000
    cycle 1998: DATA0 is a5a50000 after a core reset, expected 00000000
    cycle 3030: EPOCH write held in the node over a core reset answered DONE, expected ERROR
    cycle 3761: ADVANCE held in the node over a core reset answered DONE, expected ERROR
    cycle 4503: ID read held in the node over a core reset answered DONE, expected ERROR

4 The crossing run on the new RTL
=================================

The ``crossing`` run of the sign-off list fails on the RTL of commit 87a123e.
It fails with the bench of commit 87a123e in both simulators and with that of
commit 200f352 in Verilator, and it passes on the RTL of commit 1130eb4 with
the bench of commit 87a123e in Verilator. Three of its ID reads cut by a core
reset are answered DONE with a zero payload, where a read of ID must return
the ID or be answered ERROR (Interface, sections 8.3 and 9)::

    cycle 41257: ID read cut by a core reset 18 cycles in answered DONE with 00000000
    cycle 41662: ID read cut by a core reset 20 cycles in answered DONE with 00000000
    cycle 42080: ID read cut by a core reset 22 cycles in answered DONE with 00000000

The cause is in ``ctr_ring_node``. The header of a RESPONSE takes
``saved_status`` in the cycle in which an EMPTY header passes, and the
payload takes ``saved_data`` one cycle later. Commit 87a123e sets them to
ERROR and zero at every edge at which the core reset is seen while an
answer waits (``state == NODE_RESPOND``). When that edge is the one at
which the header leaves, the header still carries DONE and the payload is
already zero. Commit de26452 gives the header ERROR in that cycle too, so
an answer pending while the reset is seen is never placed as DONE. On that
RTL, with the bench of commit 200f352, ``crossing``, ``resets`` and ``ring``
pass in Verilator.

5 Bench times
=============

The simulated cycles, which do not depend on the load, are given in the
following table for the bench of commit 87a123e (before) and of commit
200f352 (after), both on the RTL of commit 87a123e. The ``crossing`` run
stops at its first error in ``make bench``, and its cycles are those of a
whole run with the error limit raised.

+--------------------------+-----------+-----------+
| Run                      | Before    | After     |
+==========================+===========+===========+
| ``ring``                 | 84,036    | 89,710    |
+--------------------------+-----------+-----------+
| ``resets``               | 89,333    | 93,813    |
+--------------------------+-----------+-----------+
| sign-off list of ten     | 689,337   | 699,491   |
+--------------------------+-----------+-----------+

The list grows by 10,154 cycles (1.5%). A ring access takes about 81 core
cycles, and the ``ring`` run makes 70 more of them (924 in all). The
``resets`` run makes 31 more accesses (257 in all) and three more core
resets, each with its initialization, and waits three times 64 ring cycles.

Wall times were taken beside a layout run, at a load of 3 to 10 on 15 cores,
with the two benches run in turns. They spread by more than the change, as
the following table shows.

+----------------------------------+---------------------+---------------------+
| Measurement                      | Before              | After               |
+==================================+=====================+=====================+
| ``ring``, 8 rounds in turns      | 7.6 to 11.4 s,      | 7.2 to 12.5 s,      |
|                                  | median 10.4 s       | median 9.0 s        |
+----------------------------------+---------------------+---------------------+
| ``resets``, 8 rounds in turns    | 10.0 to 13.1 s,     | 9.9 to 13.1 s,      |
|                                  | median 11.2 s       | median 10.9 s       |
+----------------------------------+---------------------+---------------------+
| List of ten, one after the other | 74.0 s              | 65.0 s              |
+----------------------------------+---------------------+---------------------+
| List of ten, last run            |                     | 60.4 s              |
+----------------------------------+---------------------+---------------------+
| ``ring`` and ``resets``,         | 29.7 s and 33.1 s   | 30.8 s and 34.2 s   |
| four-state simulator             |                     |                     |
+----------------------------------+---------------------+---------------------+

Every list of ten stops ``crossing`` at its first error (2.3 to 4.1 s), and
the other nine runs pass. At the rate of run r24 (37.9 s for 684,837
cycles at a load of 1), the list would take about 38.2 s before and 38.7 s
after, which is an estimate and not a measurement.

6 Not run
=========

The list of ten was not timed on an idle machine, so its limit of 40 s is
not shown to hold. The sign-off bench, gate-level and mutant checks were not
run, nor the other runs in the four-state simulator (``crossing`` was run
there only with the bench of commit 87a123e). Only the seeds of the
sign-off list were run (6 for ``ring``, 7 for ``resets``, 8 for
``crossing``). The tests were not run against each fault alone, only
against the RTL before and after the whole fix. The ``crossing`` failure of
section 4 was mended by commit de26452; the whole list of ten was not run
again here on that RTL.
