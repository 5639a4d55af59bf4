r16: the picker review's RTL, from an empty build folder
========================================================

``make signoff`` ran on a clean checkout of commit 146abbe with an empty
build folder, 4 threads for every stage but detailed routing (8), in 128
minutes with the own checks. The RTL is the first since r12: the picker
never grants against a due woken thread and lets idle turns go only where
no woken thread can be granted (design review A3), and a head that fails
its check is woken again by a response looked up in that cycle (row S1).
The flow is r14's with the port clock delay buffers renamed.

.. code-block:: text

   Port clock delay buffers: 45
   ECO: 84 cells swapped to SLVT on setup paths, worst setup slack -17.637447128880847 ps before and 0.006217248962743778 ps after
   ECO: 16 slew, 0 capacitance and 0 fanout misses, 0 clock leaves over 62.0 ps, worst hold slack 9.287487482885869 ps
   ECO: added 1 cells (BUFx3_ASAP7_75t_L 1), resized 0, moved 0, removed 0; 2 nets to route again
   ECO: scan_enable_tile_3_6_out is routed again after DRT-1231
   ECO: 0 routing violations left
   fail slew/func/FF: 16 pins over; worst _073513_/A 0.3371 ns (at most 0.32), _073514_/A1 0.3371 ns (at most 0.32)
   SIGNOFF FAIL shiba_veu (not signed off): 28 passed; failed: electrical, rebuilt; not applicable: frozen, antenna, levels, record

Synthesis gave 56,307 cells (51,561 logic), and the picker's paths stayed
off the worst list: the worst SS setup path is still the wake lookup,
from ``capture_tag[0]`` into the wake queue, at +15.4 ps after the ECO's
84 swaps. Setup and hold passed at every corner in both modes, and the
own checks passed, the ``hq_clk`` port registers among them (17.5 ps from
their mean at SS, 15.3 ps at FF, with 45 delay buffers).

``electrical`` failed on one net. A BUFx10 from placement drives 56 loads,
and its 16 farthest pins saw 0.337 ns at FF against 0.32 ns (70 ps at the
driver). The ECO saw all 16 from the extracted wires, but
``repair_design`` works from its own estimate, found two misses and
buffered a different net. The ECO now reads the pins over the limit from
the extracted wires and moves them to a buffer at their centre (commit
f2f1f9e). On this run's routed block that left no pin over the limit in
the flow's final report. The views committed were still r12's, so
``rebuilt`` failed as expected.

.. list-table::
   :header-rows: 1

   * - class
     - r12
     - r16
   * - setup, ``func``, SS / TT / FF
     - -9.1 / +118 / +173 ps
     - +15.4 / +114 / +157 ps
   * - hold, SS / TT / FF (both modes)
     - +27.0 / +17.6 / +6.5 ps
     - +17.5 / +12.6 / +8.2 ps
   * - hold buffers, tree and global route (and ECO)
     - 959 and 245 (and 1)
     - 953 and 224 (and 0)
   * - ``hq_clk`` port registers from their mean, SS / FF
     - 60.5 ps / not read
     - 17.5 / 15.3 ps
   * - slew, worst pin
     - 0.285 ns at SS
     - 0.337 ns at FF, 16 pins over
   * - cells at synthesis, logic, placed
     - 56,305, 51,580, 61,871
     - 56,307, 51,561, 61,951
   * - static IR drop
     - 1.54%
     - 1.54% (9.67 mV, VSS)
