.. =============================================================================
.. plan.rst  --  specification of the usage counter block
.. =============================================================================

=========================
kerrera-ctr specification
=========================

1 Design
========

``kerrera_ctr`` keeps the usage counters of the DPU's four 400G ports. Every
packet is reported as an ingress or an egress event, and every event adds its
bytes and packets to one counter at each of four levels: flow group, VF, tenant and
port class. Each port has a slice, which keeps narrow counters for all four
levels and a wide tier for its flow groups. A narrow counter that overflows
spills its whole value, to the slice's wide tier for a flow group or over a
credit link to the top for the other levels. The top adds the spills of all
four slices into its wide VF, tenant and port-class tiers. At each epoch
change it streams the final values of the old epoch to DMA and clears them,
so that the four levels add up exactly. A register ring on its own clock sets
the epoch and reads or clears any counter.

The block has two levels, given in the following table.

+----------+------------------+----------------------------+--------------+------------------+
| Level    | RTL module       | Instances                  | Own cells,   | Macros           |
|          |                  |                            | planned      |                  |
+==========+==================+============================+==============+==================+
| Slice    | ``ctr_slice``    | ``u_slice0`` to            | 70,000       | 16               |
|          |                  | ``u_slice3``, one per port |              |                  |
+----------+------------------+----------------------------+--------------+------------------+
| Top      | ``kerrera_ctr``  | one                        | 35,000       | 7, and 4 slices  |
+----------+------------------+----------------------------+--------------+------------------+

The slice is a hardened partition. The ports, formats and registers seen from
outside are specified in the Interface document, and this document cites it
by section.

2 Counters and memories
=======================

2.1 Banks
---------

Each narrow level is split into ``BANKS`` banks, so that two events a cycle
can be served by memories with one read and one write port. A bank is chosen
by the low index bits (bank = index % ``BANKS``, row = index / ``BANKS``).
``BANKS`` is set in ``ctr_pkg`` and never overridden at an instance. It is
planned at 4 and may be 2. Other values are not accepted, because the entry
counts and macro rows are powers of two. With 2 banks the flow group, VF and
tenant levels have half the entries, and an event index at or above its
level's entry count is refused (Interface, section 4.3).

2.2 Memories
------------

The counters are kept in the kit's macros, 71 in all at ``BANKS`` = 4. The
tiers are given in the following table.

+----------------------+------------------+----------------------+----------+----------------+
| Tier                 | Entries          | Macro                | Count    | Word           |
+======================+==================+======================+==========+================+
| Narrow flow group    | 512              | fakeregfile_128x64   | 4 per    | narrow         |
|                      |                  |                      | slice    |                |
+----------------------+------------------+----------------------+----------+----------------+
| Narrow VF            | 512              | fakeregfile_128x64   | 4 per    | narrow         |
|                      |                  |                      | slice    |                |
+----------------------+------------------+----------------------+----------+----------------+
| Narrow tenant        | 256              | fakeregfile_64x64    | 4 per    | narrow         |
|                      |                  |                      | slice    |                |
+----------------------+------------------+----------------------+----------+----------------+
| Narrow port class    | 8                | flip-flops           | none     | narrow         |
+----------------------+------------------+----------------------+----------+----------------+
| Slice wide flow      | 512 × 2 epochs   | fakeram_256x128      | 4 per    | count block    |
|                      |                  |                      | slice    |                |
+----------------------+------------------+----------------------+----------+----------------+
| Top wide VF          | 512 × 2 epochs   | fakeram7_256x256     | 4        | top wide       |
+----------------------+------------------+----------------------+----------+----------------+
| Top wide tenant      | 256 × 2 epochs   | fakeram7_256x256     | 2        | top wide       |
+----------------------+------------------+----------------------+----------+----------------+
| Top wide port class  | 32 × 2 epochs    | fakeram7_64x256      | 1        | top wide       |
+----------------------+------------------+----------------------+----------+----------------+

The regfiles have one read and one write port, and the wide macros one
shared port. Each wide tier keeps one copy per epoch parity, because spills
of the old epoch still arrive after the new one has begun. The parity is the
top bit of the macro row. The wide rows are placed as shown in the following
table.

+----------------------+----------------+--------------------------------------+
| Tier                 | Banks          | Row                                  |
+======================+================+======================================+
| Slice wide flow      | ``BANKS``      | {parity, flow group / ``BANKS``}     |
+----------------------+----------------+--------------------------------------+
| Top wide VF          | ``BANKS``      | {parity, VF / ``BANKS``}             |
+----------------------+----------------+--------------------------------------+
| Top wide tenant      | ``BANKS`` / 2  | {parity, tenant / (``BANKS`` / 2)}   |
+----------------------+----------------+--------------------------------------+
| Top wide port class  | 1              | {parity, port, class}                |
+----------------------+----------------+--------------------------------------+

Narrow flow bank k spills into wide flow bank k. VF and tenant indices are
global, so the top adds the four slices' spills of one VF into one entry.
The port-class tier is indexed by port and class (4 × 8).

Every macro stands behind a wrapper (``ctr_rf_128x64``, ``ctr_rf_64x64``,
``ctr_ram_256x128``, ``ctr_ram_256x256``, ``ctr_ram_64x256``). The project
has its own behavioural model of each macro with the pins of the kit's LEF,
because the kit has none with those pins for the regfiles and the 64x256.
The regfile model returns X for a read of a row written on the same edge, so
that any use of such a read shows in simulation.

3 Counter words
===============

3.1 Event
---------

The event word is given in the Interface, section 4.2. It carries one packet
or none, so a flow group of one slice gains at most one packet per cycle in
each direction. The wide widths below rest on this bound.

3.2 Narrow word
---------------

A narrow entry is one 64-bit word. Its fields are given in the following
table.

