.. =============================================================================
.. index.rst  --  table of layout and sign-off runs
.. =============================================================================

====
Runs
====

Every run that decided something is listed in the following table, with a
record of its own. Setup figures are at the slow corner (SS, 0.63 V, 100 C)
in the functional mode, and hold figures at the worse of the slow and fast
corners. Overflow counts the global-route tracks over the adjusted capacity
(0 means no edge over its real capacity). DRC is the router's violation
count after detailed routing. Figures before sign-off come from the flow's
own timer.

+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| Run        | Level       | Stage reached  | WNS (ps) | TNS (ps)  | Hold WNS | Overflow | DRC          | Area             |
|            |             |                |          |           | (ps)     |          |              |                  |
+============+=============+================+==========+===========+==========+==========+==============+==================+
| r01        | ctr_slice   | synthesis      | -176.4   | -256,498  | -        | -        | -            | 105,468 cells    |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r01        | kerrera_ctr | synthesis      | -202.4   | -         | -        | -        | -            | 79,366 cells     |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r02 slice1 | ctr_slice   | global route   | +0.4     | 0         | met      | 0        | -            | 28,616 um2, 77%  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r02 slice2 | ctr_slice   | detailed route | -        | -         | -        | 0        | 1,754 then 1 | -                |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r02 slice4 | ctr_slice   | detailed route | +26.2    | 0         | +11.6    | 0        | 0            | 28,515 um2, 77%  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r03 top3   | kerrera_ctr | global route   | -175.5   | -223,648  | -        | 72,080   | -            | 115,472 cells    |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r03 top5   | kerrera_ctr | detailed route | -110.1   | -70,769   | -31.0    | 3,727    | 0            | 186,061 um2, 68% |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r04 top6   | kerrera_ctr | detailed route | -110.1   | -70,830   | +0.9     | 3,727    | 0            | 186,264 um2, 68% |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r05        | ctr_slice   | detailed route | +5.8     | 0         | +5.2     | 0        | 0            | 30,025 um2, 78%  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r05        | kerrera_ctr | detailed route | -103.2   | -17,127   | +7.6     | 3,510    | 0            | 193,924 um2, 68% |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r06        | ctr_slice   | sign-off       | -13.8    | -37.3     | met      | -        | -            | -                |
|            |             | timing         |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r08        | ctr_slice   | detailed route | +10.5    | 0         | +14.1    | 0        | 0            | 30,121 um2, 78%  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r08        | kerrera_ctr | placement      | -56.2    | -302.6    | -        | -        | -            | 107,400 cells    |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r08        | kerrera_ctr | detailed route | -126.6   | -21,911   | -4.2     | -        | 0            | 196,420 um2, 69% |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r09        | ctr_slice   | placement      | +56.1    | 0         | -        | -        | -            | 118,045 cells    |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r09        | ctr_slice   | detailed route | +8.6     | 0         | +12.5    | -        | 0            | 30,071 um2, 78%  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r09        | kerrera_ctr | placement      | +58.9    | 0         | -        | -        | -            | 102,701 cells    |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r09        | kerrera_ctr | detailed route | -93.3    | -14,236   | -9.1     | -        | 0            | 195,129 um2, 68% |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r10 t1     | kerrera_ctr | clock tree     | -35.0    | -5,300    | -        | -        | -            | -                |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r10        | ctr_slice   | detailed route | +5.9     | 0         | +13.8    | 325      | 0            | 30,083 um2, 78%  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r10        | kerrera_ctr | detailed route | -60.9    | -24,764   | met      | -        | 0            | -                |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r10 x5     | kerrera_ctr | detailed route | -51.5    | -18,796   | +5.1     | 453      | 0            | -                |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r11        | ctr_slice   | placement      | +51.8    | 0         | -        | -        | -            | 117,400 cells    |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r11        | ctr_slice   | sign-off       | +6.4     | 0         | +12.7    | 325      | 0            | 30,083 um2, 78%  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r11        | kerrera_ctr | placement      | +52.3    | 0         | -        | -        | -            | 103,051 cells    |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r11        | kerrera_ctr | ECO on the     | -26.9    | -7,308    | +5.2     | 453      | 0            | 194,317 um2, 68% |
|            |             | routed top     |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r11        | kerrera_ctr | sign-off       | -8.8     | -8.8      | +5.6     | 453      | 0 (DRC       | -                |
|            |             | timing         |          |           |          |          | passes)      |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r12 x1     | kerrera_ctr | ECO with full  | -288.0   | -96,804   | -        | -        | -            | -                |
|            |             | slew repair    |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r12        | ctr_slice   | placement      | +52.5    | 0         | -        | -        | -            | 117,618 cells    |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r12        | ctr_slice   | sign-off       | +9.1     | 0         | +8.3     | 755      | 0 (DRC       | 30,042 um2, 78%  |
|            |             |                |          |           |          |          | passes)      |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r12        | kerrera_ctr | placement      | +55.6    | 0         | -        | -        | -            | 102,506 cells    |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r12        | kerrera_ctr | ECO on the     | -25.5    | -7,896    | +2.3     | 643      | 0            | 194,696 um2, 68% |
|            |             | routed top     |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r12        | kerrera_ctr | sign-off       | -6.9     | -392.5    | +7.1     | 643      | 0            | -                |
|            |             | timing         |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r13 x1     | kerrera_ctr | ECO, top reset | -55.8    | -1,453    | -        | -        | 0            | 88,288 cells     |
|            |             | bound in its   |          |           |          |          |              |                  |
|            |             | constraints    |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r13 x3     | kerrera_ctr | ECO, three     | -12.6    | -12.6     | -        | -        | 0            | -                |
|            |             | rounds         |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r13        | ctr_slice   | placement      | +54.0    | 0         | -        | -        | -            | 117,449 cells    |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r13 x2     | ctr_slice   | sign-off,      | -2,930.7 | -13,500   | -        | -        | 0            | 110,593 cells    |
|            |             | reset quarter  | (shift)  | (shift)   |          |          |              |                  |
|            |             | named by the   |          |           |          |          |              |                  |
|            |             | port           |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r13        | ctr_slice   | sign-off       | +5.7     | 0         | +4.1     | 501      | 0 (DRC       | 30,045 um2, 78%  |
|            |             |                |          |           |          |          | passes)      |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r13        | kerrera_ctr | placement      | +56.6    | 0         | -        | -        | -            | 102,315 cells    |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r13        | kerrera_ctr | ECO on the     | -4.3     | -25       | +7.7     | 1,036    | 0            | 194,692 um2, 68% |
|            |             | routed top     |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r13        | kerrera_ctr | sign-off,      | -        | -         | -        | -        | -            | -                |
|            |             | ended by the   |          |           |          |          |              |                  |
|            |             | memory limit   |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r14 x1     | ctr_slice   | ECO, SRAM      | +4.7     | 0         | -        | -        | 0            | -                |
|            |             | clock buffers  |          |           |          |          |              |                  |
|            |             | halfway        |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r14        | ctr_slice   | placement      | +52.5    | 0         | -        | -        | -            | 117,486 cells    |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r14        | ctr_slice   | sign-off       | +9.3     | 0         | +4.0     | 610      | 0 (DRC       | 29,958 um2, 77%  |
|            |             | (SIGNOFF PASS) |          |           |          |          | passes)      |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r14        | kerrera_ctr | placement      | +53.3    | 0         | -        | -        | -            | 104,422 cells    |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r14        | kerrera_ctr | ECO on the     | +6.3     | 0         | +11.3    | 2,477    | 0            | 194,742 um2, 68% |
|            |             | routed top     |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r14        | kerrera_ctr | sign-off,      | +10.3    | 0         | +2.9     | 2,477    | 0 (DRC       | 194,742 um2, 68% |
|            |             | second whole   |          |           |          |          | passes)      |                  |
|            |             | run (fails     |          |           |          |          |              |                  |
|            |             | drop only)     |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r15        | kerrera_ctr | placement      | +57.2    | 0         | -        | -        | -            | 104,180 cells    |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r15 x1     | kerrera_ctr | sign-off slack | -6.2     | -10.4     | -        | 398      | 0            | 194,393 um2, 68% |
|            |             | check alone    |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r15 x2     | kerrera_ctr | ECO, 20 ps     | -20.6    | -102.6    | -        | 398      | -            | -                |
|            |             | repair margin  |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r15        | kerrera_ctr | ECO on the     | +5.1     | 0         | +12.2    | 398      | 0            | 194,387 um2, 68% |
|            |             | routed top     |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r15        | kerrera_ctr | sign-off slack | +2.8     | 0         | +1.8     | 398      | 0            | 194,387 um2, 68% |
|            |             | check alone    |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r15        | kerrera_ctr | sign-off,      | +2.8     | 0         | +1.8     | 398      | 0 (DRC       | 194,387 um2, 68% |
|            |             | whole run      |          |           |          |          | passes)      |                  |
|            |             | (SIGNOFF OPEN) |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r21 a      | kerrera_ctr | ECO stopped    | -35.7    | -1,198.9  | -        | -        | -            | -                |
|            |             | (ODB-0368)     |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r21 c      | kerrera_ctr | ECO on the     | -11.6    | -57.3     | -        | -        | 0            | -                |
|            |             | routed top     |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r21 d      | kerrera_ctr | ECO, router's  | -64.7    | -1,147.4  | -        | -        | 0            | -                |
|            |             | repair prices  |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r21        | ctr_slice   | placement      | +57.4    | 0         | -        | -        | -            | 119,015 cells    |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r21        | ctr_slice   | ECO on the     | +4.2     | 0         | +4.5     | 811      | 0            | 30,248 um2, 78%  |
|            |             | routed slice   |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r21        | ctr_slice   | sign-off       | +3.9     | 0         | +3.5     | 811      | 0 (DRC       | 30,248 um2, 78%  |
|            |             | (SIGNOFF PASS) |          |           |          |          | passes)      |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r21        | kerrera_ctr | placement      | +56.6    | 0         | -        | -        | -            | 102,643 cells    |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r21        | kerrera_ctr | ECO on the     | +1.7     | 0         | +10.9    | 2,262    | 0            | 194,069 um2, 68% |
|            |             | routed top     |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r21        | kerrera_ctr | sign-off slack | +12.6    | 0         | +6.9     | 2,262    | 0            | 194,069 um2, 68% |
|            |             | check alone    |          |           |          |          |              |                  |
|            |             | (slow corner)  |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r21        | kerrera_ctr | sign-off,      | +12.6    | 0         | +6.9     | 2,262    | 0 (DRC       | 194,069 um2, 68% |
|            |             | whole run      |          |           |          |          | passes)      |                  |
|            |             | (SIGNOFF FAIL: |          |           |          |          |              |                  |
|            |             | clocks,        |          |           |          |          |              |                  |
|            |             | electrical)    |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r21 x1     | kerrera_ctr | ECO, stream    | -33.8    | -439.3    | -        | -        | 0            | -                |
|            |             | hold bound     |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r21 x2     | kerrera_ctr | ECO sizing     | +3.9     | 0         | -        | -        | 0            | -                |
|            |             | kept scan      |          |           |          |          |              |                  |
|            |             | buffers        |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r22 a      | kerrera_ctr | ECO, scan tree | +2.7     | 0         | -        | 2,262    | 0            | -                |
|            |             | after repairs  |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r22 b      | kerrera_ctr | ECO, scan port | +4.1     | 0         | +10.6    | 2,262    | 0            | -                |
|            |             | buffers, leaf  |          |           |          |          |              |                  |
|            |             | box rule       |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r22 c      | kerrera_ctr | ECO, stream    | +2.5     | 0         | -        | 2,262    | 0            | -                |
|            |             | hold bound     |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r22 d      | kerrera_ctr | ECO, slew pass | +4.8     | 0         | +9.9     | 2,262    | 0            | 194,039 um2, 68% |
|            |             | (kept)         |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r22        | ctr_slice   | sign-off, r21  | +3.9     | 0         | +3.5     | 811      | 0 (DRC       | 30,248 um2, 78%  |
|            |             | layout again   |          |           |          |          | passes)      |                  |
|            |             | (SIGNOFF PASS) |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r22        | kerrera_ctr | sign-off,      | +5.8     | 0         | +6.8     | 2,262    | 0 (DRC       | 194,039 um2, 68% |
|            |             | whole run      |          |           |          |          | passes)      |                  |
|            |             | (SIGNOFF OPEN: |          |           |          |          |              |                  |
|            |             | mutants, ir)   |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r25        | ctr_slice   | ECO, pins from | +6.1     | 0         | +2.2     | 883      | 0            | 30,147 um2, 78%  |
|            |             | the grid       |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r25 a      | kerrera_ctr | ECO, RTL       | -2.4     | -3.9      | +5.0     | 814      | 0            | 194,296 um2, 68% |
|            |             | 87a123e        |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r25 b      | kerrera_ctr | ECO, RTL       | -10.3    | -15.2     | +4.9     | 6        | 0            | 194,522 um2, 68% |
|            |             | de26452 (kept) |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r25 c      | kerrera_ctr | detailed route | -11.1    | -25.4     | -        | 1,068    | 0            | -                |
|            |             | (stream pins)  |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r29 c      | kerrera_ctr | ECO, r25 c     | -8.5     | -489.7    | +6.0     | 1,068    | 0            | 194,393 um2, 68% |
|            |             | finished       |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r29 d      | kerrera_ctr | ECO, flavour   | +5.0     | 0         | +5.8     | 1,012    | 0            | 194,145 um2, 68% |
|            |             | passes (kept)  |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r29 e      | kerrera_ctr | ECO, stream    | +5.3     | 0         | +5.2     | 1,012    | 0            | 194,170 um2, 68% |
|            |             | hold margin 40 |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r29        | ctr_slice   | sign-off, r25  | +3.2     | 0         | +2.3     | 883      | 0 (DRC       | 30,147 um2, 78%  |
|            |             | layout         |          |           |          |          | passes)      |                  |
|            |             | (SIGNOFF PASS) |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r29        | kerrera_ctr | sign-off,      | -19.2    | -30.7     | -5.1     | 1,012    | 0 (DRC       | 194,145 um2, 68% |
|            |             | build d        |          |           |          |          | passes)      |                  |
|            |             | (stopped       |          |           |          |          |              |                  |
|            |             | before its     |          |           |          |          |              |                  |
|            |             | verdict, slack |          |           |          |          |              |                  |
|            |             | fails)         |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r30 f      | kerrera_ctr | ECO on r29 d,  | +4.4     | 0         | +4.1     | 1,012    | 0            | r29 d's cells,   |
|            |             | sign-off       |          |           |          |          |              | flavours only    |
|            |             | parasitics     |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r30        | kerrera_ctr | sign-off,      | +3.0     | 0         | +7.2     | 1,012    | 0 (DRC       | r29 d's cells,   |
|            |             | build f        |          |           |          |          | passes)      | flavours only    |
|            |             | (FAIL: stale   |          |           |          |          |              |                  |
|            |             | slack rows,    |          |           |          |          |              |                  |
|            |             | drop 7.13%)    |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+
| r31        | kerrera_ctr | sign-off,      | +3.0     | 0         | +7.2     | 1,012    | 0 (DRC       | r29 d's cells,   |
|            |             | build f        |          |           |          |          | passes)      | flavours only    |
|            |             | (OPEN: mutants |          |           |          |          |              |                  |
|            |             | and ir on      |          |           |          |          |              |                  |
|            |             | tool: rows)    |          |           |          |          |              |                  |
+------------+-------------+----------------+----------+-----------+----------+----------+--------------+------------------+

