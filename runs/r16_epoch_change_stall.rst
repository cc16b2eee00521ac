.. =============================================================================
.. r16_epoch_change_stall.rst  --  epoch-change stall measured at the ports
.. =============================================================================

=============================================
r16  Epoch-change stall measured at the ports
=============================================

The interface bounds the stall of an epoch change: with ``snap_tready``
held high, each event stream of a slice has at most 2,048 cycles with
valid high and ready low, from the ADVANCE request until the snapshot's
trailer is accepted (Interface, section 4.4). A probe outside the bench
had once held a stream for 2,106 cycles (VF indices 0 to 127 for 1,500
cycles, then an advance with the streams kept on and ring reads running),
and two attempts to repeat it gave at most 1,175 cycles.

Bench runs
==========

The testbench now counts the stall cycles of each stream at the ports,
from the ring edge that samples the ADVANCE header to the core edge that
takes the trailer, and fails a run that sets a limit (``+stall_limit``,
2,048 by default) when a stream passes it (commit dd95699). Its count
equals the bench's own stall figure in every window. Two runs use it:

- ``stall`` offers all eight streams through the whole change, with
  counter reads on the ring and ``snap_tready`` high, in seven variants,
  each from a fresh core reset. It passes and is the ninth run of ``make
  bench``. With ``+stall_limit=1000`` it fails at the every-entry variant,
  as it should.
- ``stall_collide`` puts both streams of every slice on different entries
  of one bank. It fails, and is kept out of the run lists.

The most stalls on one stream in each variant (Verilator, seed 9) are
given in the following table.

+-----------------------------------------------+------------------+--------+-----------+
| Variant                                       | Stream           | Stalls | Window    |
|                                               |                  |        | (cycles)  |
+===============================================+==================+========+===========+
| recipe: VF 0 to 127 for 1,500 cycles          | slice 0 egress   | 751    | 8,792     |
+-----------------------------------------------+------------------+--------+-----------+
| every entry of every slice old, uniform       | slice 1 ingress  | 1,155  | 9,325     |
| traffic                                       |                  |        |           |
+-----------------------------------------------+------------------+--------+-----------+
| the same, reads of the top's tiers only       | slice 2 ingress  | 1,159  | 9,316     |
+-----------------------------------------------+------------------+--------+-----------+
| even tenants old                              | slice 3 ingress  | 1,146  | 9,321     |
+-----------------------------------------------+------------------+--------+-----------+
| every entry old, new traffic on entries with  | slice 2 ingress  | 1,194  | 9,411     |
| the lowest threshold, one top tenant bank     |                  |        |           |
+-----------------------------------------------+------------------+--------+-----------+
| recipe with that new traffic                  | slice 1 egress   | 847    | 8,838     |
+-----------------------------------------------+------------------+--------+-----------+
| every entry old, each stream on a bank of its | slice 1 egress   | 1,349  | 9,478     |
| own at every level                            |                  |        |           |
+-----------------------------------------------+------------------+--------+-----------+
| ``stall_collide``: both streams on different  | slice 1 ingress  | 5,392  | 9,436     |
| entries of one bank (fails)                   |                  |        |           |
+-----------------------------------------------+------------------+--------+-----------+

Seeds 21 and 33 gave at most 1,369. The ``stall`` run also passes in the
four-state simulator (at most 1,354).

Diagnosis
=========

In the every-entry variant both top tenant banks stay full for the first
1,100 cycles or so, each taking a spill every second cycle, while the VF
banks take a quarter of a spill a cycle each; the remaining VF spills then
drain at about 0.47 a cycle a bank for 500 cycles, behind the tenants,
because each slice's up link alternates VF and tenant messages and its
receive queue keeps order. Nearly every cycle of the first 1,800 to 2,000
stalls, and none after. That is the plan's 1,024-cycle tenant flush and a
VF tail, within the bound (Specification, section 5.4).

In ``stall_collide`` the slice takes about 1.07 events a cycle before the
advance too, because each pair of events on one bank costs a cycle
(Interface, section 10), which the window counts as stalls. The interface
had claimed one event a cycle on both streams outside the window without
excepting collisions, and bounded the window's stalls the same way; the
requirements say that a bank collision costs a cycle. Sections 4.1 and 4.4
of the Interface and section 5.4 of the Specification now except the
cycles that collisions cost. ``stall_collide`` stays in the bench as it
was written, failing against the bound as first stated.

The 2,106 cycles were not seen again. The probe's traffic may have met
bank collisions; that is not confirmed.

Not run
=======

BANKS = 2, ring CLEAR and RAW_WRITE during the change, double-bit errors,
and an overflow storm at the advance. ``stall`` is not in the sign-off
command's run list, whose 40-second budget the eight runs already take
about 30 s of.
