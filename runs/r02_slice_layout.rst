.. =============================================================================
.. r02_slice_layout.rst  --  slice passes to a clean route
.. =============================================================================

==================================
r02  Slice passes to a clean route
==================================

The slice was taken from placement to detailed routing four times on the
netlist of run r01's RTL, with the flow's own timer at SS for setup and at
SS and FF for hold. The figures are given in the following table.

+-----------+-----------------+----------+----------+----------------+--------+
| Pass      | Stage           | WNS (ps) | TNS (ps) | Hold WNS (ps)  | DRC    |
+===========+=================+==========+==========+================+========+
| slice1    | placement       | +56.3    | 0        | -9.9 (FF, not  | -      |
|           |                 |          |          | yet repaired)  |        |
+-----------+-----------------+----------+----------+----------------+--------+
| slice1    | global route    | +0.4     | 0        | met            | -      |
+-----------+-----------------+----------+----------+----------------+--------+
| slice2    | detailed route  | -        | -        | -              | 1,754  |
|           |                 |          |          |                | then 1 |
+-----------+-----------------+----------+----------+----------------+--------+
| slice3    | detailed route  | -15.6    | -42.9    | +10.5          | 0      |
+-----------+-----------------+----------+----------+----------------+--------+
| slice4    | detailed route  | +26.2    | 0        | +11.6          | 0      |
+-----------+-----------------+----------+----------+----------------+--------+

Placement without timing repair had missed by 164 ps. A setup margin of
40 ps at placement (``repair_timing``) took it to +56 ps, and the stage
margins were then fixed in the settings of each level.

The first detailed route left 1,754 violations, almost all M4 and M5
spacing at the regfile pin columns. The macros' pins are all on M4 at one
edge, and the mirrored west column put its pins between two M5 tracks, so
M5 wires over the pins could not keep their spacing. Moving the column by
36 nm onto the M3 pitch left one violation, the gap that the same move
opened inside a back-to-back pair of wide macros. Pairs now move as one,
and the next route had none.

In slice3, hold repair at global route put four hold buffers on
``ctl_req_valid`` and broke its setup (-15.6 ps at route). In slice4
``scan_en`` is held at 0 in every stage, so the scan inputs' hold is still
repaired but functional setup is timed as in the functional mode, and one
repair call treats setup and hold together, which keeps the 20 ps margin.
Clock tree: 26,008 sinks, insertion 338 to 409 ps at SS and 193 to 237 ps
at FF; hold repair added 10,245 buffers, most of them on scan inputs.

Not checked in this run: sign-off timing, DRC and LVS of the GDS.