+-----------+--------------------+----------------------------------------------+
| Bits      | Field              | Note                                         |
+===========+====================+==============================================+
| [21:0]    | ingress bytes      |                                              |
+-----------+--------------------+----------------------------------------------+
| [27:22]   | ingress packets    | at most the entry's threshold T              |
+-----------+--------------------+----------------------------------------------+
| [49:28]   | egress bytes       |                                              |
+-----------+--------------------+----------------------------------------------+
| [55:50]   | egress packets     | at most the entry's threshold T              |
+-----------+--------------------+----------------------------------------------+
| [56]      | epoch tag          | parity of the epoch that the counts belong   |
|           |                    | to                                           |
+-----------+--------------------+----------------------------------------------+
| [63:57]   | check bits         | SEC-DED over bits [56:0] (section 3.3)       |
+-----------+--------------------+----------------------------------------------+

The port-class entries are kept in flops with the same fields and no check
bits.

3.3 SEC-DED code
----------------

The code is an extended Hamming code with six Hamming bits and one overall
parity bit over the 57 data bits d[0] to d[56] (word bits [56:0]). It is
built in ``ctr_secded_enc`` and checked in ``ctr_secded_dec``, and the
testbench computes it itself to plant errors.

#. The data bits are placed at the codeword positions 1 to 63 that are not
   powers of two, in increasing order. So d[0] is at position 3, d[1] at 5,
   d[2] at 6, d[3] at 7, d[4] at 9, and d[56] at 63.
#. Check bit c[k], for k = 0 to 5, is the XOR of every data bit whose
   position has bit k set. Word bit 57 + k holds c[k].
#. Word bit 63 is the XOR of the 57 data bits and the six check bits.

On decode, the syndrome s[k] is c[k] XOR the recomputed c[k], and p is the
XOR of all 64 word bits. The outcomes are given in the following table.

+------------------------+----------------------------------------------------+
| Syndrome and parity    | Outcome                                            |
+========================+====================================================+
| s = 0, p = 0           | clean                                              |
+------------------------+----------------------------------------------------+
| p = 1                  | single error. If s is a data position, that data   |
|                        | bit is flipped. Otherwise the error is in a check  |
|                        | bit and the data is clean. It is counted either    |
|                        | way.                                               |
+------------------------+----------------------------------------------------+
| s ≠ 0, p = 0           | double error                                       |
+------------------------+----------------------------------------------------+

The following examples can be used to check an encoder.

+------------------------+------------------------+--------------------------------+
| Data [56:0]            | Word                   | Contents                       |
+========================+========================+================================+
| 0x000000000000000      | 0x0000000000000000     | zero, tag 0                    |
+------------------------+------------------------+--------------------------------+
| 0x000000000000001      | 0x8600000000000001     | 1 ingress byte, tag 0          |
+------------------------+------------------------+--------------------------------+
| 0x0000000014003E8      | 0x96000000014003E8     | 1,000 bytes and 5 packets      |
|                        |                        | ingress                        |
+------------------------+------------------------+--------------------------------+
| 0x100000000000000      | 0xFF00000000000000     | zero, tag 1                    |
+------------------------+------------------------+--------------------------------+

3.4 Overflow and threshold
--------------------------

An update spills when its byte sum in either direction would exceed the
entry's byte limit B, or its packet sum in either direction would exceed
the entry's packet threshold T::

    T(index) = 32 + index % 32
    B(index) = (T(index) + 1) * 65,536 - 1

where index is the entry's full index at its level. T lies between 32 and
63, and B between 2,162,687 and 4,194,303 (2^22 - 1). A spill sends the
whole sum, all four fields, and writes the entry zero with the update's
epoch tag.

Both limits vary so that entries filled at the same rate overflow in
different passes. Take traffic that rotates evenly over all 256 tenants, one
event per stream per cycle in every slice. Each tenant gains one packet per
direction every 256 cycles. With one threshold for all, every tenant of all
four slices would overflow in the same 256-cycle pass, 1,024 spills against
the one spill per cycle that the two top tenant banks take. The backlog of
about 768 spills would stall the inputs and bring the throughput down to
about 1.92 events per cycle. With T = 32 + index % 32, 8 tenants per slice
share each threshold and spill every T + 1 passes, about 22 spills per pass
from all four slices on average. Thresholds still meet at a pass whose
number has many divisors between 33 and 64. Within the epoch bound (65,536
passes) the worst is pass 55,440, where 12 of them meet and 384 spills fall
in one pass. That leaves a backlog of about 128 spills and a stall of the
same order, once.

Byte-only events (Interface, section 4.2) fill the byte sums without the
packet threshold. Under events of 16,383 bytes, one byte limit for all let
64 entries rotating in every slice spill in the same pass, and a slice took
1.23 events per cycle over that pass (run r19). With B(index), entries that
gain the same bytes per pass spill about 4 passes apart for each step of
index % 32. A byte sum reaches B only after at least 132 events of the
largest size, so the packet threshold governs in normal traffic. Traffic
that fills entries at rates matched to their limits can still bring many of
them to overflow in one pass, and the stall then lasts about as long as the
backlog of spills.

The low 14 bits of B are all ones and an event carries at most 16,383
bytes, so the byte test compares only the upper 8 bits of the stored sum
with those of B, {1, index % 32, 11} in binary, and adds the carry of the
low 14 bits.

3.5 Count block
---------------

The count block is the 128-bit slice wide word, and the counts of every
up-link message and control response. Its fields are given in the following
table.

+------------+--------------------+----------+
| Bits       | Field              | Width    |
+============+====================+==========+
| [39:0]     | ingress bytes      | 40       |
+------------+--------------------+----------+
| [63:40]    | ingress packets    | 24       |
+------------+--------------------+----------+
| [103:64]   | egress bytes       | 40       |
+------------+--------------------+----------+
| [127:104]  | egress packets     | 24       |
+------------+--------------------+----------+

A wide add that would exceed a field saturates that field at all ones and
increments the slice's saturation count. The block has no spare bit, so a
FLOW message is marked saturated when any of its fields is all ones.

3.6 Top wide word
-----------------

The top tiers store a 256-bit word with the widths of the stream record. Its
fields are given in the following table.

