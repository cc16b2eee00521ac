.. =============================================================================
.. r24_control_mutants.rst  --  the top's control mutant survivors
.. =============================================================================

===========================================
r24  Control mutant survivors of the top
===========================================

The top's mutant check on commit d6a1166 catches 16 of the 20 control
mutants and 25 of the 30 drawn over all modules. Each of the four control
survivors was read against the RTL, the Specification and the Interface to
find a stimulus that the Interface allows and that makes a port, the
snapshot stream or a register read differ. One such stimulus exists, for
survivor 97, and the ``byte_limit`` run now makes it. The other three
change no state that outlives a reset or a control access, and the reasons
and the runs that support them are given below.

1 Survivors
===========

The survivors are given in the following table.

+--------+------------------------------+----------------------------------------------------+
| Number | Place                        | Change                                             |
+========+==============================+====================================================+
| 91     | ``ctr_slice_ctrl.sv:105``    | reset of slice 2's ``parity_q`` stuck off, so the  |
|        |                              | register loads ``ctl_epoch`` in reset as well      |
+--------+------------------------------+----------------------------------------------------+
| 93     | ``ctr_narrow_bank.sv:907``   | queue entry 6 left out of ``old_now`` in slice 1,  |
|        |                              | VF bank 1                                          |
+--------+------------------------------+----------------------------------------------------+
| 97     | ``ctr_narrow_bank.sv:552``   | upper-bits compare of the egress byte limit stuck  |
|        |                              | at 0 in slice 1, VF bank 3                         |
+--------+------------------------------+----------------------------------------------------+
| 100    | ``ctr_narrow_bank.sv:283``   | ``ctl_wdata_q`` of slice 0, flow bank 3, loads in  |
|        |                              | every cycle instead of at the handshake            |
+--------+------------------------------+----------------------------------------------------+

The mutant netlist places them behind these bits of the run-time select::

    assign _051993_ = _005165_ & ~(_052059_[91]);
    assign _051995_ = _054221_ & ~(_052059_[93]);    // 3'h6 < queue_count
    assign _052000_ = _055553_ & ~(_052059_[97]);
    assign _052003_ = _012083_ | _052059_[100];

2 Findings
==========

2.1 Egress byte limit (97)
--------------------------

The byte test compares the upper 8 bits of the stored sum with those of
B(index), and takes the low 14 bits' carry only where they are equal
(Specification, section 3.4). Events alone never leave a stored sum above
B, so the strict compare decides nothing in normal traffic, and the carry
term alone finds every overflow. A RAW_WRITE writes any narrow word
(Interface, section 6.2), and the Specification requires the next update of
such an entry to spill its whole sum and write zero. With the mutant, an
egress sum above B is added to instead. When the stored bytes are 2^22 - 1,
one more byte carries out of the 22-bit field, and the entry holds zero
with 2^22 bytes lost from the VF level.

The ``byte_limit`` run now ends each of its two passes with such a
plant. Group 4 (ingress pass) or group 5 (egress pass) of every
slice is raw-written at all four levels with 2^22 - 1 bytes in the pass's
direction, and each slice then sends one byte-only event of 1 byte on that
group. The reference model already applies the limit rule to planted
entries, so it expects a spill of 2^22 bytes, and the pass's snapshot
checks it. Group 5 uses index 7 + 32k, so it covers bank 3 of every level,
the mutant's bank included. DATA is written once per pass, so the plants
cost 36 ring accesses and 3,304 cycles in all.

With the mutant on, the run fails at the first snapshot that holds the
plant::

    %Error: kerrera_ctr_tb.sv:142: Assertion failed in kerrera_ctr_tb.fail:
      cycle 66267: epoch 1 VF port 0 index 295: got ing 0 B 0 p,
      egr 2621440 B 0 p sat 0, expected ing 0 B 0 p, egr 6815744 B 0 p sat 0

2.2 Parity reset (91)
---------------------

