.. =============================================================================
.. r18_mutant_tests.rst  --  the top's five mutant survivors revisited
.. =============================================================================

=============================================
r18  Mutant survivors of the top, revisited
=============================================

The top's mutant check catches 25 of the 30 mutants drawn over all modules,
against a bar of 26. Each of the five survivors was read again against the
RTL and the Interface, looking for anything that a port of the top shows in
any cycle: event ready timing, ring responses and status words, the
snapshot stream, the first cycles after either reset, and the epoch-change
stall. None was found, so the testbench was not changed. The survivors,
the reason each one is hidden, and the runs that were made are given below.

1 Survivors
===========

The survivors of the last mutant run (bench of commit da368f0) are given in
the following table.

+--------+---------------------------+----------------------------------------------------+
| Number | Place                     | Change                                             |
+========+===========================+====================================================+
| 0      | ``ctr_port_class.sv:300`` | bit 41 of slice 2's port-class response word       |
|        |                           | inverted on its hold path                          |
+--------+---------------------------+----------------------------------------------------+
| 7      | ``ctr_skid.sv:136``       | slice 0's egress input queue reads entry 2's stamp |
|        |                           | in place of entry 3's for its old-event flag       |
+--------+---------------------------+----------------------------------------------------+
| 16     | ``ctr_spill_merge.sv:113``| bit 0 of the round-robin turn of top tenant bank 0 |
|        |                           | inverted                                           |
+--------+---------------------------+----------------------------------------------------+
| 19     | ``ctr_clock_gate.sv:12``  | clock inverted at the clock gate of slice 3's wide |
|        |                           | flow bank 2                                        |
+--------+---------------------------+----------------------------------------------------+
| 28     | ``ctr_ram_64x256.sv:14``  | write enable of the top port-class memory stuck    |
|        |                           | at 1                                               |
+--------+---------------------------+----------------------------------------------------+

The mutant netlist places each change behind one bit of the run-time
select, as in these lines of it::

    assign _051483_ = _035655_[41] ^ _051650_[0];
    assign _051491_ = 1'h1 ^ _051650_[7];
    assign _051502_ = _031583_[0] ^ _051650_[16];
    assign _051505_ = clk ^ _051650_[19];
    assign _051515_ = _028084_ | _051650_[28];

2 Findings
==========

2.1 Port-class response word (0)
--------------------------------

The response register loads only when a control operation runs, and the
mutant flips its bit 41 in every cycle that it holds. The register's valid
rises on the same edge as the load, and the slice control copies the word
only in that cycle, so the flipped word never leaves the port class. The
slice's own ``ctl_rsp_data`` is loaded from it under the same valid. No
port of either level shows the change.

2.2 Old-event flag of the input queue (7)
-----------------------------------------

The queue keeps its entries in arrival order with the valid bits packed
from entry 0, so entry 3 is valid only when entry 2 is, and entry 2 was
stamped no later than entry 3. The flag differs only when entry 3 is old
and entries 0 to 2 are not, which needs two parity changes while entry 2
waits. A core reset empties the queue when it clears the epoch number, and
otherwise the parity changes only on an ADVANCE (an EPOCH write keeps bit
0). An ADVANCE is refused until the snapshot ends, and the snapshot waits for
the sweep, which the slice starts only once no input queue holds an old
event. Entry 2, old after the first change, holds the flag high until it
leaves. The mutant therefore never changes the flag in a reachable state.

2.3 Merge turn of top tenant bank 0 (16)
----------------------------------------

The mutant inverts the turn register's output, and the register's own hold
path reads that output. Bit 0 of the turn therefore toggles in every cycle
without a grant, and the output that the choice reads is the RTL's value
in the first cycle after a grant, the inverse in the second, and so on.
The destination register takes a spill at most every second cycle, so
under steady contention every choice sees the RTL's turn. A probe of the
mutant netlist (``burst`` run below, 32 tenants) shows the grants of four
slices that all request, with the mutant off and on::

    off: req 1111 grant 0001 turn 00 sel 0    on: req 1111 grant 0001 turn 01 sel 0
    off: req 1111 grant 0010 turn 01 sel 1    on: req 1111 grant 0010 turn 00 sel 1
    off: req 1111 grant 0100 turn 10 sel 0    on: req 1111 grant 0100 turn 11 sel 0

Only a grant that follows an idle stretch of odd length starts its search
one slice off, so only the order of spills into the bank changes. Every
spill is still added exactly once, and the adds commute and saturate the
same in any order. The Interface leaves that order free and states no
bound on the merge. The one bound that timing could touch is the
epoch-change stall of section 4.4 (2,048 cycles per stream). The ``stall``
run, whose ``even_tenants`` variant sends every old tenant count into bank
0, gives the following worst stalls with the mutant off and on.