+------------+--------------------+----------+
| Bits       | Field              | Width    |
+============+====================+==========+
| [47:0]     | ingress bytes      | 48       |
+------------+--------------------+----------+
| [79:48]    | ingress packets    | 32       |
+------------+--------------------+----------+
| [127:80]   | egress bytes       | 48       |
+------------+--------------------+----------+
| [159:128]  | egress packets     | 32       |
+------------+--------------------+----------+
| [160]      | saturated          | 1        |
+------------+--------------------+----------+
| [255:161]  | unused, zero       | 95       |
+------------+--------------------+----------+

A top add that would exceed a field saturates it and sets bit 160, which
stays set until the word is cleared. The cleared totals are kept in flops
with the same count fields, one set per level and parity.

4 Slice data path
=================

4.1 Input and steering
----------------------

Each event stream lands in a plain pin register at the south edge, with
only its valid and ready in front of it, and then in a four-entry input queue
(``ctr_skid``) whose head sits in fixed flops. ``ing_ready`` and
``egr_ready`` come from flops, and stay high while the queue has room for
the events already in flight. The ready flop's next state takes the count
of held events from registers alone, and the valid pin only chooses between
the two limits (at most two held if an event is taken this cycle, else
three), so an event pin meets no adder before a flop. Each event is stamped with the slice's epoch
parity as it lands in the pin register, and checked for refusal there. The
steering unit (``ctr_steer``) takes the two queue heads and splits each good
event into one update per level, sent to the bank queue chosen by the index
and to the port-class counters. Its first push always carries the ingress
update and its second the egress update, so a bank may receive the second
push alone. An event leaves its input queue only when every bank queue that
it needs has room for two updates. The pin register adds one cycle of
latency to the plan's skid buffer.

When the ingress and egress events of one cycle hit the same entry of a
level and carry the same stamp, steering combines them into one update. With
different stamps they stay apart, because an update's counts must belong to
one epoch. The same rule holds in the port-class counters. Two updates for
different entries of one bank both enter that bank's queue, and the second is
served a cycle later. That cycle is the cost of a bank collision.

4.2 Bank queues
---------------

Each narrow bank (``ctr_narrow_bank``, 12 per slice) has a 12-deep queue
that takes two pushes a cycle. Uniform traffic brings 0.5 updates per bank
per cycle against an issue rate of one. Because steering's pushes are
registered, up to two more updates are on their way when a bank reports
room, so a bank reports room only while at most eight entries will be held
after the current cycle. Section 11.2 derives the depth. The port-class
counters take their sweep and control operations in any cycle in which no
push hits the entry concerned, and stop the pushes only after seven blocked
cycles.

4.3 Bank pipeline
-----------------

Each bank is a five-stage read-add-write pipeline on its regfile. An
operation issued in cycle c writes at the edge that ends cycle c + 4. The
stages are given in the following table.

+---------+------------------------------------------------------------------+
| Stage   | Work                                                             |
+=========+==================================================================+
| 1       | Operation chosen, read address to the macro                      |
+---------+------------------------------------------------------------------+
| 2       | Macro read, data registered beside the macro                     |
+---------+------------------------------------------------------------------+
| 3       | SEC-DED decode and correction. Word taken from stage 5 or the    |
|         | write history when a later write to the same row is there.       |
+---------+------------------------------------------------------------------+
| 4       | Word taken from stage 5 when it holds the same row. Tag compare, |
|         | flush and error decision, add, overflow test, and the            |
|         | operation's outcome.                                             |
+---------+------------------------------------------------------------------+
| 5       | SEC-DED encode and write. The written row and word enter the     |
|         | two-entry write history.                                         |
+---------+------------------------------------------------------------------+

4.4 Forwarding
--------------

An update that follows another on the same row within four cycles would read
a stale word, so the newer word is forwarded. Every operation writes its row
in stage 5, so the sources in the following table always hold the last four
words written or about to be written.

+------------+------------------------------+------------------------------------------+
| Distance   | Source                       | Taken in                                 |
+============+==============================+==========================================+
| 1          | stage 5 (the last stage-4    | stage 4                                  |
|            | result)                      |                                          |
+------------+------------------------------+------------------------------------------+
| 2          | stage 5                      | stage 3                                  |
+------------+------------------------------+------------------------------------------+
| 3          | write history, newer entry   | stage 3                                  |
+------------+------------------------------+------------------------------------------+
| 4          | write history, older entry   | stage 3                                  |
+------------+------------------------------+------------------------------------------+

When several sources match, the newest wins. At distance 4 the newer
operation's read is sampled on the same edge as the older write, and that
read is never used. Forwarded words carry their epoch tag, so the tag
compare, the flush decision and the error action are all taken in stage 4 on
the newest word. An error is counted only for a word read from the macro.

4.5 Operations
--------------

Sweep, initialization and control accesses enter the pipeline as operations
of their own, so forwarding covers them too. The issue order is
initialization, then a control access, then a sweep row, then the queue
head. In stage 4 each operation acts on the newest word w, with tag t and
counts C, as given in the following table. The slice's current parity is P.

+--------------------------+--------------------------------------------------------+
| Operation                | Outcome                                                |
+==========================+========================================================+
| UPDATE, stamp t          | Sum S = C + D. On overflow S is spilled with parity t  |
|                          | and the entry is written zero with tag t. Otherwise S  |
|                          | is written.                                            |
+--------------------------+--------------------------------------------------------+
| UPDATE, stamp e ≠ t, e = | Rule 1, flush. C is spilled with parity t if nonzero,  |
| P                        | and D is written with tag e.                           |
+--------------------------+--------------------------------------------------------+
| UPDATE, stamp e ≠ t, e ≠ | Rule 2. D alone is spilled with parity e, and w is     |
| P                        | written back.                                          |
+--------------------------+--------------------------------------------------------+
| SWEEP                    | If t ≠ P, C is spilled with parity t if nonzero, and   |
|                          | zero is written with tag P. Otherwise w is written     |
|                          | back.                                                  |
+--------------------------+--------------------------------------------------------+
| INIT                     | Zero is written with tag P.                            |
+--------------------------+--------------------------------------------------------+
| READ                     | w is returned and written back, which scrubs a         |
|                          | corrected error.                                       |
+--------------------------+--------------------------------------------------------+
| CLEAR                    | C is spilled with parity t and the cleared flag, even  |
|                          | when zero. Zero is written with tag t, and C is        |
|                          | returned.                                              |
+--------------------------+--------------------------------------------------------+
| RAW_WRITE                | The given 64 bits are written without encoding.        |
+--------------------------+--------------------------------------------------------+

