r03: first clock-tree trial
===========================

The placed design of r02 went through clock-tree synthesis with a BUFx12
tree, clock wires estimated on M5, macro clock pins moved onto the leaf
nets of the register tree, and timing repair at SS and FF after the SDC was
read again.

.. code-block:: text

   [INFO RSZ-0046] Found 7574 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 12024 hold buffers.
   cts final report_wns
   wns max -191.46

Skew was 218 to 249 ps on ``clk`` and 150 to 166 ps on ``hq_clk`` over
several variants of the tree options. The tree builder balances the
branches behind the 176 clock gates coarsely against the free-running
port registers, and the skew became setup loss (-191 ps) and hold repair
(12,024 buffers, 8% of the area, still 37 ps short). The worst hold
groups were scan inputs (1,622 endpoints, -54 ps), flop data (335, -49 ps)
and macro write data and addresses (-33 to -17 ps).

This run decided that the clock structure needs its own work before
routing: a trunk that reaches the clock gates at matched depth, or gates
placed beside their registers, and a skew target at the port registers of
30 ps. It is the first item of the full pass.