``parity_q`` loads ``ctl_epoch`` in every cycle outside reset, and the
mutant makes it do so in reset as well. The top's epoch register and every
slice's logic are reset by synchronizers of the same design on the same
``rst_n`` and ``clk``, and each synchronizer holds its output for at least
two edges (Specification, section 7.4). The first edge clears the epoch
number, so ``ctl_epoch`` is 0, and the second loads that 0 into the
mutant's ``parity_q``. The register therefore holds 0 at every release, as
in the RTL, and differs only between the first and second reset edges. In
that cycle every valid bit is already cleared, and the flops without a
reset that sample the parity (the skid buffers' pin stamps, the bank stage
registers) are loaded again before a valid can qualify them. No port or
register read can show it.

The ``resets`` run already makes the case named for this mutant: sixteen
rounds of a full epoch, an ADVANCE and a core reset during the snapshot's
flushes, fifteen of them with epoch 1. Summed over the four slices, the
probe of section 3.2 counts 62 core resets taken with ``parity_q`` at 1 in
that run and 240 in ``crossing``, and no cycle after a release in which the
mutant's register would differ from the RTL's.

2.3 Old update in queue entry 6 (93)
------------------------------------

``old_now`` holds a bank's sweep open while an old-stamped update is
pushed, queued or in stages 2 to 4. The mutant drops queue entry 6 from
that test. It can matter only when the sweep has issued every row
(``sweep_issued_all``) while an old update still waits in the queue. The
slice starts the sweep only once no skid buffer or steering stage holds an
old-stamped event (Specification, section 5.1, rule 3), so at the start
every old update is already in the 8-entry queue and none can join later.
While a side operation waits, the queue head yields every fourth issue
(Specification, section 5.2), so each sweep row that is issued while the
queue holds entries follows three pops. The last old update leaves after
at most 8 pops, when at most 3 of the 128 rows (64 for tenants) have been
issued. A stall of the issue (spill slots, the raw-write gap) stops the
sweep and the queue alike.

In ``hot``, ``offsets`` and ``stall_net`` old updates were still queued
when the sweep began. The probe shows that at most 2 rows had been swept
before the last of them left, and that ``sweep_issued_all`` never met a
queued old update in any run.

2.4 Control write data (100)
----------------------------

``ctl_wdata_q`` is read only in stage 4 of a RAW_WRITE. The bank's
``ctl_wdata`` is the slice control's request register, which loads only
while ``ctl_req_ready`` is high. Ready falls on the edge that accepts a
request and rises again only after the unit's response, which the bank
raises the cycle after stage 4. The request register therefore holds the
handshake's word until stage 4 has read it, and a register that loads in
every cycle holds the same word there. A change of the data between
handshake and use, as a second request would make, cannot reach the
bank. The probe counts 153 RAW_WRITE operations at stage 4
over all runs, none with the word of the cycle before differing from
``ctl_wdata_q``.

3 Runs
======

3.1 Mutant netlist
------------------

The mutant bench was rebuilt as the sign-off command builds it, from the
mutant folder's ``mutated.v`` of commit d6a1166 with this worktree's RTL
wrappers, model and testbench (Verilator, ``-O1``, 4 threads). A run takes
``+signoff_mutant=N``, and without it the select is 150, which no mutant
uses. Each run was made as::

    prlimit --cpu=48 obj/bench +verilator+seed+1 +verilator+rand+reset+1 \
      +test=TEST +seed=SEED +period_ns=0.6896 [+signoff_mutant=N]

The ten runs of the sign-off list gave the following results, four runs at
a time on a loaded machine.

