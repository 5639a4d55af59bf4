r13: setup repair margin of 20 ps, from an empty build folder
=============================================================

``make signoff`` ran on a clean checkout of commit 83b5334 with an empty
build folder, 4 threads for every stage but detailed routing (8). Its only
change from r12 is a setup margin of 20 ps for the repair after the tree
and at global routing. Synthesis and the floorplan came out as in r12
(cell area 8,834.9 against 8,835.2 um2). The run took 130 minutes with the
own checks, on a different machine from r12's.

.. code-block:: text

   0* |  0 |  0 | 0 | 0 | 0 | +0.0% | -28.934 | -56.3 | -2451.3 | 472 | u_sequencer.u_wake_queue.entry\[6\]\[0\]$_DFFE_PP_/D
   final | 0 | 48 | 2 | 0 | 9 | +0.0% | 20.564 | 0.0 | 0.0 | 0 | u_sequencer.u_wake_queue.late$_SDFF_PP0_/D
   ECO: 0 slew, 0 capacitance and 0 fanout misses, 0 clock leaves over 62.0 ps, worst hold slack -1.5025897253195468 ps
   OPEN  slack        35 of 36 items passed, 350 s
           fail setup/func/SS: -0.001116 ns (at least 0), u_response.capture_tag[0]$_DFF_P_/QN to u_sequencer.u_wake_queue.head[27]$_SDFF_PP0_/D; 3 of 21111 endpoints miss, by 0.002788 ns in all
   FAIL: hq_clk port registers reach 59.1 ps from their mean at slow (limit 30 ps)
   SIGNOFF FAIL shiba_veu (not signed off): 28 passed; failed: rebuilt; open: slack; not applicable: frozen, antenna, levels, record

Global routing ended at +20.6 ps, but the flow's own view of the routed
block read -19.3 ps (TNS -1,205 ps), and sign-off -1.1 ps on the same
three endpoints as r12. The worst path is the wake lookup, 1.13 ns of
logic from ``capture_tag`` through the tag compare into the wake queue,
and its two long nets (72 and 25 loads) gain 51 and 68 ps of wire delay
once routed. A larger margin would only move more of the same repair to
global routing, so the remaining miss goes to the ECO stage, which now
swaps LVT cells on the failing paths to their SLVT twins (same footprint
and pins, so no wire changes).

The clock report confirmed r12's spread at ``hq_clk`` (173.2 to 277.3 ps
at SS). The port registers on that clock are the host link's: the
incoming beat (128), the completion slots (512) and the FIFO pointers.
Half of the completion slots and the completion FIFO's read side lie east
of the program store, and the tree's branch there reaches them about
80 ps after the leaves in the host band. A trial of the clock tree stage
on this run's placement with the early leaves delayed (BUFx2 at the leaf
inputs, 115 in five rounds) read 14.5 ps at SS and 18.2 ps at FF after the
tree, and took 901 hold buffers against 960. Both fixes went into r14.

``rebuilt`` failed because the committed views are r12's. Every other
group passed, among them electrical, clocks, crossings, drc, lvs, ir and
faults (15 of 15). Scan shift, the four-state reset check, the Vt mix
(SLVT 6.2%) and the track share (M6 15.4%, M7 13.3%) passed.

.. list-table::
   :header-rows: 1

   * - class
     - r12
     - r13
   * - setup, ``func``, SS (sign-off)
     - -9.1 ps, 3 endpoints
     - -1.1 ps, 3 endpoints
   * - hold, FF (sign-off)
     - +6.5 ps
     - +2.6 ps
   * - ``hq_clk`` port registers from their mean, SS
     - 60.5 ps
     - 59.1 ps
   * - hold buffers, tree and global route (and ECO)
     - 959 and 245 (and 1)
     - 960 and 225 (and 1)