A spill from a narrow flow bank goes to the slice wide tier, except the spill
of a CLEAR, which goes up the link like every cleared value. The other levels
spill to the up link. A bank issues an operation only when its spill buffer
can take the spill that the operation may make.

4.6 Errors
----------

A single-bit error is corrected, the corrected word is used and the error is
counted. A double-bit error is counted, logged with its level and index, and
the word is taken as zero, with the update's stamp as tag for an update and
P for any other operation. A READ or CLEAR that meets one returns the raw
word with status ERROR (Interface, section 6.2). The lost value cannot be
recovered, so the sums of that epoch no longer hold. RAW_WRITE writes any
word, check bits included, so the testbench can plant errors through the
ring.

4.7 Port class and slice wide tier
----------------------------------

The port-class counters (``ctr_port_class``) keep 8 entries in flops with the
narrow word's rules, tags, thresholds, sweep and control operations, and no
check bits. They take two updates a cycle.

The slice wide tier (``ctr_flow_wide``) has four 1RW banks, each doing one
read-add-write every two cycles, with forwarding between back-to-back
operations on one row. A spill is added into the copy of its parity. After
every narrow flow bank has finished its sweep, and every flow spill of the
old parity has been added, the tier reads each old-copy entry in index order
per bank, sends it up as a FLOW message and writes it zero. After a reset it
clears all 256 rows of each bank.

5 Epoch, sweep and snapshot
===========================

5.1 Rules
---------

The top owns the epoch number. An ADVANCE command is taken only when the
previous snapshot has finished, and it then toggles ``ctl_epoch`` to all four
slices on the same cycle. The old epoch is closed by the following rules.

#. Each update is stamped with the slice's parity when its event is accepted.
   A new-epoch update that finds an entry with the old tag first flushes it.
   The old count leaves as an old-epoch spill and the entry restarts in the
   new epoch.
#. An old-epoch update that reaches an entry already in the new epoch is
   spilled alone with the old parity, because it cannot be added there.
#. A bank starts its sweep once the skid buffers and the steering stage hold
   no old-stamped event. The sweep visits every row, flushes every old-tagged
   nonzero entry, and writes the new tag into every old-tagged entry, zero or
   not, so that a late old-epoch update always meets rule 2. The sweep ends
   when every row has been visited and no old-stamped update is left in the
   bank's queue or pipeline, and no old-parity spill in its spill queue.
#. When every narrow flow bank has swept and every old flow spill has been
   added, the slice sends the old copy of each flow group up as a FLOW
   message and clears it. The wide tier takes a waiting spill before a
   drain read. After its last old-epoch spill and its last FLOW
   message, the slice sends DONE.
#. The top adds each spill into the copy of its parity. DONE travels in
   another credit class than FLOW, so it can overtake FLOW messages. The
   snapshot engine therefore waits for four DONE messages, for 512 FLOW
   messages from each slice, and for its receive queues, merge unit and tier
   pipelines to hold no old-epoch spill. It then reads and clears every
   old-copy entry of the VF, tenant and port-class tiers and the old cleared
   totals, in the stream order of the Interface, section 7.2.

A ring CLEAR zeroes one location and sends its value up as a cleared spill,
which the top adds into its level's cleared total for that parity. A clear
therefore never breaks the sums of the Interface, section 7.3.

5.2 Issue slots for sweeps and control
--------------------------------------

A bank whose queue is never empty, as under one hot entry, would starve a
sweep or a control access that only took idle slots. While a sweep or a
control access is pending, the queue head therefore yields every fourth
cycle, and the waiting operation issues at once when the queue is empty. A
control access takes the slot before a sweep row. A 128-row bank is then
swept within 512 cycles, and a control access issues within four cycles of
reaching its bank. The ring's single crossing can therefore not be held for
long by a hot bank, and an ADVANCE is never blocked behind it.

5.3 Up link
-----------

Each slice has one up link, carrying one message a cycle with two credit
classes (Interface, section 5). Class 0 carries spills and DONE, and class 1
carries FLOW messages. Stream back-pressure can then stop FLOW messages but
never spills, so the event pipelines never wait for DMA. The top's receive
queues are 8 deep per class, and 8 credits cover a round trip of a register
stage each way, the queue write, the pop and the credit register, about six
cycles. A class can therefore send one message every cycle.

5.4 Epoch-change stall
----------------------

After an advance, the old epoch's residues drain through the up links and the
top tiers, and the slices stall while their spill buffers and queues are
full. The bound is 2,048 stall cycles per stream per advance (Interface,
section 4.4), with the cycles that bank collisions between the two streams
cost counted apart. It is made up as shown in the following table, from the
worst case of every VF, tenant and port-class entry of all four slices
holding an old count.

+----------------------------------------------+------------+----------------------+
| Work                                         | Cycles     | Runs                 |
+==============================================+============+======================+
| 2,048 VF flushes into 4 VF banks at 0.5 per  | 1,024      | together with the    |
| cycle                                        |            | next two             |
+----------------------------------------------+------------+----------------------+
| 1,024 tenant flushes into 2 tenant banks at  | 1,024      |                      |
| 0.5 per cycle                                |            |                      |
+----------------------------------------------+------------+----------------------+
| 32 port-class flushes into 1 bank            | 64         |                      |
+----------------------------------------------+------------+----------------------+
| Sweep at one slot in four, 128 rows          | 512        | after the flushes,   |
|                                              |            | at worst             |
+----------------------------------------------+------------+----------------------+
| Snapshot read-and-clear of 256 tenants in 2  | 256        | after the sweep,     |
| banks, one read every 7 cycles               |            | over 1,792 cycles    |
+----------------------------------------------+------------+----------------------+
| Links, pipelines and the new epoch's own     | 256        | margin               |
| spills                                       |            |                      |
+----------------------------------------------+------------+----------------------+
| Total                                        | 2,048      |                      |
+----------------------------------------------+------------+----------------------+

