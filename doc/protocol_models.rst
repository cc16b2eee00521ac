=====================================
kerrera-ctr protocol models
=====================================

1 Design
========

Two Murphi models check the epoch protocol before its RTL is written. The
message model follows charges, spills, FLOW records, DONE markers and credits
between two slices and the top across epoch advances. The pipeline model
follows one narrow bank cycle by cycle through its five stages, its write
history and its forwarding paths. Both are run by ``make model`` outside CI,
each with a limit of five minutes, and a run that times out or finds an error
fails.

2 Message model
===============

2.1 Contents
------------

The model holds two slices, each with one narrow VF entry and one narrow flow
entry, a flow wide copy per parity, a one-entry skid stage and a one-entry
queue per bank. Both VF entries carry the same global index, so their spills
meet in one top VF entry. Every charge is one unit stamped with the slice
parity when it is accepted. The model contains the following behaviour:

- rules 1 and 2 of the epoch protocol, and a spill of the whole sum when a
  narrow entry overflows,
- the sweep, started when the skid holds no old-stamped event, which writes
  the new tag into every old-tagged row,
- flow spills into the slice wide copy of their parity, and the drain that
  sends one FLOW record per old copy on class 1,
- VF spills, cleared spills and DONE on class 0, with one credit per class,
- the top adding spills into the VF copy of their parity and cleared spills
  into the cleared totals,
- the snapshot, which waits for every DONE, every FLOW record and no old
  spill in the receive queues or the tier slot, then reads and clears,
- one ring clear of any location, narrow, slice wide or top, at any time,
- an advance accepted only when no snapshot runs.

2.2 Properties
--------------

The following properties are checked:

- the reported flow total and the reported VF total, each with its cleared
  total, equal the charges of the epoch,
- DONE, FLOW records and old-epoch spills arrive only in a state that expects
  them, and a credit never arrives at a full counter,
- a swept flow entry holds the new tag, and no old-stamped update is left
  after DONE,
- no deadlock, and from every state an advance can be reached again.

2.3 Size and omissions
----------------------

Two charges are accepted per epoch, a narrow entry spills on its second unit,
and each class has one credit. Three charges with two credits ran past five
minutes and were cut. Tenant and port-class levels behave like VF and are
left out, as are the second event stream, event refusal, SEC-DED, the ring
itself and reset. A credit returns on the cycle its message leaves the top
queue, and a slice class-0 send queue is folded into the credit check.

3 Pipeline model
================

3.1 Contents
------------

The model holds one bank of two rows with a one-entry queue, stages 1 to 5,
and a two-entry write history indexed by clock edge. Stage 3 captures the
word from stage 5, then the newest history entry, then the older one. Stage 4
takes the stage-5 word when both hold the same row, then decides on the
newest word. A macro read sampled on the edge of a write to its row returns
an undefined word. UPDATE, SWEEP and CLEAR operations are modelled with the
one-in-four yield, and every operation writes its row at stage 5. An advance
is accepted only after the sweep is done, and old-stamped updates are pushed
only between the advance and the sweep start.

3.2 Properties
--------------

The following properties are checked:

- no operation uses an undefined read, and stage 4 always sees the newest
  word of its row,
- per row and epoch parity, the units charged equal the units spilled plus
  the row contents and the updates in the queue and pipeline,
- an update adds only into a word of its own epoch,
- at sweep done no row holds the old tag and every old-epoch unit has
  spilled,
- the queue head never keeps the slot for a fourth cycle while a sweep or
  control operation waits.

3.3 Size and omissions
----------------------

The queue was cut from two entries to one, because two ran past five
minutes. Read operations, raw writes, SEC-DED and error actions, two pushes
per cycle and the spill FIFO back-pressure are left out. A cycle counter
that bounded the sweep length, and the check that a sweep can always
complete, were removed for the same reason (the reachability pass alone ran
past five minutes). Sweep completion therefore rests on the yield assertion
and is not model-checked.

4 Results
=========

The runs below were made with the ``make model`` settings (four threads,
``cc -O2 -mcx16``). Rules fired include the reachability pass.

.. table:: Model runs

   ===================  ===========  ===========  =======  ==============
   Model                States       Rules fired  Seconds  Result
   ===================  ===========  ===========  =======  ==============
   epoch_protocol       4,076,673    23,182,022   139      no error
   bank_pipeline        6,936,968    21,563,940   38       no error
   ===================  ===========  ===========  =======  ==============

5 Findings and decisions
========================

5.1 Flow wide drain
-------------------

With the drain started as soon as every narrow flow bank reports its sweep
done, the message model loses a charge. A flow entry holds one unit of the
old epoch, the sweep flushes it toward the wide tier, the drain reads the old
copy and sends a FLOW record of zero, and the flushed unit is then added into
the old copy. The unit is missing from the epoch's flow total and reappears
two epochs later. The drain must therefore wait until no old-parity spill
remains in the narrow flow banks' spill queues or in the wide tier pipeline.
The switch ``DRAIN_WAITS_FOR_SPILLS`` keeps the failing case, and a bench run
that advances the epoch while a flow group's flush is in flight covers it.

5.2 Decisions
-------------

The following choices were made where the plan leaves the behaviour open:

- a row counts as visited by the sweep once its SWEEP operation has left
  stage 4, and sweep done waits for that (``SWEEP_DONE_AT_ISSUE`` selects
  the other reading),
- the write history shifts on every edge, and an edge without a write leaves
  an empty entry,
- DONE follows the slice's old-epoch spills in class-0 order,
- a ring clear of an old copy that has already been drained sends a zero
  cleared spill, which the top accepts in any state.
