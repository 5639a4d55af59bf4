r22: full build of release 1.1
==============================

``make signoff`` ran on a clean checkout of commit 6af72a5 with an empty
build folder (``build/`` linked to a new cache folder), 4 threads and 8 in
detailed routing, from 20:57 to 00:30. Against r21 (commit 2bad2dd) the
RTL no longer lets a woken request pass a held head, so the derived
outline is release 1.0's again. The bench, the interface notes and the
scan shift check changed while it ran (commits up to e65fda1). None of
them is an input of the flow, and the checkout was brought to e65fda1
before the sign-off stage, so sign-off read that bench.

What the flow reported:

.. code-block:: text

   Host fence 10.96 x 196.56 um: 1831 registers and clock gates on hq_clk and 3257 gates, 989.7 um2 (45.9% of the fence)
   Spare cells: 41 groups of 12 cells, 492 in all
   hq_clk round 0: 26 early leaves of 40 delayed, latest port register at 235.6 ps
   hq_clk round 1: 6 early leaves of 40 delayed, latest port register at 235.1 ps
   Port clock delay buffers: 32
       final |  ... |   21.621 | ... | u_sequencer.u_wake_queue.entry\[18\]\[2\]    (repair after the tree, 20 ps margin)
       final |  ... |   20.673 | ... | u_sequencer.u_wake_queue.late$_SDFF_PP0_/D  (repair at global routing)
   [INFO RSZ-0032] Inserted 135 hold buffers.                                     (global routing)
   Elapsed time: 1:02:46[h:]min:sec. CPU time: user 27575.62 sys 210.54 (737%). Peak memory: 11996072KB.
   Total wire length = 635629 um.
   worst slack max -16.89                                                       (6_finish, flow parasitics)
   ECO: 52 cells swapped to SLVT on setup paths, worst setup slack -16.892043387169032 ps before and 2.0906609860255014 ps after
   ECO: 20 slew, 0 capacitance and 0 fanout misses, 1 clock leaves over 62.0 ps, worst hold slack 5.52900782924076 ps
   [ERROR DRT-1231] Pin u_sequencer.g_need\[14\].mask_q\[6\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_sequencer.g_thread\[28\].end_field_a_register_q\[1\]$_DFFE_PP_/SE does not have access point
   [ERROR DRT-1231] Pin u_sequencer.g_need\[22\].mask_q\[5\]$_DFF_P_/D does not have access point
   ECO: 0 routing violations left                                               (fourth attempt)

Sign-off on the ECO database:

.. code-block:: text

   FAIL  rebuilt      1 of 9 items passed, 2 s
   PASS  placement, size, structure, grid, crossings, design, equiv, lvs, bench, parasitics,
         electrical, slack, corners, macros, coverage, power, ir, constrained, clocks,
         exceptions, sdc, rtl, drc, routing, gatesim, mutants, goals
   OPEN  faults       21 of 23 items passed, 378 s
   SIGNOFF FAIL shiba_veu (not signed off): 27 passed; failed: rebuilt; open: faults; not applicable: lock, frozen, antenna, levels, record

``rebuilt`` failed because the committed views were still release 1.0's.
They were replaced by r22's (commit ce90dc1). ``faults`` is open on the
two pending rows (gate enables without reset, idle turn ahead of a woken
thread). Every own check passed: the scan shift flushed eight chains of
911 to 1,370 flops with 82 spare flops on no chain, and the four-state
reset check passed from every start state.

.. list-table::
   :header-rows: 1

   * - figure
     - r19 (release 1.0)
     - r21
     - r22
   * - cells at synthesis / logic cells
     - 56,307 / 51,561
     - 56,628 / n/a
     - 55,549 / 50,964
   * - die
     - 26,902 um2
     - 27,487 um2
     - 26,902 um2 (133.92 x 200.88 um)
   * - port-clock delay buffers
     - 45
     - 0
     - 32
   * - routed wire
     - 513,332 um
     - 663,251 um
     - 635,629 um
   * - detailed routing
     - about 30 min
     - 57 min
     - 63 min
   * - routed setup WNS before the ECO (flow parasitics)
     - -17.6 ps
     - -35.5 ps
     - -16.9 ps
   * - the ECO's Vt swaps
     - 84
     - 97
     - 52
   * - DRT-1231 in the ECO route
     - once (SE pin)
     - twice (D, then SE)
     - three times (D, SE, D)
   * - setup at SS / TT / FF, ``func`` (sign-off)
     - +8.0 / +114.4 / +156.6 ps
     - n/a
     - +17.8 / +140.1 / +196.2 ps
   * - hold at SS / TT / FF (sign-off)
     - +17.4 / +12.5 / +8.2 ps
     - n/a
     - +24.0 / +15.9 / +4.6 ps
   * - port-register skew at SS, ``clk`` / ``hq_clk``
     - 15.2 / 22.2 ps
     - n/a
     - 20.0 / 25.0 ps
   * - IR drop, VSS
     - 1.54%
     - n/a
     - 1.54%

The port-clock delay buffers came back (32 against r21's none). The fence
keeps every ``hq_clk`` register in the host band, and the buffers now
balance leaves of one tree inside the band: the latest port register is
at 235.6 ps, and 26 of the 40 leaves that hold port registers had a mean
more than 25 ps earlier. The cause that the release 1.0 buffers answered
(``hq_clk`` leaves east of the program store) is gone, but the balance
script's window of 25 ps below the latest register still asks for buffers
on an ordinary tree. ``port_registers.tcl`` also counts registers reached
from ``hq_clk`` and ``hq_rst_n`` through buffers. Counting only the data
ports leaves 649 ``hq_clk`` port registers on the same 40 leaves (read on
r22's tree), so that alone would not remove the buffers.

Hold at FF is the smallest margin, +4.6 ps on a scan path inside
``u_ingress.ps_data`` (release 1.0: +8.2 ps).

The ECO route met DRT-1231 on a new pin at each of its first three
attempts and routed clean at the fourth, the last that the make target
allowed. The target now allows eight attempts (commit db2609a).

Sign-off of release 1.1
-----------------------

Commits up to e774965 then added r22's views (ce90dc1), the own check
``make gate-reset-check``, which the fault ``gate_enable_without_reset``
now runs, and the bench case ``idle_ring``, which catches
``idle_turn_takes_woken_tag`` again. None of them is an input of the
flow. The checkout in r22's build folder was brought to e774965 and
``make signoff`` ran again from 00:50 to 01:38 (48 minutes). Every flow stage was up to date, so
it rebuilt the views from the same ECO database, ran sign-off in full and
then the own checks:

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 2 s
   PASS  bench        16 of 16 items passed, 961 s
   PASS  gatesim      24 of 24 items passed, 1171 s
   PASS  rtl          6 of 6 items passed, 1295 s
   PASS  mutants      2 of 2 items passed, 1332 s
   PASS  faults       23 of 23 items passed, 382 s
   SIGNOFF PASS shiba_veu: 29 passed; not applicable: lock, frozen, antenna, levels, record

Every own check passed (scan shift, four-state reset check, gated-register
reset check, SLVT 6.7%, port registers within 30 ps of their mean at
slow and fast, track share), and make ended with status 0. The views came
out byte for byte as committed, and ``signoff run
--record`` left ``runs/signoff.csv`` unchanged. The figures above are
unchanged from the first pass, as the database is the same one.

``signoff run --release`` then ran on the same build with its own output
folder and passed with the release bars (38 minutes):

.. code-block:: text

   PASS  faults       23 of 23 items passed, 627 s
   SIGNOFF PASS shiba_veu: 30 passed; not applicable: lock, frozen, antenna, levels

A ``make signoff`` of e774965 from an empty build folder (run r24) was in
detailed routing when this record was written, and its result is not
recorded.
