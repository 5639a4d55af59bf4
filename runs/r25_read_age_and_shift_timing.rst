r25: exact read age, framer drop at a core reset, shift timing behind clock gates
==================================================================================

``make signoff`` ran on a clean checkout of commit e7975a3 with an empty
build folder, 4 threads and 8 in detailed routing, from 10:33 to 13:15
for the flow and the ECO. Against release 1.1 (run r22, commit 6af72a5)
the RTL has two repairs. Each tag-table entry counts the age of its read
from the edge at which the request is taken, held at ``NUM_TAGS`` - 1, and
the port budget gives its allowance only while no outstanding read has
that age. The test that it replaces compared the reads outstanding with
the requests taken in the last ``NUM_TAGS`` - 1 cycles, and missed one old
read among reads answered after ``NUM_TAGS`` - 3 cycles (design review
G2). The host-queue framer now drops a whole packet that it holds when a
core reset freezes the host ends, where before the packet entered the
cleared FIFO and was carried out after the reset (G1). The outline, the
floorplan and the flow scripts are those of release 1.1.

The shift constraints changed in the same commit. ``shift.sdc`` held the
``scan_en`` port at 1, and OpenSTA passes no clock edge through an ICG
whose SE pin is held at 1, so the registers behind clock gates (the FIFO
entries, the tag table, the thread contexts, the need cache, the hop
limiter and the scoreboards) had no timing in shift mode (G3). On r25's
placed database, with the port held, the SI pin of a tag-table entry
flop behind its ICG reported no path. The constraints now hold the SE pins
of the scan flops that ``scan_en`` drives (10,189 pins) and leave the
clock gates free, and the same SI pin reported setup and hold:

.. code-block:: text

   SE pins held: 10189
   u_response.u_tag_table.g_entry[0].entry_q[0]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   10.50   30.83   20.33 (MET)
   with scan_en held at the port:
   No paths found.

Commit 0032341 narrowed the selection to the SE pins that ``scan_en``
drives, because the spare flops' SE pins are tied low and holding them
gave a warning for each. No flow stage reads ``shift.sdc``, so the flow
results stand for the later commit.

What the flow reported
----------------------

.. code-block:: text

   Host fence 10.96 x 196.56 um: 1831 registers and clock gates on hq_clk and 3256 gates, 989.8 um2 (45.9% of the fence)
   Spare cells: 40 groups of 12 cells, 480 in all
   Port clock delay buffers: 0
   [INFO RSZ-0046] Found 2580 endpoints with hold violations.                   (after the tree)
   [INFO RSZ-0032] Inserted 2707 hold buffers.
   [INFO GRT-0018] Total wirelength: 760101 um                                  (0 overflow, 32.5% usage)
   [INFO RSZ-0032] Inserted 166 hold buffers.                                   (global routing)
   Elapsed time: 1:30:21[h:]min:sec. CPU time: user 34387.31 sys 250.46 (638%). Peak memory: 12583772KB.
   Total wire length = 635956 um.
   worst slack max -33.33                                                       (6_finish, flow parasitics)
   ECO: 60 cells swapped to SLVT on setup paths, worst setup slack -33.32734102018221 ps before and 5.815792315435179 ps after
   ECO: 55 slew, 0 capacitance and 0 fanout misses, 1 clock leaves over 62.0 ps, worst hold slack 1.2382594998878935 ps
   ECO: added 7 cells (BUFx4_ASAP7_75t_L 5 BUFx12_ASAP7_75t_L 1 BUFx24_ASAP7_75t_L 1), resized 0, moved 0, removed 0; 14 nets to route again

The ECO's detailed route was clean at its first attempt, with no
DRT-1231. The balance script found every port-register leaf within 25 ps
of the latest port register after the tree and added no delay buffer.
One spare-cell group fewer fitted in the bands than in r22.

Of the 2,873 hold buffers in the final database (instances named
``hold*``), 1,629 drive SI pins of scan flops and about 390 sit on input
ports (257 on ``trsp_*``, 129 on ``hq_*``). The flow repairs hold with
``scan_en`` free, so the shift links are repaired in functional mode.
Release 1.1's table gave 144 hold buffers from the counts that the repair
printed, after the tree and at global routing. The database of r22 is no
longer at hand to count. Its cell area (9,161 um2) equals r25's (9,159
um2), and run r07 found a database holding far more ``hold*`` instances
than the repair had printed, so the figure of 144 is taken to be short.

Sign-off
--------

The first sign-off on the build was stopped while it wrote the views,
because the bench, the shift constraints and the documents had moved on
(commits up to 8bb3915; none is a flow input). The checkout was brought
to 8bb3915 and ``make signoff`` ran in the same build folder from 13:17 to
13:58. Every flow stage was up to date:

