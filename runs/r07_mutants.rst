.. =============================================================================
.. r07_mutants.rst  --  mutant checks of both levels
.. =============================================================================

===============================
r07  Mutant checks, both levels
===============================

The sign-off command's mutant check (``--only mutants -j 2``) was run at
both levels. It first failed at the top before drawing any mutant, because
four bench runs failed on the RTL as the check reads it. The check reads the
RTL through another front end, which turned the top control's variable
part-select write of its DATA words into an out-of-range select, so only
DATA0 was written (review row D5). Each word now has its own address
compare. The check then ran, and the bench was given further checks for
every survivor that a port can show. The scores are given in the following
table (caught out of drawn).

+--------+-----------+---------------+---------------+------+
| Level  | Group     | First run     | After the new | Bar  |
|        |           |               | checks        |      |
+========+===========+===============+===============+======+
| top    | all       | 24 of 30      | 25 of 30      | 26   |
+--------+-----------+---------------+---------------+------+
| top    | control   | 12 of 20      | 17 of 20      | 14   |
+--------+-----------+---------------+---------------+------+
| slice  | all       | 25 of 30      | 29 of 30      | 26   |
+--------+-----------+---------------+---------------+------+
| slice  | control   | 13 of 20      | 15 of 20      | 14   |
+--------+-----------+---------------+---------------+------+

The slice passes both bars. The top misses the first by one. At the top's
size the check printed "survivors were not tried for differences that no
output uses: the design is too large", so it could not replace a survivor
that changes no output. Each of the five survivors of that group was run
against all eight bench runs on a rebuilt mutant bench, and each was read
against the RTL. None changes anything that a port can show:

- 0, a port-class response bit. It flips the held response word only
  while the response valid is low, and the slice control takes the word
  only when valid is high.
- 6, an input queue entry address bit. It only lets a sweep start early.
  An old event still in the input queue reaches its bank within a few
  cycles and is handled there as an old-epoch update, while a bank's sweep
  takes 64 rows or more.
- 16, a merge turn bit. It changes the order of spills into one tier bank,
  whose adds commute, and every request is still served in time.
- 19, the inverted clock of one wide flow bank's clock gate. That bank
  issues an operation only every other cycle, and its gated stages are read
  only while their valid flops say so.
- 28, the write enable of the top's port-class memory stuck at 1. Every
  operation rewrites its own row three cycles later, and the only operation
  that can read that row in between takes the forwarded word.

This reasoning was not proved by any tool. The top's mutant check stays
open in the pending list, with the reason that the check cannot try
survivors at this size.

The bench's eight runs take 28.6 s together in Verilator on a loaded
machine, within the 40 s limit.
