.. =============================================================================
.. interface.rst  --  ports, formats and registers of the counter block
.. =============================================================================

=====================
kerrera-ctr interface
=====================

1 Block
=======

``kerrera_ctr`` counts usage for the four ports of the DPU. Each port has one
slice (``ctr_slice``, instances ``u_slice0`` to ``u_slice3``), which takes an
ingress and an egress event stream and charges every event to four levels:
flow group, VF, tenant and port class. The top merges the slices' overflows,
streams the final counts of each epoch to DMA and holds the register ring.
The counter words, pipelines and epoch rules behind these ports are described
in the Specification. All sizes below are for ``BANKS`` = 4.

Two clocks enter the block. They are given in the following table.

+--------------+------------+------------+--------------------------------------+
| Clock        | Frequency  | Period     | Logic                                |
+==============+============+============+======================================+
| ``clk``      | 1.45 GHz   | 0.6896 ns  | slices, top core logic, stream       |
+--------------+------------+------------+--------------------------------------+
| ``ring_clk`` | 250 MHz    | 4.0 ns     | ring node and its side of the        |
|              |            |            | crossing                             |
+--------------+------------+------------+--------------------------------------+

The two clocks are asynchronous. Every port is sampled and driven on the
rising edge of its clock.

2 Top ports
===========

The ports of ``kerrera_ctr`` are listed in the following table. The event
ports are repeated for each port s = 0 to 3 and lead straight to slice s,
with no register in the top.

+----------------------+------+-------+--------------+--------------------------------------------+
| Port                 | Dir  | Width | Clock        | Meaning                                    |
+======================+======+=======+==============+============================================+
| ``clk``              | in   | 1     |              | core clock                                 |
+----------------------+------+-------+--------------+--------------------------------------------+
| ``rst_n``            | in   | 1     | async        | core reset, active low                     |
+----------------------+------+-------+--------------+--------------------------------------------+
| ``ring_clk``         | in   | 1     |              | register ring clock                        |
+----------------------+------+-------+--------------+--------------------------------------------+
| ``ring_rst_n``       | in   | 1     | async        | ring reset, active low                     |
+----------------------+------+-------+--------------+--------------------------------------------+
| ``scan_en``          | in   | 1     | both         | scan shift enable                          |
+----------------------+------+-------+--------------+--------------------------------------------+
| ``scan_mode``        | in   | 1     | static       | test mode, reset synchronizers bypassed    |
+----------------------+------+-------+--------------+--------------------------------------------+
| ``scan_in``          | in   | 40    | both         | scan chain inputs                          |
+----------------------+------+-------+--------------+--------------------------------------------+
| ``scan_out``         | out  | 40    | both         | scan chain outputs                         |
+----------------------+------+-------+--------------+--------------------------------------------+
| ``ev{s}_ing_valid``  | in   | 1     | ``clk``      | ingress event offered                      |
+----------------------+------+-------+--------------+--------------------------------------------+
| ``ev{s}_ing_ready``  | out  | 1     | ``clk``      | ingress event taken                        |
+----------------------+------+-------+--------------+--------------------------------------------+
| ``ev{s}_ing_data``   | in   | 64    | ``clk``      | ingress event word (section 4.2)           |
+----------------------+------+-------+--------------+--------------------------------------------+
| ``ev{s}_egr_valid``  | in   | 1     | ``clk``      | egress event offered                       |
+----------------------+------+-------+--------------+--------------------------------------------+
| ``ev{s}_egr_ready``  | out  | 1     | ``clk``      | egress event taken                         |
+----------------------+------+-------+--------------+--------------------------------------------+
| ``ev{s}_egr_data``   | in   | 64    | ``clk``      | egress event word (section 4.2)            |
+----------------------+------+-------+--------------+--------------------------------------------+
| ``snap_tvalid``      | out  | 1     | ``clk``      | stream record valid                        |
+----------------------+------+-------+--------------+--------------------------------------------+
| ``snap_tready``      | in   | 1     | ``clk``      | stream record accepted by DMA              |
+----------------------+------+-------+--------------+--------------------------------------------+
| ``snap_tdata``       | out  | 256   | ``clk``      | stream record (section 7)                  |
+----------------------+------+-------+--------------+--------------------------------------------+
| ``snap_tlast``       | out  | 1     | ``clk``      | last record of a snapshot                  |
+----------------------+------+-------+--------------+--------------------------------------------+
| ``ring_in_valid``    | in   | 1     | ``ring_clk`` | ring word valid                            |
+----------------------+------+-------+--------------+--------------------------------------------+
| ``ring_in_data``     | in   | 32    | ``ring_clk`` | ring word (section 8)                      |
+----------------------+------+-------+--------------+--------------------------------------------+
| ``ring_out_valid``   | out  | 1     | ``ring_clk`` | ring word valid                            |
+----------------------+------+-------+--------------+--------------------------------------------+
| ``ring_out_data``    | out  | 32    | ``ring_clk`` | ring word (section 8)                      |
+----------------------+------+-------+--------------+--------------------------------------------+