The records are, by run:

- r01, First synthesis and choice of BANKS.
- r02, Slice passes to a clean route.
- r03, Top congestion between the slices and tiers.
- r04, Hold lost after routing at the top.
- r05, Both levels routed on the fixed RTL.
- r06, First sign-off timing run of the slice.
- r07, Mutant checks, both levels.
- r08, Both levels built from a clean checkout.
- r09, Clean build with the committed wire RC fit.
- r10, The top's clock structure and the slices' event ports.
- r11, Layout and sign-off of both levels.
- r12, Memory straps, the ECO's slew pass and sign-off.
- r13, Port buffers, the reset budget, event inputs and the ECO's rounds.
- r14, The slice's drop beside memories.
- r15, Layout-only bounds: the reset's share and the stream.
- r16, Epoch-change stall measured at the ports (bench runs, no layout).
- r17, Bench checks: sweep end and drain order, stall net of collisions (no layout).
- r18, The top's mutant survivors read again (no layout, no change).
- r19, Byte-overflow bursts: the byte_burst run fails (no layout, RTL unchanged).
- r20, The staggered byte limit: reference model and bench (no layout).
- r21, Layout and sign-off of both levels on the staggered byte limit.
- r22, The top's scan-control tree, clock leaves and stream hold in the ECO.
- r23, The wide tier's D3 guard seen to fail on its own (no layout).
- r24, The top's control-logic mutant survivors: 97 caught by byte_limit (no layout).
- r25, Layout round: register and ring faults, slice pin tracks from the grid, the top's views.
- r26, Bench tests for the DATA register and held ring answers; crossing failed on the first fix and passes on commit de26452 (no layout).
- r27, The epoch-change stall bound in the sign-off run lists: stall_every_entry and stall_net added, the lists over 40 s (no layout).
- r29, The top's last setup misses: stream pins and flavour steps; the slice signed off, the top's sign-off slack fails on the slices' clock branch.
- r30, The slices' clock branch trimmed on sign-off's parasitics: the top's sign-off slack passes; the run fails on stale pending rows and the drop check.
- r31, The top's whole sign-off on build f with the pending rows as they stand: SIGNOFF OPEN on the mutant and drop checks' tool: rows (no layout).
