r21: first full build of the rate change
========================================

``make signoff`` ran on a clean checkout of commit 2bad2dd (the rate
change with the woken request's pass of a held head, the spare cells and
the ``hq_clk`` fence) with an empty build folder, 4 threads and 8 in
detailed routing, from 17:17. It was still in its ECO stage when this
record was written, in its sign-off stage. What the flow's own stages
reported:

.. code-block:: text

   Host fence 10.96 x 198.72 um: 1831 registers and clock gates on hq_clk and 3282 gates, 991.6 um2 (45.5% of the fence)
   Spare cells: 40 groups of 12 cells, 480 in all
   Port clock delay buffers: 0
       final |  ... |   25.954 | ... | u_sequencer.u_wake_queue.head_hold$_SDFF_PP0_/D      (repair after the tree, 20 ps margin)
       final |  ... |   21.071 | ... | u_request_queue.treq_data\[62\]$_DFFE_PP_/D          (repair at global routing)
   Elapsed time: 57:09.20[h:]min:sec. CPU time: user 24909.07 sys 197.95 (732%). Peak memory: 12336956K   (detailed routing)
   Total wire length = 663251 um.
   worst slack max -35.49                                                              (6_finish, flow parasitics)
   hold violation count 0
   ECO: 97 cells swapped to SLVT on setup paths, worst setup slack -35.489722413885076 ps before and 3.5201841582449456 ps after
   ECO: 90 slew, 0 capacitance and 0 fanout misses, 0 clock leaves over 62.0 ps, worst hold slack 6.6621153304886755 ps

.. list-table::
   :header-rows: 1

   * - figure
     - r19 (release 1.0)
     - r21
   * - cells at synthesis
     - 56,317
     - 56,638
   * - die
     - 133.92 x 200.88 um (26,902 um2)
     - 135.38 x 203.04 um (27,487 um2)
   * - port-clock delay buffers
     - 45
     - 0
   * - setup WNS at SS after the tree
     - n/a
     - +26.0 ps (repair target +20)
   * - routing DRC after detailed routing
     - 0
     - 0
   * - detailed routing time
     - about 30 min
     - 57 min
   * - worst setup slack, routed, before the ECO
     - -17.6 ps
     - -35.5 ps (TNS -2,326 ps)
   * - the ECO's Vt swaps and its own slack after them
     - 84, +0.006 ps
     - 97, +3.5 ps
   * - after the ECO (flow's final report): setup WNS, TNS, hold misses, routing violations
     - n/a
     - +3.51 ps, 0, 0, 0 (third route attempt)

Three findings decide the next build:

* The die is over the outline goal (27,450 um2). The woken request's pass
  of a held head added about 1,600 cells and the derived outline grew with
  them. It changed nothing measurable in the bench and was dropped (commit
  af1d8b6); run r20f then derived 133.92 x 200.88 um again.
* The worst routed path runs from ``u_response.u_tag_table.lookup_select``
  through the entry read and a 67 ps wire between two repeaters into
  ``u_sequencer.u_wake_queue``. At placement these paths had 62 ps to spare
  (r20e, without the fence). The fence keeps every other cell out of the
  host band, so the ingress FIFO's read multiplexer moves east of the
  program store, 27% more wire is routed, and the response and sequencer
  logic spreads. Detailed routing took 57 minutes against about 30.
* Every port-clock delay buffer is gone, and hold was met after the tree
  and at global routing (136 buffers there).
* The ECO's detailed route stopped with DRT-1231 again, now on two pins in
  turn, and the make target's retry routed their nets again each time:

  .. code-block:: text

     [ERROR DRT-1231] Pin u_sequencer.g_need\[27\].mask_q\[5\]$_DFF_P_/D does not have access point
     ECO: net7808 is routed again after DRT-1231
     [ERROR DRT-1231] Pin u_response.u_tag_table.g_entry\[26\].entry_q\[12\]$_DFFE_PP_/SE does not have access point
     ECO: net10403 is routed again after DRT-1231

  Release 1.0 met it once, on the SE pin of
  ``u_sequencer.g_need[19].mask_q[4]``.

Sign-off had reported these groups when the record was written:

.. code-block:: text

   FAIL  rebuilt      0 of 9 items passed, 2 s
   PASS  placement    4 of 4 items passed, 36 s
   PASS  size         2 of 2 items passed, 42 s
   FAIL  structure    6 of 7 items passed, 50 s
           fail listed: 37 [[allow]] names that match no finding: constant_output treq_data[86], constant_output treq_data[87], constant_output treq_data[93], constant_output treq_data[94], constant_output treq_data[95] and 32 more
   PASS  grid         7 of 7 items passed, 53 s
   PASS  crossings    6 of 6 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 174 s
   PASS  parasitics   3 of 3 items passed, 221 s
   PASS  electrical   13 of 13 items passed, 222 s
   PASS  slack        36 of 36 items passed, 227 s
   PASS  corners      11 of 11 items passed, 235 s
   PASS  lvs          7 of 7 items passed, 303 s

Setup and hold pass at every corner in both modes on sign-off's own
extraction, slew and capacitance pass, and equivalence passes with the
spare cells in the final netlist. ``rebuilt`` fails because the committed
views are release 1.0's. ``structure`` no longer finds the tied request
bits as constant outputs, so its allow list names outputs that it does
not see; the cause is not yet read. The remaining groups (drc, bench,
gatesim, goals and the rest), the views' contents and the own checks were
not read by the end of the session. The die is over the goal, so the
goals check fails on this run in any case.

Sign-off finished after the record was written and ended ``SIGNOFF FAIL``
with gatesim, rtl, structure, rebuilt, goals and faults failing. The
final netlist took another random path through ``test=strays`` seed 5
and missed the six-cycle bound by one cycle (7 cycles), the case that the
interface notes now state as the port-full exception. ``rtl`` matched
only part of the registers, ``structure`` found the tied request bits
driven by flops, and ``goals`` failed on the die. Run r22, without the
woken request's pass, passed rtl, structure, gatesim and goals.