The scan bits are assigned by chain. ``scan_in[8s+7:8s]`` feed the eight
chains of slice s, ``scan_in[38:32]`` the top's ``clk`` chains and
``scan_in[39]`` the ``ring_clk`` chain, and ``scan_out`` is numbered the same
way. The chains are stitched in layout, so the RTL ties ``scan_out`` low.
``scan_en`` and ``scan_mode`` are held low in functional operation.

3 Slice ports
=============

The ports of ``ctr_slice`` are listed in the following table. In the top, the
event ports of slice s are ``ev{s}_*``, and the other ports connect to the
top's receive, control and scan logic.

+-------------------+------+-------+----------+------------------------------------------------+
| Port              | Dir  | Width | Clock    | Meaning                                        |
+===================+======+=======+==========+================================================+
| ``clk``           | in   | 1     |          | core clock                                     |
+-------------------+------+-------+----------+------------------------------------------------+
| ``rst_n``         | in   | 1     | async    | core reset, active low                         |
+-------------------+------+-------+----------+------------------------------------------------+
| ``scan_en``       | in   | 1     | ``clk``  | scan shift enable, clock gate test enable      |
+-------------------+------+-------+----------+------------------------------------------------+
| ``scan_mode``     | in   | 1     | static   | test mode, reset synchronizer bypassed         |
+-------------------+------+-------+----------+------------------------------------------------+
| ``scan_in``       | in   | 8     | ``clk``  | scan chain inputs                              |
+-------------------+------+-------+----------+------------------------------------------------+
| ``scan_out``      | out  | 8     | ``clk``  | scan chain outputs, tied low in RTL            |
+-------------------+------+-------+----------+------------------------------------------------+
| ``ing_valid``     | in   | 1     | ``clk``  | ingress event offered                          |
+-------------------+------+-------+----------+------------------------------------------------+
| ``ing_ready``     | out  | 1     | ``clk``  | ingress event taken, from a flop               |
+-------------------+------+-------+----------+------------------------------------------------+
| ``ing_data``      | in   | 64    | ``clk``  | ingress event word                             |
+-------------------+------+-------+----------+------------------------------------------------+
| ``egr_valid``     | in   | 1     | ``clk``  | egress event offered                           |
+-------------------+------+-------+----------+------------------------------------------------+
| ``egr_ready``     | out  | 1     | ``clk``  | egress event taken, from a flop                |
+-------------------+------+-------+----------+------------------------------------------------+
| ``egr_data``      | in   | 64    | ``clk``  | egress event word                              |
+-------------------+------+-------+----------+------------------------------------------------+
| ``up_valid``      | out  | 1     | ``clk``  | up-link message valid                          |
+-------------------+------+-------+----------+------------------------------------------------+
| ``up_data``       | out  | 144   | ``clk``  | up-link message (section 5)                    |
+-------------------+------+-------+----------+------------------------------------------------+
| ``up_credit``     | in   | 2     | ``clk``  | credit return, a one-cycle pulse per message   |
|                   |      |       |          | and class                                      |
+-------------------+------+-------+----------+------------------------------------------------+
| ``ctl_req_valid`` | in   | 1     | ``clk``  | control request valid                          |
+-------------------+------+-------+----------+------------------------------------------------+
| ``ctl_req_ready`` | out  | 1     | ``clk``  | control request taken, from a flop             |
+-------------------+------+-------+----------+------------------------------------------------+
| ``ctl_req_data``  | in   | 144   | ``clk``  | control request (section 6.1)                  |
+-------------------+------+-------+----------+------------------------------------------------+
| ``ctl_rsp_valid`` | out  | 1     | ``clk``  | control response valid, one cycle              |
+-------------------+------+-------+----------+------------------------------------------------+
| ``ctl_rsp_data``  | out  | 130   | ``clk``  | control response (section 6.2)                 |
+-------------------+------+-------+----------+------------------------------------------------+
| ``ctl_epoch``     | in   | 1     | ``clk``  | current epoch parity, a level from a top flop  |
+-------------------+------+-------+----------+------------------------------------------------+
| ``ctl_init_done`` | out  | 1     | ``clk``  | memory initialization finished, from a flop    |
+-------------------+------+-------+----------+------------------------------------------------+