.. code-block:: text

   FAIL  rebuilt      1 of 9 items passed, 1 s
   PASS  placement, size, grid, structure, design, parasitics, electrical, slack, corners, lvs,
         bench, equiv, crossings, coverage, routing, macros, power, clocks, constrained,
         exceptions, sdc, gatesim, ir, rtl, drc, mutants, goals, faults
   SIGNOFF FAIL shiba_veu (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, record

``rebuilt`` failed because the committed views were r22's. They were
replaced by r25's (commit 1e3cbc7). Every own check passed: the scan
shift flushed eight chains of 911 to 1,395 flops with 80 spare flops on no
chain, and the four-state reset check passed from every start state.
``mutants`` passed with two control survivors (18 of 20), among them
survivor 91, the age counter of tag entry 33 stuck, which the old-read
case could not reach because it cannot choose the held read's tag.

Final sign-off
--------------

Commits up to 35c61ce then added r25's views (1e3cbc7), the integration
notes and README from r25, and old-read trials that hold a read on each
tag entry from ``NUM_TAGS`` up and on three low ones, which catch survivor
91. None of them is a flow input. The checkout in r25's build folder was
brought to 35c61ce and ``make signoff`` ran again from 14:19 to 15:02.
Every flow stage was up to date, so it rebuilt the views from the same ECO
database, ran sign-off in full and then the own checks:

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 2 s
   PASS  faults       25 of 25 items passed, 319 s
   mutants control 95 % (at least 70), 19 of 20 caught (3 others proved equivalent)
   SIGNOFF PASS shiba_veu: 29 passed; not applicable: lock, frozen, antenna, levels, record
   own checks passed

Every figure below and in ``signoff.csv`` is the same in both sign-offs,
but for the control mutants.

``signoff run --release`` on the same build at 35c61ce (15:21 to 15:45)
ended ``SIGNOFF PASS shiba_veu: 30 passed; not applicable: lock, frozen,
antenna, levels`` with the same figures.

Slack by mode
-------------

.. code-block:: text

   setup/func/SS   0.018718 ns  u_program_store_1.u_macro/rd_out[88] to u_sequencer.u_wake_queue.entry[16][4]$_DFFE_PP_/D
   hold/func/FF    0.000758 ns  u_response.rb_write_data[173]$_DFF_P_/QN to g_response_buffer[2].u_response_buffer.u_macro/wdata_in[45]
   setup/shift/SS  5.9776 ns    scan_en to u_sequencer.g_thread[0].u_context_gate.u_icg_copy2/SE
   hold/shift/SS   0.026887 ns  scan_in[6] to u_response.writeback_lane_data[75]$_SDFFCE_PN0P_/SI
   hold/shift/FF   0.000758 ns  u_response.rb_write_data[173]$_DFF_P_/QN to g_response_buffer[2].u_response_buffer.u_macro/wdata_in[45]

Shift mode now times every register, and its worst hold path at each
corner is the same as functional mode's. The smallest margin is +0.76 ps
at FF, into a write-data pin of a response-buffer macro, whose Liberty is
typical only, so the figure is an estimate. No shift path needed repair
beyond the flow's.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r22 (release 1.1)
     - r25
   * - cells at synthesis / logic cells
     - 55,549 / 50,964
     - 55,414 / 50,795
   * - standard cells placed after routing
     - 63,367
     - 62,495
   * - die
     - 26,902 um2
     - 26,902 um2 (133.92 x 200.88 um)
   * - port-clock delay buffers
     - 32
     - 0
   * - hold buffers in the final database
     - not counted (144 printed by the repair)
     - 2,873
   * - routed wire
     - 635,629 um
     - 635,956 um
   * - detailed routing
     - 63 min
     - 90 min
   * - routed setup WNS before the ECO (flow parasitics)
     - -16.9 ps
     - -33.3 ps
   * - the ECO's Vt swaps
     - 52
     - 60
   * - DRT-1231 in the ECO route
     - three times
     - none
   * - setup at SS / TT / FF, ``func`` (sign-off)
     - +17.8 / +140.1 / +196.2 ps
     - +18.7 / +132.9 / +189.3 ps
   * - setup at SS, ``shift``
     - +6.0 ns (free-running registers only)
     - +5.98 ns (every register)
   * - hold at SS / TT / FF (sign-off, both modes)
     - +24.0 / +15.9 / +4.6 ps (``shift`` free-running registers only)
     - +26.9 / +17.9 / +0.76 ps
   * - port-register skew at SS, ``clk`` / ``hq_clk``
     - 20.0 / 25.0 ps
     - 9.5 / 17.8 ps
   * - port registers from their mean at SS, ``clk`` / ``hq_clk``
     - 22.6 / 26.4 ps
     - 11.0 / 11.8 ps
   * - clock-pin slew at TT
     - 41.6 ps
     - 25.6 ps
   * - SLVT share
     - 6.7%
     - 6.8%
   * - IR drop, VSS
     - 1.54%
     - 1.54%
   * - power at the workload, SS
     - 87.2 mW
     - 87.1 mW

Not run or not checked
----------------------

- ``make feed-spacing`` was not run on r25 (last run on r16).
- The first sign-off on e7975a3 was stopped and gives no figures.
