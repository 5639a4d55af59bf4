r17: make signoff from an empty build folder at commit f2f1f9e
===============================================================

``make signoff`` ran on a clean checkout of commit f2f1f9e with an empty
build folder, 4 threads for every stage but detailed routing (8), in
parallel with r16b, and took 138 minutes with the own checks, which all
passed. It repeated r16 and r16b exactly: the flow's netlist
before the ECO is byte for byte r16's, the ECO logged the same lines as
r16b's (84 swaps, the split of net10883, one retry after DRT-1231), and
every view that it built is byte for byte one of those committed from
r16b. Its sign-off figures equal those in ``runs/signoff.csv``.

.. code-block:: text

   Port clock delay buffers: 45
   ECO: net10883 gives 16 sinks over the slew limit to slew_split_0_buffer
   ECO: scan_enable_tile_3_6_out is routed again after DRT-1231
   FAIL  rebuilt      1 of 9 items passed, 1 s
   SIGNOFF FAIL shiba_veu (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record

``rebuilt`` failed only because the checkout of f2f1f9e still held r12's
views. With the views committed from r16b copied into it, ``signoff run
--only lock,rebuilt`` on this run's build passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 1 s

A ``make signoff`` of a clean checkout of the commit that holds these
views, which would end SIGNOFF PASS in one run, has not been made.