The slice's outputs have no back-pressure. The top takes every control
response, and every up-link message for which it has given credit.

4 Event streams
===============

4.1 Handshake
-------------

An event is transferred at a rising edge of ``clk`` at which both valid and
ready are high. Ready comes from a flop and never depends on valid in the
same cycle. The sender may drop or change an offered event before it is
taken. Each stream takes at most one event per cycle, and a slice sustains
one event per cycle on both streams at once, outside the epoch-change window
of section 4.4, as long as the two streams' events do not meet on different
entries of one bank. Such a bank collision costs a cycle (section 10): with
every pair of events colliding, a slice takes about one event per cycle.
Entries that reach their limits in the same pass also spill together, and
the streams can then stall for about as long as that backlog of spills
takes to drain. The limits differ by index, so entries that fill at one rate
reach them in different passes (Specification, section 3.4).

4.2 Event word
--------------

The fields of the 64-bit event word are given in the following table.

+-----------+--------------+------------------------------------------+
| Bits      | Field        | Range                                    |
+===========+==============+==========================================+
| [8:0]     | flow group   | 0 to 511, the slice's own flow groups    |
+-----------+--------------+------------------------------------------+
| [17:9]    | VF           | 0 to 511, global                         |
+-----------+--------------+------------------------------------------+
| [25:18]   | tenant       | 0 to 255, global                         |
+-----------+--------------+------------------------------------------+
| [28:26]   | port class   | 0 to 7                                   |
+-----------+--------------+------------------------------------------+
| [42:29]   | bytes        | 0 to 16,383                              |
+-----------+--------------+------------------------------------------+
| [43]      | packets      | 0 or 1                                   |
+-----------+--------------+------------------------------------------+
| [63:44]   | reserved     | must be zero                             |
+-----------+--------------+------------------------------------------+

An ingress event adds its bytes and packets to the ingress counts of its flow
group in the slice, its VF, its tenant, and its port class at the slice's
port. An egress event adds to the egress counts of the same four entries. An
event with zero packets is a byte-only adjustment.

4.3 Refused events
------------------

An event is refused when a reserved bit is set, or when an index is at or
above its level's entry count (possible only with ``BANKS`` = 2). A refused
event completes its handshake and charges nothing at any level. The slice
increments its refused-event count and keeps the event's 64 bits as its last
refused event (status indexes 2 and 4 in section 6.3).

4.4 Epoch of an event
---------------------

Every accepted event is charged whole, at all four levels, to the epoch whose
parity the slice holds at the accepting edge. Seen from the ports, an event
accepted before the header of an ADVANCE request enters on ``ring_in_data``
belongs to the old epoch, and an event accepted after its DONE response
leaves on ``ring_out_data`` belongs to the new one. An event accepted in
between may belong to either.

After an advance, each slice may hold its ready outputs low for a bounded
time while the old epoch's residues drain (Specification, section 5.4). With
``snap_tready`` held high, each stream of a slice has at most 2,048 cycles
with valid high and ready low, counted from the ADVANCE request until the
snapshot's trailer has been accepted. The cycles that bank collisions cost
(section 4.1) come on top of this bound, as they do outside the window. They
are taken as the stalls that the same traffic gives without an advance,
scaled to the length of the window.
This window is left out of the throughput figure.

5 Up link
=========

Each slice sends at most one 144-bit message per cycle to the top. The
fields are given in the following table.

+------------+------------+----------------------------------------------------------+
| Bits       | Field      | Meaning                                                  |
+============+============+==========================================================+
| [127:0]    | counts     | count block (Specification, section 3.5)                 |
+------------+------------+----------------------------------------------------------+
| [136:128]  | index      | entry index at the level, class 0 to 7 for port class    |
+------------+------------+----------------------------------------------------------+
| [138:137]  | level      | 0 flow group, 1 VF, 2 tenant, 3 port class               |
+------------+------------+----------------------------------------------------------+
| [139]      | parity     | epoch parity of the counts, or of the epoch that a DONE  |
|            |            | closes                                                   |
+------------+------------+----------------------------------------------------------+
| [140]      | cleared    | the counts were taken by a control CLEAR                 |
+------------+------------+----------------------------------------------------------+
| [141]      | saturated  | FLOW only, set when one of the four fields is all ones   |
+------------+------------+----------------------------------------------------------+
| [143:142]  | type       | 0 SPILL, 1 DONE, 2 FLOW                                  |
+------------+------------+----------------------------------------------------------+

