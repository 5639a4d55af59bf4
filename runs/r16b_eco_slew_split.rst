r16b: the ECO's slew split on r16's routed block
================================================

The ECO stage, the views, ``signoff run`` and the own checks ran again at
commit f2f1f9e on a copy of run r16's build folder, so that r16's routed
block (commit 146abbe, built from an empty build folder) went through the
new ECO. ``make signoff`` redid only the stages whose inputs had changed,
from the ECO on. The ECO now reads the pins over the slew limit from the
extracted wires and moves them to a BUFx4 at their centre, and it swaps
cells to SLVT again after its repairs.

.. code-block:: text

   ECO: 84 cells swapped to SLVT on setup paths, worst setup slack -17.637447128880847 ps before and 0.006217248962743778 ps after
   ECO: net10883 gives 16 sinks over the slew limit to slew_split_0_buffer
   ECO: 0 more cells swapped to SLVT after repair, worst setup slack 0.006217248962743778 ps before and 0.006217248962743778 ps after
   ECO: added 2 cells (BUFx4_ASAP7_75t_L 1 BUFx3_ASAP7_75t_L 1), resized 0, moved 0, removed 0; 4 nets to route again
   ECO: scan_enable_tile_3_6_out is routed again after DRT-1231
   ECO: 0 routing violations left
   PASS  electrical   13 of 13 items passed, 154 s
   PASS  slack        36 of 36 items passed, 160 s
   SIGNOFF FAIL shiba_veu (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record
   own checks passed

Every group passed but ``rebuilt``, which compared the views just built
with r12's, still committed at that commit. The views of this run are now
committed, and ``signoff run --only lock,rebuilt`` with them passed (9 of
9). A trial of the ECO before its second swap, on a copy of r16's base
results, made the same changes and gave the same final report.

The split buffer sits on setup paths into the wake queue, and the worst
SS setup slack fell from r16's +15.4 ps to +8.0 ps. The flow's own report
of the ECO database read -5.8 ps there, against -0.0 ps for r16's, as its
extraction reads about 14 ps below sign-off's. The ECO's second swap saw
no miss, because the changed nets carry no parasitics until they are
routed again.

.. list-table::
   :header-rows: 1

   * - class
     - r16
     - r16b
   * - setup, ``func``, SS / TT / FF
     - +15.4 / +114.5 / +156.9 ps
     - +8.0 / +114.4 / +156.6 ps
   * - hold, SS / TT / FF (both modes)
     - +17.4 / +12.6 / +8.2 ps
     - +17.4 / +12.5 / +8.2 ps
   * - slew, worst pin
     - 0.337 ns at FF, 16 pins over 0.32
     - 0.312 ns at FF, 0 pins over
   * - cells placed, cell area
     - 61,951, 8,847.5 um2
     - 61,952, 8,847.6 um2

The own checks passed: scan shift through the eight chains, the
four-state reset check, SLVT 6.6%, port registers within 17.5 ps of their
mean (``hq_clk`` at SS), and 15.4% and 13.3% of the M6 and M7 tracks.
Not run on this database: ``make views-compare`` and ``make
feed-spacing``, whose figures in the integration notes are r16's.