The snapshot's 256 tenant reads take 1,792 cycles (section 11.2). They
alternate between the two banks, and each holds its bank for one of the
seven operations that the bank can take in 14 cycles, as a spill would, so
together they take 256 cycles of the tenant tier from the spills. The
testbench measures the stall cycles at every advance, and the throughput
figure is taken outside this window.

6 Control
=========

Commands arrive on the register ring (Interface, section 8). The ring node
(``ctr_ring_node``) runs on ``ring_clk``, passes foreign frames with a fixed
latency, and answers in a free slot later, because a core access takes longer
than a ring slot. The node and the top control (``ctr_top_ctrl``) exchange
one request at a time through a request and acknowledge handshake with held
data and two-flop synchronizers (``ctr_sync``). This is the block's only
crossing between clocks. The top control reaches slice counters over each
slice's control port (Interface, section 6), and its own tiers directly.

A slice's control port lies up to 400 um from the top control, so the top
registers each slice's request and response in a stage beside the slice.
The request stage holds a request until the slice takes it and drops its
valid on the edge at which it sees the slice's ready, so a slice never takes
one request twice. The two stages add two core cycles to a command to a
slice, and the top control takes one more after the slice's response to
settle DATA by its status before it answers. The ring cannot see these
cycles. The up links likewise pass one register stage, whose data loads in
every cycle, and the stream leaves through two output slots read in turn, so
``snap_tready`` loads only a few flops.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

The clocks are given in the following table.

+--------------+--------------+----------------------+---------+--------------------+--------+
| Clock        | Port         | Period, func         | Shift   | Setup uncertainty  | Hold   |
+==============+==============+======================+=========+====================+========+
| ``clk``      | ``clk``      | 0.6896 ns (1.45 GHz) | 10 ns   | 3%, 20.7 ps (300   | 8 ps   |
|              |              |                      |         | ps in shift)       |        |
+--------------+--------------+----------------------+---------+--------------------+--------+
| ``ring_clk`` | ``ring_clk`` | 4.0 ns (250 MHz)     | 10 ns   | 3%, 120 ps (300 ps | 8 ps   |
|              |              |                      |         | in shift)          |        |
+--------------+--------------+----------------------+---------+--------------------+--------+

The slices have only ``clk``. The ring clock reaches only the ring node and
its side of the crossing.

7.2 Modes
---------