A DONE message carries only its type and parity, and its other fields are
zero.

5.1 Message types
-----------------

Spills come from the VF, tenant and port-class narrow counters on overflow,
on the first new-epoch update of an old entry, on a sweep, and for an
old-epoch update that finds its entry already in the new epoch. Flow-group
overflows and flushes stay in the slice and are added into its wide tier.
Every control CLEAR at any level, the slice wide tier included, sends one
SPILL with ``cleared`` = 1, even when the cleared value is zero.

After each advance, a slice sends exactly 512 FLOW messages, one for every
flow group, zero or not, holding the old copy of its wide counts. It then
sends one DONE with the old parity.

5.2 Credit classes
------------------

Class 0 carries SPILL and DONE, and class 1 carries FLOW. The rules are the
following.

* The slice keeps one credit count per class, set to 8 by reset. It sends a
  message of class c only when credit c is above zero, and each message sent
  takes one credit.
* The top holds an 8-deep receive queue per class per slice. It pulses
  ``up_credit[c]`` high for one cycle for each message that leaves queue c,
  which gives the slice one credit back.
* The classes are independent. Stream back-pressure can hold FLOW messages,
  but no SPILL or DONE ever waits for a class-1 credit.
* DONE of parity p is sent after every SPILL of parity p from that slice and
  after its 512th FLOW message of parity p. In the top, DONE may overtake
  FLOW messages, because they travel in different queues.

6 Control port
==============

The top sends one control request at a time to a slice. A request is taken
at an edge at which ``ctl_req_valid`` and ``ctl_req_ready`` are both high.
``ctl_req_ready`` is low from then until the response, and low until
``ctl_init_done`` has risen. Every accepted request gets exactly one response,
with ``ctl_rsp_valid`` high for one cycle.

6.1 Request
-----------

The fields of the 144-bit request are given in the following table.

+-----------+----------+------------------------------------------------------------+
| Bits      | Field    | Meaning                                                    |
+===========+==========+============================================================+
| [2:0]     | op       | 0 READ, 1 CLEAR, 2 RAW_WRITE, 3 READ_STATUS, others        |
|           |          | refused                                                    |
+-----------+----------+------------------------------------------------------------+
| [5:3]     | target   | 0 narrow flow, 1 narrow VF, 2 narrow tenant, 3 narrow port |
|           |          | class, 4 slice wide flow, others refused                   |
+-----------+----------+------------------------------------------------------------+
| [6]       | parity   | copy of the slice wide tier, target 4 only                 |
+-----------+----------+------------------------------------------------------------+
| [15:7]    | index    | entry index at the target level, or the status index       |
+-----------+----------+------------------------------------------------------------+
| [143:16]  | data     | RAW_WRITE only: a narrow word in [79:16], or a count block |
|           |          | in [143:16]                                                |
+-----------+----------+------------------------------------------------------------+

6.2 Response
------------

The response carries data in ``ctl_rsp_data[127:0]`` and a status in
``ctl_rsp_data[129:128]``. The status codes are given in the following
table.

+-------+------------+------------------------------------------------------+
| Code  | Name       | Meaning                                              |
+=======+============+======================================================+
| 0     | OK         | done                                                 |
+-------+------------+------------------------------------------------------+
| 1     | CORRECTED  | READ found a single-bit error and corrected it       |
+-------+------------+------------------------------------------------------+
| 2     | ERROR      | READ or CLEAR found a double-bit error               |
+-------+------------+------------------------------------------------------+
| 3     | REFUSED    | bad op, target or index, nothing done                |
+-------+------------+------------------------------------------------------+

The operations behave as follows.

* READ of a narrow entry returns the newest narrow word (Specification,
  section 3.2) in data[63:0], corrected and with its check bits encoded
  again, so it is a clean word. A double-bit error returns the raw word with
  status ERROR and zeroes the entry, as any double-bit error does. The
  port-class entries have no code, and a READ of one returns the word with
  its check bits computed.
* READ of the slice wide tier returns the count block of copy ``parity``.
* CLEAR zeroes the location, keeps a narrow entry's tag, returns the cleared
  counts and sends them up as a SPILL with ``cleared`` = 1. The SPILL's
  parity is the entry's tag for a narrow entry, and ``parity`` for the wide
  tier. A double-bit error returns the raw word with status ERROR, and the
  SPILL then carries zero counts with the slice's current parity.
