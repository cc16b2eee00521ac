.. =============================================================================
.. r10_top_clock_structure.rst  --  the top's clock tree and the event ports
.. =============================================================================

=============================================================
r10  The top's clock structure and the slices' event ports
=============================================================

Run r09 left the routed top 93.3 ps short of setup (TNS -14.2 ns), and it
lost 113 ps between placement (+58.9 ps) and the clock tree (-54.7 ps).
This record follows the passes that found the cause and the changes that
came of them. The passes marked *trial* ran in scratch builds outside the
repository, on the committed scripts of their time with the one change
named; the others are builds of the named commit.

Diagnosis
=========

A walk of the top's clock tree in the clock-tree database of r09 (an own
script on the database, not committed) gave every register 22 to 25
buffer levels between the clock port and its pin, and a latency of 930 ps
at the slow corner. The slices' clock pins sat 14 levels down at 575 ps.
The tree builder had balanced each slice as a sink whose insertion delay is
the latest register of its view (407 to 495 ps in the view), and so drew
every top register out to meet it. Paths whose ends share little of such a
tree pay the 5% derates on all of it: the event inputs, whose launch counts
from a register at the top's mean and whose capture is a slice pin on
another branch, lost 45 ps to the late derate and 27 ps to the early one
with no reconvergence credit. The worst internal path (a tier's newest word
to the top control's DATA register) showed 30 ps of skew and two hold
buffers of 41 ps on a path that missed setup.

The flow timer's own breakdown of each failing register (launch, logic,
buffers, wire, skew) named three groups at the routed top of r09: the
event ports into the slices (-74 to -84 ps on the valid bits, -26 to -36
on the data), the event ready outputs (-9 to -31 ps), and internal paths
with long wires or hold buffers (-93 to -5 ps).

In the slice, an event valid pin reached the skid buffer's ready flop
through a six-input adder (227 ps at the slow corner). Sign-off's crossing
search on the routed slice of this pass also found the slice's raw reset
reaching 1,660 flops in functional mode: synthesis had merged the reset
synchronizers' scan bypass into the reset tree's gates.

Changes
=======

- Slice RTL: the skid buffer's ready flop takes the count of held events
  from registers alone, and the valid pin only picks between two limits
  (commit 239291f). The same function, bit for bit.
- RTL of both levels: each reset synchronizer's scan bypass passes the raw
  reset through one kit NOR2 of its own, kept by synthesis and the layout's
  repairs (commits 05a7ba3 and 1ddd70d). The functional constraints' false
  paths from the reset ports are removed, since no such path is left.
- Slice constraints: the ready outputs take 40 ps more of the period, and
  the event inputs' least delay goes to -30 ps, so part of the top's hold on
  these inputs is bought inside the slice (commit 67c3a26).
- Top clock (commits 8703d7d and 5dd9302): the clock pin moves to
  the middle of the north edge; the register tree is built with the SRAMs
  and the slices off it, at 50 ps of clock slew and without the builder's
  timing-driven mode; the slices get a branch of their own from the clock
  port; the register tree is delayed ahead of its root by SLVT buffers until
  the slices' port registers meet the top's mean.

Passes
======

+-------------+-------------------------------------+----------------+----------+----------+-------------------------------+
| Pass        | What changed                        | Stage          | WNS (ps) | TNS (ns) | Note                          |
+=============+=====================================+================+==========+==========+===============================+
| r09         | (reference)                         | clock tree     | -54.7    | -        | register tree 930 ps          |
+-------------+-------------------------------------+----------------+----------+----------+-------------------------------+
| t1 (trial)  | new top clock, RVT delay buffers,   | clock tree     | -35.0    | -5.3     | register tree 340 to 364 ps,  |
|             | r09's slice views                   |                |          |          | branch 219 ps; only the 24    |
|             |                                     |                |          |          | event port groups miss        |
+-------------+-------------------------------------+----------------+----------+----------+-------------------------------+
| x2 (trial)  | slice: skid, bypass gate, event     | slice routed   | -0.0     | -0.0     | slice hold -33.0 ps at the    |
|             | inputs +40 ps and least -60 ps      |                |          |          | skid's ready flop: rejected   |
+-------------+-------------------------------------+----------------+----------+----------+-------------------------------+
| x2 (trial)  | top on the x2 slice views           | global route   | -25.2    | -2.0     | all register paths met; event |
|             |                                     |                |          |          | inputs -10 to -45             |
+-------------+-------------------------------------+----------------+----------+----------+-------------------------------+
| x3 (trial)  | slice: event inputs +0, least -60   | slice routed   | +0.2     | 0        | hold -19.8 ps; the repair gave|
|             | ps                                  |                |          |          | back 132 ends to keep setup   |
+-------------+-------------------------------------+----------------+----------+----------+-------------------------------+
| 8703d7d     | least -30 ps; top as t1             | slice routed   | +5.9     | 0        | hold +13.8 ps, 0 DRC          |
+-------------+-------------------------------------+----------------+----------+----------+-------------------------------+
| 8703d7d     | (same build)                        | top routed     | -60.9    | -24.8    | event inputs -27 to -61;      |
|             |                                     |                |          |          | register paths -5.6 at worst  |
+-------------+-------------------------------------+----------------+----------+----------+-------------------------------+
| A (trial)   | timing-driven tree, least 0 ps      | clock tree     | -1.6     | -0.0     | register tree 748 to 773 ps,  |
|             |                                     |                |          |          | 18 to 21 levels               |
+-------------+-------------------------------------+----------------+----------+----------+-------------------------------+
| A2 (trial)  | the same placement, tree without    | clock tree /   | +20.9 /  | 0 /      | tree 371 to 403 ps; global    |
|             | the timing-driven mode              | global route   | -87.3    | -11.2    | route detoured (4.9% of the   |
|             |                                     |                |          |          | die over capacity)            |
+-------------+-------------------------------------+----------------+----------+----------+-------------------------------+
| x5 (trial)  | 8703d7d's placement, tree without   | clock tree /   | +2.9 /   | 0 /      | offsets +8.7 ps slow, +4.4 ps |
|             | the timing-driven mode, SLVT delay  | global route / | -37.9 /  | -1.9 /   | fast; routed: event inputs    |
|             | buffers                             | routed         | -51.5    | -18.8    | -16 to -52, register paths    |
|             |                                     |                |          |          | -10.3 at worst                |
+-------------+-------------------------------------+----------------+----------+----------+-------------------------------+

The timing-driven tree was not stable: on two placements of the same
netlist it gave 7 levels (383 to 404 ps) and 18 to 21 levels (748 to 773
ps). Without that mode the same placement gave 5 to 7 levels (371 to 403
ps). The slices' port registers come from the branch (219 to 243 ps) and
their own trees (314 ps in the view), so the register tree is delayed by
about 250 ps ahead of its root. RVT delay buffers keep 0.52 of their slow
delay at the fast corner and left the slices 21 ps late there; SLVT ones
keep 0.60 and brought both corners within 9 ps.

What is left
============

The event inputs are the one structural miss. Their launch counts from a
top register at the mean (about 630 ps at the slow corner) and their
capture is a slice register behind the branch and the slice's own tree
(about 560 ps); the two share only the clock port, so the derates take
about 60 ps of the 55% of the period that the 45% budget leaves, and the
hold that a 0% least delay asks at the fast corner costs about twice its
size at the slow one. The repair after detailed routing adds those hold
buffers and the inputs then miss setup. See the record of the next build
for the figures on the committed flow.