The mode ``func`` is the main one. In ``shift``, scan shift runs at 100 MHz
on both clocks, and the constraints set ``scan_en`` = 1 and ``scan_mode`` = 1
by case analysis. In scan mode the reset synchronizers pass the reset input
straight through. Clock gates (``ctr_clock_gate``, around the kit's ICG cell)
gate idle bank pipelines, the wide tiers and the snapshot engine, with
``scan_en`` on their test enable.

7.3 Resets
----------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
synchronously by a reset synchronizer (``ctr_reset_sync``) in each slice, in
the top's core domain and in the ring domain. All other flops have a
synchronous reset or, where a valid qualifies them, none, because no ASAP7
scan flop has an asynchronous reset. Each partition has a second, lightly
loaded synchronizer beside its ports (the port mask). Every ready and valid
output is a flop ANDed with that mask, so it falls as soon as the reset input
falls, and no port takes a transfer while the logic behind it is in reset.
The logic keeps its own synchronizer, so the port paths do not carry the
reset tree. In scan mode the mask follows the reset input. What each reset
does alone is given in the following table.

+----------------+--------------------------------------------------------------+
| Reset          | Action alone                                                 |
+================+==============================================================+
| ``rst_n``      | Clears queues, credits, the epoch number, cleared totals,    |
|                | status counts and registers. After the release every         |
|                | partition writes zero into every memory row (at most 256     |
|                | cycles), and ``ctl_init_done`` and the event ready outputs   |
|                | stay low until then. The core reset state reaches the ring   |
|                | domain through one more synchronizer bit, and the ring node  |
|                | answers ERROR to any request outstanding while that bit is   |
|                | seen. The held response data has no reset. After the reset   |
|                | the core side takes a request only once it has seen the      |
|                | request line low, so no request is replayed and no reset     |
|                | value is returned as data.                                   |
+----------------+--------------------------------------------------------------+
| ``ring_rst_n`` | Clears only the ring node and the ring side of the crossing. |
|                | No copy of the ring reset enters the ``clk`` domain. The     |
|                | core side of the handshake is reset by the core reset alone, |
|                | and returns to idle once it sees the request line, which the |
|                | ring reset clears, low. A command already in the core runs   |
|                | to its end, and its answer is dropped. The top control takes |
|                | no new request until a slice response still outstanding has  |
|                | arrived and been discarded.                                  |
+----------------+--------------------------------------------------------------+

7.4 Minimum reset lengths
-------------------------

Each reset must be long enough for every pipeline and handshake that it
clears, and the core reset also for the ring domain to see it. The clearing
paths are given in the following table.

+----------------------------------------------+--------------+--------------------+
| Path                                         | Time         | Within 16 ns       |
+==============================================+==============+====================+
| Reset synchronizer and flops of the own      | none         | yes                |
| domain (asserted at once, released after two |              |                    |
| edges)                                       |              |                    |
+----------------------------------------------+--------------+--------------------+
| Core reset into the ring domain, two-flop    | 12 ns        | yes, 1 cycle spare |
| copy (up to 3 ``ring_clk`` edges)            |              |                    |
+----------------------------------------------+--------------+--------------------+
| Memory initialization                        | after the    | not needed         |
|                                              | release      |                    |
+----------------------------------------------+--------------+--------------------+

A reset of 16 ns spans four ``ring_clk`` periods. Of the four edges that
sample it, at most the first and the last can fall in a synchronizer's
metastable window, so the ring domain sees the core reset for at least two
clean cycles, and the node's error answer needs one. The minimum is
therefore 16 ns for the core reset, and the same minimum holds for the ring
reset. Both apply alone or together, and the RTL must work at exactly that
length.

8 Timing budgets
================

8.1 Stage budget
----------------

The logic budget of one pipeline stage at SS, 0.63 V, 100 C is derived in the
following table.

+------------------------------------------------+--------------+
| Item                                           | ps           |
+================================================+==============+
| Period                                         | 689.6        |
+------------------------------------------------+--------------+
| Setup uncertainty, 3%                          | -20.7        |
+------------------------------------------------+--------------+
| Clock to output, RVT scan flop                 | -100         |
+------------------------------------------------+--------------+
| Setup, RVT scan flop                           | -35          |
+------------------------------------------------+--------------+
| Left for logic and wire                        | 533.9        |
+------------------------------------------------+--------------+
| After the 5% derate (533.9 / 1.05)             | 508          |
+------------------------------------------------+--------------+

About 500 ps of logic and wire remain per stage. SLVT cells are used only
where a path needs them, within the 35% cap. The macros give data 218 ps
after the clock at typical and are timed with a 10% derate, so every read is
registered beside its macro.

8.2 Port budgets
----------------

The port budgets are counted from the mean clock arrival at the port
registers. They are given in the following table, with the time left inside
after the setup uncertainty.

+--------------------------+------------+----------------------+----------------------+
| Ports                    | Mode       | Outside              | Inside               |
+==========================+============+======================+======================+
| ``ev*`` inputs and ready | func       | 45%, 310.3 ps        | 358.6 ps             |
+--------------------------+------------+----------------------+----------------------+
| ``snap_*``               | func       | 50%, 344.8 ps        | 324.1 ps             |
+--------------------------+------------+----------------------+----------------------+
| ``ring_in_*``,           | func       | 40%, 1.6 ns          | 2.28 ns              |
| ``ring_out_*``           |            |                      |                      |
+--------------------------+------------+----------------------+----------------------+

The event ready output gets the same 45% as the inputs, because the link's
outside logic sits on both sides of the handshake. Event inputs are
registered at the slice's pins, and the minimum delays are 0%.

8.3 Slice clock offset
----------------------

No top register sits on an event path, so the top's event budgets are met by
the slices' port registers. Without care, the slice's own clock insertion
(260 to 480 ps in this kit) adds to the ready path: 0.55 × 689.6 - 20.7 =
359 ps must hold that insertion, 101 ps of clock to output and about 25 ps of
wire, which fails by 28 to 250 ps, and the same offset becomes hold need on
1,056 input bits. The slices' port registers must therefore clock at the
top's mean arrival. The top's register tree is built with the SRAMs and the
slices off it; the slices' ``clk`` pins then hang on a branch of their own
from the clock port, balanced over the four pins, and the register tree is
delayed ahead of its root until the slices' port registers meet the top's
mean at the slow and the fast corner (section 9.4).

The two trees share only the clock port, so the 5% derates take the whole
of both clock paths on an event port: about 60 ps of the 55% of the period
that the 45% budget leaves inside, with no reconvergence credit. The slices'
own port budgets follow: the event inputs keep the top's 45% plus 25 ps for
the top's port buffer and wire, with a least delay of -30 ps, so that part
of the top's hold on these inputs is bought inside the slice; the ready
outputs take 40 ps more for the derates. The whole block's flat timing
checks them. Each up link has a register stage every 200 um or so across
the top.

9 Floorplan and clocking
========================

9.1 Utilization
---------------

Utilization is counted as cell, macro and slice area over core area, at the
floorplan, on the synthesized netlist. It is 66% at both levels. The sizes
below use about 0.13 um2 per cell, which the first synthesis will replace.

9.2 Slice
---------

The slice's area is derived in the following table.

+----------------------------------------------+----------------+
| Item                                         | um2            |
+==============================================+================+
| Cells, 70,000 at about 0.13 each             | 9,000          |
+----------------------------------------------+----------------+
| Regfiles 128x64, 8 × 8.36 × 33.6             | 2,247          |
+----------------------------------------------+----------------+
| Regfiles 64x64, 4 × 8.36 × 28.0              | 936            |
+----------------------------------------------+----------------+
| Wide macros 256x128, 4 × 16.72 × 84.0        | 5,618          |
+----------------------------------------------+----------------+
| Sum                                          | 17,801         |
+----------------------------------------------+----------------+
| Core at 66%                                  | 26,971         |
+----------------------------------------------+----------------+

The slice is about 148 um wide and 182 um tall (26,936 um2). Its height is
set by the west column of four 128x64 and one 64x64 regfile (162.4 um) and
the input band below them. The placement is given in the following table.
A macro at R0 has its pins on its west edge, and at MY on its east edge, all
on M4.

+--------------------------------+------------------------+----------+----------------------+
| Object                         | Place                  | Orient   | Pins face            |
+================================+========================+==========+======================+
| Event pins, on M5              | south edge             |          |                      |
+--------------------------------+------------------------+----------+----------------------+
| Up link, control, clock, reset | north edge             |          |                      |
| and scan pins                  |                        |          |                      |
+--------------------------------+------------------------+----------+----------------------+
| Input registers, steering,     | band along the south   |          |                      |
| queues                         | edge                   |          |                      |
+--------------------------------+------------------------+----------+----------------------+
| Flow regfiles 0 to 3, tenant   | west column            | MY       | east                 |
| regfile 0                      |                        |          |                      |
+--------------------------------+------------------------+----------+----------------------+
| VF regfiles 0 to 3, tenant     | east column            | R0       | west                 |
| regfile 1                      |                        |          |                      |
+--------------------------------+------------------------+----------+----------------------+
| Wide flow macros 0 to 3        | north of centre, two   | R0, MY   | outward              |
|                                | back-to-back pairs     |          |                      |
|                                | with a channel between |          |                      |
+--------------------------------+------------------------+----------+----------------------+
| Tenant regfiles 2 and 3        | pair south of the wide | R0, MY   | outward              |
|                                | macros                 |          |                      |
+--------------------------------+------------------------+----------+----------------------+

Each bank's pipeline is placed beside its macro's pins. Every macro input
needs about 50 ps of hold at every corner, a few buffers per pin, so each pin
channel is 2 to 3 um wider than the bank logic alone needs.

9.3 Top
-------

The top's area is derived in the following table.

+----------------------------------------------+----------------+
| Item                                         | um2            |
+==============================================+================+
| Slices, 4 × 148 × 182                        | 107,744        |
+----------------------------------------------+----------------+
| Macros 256x256, 6 × 33.25 × 84.0             | 16,758         |
+----------------------------------------------+----------------+
| Macro 64x256, 33.25 × 46.8                   | 1,556          |
+----------------------------------------------+----------------+
| Own cells, 35,000 at about 0.13 each         | 4,500          |
+----------------------------------------------+----------------+
| Sum                                          | 130,558        |
+----------------------------------------------+----------------+
| Core at 66%                                  | 197,815        |
+----------------------------------------------+----------------+

A 2:1 outline of that area is 630 um by 315 um. The four slices sit in a row
above a 5 um strip of rows along the south edge, which holds the event ports'
buffers, with 10 um channels between them that hold no cells (4 × 148 + 3 ×
10 = 622 um). The band above the slices is 315 - 5 - 182 = 128 um tall. Its
seven macros stand in the middle as back-to-back pairs (VF and VF, VF and VF,
tenant and tenant) and the port-class macro alone. The spill receive queues
and tier pipelines sit in the channels and below the macros, and the snapshot
engine and stream registers above them at the north edge. The ring node sits
at the north edge near the ring pins. The event pins lie on the south edge
under their slices, and the stream, ring, clock, reset and scan pins on the
north edge. The band's own cells and macros fill only 28% of it, because the
outline and the slices set its size.

9.4 Clock trees and scan
------------------------

Each slice has its own ``clk`` tree. The top's ``clk`` pin stands at the
middle of the north edge. Its register tree is built on skew and slew alone
(a 50 ps slew aim at the slow corner), with the SRAMs and the slices off it;
each SRAM's clock pin then hangs on the nearest register leaf behind a
buffer of its own. The slices' ``clk`` pins get a branch of their own from
the clock port, and the register tree is delayed ahead of its root by SLVT
buffers, whose fast-corner delay keeps the same share of the slow one as the
slices' branch and trees do, until the slices' port registers meet the top's
mean at both corners (section 8.3); a step finer than a buffer is taken by
giving chain buffers, one at a time, the LVT or RVT flavour. The cells that
drive the slices' pins are LVT. After the ECO's last routing, with no new
routing since a flavour keeps the cell's footprint and pins, cells on paths
still under the margin take faster flavours, and the buffers of the
slices' branch, from the pin drivers up to its root, take the flavours that
best share each slice's window between its inputs and outputs. These
passes, and the top's final parasitics, read the extraction that sign-off
uses (OpenROAD's, from the DEF), since the layout tool's own extraction
read the branch's trunk 14% light. On the routed top, a leaf buffer whose
register clock pins read over 60 ps at the slow corner, and which stands
outside its registers' box, is moved to their centre. ``ring_clk`` has a
small tree in the ring node. Scan flops are swapped in after the floorplan
and stitched by location after the first global placement, at both levels.
Each slice has 8 chains, the top has 7 ``clk`` chains and one ``ring_clk``
chain, and the slices' chains pass to top ports (Interface, section 2).
``scan_en`` and ``scan_mode`` each drive a buffer tree from a buffer at
their port. At the top the tree is built again after the last timing repair
of each ECO round and held from later repairs, since the constraints hold
both nets constant and timing repair would otherwise strip their buffers.

10 Power
========

The power grid is given in the following table.

+----------+----------------------------------------------------+
| Level    | Grid                                               |
+==========+====================================================+
| Slice    | M1 and M2 rails, M5 and M6 straps at 5.4 um, M5    |
|          | straps at 0.675 um over the memories (their supply |
|          | bars are M4), supply pins on M6                    |
+----------+----------------------------------------------------+
| Top      | M7 straps onto the slices' M6 pins, M8 and M9 mesh |
|          | fed from a bump array over the die                 |
+----------+----------------------------------------------------+

The static IR-drop limit of 3% per rail is shared between the levels, since
their drops add: 1.0% (6.3 mV at 0.63 V) inside a slice and 2.0% (12.6 mV)
from the bumps to the slices' pins and the top's own cells. The macro powers
used for analysis are given in the following table.

+----------------------+------------+----------+--------------+
| Macro                | mW each    | Count    | mW total     |
+======================+============+==========+==============+
| fakeregfile_128x64   | 1.5        | 32       | 48           |
+----------------------+------------+----------+--------------+
| fakeregfile_64x64    | 1.0        | 16       | 16           |
+----------------------+------------+----------+--------------+
| fakeram_256x128      | 4.0        | 16       | 64           |
+----------------------+------------+----------+--------------+
| fakeram7_256x256     | 6.0        | 6        | 36           |
+----------------------+------------+----------+--------------+
| fakeram7_64x256      | 3.0        | 1        | 3            |
+----------------------+------------+----------+--------------+
| Total                |            | 71       | 167          |
+----------------------+------------+----------+--------------+

Each slice's macros draw 32 mW and the top's 39 mW.

11 Sizes
========

11.1 Planned cells
------------------

The planned cells are given in the following table. They include the hold
buffers at the macro inputs (about 1,500 inputs in a slice and 1,900 in the
top, a few buffers each), scan, clock-tree and repair cells. The ceilings are
twice the planned cells of each level.

+------------+----------------+------------+----------------+
| Level      | Planned        | Copies     | Ceiling        |
+============+================+============+================+
| Slice      | 70,000         | 4          | 140,000        |
+------------+----------------+------------+----------------+
| Top        | 35,000         | 1          | 70,000         |
+------------+----------------+------------+----------------+
| Block      | 315,000        |            |                |
+------------+----------------+------------+----------------+

``BANKS`` stays at 4 unless 2 comes nearer the planned size, which takes
about a third off the total. If the count is still off, the planned size
here is corrected, and logic is neither added nor removed to meet it.

11.2 Derived sizes and margins
------------------------------

The main sizes and margins follow from the rules above, as given in the
following table.

+------------------------+------------------------------------------------------------+
| Quantity               | Derivation                                                 |
+========================+============================================================+
| Die                    | first plan: slice 148 × 182 um and top 630 × 315 um, from  |
|                        | 66% utilization (sections 9.2 and 9.3); measured: slice    |
|                        | 178.4 × 219.2 um and top 757.6 × 378.8 um (section 11.3)   |
+------------------------+------------------------------------------------------------+
| Epoch bound            | A slice flow group gains at most one packet per cycle per  |
|                        | direction, and its wide packet field has 24 bits. The      |
|                        | epoch must therefore end within 2^24 cycles, 11.57 ms at   |
|                        | 1.45 GHz, so it must be advanced at least every 11.5 ms.   |
+------------------------+------------------------------------------------------------+
| Slice wide widths      | In under 2^24 cycles a flow group gains under 2^24 packets |
|                        | and under 16,383 × 2^24 < 2^38 bytes, within 24 and 40     |
|                        | bits.                                                      |
+------------------------+------------------------------------------------------------+
| Top wide widths        | A VF or tenant takes all four slices, under 2^26 packets   |
|                        | and under 2^40 bytes in an epoch, within 32 and 48 bits.   |
|                        | Port classes and cleared totals are no larger. Saturation  |
|                        | is only a guard.                                           |
+------------------------+------------------------------------------------------------+
| Snapshot records       | 4 × 512 + 512 + 256 + 32 + 4 + 1 = 2,853                   |
+------------------------+------------------------------------------------------------+
| Snapshot time          | FLOW records pass at most one per cycle. The snapshot      |
|                        | engine issues a tier read only when no read is outstanding |
|                        | and its record register is empty, so with ``snap_tready``  |
|                        | high each VF, TENANT and PORT_CLASS record takes 7 cycles  |
|                        | and each CLEARED record 5. A snapshot therefore takes more |
|                        | than 2,048 + 800 × 7 + 4 × 5 = 7,668 cycles, about 7,900   |
|                        | from an ADVANCE at rest with the sweep and the wide tier's |
|                        | first reads ahead of the FLOW records. Advances are at     |
|                        | least that far apart.                                      |
+------------------------+------------------------------------------------------------+
| Queue depth            | Two events a cycle reach one bank with 0, 1 or 2 updates   |
|                        | at probabilities 9/16, 6/16 and 1/16, 0.5 per cycle,       |
|                        | against one issue a cycle, so the queue's occupancy falls  |
|                        | by about nine times for each further entry. Two pushes are |
|                        | in flight when room is reported, so a queue of depth D     |
|                        | stalls the inputs above D - 4 entries. The plan's depth of |
|                        | 8 stalled about once in 500 cycles (1.9991 to 1.9997       |
|                        | events per cycle measured). At 12 the queue holds more     |
|                        | than 8 updates in about 10^-8 of bank-cycles, so a stall   |
|                        | comes less than once in 10^6 cycles, and the workload run  |
|                        | measures 2.0000.                                           |
+------------------------+------------------------------------------------------------+
| Epoch-change stall     | at most 2,048 cycles per stream and advance (section 5.4)  |
+------------------------+------------------------------------------------------------+

11.3 Measured sizes
-------------------

The counts of the first synthesis (run r01) and of the synthesis of the
frozen RTL (commit 239291f, run r11), both at ``BANKS`` = 4, are given in
the following table with the die that 66% starting utilization gives. They
count every cell of the synthesized netlist but the macros and, at the top,
the slices. The count of the frozen RTL is the corrected planned size of
each level.

+-----------------+------------+--------------+---------------+------------------+
| Level           | First plan | First        | Frozen RTL    | Die at 66%       |
|                 |            | synthesis    | (r11)         | (um)             |
|                 |            | (r01)        |               |                  |
+=================+============+==============+===============+==================+
| Slice           | 70,000     | 105,468      | 108,853       | 178.308 x        |
|                 |            |              |               | 219.240          |
+-----------------+------------+--------------+---------------+------------------+
| Top, own cells  | 35,000     | 79,366       | 90,162        | 757.080 x        |
|                 |            |              |               | 378.540          |
+-----------------+------------+--------------+---------------+------------------+
| Block           | 315,000    | 501,238      | 525,574       |                  |
+-----------------+------------+--------------+---------------+------------------+

The counts exceed the first plan by about 55% in a slice and 2.6 times at
the top. Most of the excess is registers (28,383 in a slice and 24,020 in
the top in run r11), because ASAP7 has no flip-flop with an enable,
so nearly every held register bit also costs a multiplexer. ``BANKS`` = 2
comes nearer the first plan (316,334 cells) but cannot carry two events per
cycle (run r01), so ``BANKS`` stays at 4 and the plan is corrected instead.
The slice's cells average 0.153 um2 (16,694 um2 for 108,853 cells), against
the 0.13 um2 assumed in sections 9.2 and 9.3, which is why both dies are
larger than derived there. Port buffers, the clock tree and hold repair add
about a quarter to each level's count by the end of routing (run r05).

The RTL of the staggered byte limit (commit 9b2eea1) synthesizes to
110,276 cells in a slice and 88,576 of the top's own, 529,680 for the
block (run r21). Both levels keep the dies of run r14 (178.362 x 219.240
um and 757.620 x 378.810 um), in which the slice starts at 66.2%.