* RAW_WRITE of a narrow entry writes the 64 bits as given, check bits
  included and not encoded. For port class the check bits are dropped.
  RAW_WRITE of the wide tier writes the count block into copy ``parity``.
* READ_STATUS returns the status word chosen by ``index`` (section 6.3).

6.3 Slice status
----------------

The status words are given in the following table. Every count is 32 bits
wide, saturates at all ones and is cleared only by the core reset.

+--------+----------------------+--------------------------------------------------+
| Index  | Name                 | Contents                                         |
+========+======================+==================================================+
| 0      | single-bit errors    | corrected single-bit errors, all narrow banks    |
+--------+----------------------+--------------------------------------------------+
| 1      | double-bit errors    | double-bit errors, all narrow banks              |
+--------+----------------------+--------------------------------------------------+
| 2      | refused events       | events refused, both streams                     |
+--------+----------------------+--------------------------------------------------+
| 3      | error log            | last error: [1:0] level, [10:2] index, [11]      |
|        |                      | double-bit, [12] valid                           |
+--------+----------------------+--------------------------------------------------+
| 4      | last refused event   | the word of the refused event taken last from    |
|        |                      | the input queues (of two in one cycle, the       |
|        |                      | egress one)                                      |
+--------+----------------------+--------------------------------------------------+
| 5      | wide saturations     | slice wide adds that saturated a field           |
+--------+----------------------+--------------------------------------------------+

An index above 5 is refused.

7 Snapshot stream
=================

7.1 Record
----------

Each snapshot is a burst of 256-bit records on an AXI4-Stream interface. Once
``snap_tvalid`` is high, it stays high, and ``snap_tdata`` and ``snap_tlast``
stay fixed, until ``snap_tready`` takes the record. Only a core reset can cut
a snapshot short. The record fields are given in the following table.

+------------+-----------------+----------------------------------------------------+
| Bits       | Field           | Meaning                                            |
+============+=================+====================================================+
| [47:0]     | ingress bytes   |                                                    |
+------------+-----------------+----------------------------------------------------+
| [79:48]    | ingress packets |                                                    |
+------------+-----------------+----------------------------------------------------+
| [127:80]   | egress bytes    |                                                    |
+------------+-----------------+----------------------------------------------------+
| [159:128]  | egress packets  |                                                    |
+------------+-----------------+----------------------------------------------------+
| [163:160]  | type            | 0 FLOW, 1 VF, 2 TENANT, 3 PORT_CLASS, 4 CLEARED,   |
|            |                 | 15 TRAILER                                         |
+------------+-----------------+----------------------------------------------------+
| [165:164]  | port            | the port for FLOW and PORT_CLASS, otherwise 0      |
+------------+-----------------+----------------------------------------------------+
| [175:166]  | zero            |                                                    |
+------------+-----------------+----------------------------------------------------+
| [191:176]  | index           | entry index for FLOW, VF and TENANT, class 0 to 7  |
|            |                 | for PORT_CLASS, level 0 to 3 for CLEARED, 0 for    |
|            |                 | TRAILER                                            |
+------------+-----------------+----------------------------------------------------+
| [223:192]  | epoch           | number of the epoch reported                       |
+------------+-----------------+----------------------------------------------------+
| [224]      | saturated       | bit 160 of the top word or cleared total           |
|            |                 | (Specification, section 3.6); for FLOW, a slice    |
|            |                 | wide field at all ones                             |
+------------+-----------------+----------------------------------------------------+
| [255:225]  | zero            |                                                    |
+------------+-----------------+----------------------------------------------------+

FLOW counts are the slice wide counts extended with zeros. A CLEARED record
holds its level's total of every CLEAR taken in that epoch. The TRAILER
holds in bits [31:0] the number of records sent before it in the snapshot,
and it is the only record with ``snap_tlast`` high.

7.2 Order
---------

A snapshot holds 2,853 records, in this order:

#. 2,048 FLOW records, 512 from each slice, in the order in which they
   arrive. The order between slices and between a slice's banks is free.
#. 512 VF records, index 0 to 511.
#. 256 TENANT records, index 0 to 255.
#. 32 PORT_CLASS records, port 0 to 3, and class 0 to 7 within each port.
#. 4 CLEARED records, level 0 to 3.
#. 1 TRAILER, with a count of 2,852.

