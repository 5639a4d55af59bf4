r19: sign-off of release 1.0 at commit 765a71a
==============================================

``make signoff`` ran on a clean checkout of commit 765a71a with an empty
build folder and 4 threads for every stage but detailed routing (8), in
part beside run r18. Against r18's commit b1aa340 it adds the pin limits,
operating conditions and supply pins that ``flow/scripts/model_limits.py``
writes into the timing models, the reference arrivals and power that
``make views-compare`` writes, and the integration notes that the
read-through of the hand-off asked for. It took 127 minutes with the own
checks.

.. code-block:: text

   ECO: 84 cells swapped to SLVT on setup paths, worst setup slack -17.637447128880847 ps before and 0.006217248962743778 ps after
   ECO: net10883 gives 16 sinks over the slew limit to slew_split_0_buffer
   ECO: scan_enable_tile_3_6_out is routed again after DRT-1231
   model_limits: build/flow/views/shiba_veu_func_SS.lib: 677 pins limited, VDD and VSS as supply pins
   PASS  rebuilt      9 of 9 items passed, 1 s
   SIGNOFF PASS shiba_veu: 30 passed; not applicable: frozen, antenna, levels, record
   PASS: SLVT 6.6% of standard cells (limit 28%)
   PASS: port registers within 30 ps of their mean at slow
   PASS: port registers within 30 ps of their mean at fast
   RESET X CHECK PASSED

The scan shift flushed all eight chains with no mismatch and no unknown,
and the track share stayed at 15.4% of M6 and 13.3% of M7 track length.
Every view that it built, the finished timing models included, is byte for
byte the one committed at 765a71a, and ``signoff run --record`` left
``runs/signoff.csv`` unchanged. The netlist, routed block and sign-off
figures are those of r16b, r17 and r18, so the table of r18's record holds
for r19 too. The built netlist is byte for byte r17's, the SPEF differs from r17's only
in its date line, and KLayout's layout comparison found r19's GDS equal to
r17's, so the layout picture of r16b shows the released layout.

``signoff run --release`` then ran on r19's build with its own output
folder and passed with the release bars:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   SIGNOFF PASS shiba_veu: 31 passed; not applicable: frozen, antenna, levels

``make views-compare`` on r19's build, whose models now carry the pin
limits and supply pins, gave the same model-against-netlist table, the
same reference arrivals and the same power as on r17's views, to the
0.1 ps and the digit that they print. Leakage is 2.20, 1.40 and 1.35 mW
at SS, TT and FF.
