.. =============================================================================
.. r04_top_routed_hold.rst  --  hold lost after routing and its repair
.. =============================================================================

=======================================
r04  Hold lost after routing at the top
=======================================

After the first clean detailed route of the top (run r03, pass top5),
hold failed on 104 endpoints, worst -31.0 ps at FF and -11.2 ps at SS
(TNS -0.93 ns). The endpoints were the scan inputs of the up-link receive
slots and the merge counters, whose routed wires came out shorter than
the global route's estimate, so the hold buffers chosen before routing no
longer covered them.

The route stage now repairs hold once more on the extracted wires after
the first detailed route, with a margin of 5 ps, and routes the touched
nets again. In pass top6 this added 2,497 buffers on 171 endpoints, and
the figures are given in the following table.

+--------+-----------------+-----------+------------------+-------+
| Pass   | Setup WNS (ps)  | TNS (ps)  | Hold WNS (ps)    | DRC   |
+========+=================+===========+==================+=======+
| top5   | -110.1          | -70,769   | -31.0 FF,        | 0     |
|        |                 |           | -11.2 SS         |       |
+--------+-----------------+-----------+------------------+-------+
| top6   | -110.1          | -70,830   | +0.9 FF,         | 0     |
|        |                 |           | +16.8 SS         |       |
+--------+-----------------+-----------+------------------+-------+

Setup did not move. The second route left no violation.