Every counter has one record, zero or not. A snapshot starts with each
accepted ADVANCE and reports the epoch that the advance ended.

7.3 Sums
--------

For each epoch and each direction, in bytes and in packets, the records
obey::

    sum(FLOW)       + CLEARED[0]
  = sum(VF)         + CLEARED[1]
  = sum(TENANT)     + CLEARED[2]
  = sum(PORT_CLASS) + CLEARED[3]
  = total of the accepted, not refused events of the epoch

The sums of an epoch hold when no double-bit error was found in it and no
RAW_WRITE was made from the start of the epoch before it to the end of its
own snapshot.

8 Register ring
===============

8.1 Frames
----------

The ring is a daisy chain of 32-bit words on ``ring_clk`` with no
back-pressure. A frame is two words on consecutive cycles with
``ring_in_valid`` high, a header and then a payload. Frames may follow one
another at once or with idle cycles between them. From the first valid word
that it takes after the ring reset (section 9), the node takes valid words
alternately as header and payload. The header fields are given in the
following table.

+----------+------------+--------------------------------------------------------------+
| Bits     | Field      | Meaning                                                      |
+==========+============+==============================================================+
| [31:30]  | kind       | 0 EMPTY, 1 REQUEST, 2 RESPONSE, 3 reserved and passed        |
|          |            | unchanged                                                    |
+----------+------------+--------------------------------------------------------------+
| [29:24]  | node       | destination of a REQUEST, source of a RESPONSE               |
+----------+------------+--------------------------------------------------------------+
| [23]     | write      | 1 for a write                                                |
+----------+------------+--------------------------------------------------------------+
| [22:16]  | tag        | chosen by the requester, returned in the response            |
+----------+------------+--------------------------------------------------------------+
| [15:0]   | address    | register word address of a REQUEST                           |
+----------+------------+--------------------------------------------------------------+
| [15:0]   | status     | status of a RESPONSE: 0 DONE, 1 REFUSED, 2 ERROR, 3 BUSY     |
+----------+------------+--------------------------------------------------------------+

The payload holds the write data of a request, and the read data of a
response (zero for a write). The payload of a REFUSED or ERROR response to a
read is free. An EMPTY frame has header and payload zero.

8.2 Node
--------

The block's node number is 0x2A. The node passes every word with a latency
of two ``ring_clk`` cycles, so ``ring_out_*`` in cycle n + 2 carry the word
that ``ring_in_*`` carried in cycle n, changed only where the node consumes
or fills a frame. The node handles frames as follows.

* A REQUEST to node 0x2A while the node is idle is consumed and leaves as an
  EMPTY frame. The request goes to the core, and its response is placed in
  the first EMPTY frame that passes the node after the core has answered.
  The RESPONSE carries node 0x2A, the request's write bit and tag, and the
  status.
* A REQUEST to node 0x2A while another request is pending (sent to the core,
  or answered and not yet placed) is turned into a RESPONSE in the same slot,
  with status BUSY, the same tag and write bit, and a zero payload. The
  pending request is not changed.
* Frames of other kinds, and requests to other nodes, pass unchanged.

A request that arrives while the core reset is seen is answered as given in
section 9. Every request to node 0x2A gets exactly one response: DONE,
REFUSED, ERROR or BUSY.

8.3 Registers
-------------

The registers are 32 bits wide at word addresses, and the core reset clears
every one. They are given in the following table.

+-----------------+-------------+---------+----------------------------------------------+
| Address         | Name        | Access  | Meaning                                      |
+=================+=============+=========+==============================================+
| 0x0000          | ID          | R       | 0x4B435452                                   |
+-----------------+-------------+---------+----------------------------------------------+
| 0x0001          | EPOCH       | R/W     | epoch number, with the parity in bit 0. A    |
|                 |             |         | write sets bits [31:1] and keeps bit 0.      |
|                 |             |         | REFUSED while a snapshot runs.               |
+-----------------+-------------+---------+----------------------------------------------+
| 0x0002          | COMMAND     | W       | starts a command, answered when it ends      |
|                 |             |         | (section 8.4)                                |
+-----------------+-------------+---------+----------------------------------------------+
| 0x0003          | STATUS      | R/W1C   | [0] initialization done, [1] snapshot        |
|                 |             |         | running, from the ADVANCE until its trailer  |
|                 |             |         | is accepted, [2] advance refused (sticky),   |
|                 |             |         | [3] saturated record streamed (sticky)       |
+-----------------+-------------+---------+----------------------------------------------+
| 0x0010-0x0017   | DATA0-DATA7 | R/W     | 256-bit data buffer, DATA0 holds bits [31:0] |
+-----------------+-------------+---------+----------------------------------------------+