+---------------------------+-------------+------------+
| Variant                   | Mutant off  | Mutant 16  |
+===========================+=============+============+
| recipe                    | 751         | 751        |
+---------------------------+-------------+------------+
| every_entry               | 1,155       | 1,155      |
+---------------------------+-------------+------------+
| every_entry_top_reads     | 1,159       | 1,159      |
+---------------------------+-------------+------------+
| even_tenants              | 1,146       | 1,146      |
+---------------------------+-------------+------------+
| low_threshold             | 1,194       | 1,197      |
+---------------------------+-------------+------------+
| recipe_low_threshold      | 847         | 839        |
+---------------------------+-------------+------------+
| bank_per_stream           | 1,349       | 1,323      |
+---------------------------+-------------+------------+

The mutant moves the worst stall by at most 26 cycles, far inside the
bound, and both runs pass.

A scratch run, ``burst``, was also tried and not kept. Both streams of
every slice go to one even tenant and one flow group per cycle, rotating
over 16 to 64 of them, with byte-only events of 16,383 bytes. Every
entry's byte count then spills in the same pass, and all four slices
contend for tenant bank 0. The
lowest rate and every stream's stall count were the same with the mutant
off and on (for example 1.9983 events per cycle and 6 or 7 stalled cycles
per stream with 32 tenants). A copy of the RTL with the turn inverted only
where the choice reads it, which is not the drawn mutant, fails this run
("slice 0 ingress event waited 100 cycles outside an epoch change"), so
the run would catch a merge that keeps one slice first. A check on the
drawn mutant would need a rule for the order of the merge, which neither
the Interface nor the Specification states, so none was added.

2.4 Inverted clock of a wide flow bank gate (19)
------------------------------------------------

The gated stages 2 and 3 of the bank then load at the falling edge, half a
cycle early, from registers on the free clock that hold their values for
the whole cycle. They load the same words, and those words are read only
under the stage valids, which stay on the free clock. The bank issues in
phase 0 only, so the next load of stage 3 comes half a cycle after the
valid of the op it holds has fallen. The forward compare reads stage 3
at the falling edge in the same state as at the rising edge. Nothing
reaches a port earlier or later.

2.5 Write enable of the top port-class memory (28)
--------------------------------------------------

Each op reads its row in stage 1 and writes it in stage 4, and the tier
takes an op only when stages 1 and 3 are empty, so the two never meet on
the port. With the enable stuck, the read also writes a stale word into
that row, and the macro returns the row as it was. The same op writes the
row again three cycles later. The only op that can read the row in
between is the next one, two cycles later, and it takes the forwarded
result in place of the macro word. A core reset clears every row after
the release. The mutant changes only the memory's activity.

3 Runs
======

The mutant bench was rebuilt from the mutant folder's netlist with this
worktree's testbench (Verilator, ``-O1``, 4 threads, 46 s). A run takes
``+signoff_mutant=N``; without it the select is 150, which no mutant uses,
so the run is the RTL's behaviour. Each run was made as::

    prlimit --cpu=48 obj/bench +verilator+seed+1 +verilator+rand+reset+1 \
      +test=TEST +seed=SEED +period_ns=0.6896 [+signoff_mutant=N]

The eight runs of the sign-off list gave the following results, four runs
at a time on a loaded machine.

+---------------+--------------+-----------------+
| Mutant        | Runs passed  | Run time, total |
+===============+==============+=================+
| none          | 8 of 8       | 40.0 s          |
+---------------+--------------+-----------------+
| 0             | 8 of 8       | 41.5 s          |
+---------------+--------------+-----------------+
| 7             | 8 of 8       | 43.0 s          |
+---------------+--------------+-----------------+
| 16            | 8 of 8       | 43.5 s          |
+---------------+--------------+-----------------+
| 19            | 8 of 8       | 45.4 s          |
+---------------+--------------+-----------------+
| 28            | 8 of 8       | 46.9 s          |
+---------------+--------------+-----------------+

Every FIGURE line matches between the mutant runs and the run without a
mutant. ``make bench`` on the RTL of commit da368f0 passes its ten runs,
and the eight of the sign-off list take 29.0 s together (limit 40 s). The
testbench and the run lists are unchanged, so these times stand.

4 Open
======

The top's mutant score stays at 25 of 30, one under the bar. All five
survivors rest on reading the RTL, and no tool proved any of them equal to
the design, because the check's proof does not finish at the top's size.
Survivor 16 is the only one that changes what the block does, and it
changes only the order of spills into one tier bank. It could be caught
only if the Specification gave the merge an order or fairness rule, and
such a rule would show at the top's ports only through stream stalls.

The scratch ``burst`` run also showed that the RTL itself drops to 1.9983
events per cycle (6 or 7 stalled cycles per stream) with 32 entries per
pass, to 1.9947 with 48 and to 1.9926 with 64, while 16 keep 2.0000. The Interface, section 4.1, states one event per cycle per stream
with no exception for spill bursts, while the Specification, section 3.4,
expects stalls only from packet thresholds that meet. This traffic is not
in the bench, and it is left to a decision on that rule.
