r18: SIGNOFF PASS from an empty build folder at commit b1aa340
===============================================================

``make signoff`` ran on a clean checkout of commit b1aa340, the first
commit that holds the views of r16b, with an empty build folder and 4
threads for every stage but detailed routing (8). It took 130 minutes with
the own checks, part of them beside run r19. Sign-off passed every group
that applies, and every own check passed.

.. code-block:: text

   Port clock delay buffers: 45
   ECO: 84 cells swapped to SLVT on setup paths, worst setup slack -17.637447128880847 ps before and 0.006217248962743778 ps after
   ECO: net10883 gives 16 sinks over the slew limit to slew_split_0_buffer
   ECO: scan_enable_tile_3_6_out is routed again after DRT-1231
   PASS  rebuilt      9 of 9 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS shiba_veu: 30 passed; not applicable: frozen, antenna, levels, record
   PASS: SLVT 6.6% of standard cells (limit 28%)
   PASS: port registers within 30 ps of their mean at slow
   PASS: port registers within 30 ps of their mean at fast
   RESET X CHECK PASSED

The scan shift flushed all eight chains (911 to 1,355 flops) with no
mismatch and no unknown, and the track share stayed at 15.4% of M6 and
13.3% of M7 track length. Every view that it built is byte for byte the
one committed, and ``signoff run --record`` left ``runs/signoff.csv``
unchanged, so the figures of r16b, r17 and r18 are the same.

``signoff run --release`` on r17's build, with the r16b views in its
checkout, also passed (``SIGNOFF PASS shiba_veu: 31 passed; not
applicable: frozen, antenna, levels``), so the release bars add nothing
that this block misses.

DRT-1231 in the ECO route
-------------------------

The ECO's first detailed route stopped again on the ``SE`` pin of
``u_sequencer.g_need[19].mask_q[4]$_DFF_P_``, and the second attempt
routed clean. We compared that flop and its neighbourhood in the routed
block before the ECO and in the ECO's database. The flop keeps its master,
place and orientation, and every cell within 2 um of it but the fillers,
which the ECO removes and the base route did not have either, is
unchanged. OpenROAD's pin access gives the flop's five pins the same
preferred access points in both databases. The stop therefore does not
come from a cell that the ECO inserted or moved. It comes from the
router's handling of the untouched wire that reaches the pin's M2 bar away
from its access point, and the retry that routes that net from its guides
stays as the fix.

.. list-table::
   :header-rows: 1

   * - class
     - r17
     - r18
   * - setup slack, SS / TT / FF (ps)
     - +8.0 / +114.4 / +156.6
     - +8.0 / +114.4 / +156.6
   * - hold slack, SS / TT / FF (ps)
     - +17.4 / +12.5 / +8.2
     - +17.4 / +12.5 / +8.2
   * - hold buffers
     - 1,177
     - 1,177
   * - clock-pin slew at TT (ps)
     - 25.1
     - 25.1
   * - pins over slew or capacitance
     - 0
     - 0
   * - routing DRC
     - 0
     - 0
   * - static IR drop at SS
     - 1.54%
     - 1.54%
   * - cells at synthesis / placed
     - 56,307 / 61,952
     - 56,307 / 61,952
   * - die area (um2)
     - 26,902
     - 26,902
   * - sign-off verdict
     - FAIL (rebuilt, old views in the checkout)
     - PASS