A read of COMMAND, a write of ID, and any access to another address are
refused. A write of STATUS clears each sticky bit written as one and ignores
bits 0 and 1.

8.4 Commands
------------

The fields of a COMMAND write are given in the following table.

+----------+----------+--------------------------------------------------------------+
| Bits     | Field    | Meaning                                                      |
+==========+==========+==============================================================+
| [3:0]    | op       | 1 ADVANCE, 2 READ, 3 CLEAR, 4 RAW_WRITE, 5 READ_STATUS,      |
|          |          | others refused                                               |
+----------+----------+--------------------------------------------------------------+
| [7:4]    | target   | 0 narrow flow, 1 narrow VF, 2 narrow tenant, 3 narrow port   |
|          |          | class, 4 slice wide flow, 5 top VF, 6 top tenant, 7 top port |
|          |          | class, others refused                                        |
+----------+----------+--------------------------------------------------------------+
| [9:8]    | slice    | slice for targets 0 to 4 and for READ_STATUS                 |
+----------+----------+--------------------------------------------------------------+
| [10]     | parity   | copy for targets 4 to 7                                      |
+----------+----------+--------------------------------------------------------------+
| [24:16]  | index    | entry index, or the status index (section 6.3) for           |
|          |          | READ_STATUS                                                  |
+----------+----------+--------------------------------------------------------------+

The top port-class index is port × 8 + class (0 to 31). An index at or above
the target's entry count is refused, and fields that an op does not use are
ignored. The commands behave as shown in the following table.

+--------------+------------------------------------------------------------------+
| Op           | Outcome                                                          |
+==============+==================================================================+
| ADVANCE      | REFUSED, with STATUS[2] set, while a snapshot runs. Otherwise    |
|              | the epoch number increments, every slice takes the new parity on |
|              | the same cycle, the snapshot of the old epoch starts, and the    |
|              | answer is DONE.                                                  |
+--------------+------------------------------------------------------------------+
| READ         | The value goes into DATA: a narrow word into DATA0-1, a slice    |
|              | wide count block into DATA0-3, a top wide word into DATA0-7. The |
|              | DATA words above the value are written zero. DONE, or ERROR with |
|              | the raw word for a double-bit error.                             |
+--------------+------------------------------------------------------------------+
| CLEAR        | Zeroes the location and adds its value to the cleared total of   |
|              | its level and parity. DATA gets the cleared value as for READ.   |
|              | DONE, or ERROR with the raw word for a double-bit error, which   |
|              | adds nothing to the cleared total.                               |
+--------------+------------------------------------------------------------------+
| RAW_WRITE    | Writes DATA0-1 to a narrow entry as given, DATA0-3 to a slice    |
|              | wide entry, or DATA0-7 to a top wide entry (Specification,       |
|              | section 3.6). DONE.                                              |
+--------------+------------------------------------------------------------------+
| READ_STATUS  | The slice's status word goes into DATA0-1, and DATA2-7 are       |
|              | written zero. DONE.                                              |
+--------------+------------------------------------------------------------------+

RAW_WRITE leaves DATA unchanged. A single-bit error found by READ is
corrected, counted in the slice, and answered DONE.

9 Resets
========

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released on a
clock edge inside the block. Each must be held low for at least 16 ns, alone
or together (Specification, section 7.4). While a domain is in reset, none of
its ports takes a transfer. The effect of each reset is given in the
following table.

+----------------+----------------------------------+------------------------------------------+
| Reset          | Clears                           | Seen at the ports                        |
+================+==================================+==========================================+
| ``rst_n``      | every counter (all entries are   | Event ready outputs low during the reset |
|                | written zero after the release), | and until initialization ends.           |
|                | queues, credits, the epoch       | ``snap_tvalid`` low, and a running       |
|                | number, cleared totals, slice    | snapshot is cut with no trailer. While   |
|                | status and registers             | the reset is seen, the ring node answers |
|                |                                  | ERROR to a request that arrives, in its  |
|                |                                  | own slot and even while another is       |
|                |                                  | pending, and to a pending one in the     |
|                |                                  | first EMPTY frame.                       |
+----------------+----------------------------------+------------------------------------------+
| ``ring_rst_n`` | the ring node and the ring side  | ``ring_out_valid`` low, and words on     |
|                | of the crossing                  | ``ring_in`` are lost. A pending request  |
|                |                                  | gets no response. Counters and the epoch |
|                |                                  | keep their values.                       |
+----------------+----------------------------------+------------------------------------------+