+---------------+--------------+-------------------------------+-----------------+
| Mutant        | Runs passed  | Failing run                   | Run time, total |
+===============+==============+===============================+=================+
| none          | 10 of 10     |                               | 61.3 s          |
+---------------+--------------+-------------------------------+-----------------+
| 91            | 10 of 10     |                               | 64.9 s          |
+---------------+--------------+-------------------------------+-----------------+
| 93            | 10 of 10     |                               | 63.0 s          |
+---------------+--------------+-------------------------------+-----------------+
| 97            | 9 of 10      | ``byte_limit``, VF 295 short  | 63.9 s          |
|               |              | by 4,194,304 egress bytes     |                 |
+---------------+--------------+-------------------------------+-----------------+
| 100           | 10 of 10     |                               | 67.3 s          |
+---------------+--------------+-------------------------------+-----------------+

Every FIGURE line of the passing runs matches the run without a mutant.

3.2 Probe of the RTL
--------------------

The three arguments of section 2 were checked on a scratch copy of the RTL
with counters added to ``ctr_slice_ctrl`` and ``ctr_narrow_bank``, built
with the committed testbench and run over all 15 runs that it has. The
copy was not kept. Every run passed but ``stall_collide``, which fails on
its stall bound as recorded in run r16, and its counts up to that point are
included. The counts, summed over every slice and bank, are given in the
following table. The first reset of a run starts from a random state, so
it can count as a reset with ``parity_q`` at 1.

+--------------------------------------------------------------+---------+----------------------+
| Count                                                        | Result  | Largest in           |
+==============================================================+=========+======================+
| Core resets taken with ``parity_q`` at 1                     | 346     | ``crossing`` (240)   |
+--------------------------------------------------------------+---------+----------------------+
| Cycles after a release with ``ctl_epoch`` of the cycle       | 0       |                      |
| before differing from ``parity_q`` (91)                      |         |                      |
+--------------------------------------------------------------+---------+----------------------+
| Largest sweep row reached with an old update queued (93)     | 2       | ``offsets``,         |
|                                                              |         | ``stall_net``        |
+--------------------------------------------------------------+---------+----------------------+
| Cycles with ``sweep_issued_all`` and an old update queued    | 0       |                      |
+--------------------------------------------------------------+---------+----------------------+
| RAW_WRITE operations at stage 4                              | 153     | ``hot`` (56)         |
+--------------------------------------------------------------+---------+----------------------+
| Of those, ``ctl_wdata`` of the cycle before differing from   | 0       |                      |
| ``ctl_wdata_q`` (100)                                        |         |                      |
+--------------------------------------------------------------+---------+----------------------+

3.3 Bench times
---------------

``make bench`` passes its twelve runs on the RTL before and after the
change. Only ``byte_limit`` changed, and the sign-off list's simulated
cycles rose from 684,837 to 688,141 (``byte_limit`` from 62,984 to
66,288). The machine's load rose from 1 to about 10 during the later
measurements, so the wall times moved by more than the change, and the
benches before and after were also run in turns. The times of the ten runs
of the sign-off list are given in the following table.

+------------------------------------------+------------------+------------------+
| Measurement                              | Before           | After            |
+==========================================+==================+==================+
| ``make bench``                           | 37.9 s (load 1)  | 48.2 s (load 10) |
+------------------------------------------+------------------+------------------+
| In turns, round 1 (load 8 to 10)         | 49.7 s           | 50.2 s           |
+------------------------------------------+------------------+------------------+
| In turns, round 2 (load 8 to 10)         | 50.0 s           | 50.6 s           |
+------------------------------------------+------------------+------------------+
| ``byte_limit``, simulated time           | 43 us            | 46 us            |
+------------------------------------------+------------------+------------------+

The change adds 0.5% of the list's cycles, about 0.2 s on the idle
machine's 37.9 s, which keeps the list under its limit of 40 s.

4 Open
======

The top's control score should rise to 17 of 20 when the sign-off mutant
check next runs on this bench, which was not run here. Survivors 91, 93
and 100 rest on reading the RTL and on the probe counts, and no tool proved
them equal to the design. Each changes state only where no later cycle can
read it, so no test at the ports can catch them. The bench times above
were taken beside a sign-off run, and the limit of 40 s was not measured on
an idle machine after the change.
