r14: port clock balance and the ECO's setup swap, from an empty build folder
===========================================================================

``make signoff`` ran on a clean checkout of commit fb1b0ad with an empty
build folder, 4 threads for every stage but detailed routing (8), in 122
minutes with the own checks. It added two fixes to r13: after the tree,
the early ``hq_clk`` leaves get BUFx2 delay buffers at their inputs until
the port registers are within 25 ps of the latest, and the ECO stage swaps
LVT cells on failing setup paths to their SLVT twins.

.. code-block:: text

   hq_clk round 0: 26 early leaves of 55 delayed, latest port register at 296.5 ps
   hq_clk round 4: 4 early leaves of 55 delayed, latest port register at 296.5 ps
   Port clock delay buffers: 115
   ECO: 76 cells swapped to SLVT on setup paths, worst setup slack -23.915647335920095 ps before and 1.6449064398573536 ps after
   ECO: added 1 cells (BUFx2_ASAP7_75t_L 1), resized 0, moved 0, removed 0; 2 nets to route again
   ECO: 0 routing violations left
   hq_clk   registers  slow      703     248.1     264.5     276.0      16.4
   hq_clk   registers  fast      703     129.1     146.3     164.8      18.4
   SIGNOFF FAIL shiba_veu (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, slack, rebuilt; not applicable: frozen, antenna, levels, record

Both fixes worked. The ``hq_clk`` port registers came within 16.4 ps of
their mean at SS and 18.4 ps at FF (59.1 ps in r13), and setup at SS
passed at sign-off (+16.0 ps; the pending row for it matched nothing and
failed ``slack``). The swap took 76 cells, which moved the SLVT share from
6.2% to 6.4%.

The run is not signed off, because the delay buffers were named like
their output nets (``port_clock_delay_N`` for both). The written netlist
then declares a wire and a cell of one name, which Yosys refuses:

.. code-block:: text

   error run: yosys exited with 1: .../final.v:233093: ERROR: Cannot add cell `\port_clock_delay_0' because a signal with the same name was already created at .../final.v:58553.7-58553.25!

Every check that reads the netlist failed with it (gatesim, equiv, rtl,
structure, crossings, power, ir, and the four-state reset check), and the
shared name in the SPEF name map left 103 of those nets without
parasitics at sign-off. The clock and hold figures of this run are
therefore not final. The buffers are now named
``port_clock_delay_buffer_N`` (commit 4afae3c). ``rebuilt`` failed on the
committed views of r12, as expected.
