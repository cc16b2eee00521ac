.. =============================================================================
.. r01_first_synthesis.rst  --  first synthesis and the choice of BANKS
.. =============================================================================

========================================
r01  First synthesis and choice of BANKS
========================================

Both levels were synthesized at full size on the RTL of commit 73f2031
(``make synth``, slow corner, 4 threads). ``BANKS`` = 2 was synthesized from a
copy of the same RTL with only the package changed, and the workload run of
the testbench was repeated on that copy.

The cell counts are given in the following table. The top counts its own
cells, with the slices as blocks.

+-----------------+--------------+-----------+----------------+-----------+
| Level           | Planned      | BANKS = 4 | BANKS = 2      | Macros    |
|                 |              |           |                | (4 / 2)   |
+=================+==============+===========+================+===========+
| Slice           | 70,000       | 105,468   | 61,528         | 16 / 8    |
+-----------------+--------------+-----------+----------------+-----------+
| Top, own cells  | 35,000       | 79,366    | 70,222         | 7 / 4     |
+-----------------+--------------+-----------+----------------+-----------+
| Block           | 315,000      | 501,238   | 316,334        | 71 / 36   |
+-----------------+--------------+-----------+----------------+-----------+

Two banks come nearer the planned size, but they cannot carry the required
two events per cycle. With two banks a level's two updates per cycle load
each bank at one update per cycle, the same as its issue rate, so every
bank collision adds to a queue that never drains. The workload run showed
it on that copy::

    FIGURE slice_events_per_cycle 1.8340
    slice 1  egress: 254 cycles offered and not taken in the window

The same run on ``BANKS`` = 4 printed ``FIGURE slice_events_per_cycle
2.0000``. ``BANKS`` therefore stays at 4, and the planned sizes in the
specification are corrected to the measured ones.

Most of the excess is registers. The slice has 26,024 register bits and the
top 20,668, and ASAP7 has no flip-flop with an enable, so nearly every held
register bit also costs a multiplexer. The largest stores are the bank
queues and spill FIFOs, the bank pipelines, the top's receive queues and
the wide tier pipelines.

The synthesized netlists missed the clock, as given in the following table.
The slice's worst paths were the narrow bank's stage 4, the wide flow add
and the bank response into the slice control. The top's were the wide tier's
forwarding select, add and saturation in one stage.

+-----------------+-------------+----------------+-----------------+
| Level           | SLVT share  | WNS, ideal     | Layout estimate |
|                 |             | clocks (ps)    | of synthesis    |
+=================+=============+================+=================+
| Slice           | 7.3%        | -176.4         | missed by 50 ps |
+-----------------+-------------+----------------+-----------------+
| Top             | 2.3%        | -202.4         | missed by 89 ps |
+-----------------+-------------+----------------+-----------------+

The long paths were then pipelined in the RTL (run r02). Not checked here:
the ``BANKS`` = 2 netlists were not placed, and that copy was not run
through any bench run but the workload.