After the core reset the memories are cleared in at most 256 cycles, and the
event ready outputs and STATUS[0] rise when that is done. An event offered in
the first cycle after the release waits for ready. A ring request that
arrives during initialization is answered once the core can run it. After
the ring reset, ``ring_in_valid`` must be low at the first three rising
edges of ``ring_clk`` after ``ring_rst_n`` rises, and the first valid word
after them is a header, a request in which is handled as usual.

A command that reached the core before a ring reset runs to its end, and only
its answer is lost. The top control takes no new request until that
command's slice response, if one is outstanding, has arrived and been
discarded, so an old response is never returned for a later request. After a
core reset the core side takes a request only once it has seen the request
line low, so no request runs twice.

10 Meeting requests
===================

The following table gives the outcome wherever requests can meet on one
entry, address or resource. Where the order between two requests is free,
each is still applied whole and exactly once.

+------------------------------------+--------------------------------------------------------------+
| Case                               | Outcome                                                      |
+====================================+==============================================================+
| Ingress and egress events on one   | Combined into one update when both carry the same epoch      |
| entry in one cycle                 | stamp, at every level including port class. With different   |
|                                    | stamps they are applied apart, each in its own epoch.        |
+------------------------------------+--------------------------------------------------------------+
| Two events on different entries of | Both are applied, the second a cycle later.                  |
| one bank                           |                                                              |
+------------------------------------+--------------------------------------------------------------+
| Updates of one entry 1 to 4 cycles | Every update is applied. None is lost or counted twice.      |
| apart                              |                                                              |
+------------------------------------+--------------------------------------------------------------+
| Epoch advance against events in    | Each event counts whole in the epoch of its stamp (section   |
| the skid buffers, steering, queues | 4.4). An old-stamped update that reaches an entry already in |
| or pipelines                       | the new epoch leaves as an old-epoch spill and still counts  |
|                                    | in the old snapshot.                                         |
+------------------------------------+--------------------------------------------------------------+
| ADVANCE while a snapshot runs      | REFUSED, STATUS[2] set, epoch unchanged.                     |
+------------------------------------+--------------------------------------------------------------+
| EPOCH write while a snapshot runs  | REFUSED, epoch unchanged.                                    |
+------------------------------------+--------------------------------------------------------------+
| Ring READ, CLEAR or RAW_WRITE      | Order free. A READ sees a subset of the events, a CLEAR      |
| against events on the same entry   | moves the value of one moment into the cleared total, and a  |
|                                    | RAW_WRITE replaces it. No event is split.                    |
+------------------------------------+--------------------------------------------------------------+
| CLEAR against the sweep of the     | Order free. The value goes to the cleared total or to the    |
| same entry                         | snapshot, never to both.                                     |
+------------------------------------+--------------------------------------------------------------+
| CLEAR of a wide copy against the   | Order free. The value is reported once, in its record or in  |
| snapshot reading it                | the cleared total.                                           |
+------------------------------------+--------------------------------------------------------------+
| Stream back-pressure against       | Spills never wait for the stream. Only FLOW messages and the |
| spills                             | snapshot stop.                                               |
+------------------------------------+--------------------------------------------------------------+
| Event with a reserved bit set or   | Refused: taken, not charged, counted and logged (section     |
| an index out of range              | 4.3).                                                        |
+------------------------------------+--------------------------------------------------------------+
| Bad op, target, index or address   | REFUSED, nothing changed.                                    |
| on the ring                        |                                                              |
+------------------------------------+--------------------------------------------------------------+
| Ring request while another is      | BUSY in the same slot, ERROR while the core reset is seen.   |
| pending                            | The pending request is unchanged.                            |
+------------------------------------+--------------------------------------------------------------+
| Core reset during a ring access    | ERROR. The request does not run again after the reset.       |
+------------------------------------+--------------------------------------------------------------+
| Ring reset with a slice response   | The response is discarded and never returned for a later     |
| outstanding                        | request.                                                     |
+------------------------------------+--------------------------------------------------------------+
| Double-bit error met by an update  | The entry is taken as zero, and the error is counted and     |
| or a sweep                         | logged. An update is applied to zero.                        |
+------------------------------------+--------------------------------------------------------------+
