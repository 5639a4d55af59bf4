Shiba-VEU release 1.0
=====================

Shiba-VEU 1.0 is the chained-verb executor of the NIC as a routed, flat
ASAP7 block on the seven-layer stack, with ``NUM_TAGS`` at 32. It takes
launch descriptors and configuration packets on a 128-bit host-queue port
(``hq_clk``, 500 MHz), runs up to 32 verb programs whose reads feed their
own later verbs, sends one 128-bit request a cycle to the transport engine
at 800 MHz (``clk``), takes 256-bit responses from it, and returns
completions on the host-queue clock. The block holds ten SRAM macros and
about 52,000 logic cells in an outline of 133.92 x 200.88 um, with its
signals on M2 to M7 and its supply pins on M7.

Sign-off
--------

Release 1.0 is commit 765a71a. Run r19 built it from a clean checkout of
that commit with an empty build folder by ``make signoff``, which runs the
flow, writes the views, runs the machine's ``signoff`` command in full and
then the block's own checks. It took 127 minutes with 4 threads (8 in
detailed routing) and ended::

    SIGNOFF PASS shiba_veu: 30 passed; not applicable: frozen, antenna, levels, record

Every own check passed (scan shift through all eight chains, four-state
reset check, Vt mix, port-register clocks, track share), every view that
it built is byte for byte the one committed, and ``runs/signoff.csv`` was
left unchanged. ``signoff run --release`` on its build passed as well
(31 passed). The figures below are those of run r19. Runs r16b, r17
and r18 gave the same.

Targets and results
-------------------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured (run r19)
   * - verbs per 1,000 cycles (``+test=workload``)
     - 1,000
     - 1,000
   * - dependent request after its response, ``treq_ready`` at 1
     - 6 cycles
     - 4 to 6 cycles in every bench run
   * - bench runs, RTL and both netlists
     - 12 of 12
     - 12 of 12
   * - mutants caught, all and control
     - 85%, 70%
     - 100% (30 of 30), 95% (19 of 20)
   * - RTL coverage, lines and branches
     - 90%
     - 99.3%, 98.9%
   * - faults of the design review's fixes
     - each caught
     - 18 of 18
   * - cells
     - about 50,000
     - 51,561 logic (56,307 at synthesis), 61,952 placed after routing
   * - outline
     - 28,950 um2
     - 26,902 um2, core 25,474 um2
   * - setup slack, ``func``, SS / TT / FF
     - 0
     - +8.0 / +114.4 / +156.6 ps, ``shift`` +6.0 ns
   * - hold slack, SS / TT / FF, both modes
     - 0
     - +17.4 / +12.5 / +8.2 ps
   * - hold buffers
     - half of 9,808
     - 1,177
   * - skew at port registers, SS, ``clk`` / ``hq_clk``
     - 62.5 / 100 ps
     - 15.2 / 22.2 ps
   * - clock-pin slew at TT
     - 60 ps
     - 25.1 ps
   * - slew and capacitance
     - Liberty's limits
     - no pin over
   * - supplies on M6 and M7
     - 20% of tracks
     - 17.5% and 13.3% of tracks (15.4% and 13.3% of track length)
   * - static IR drop at SS
     - 3%
     - 1.54% with the M7 straps held along their length (estimate)
   * - routing DRC, DRC deck, LVS, equivalence
     - clean
     - clean
   * - scan
     - 8 chains, shift clean
     - 8 chains of 911 to 1,355 flops, no mismatch

Power at the sign-off workload is 86.6 mW at SS, 74.1 mW of it in the
macros. This figure and every path through the macros rest on their
typical-only views, so they are estimates.

Views delivered
---------------

Committed in ``views/`` and held equal to the built ones by sign-off:

* ``shiba_veu.lef``, the abstract (137 kB).
* ``shiba_veu_func_SS.lib``, ``_TT.lib`` and ``_FF.lib``, and
  ``shiba_veu_shift_SS.lib`` and ``_FF.lib``, the timing models (about
  550 kB each).
* ``shiba_veu_func.sdc`` and ``shiba_veu_shift.sdc``, the block's
  constraints as signed off (306 kB and 302 kB).
* ``track_share.txt``, the tracks and track length that the supplies take
  on M1 to M7.

Built by ``make views`` into ``build/flow/views`` and not committed: the
GDS (92 MB), the netlist (8.3 MB), the netlist with supplies and physical
cells (16 MB) and the parasitics of every corner (114 MB). ``make
views-compare`` adds the reference registers' clock arrivals and the
block's power at each corner. The stack set-up script is
``flow/stack``, with its check in ``make stack-check``. The integration
notes give the pins, clocks, budgets, supplies, scan hook-up and the use
of each view.

Open items
----------

* Feed points for the M7 straps. The block holds its share of the 3%
  only with feed points at most 10 um apart along each strap. The
  seven-layer stack has no level above M7 to provide them, and fed at the
  strap ends alone the block drops 35% of the supply. This is for the
  chip's architecture to decide.
* Design review S5. The block keeps one verb per cycle only while the
  round trip is at most ``NUM_TAGS`` - 6 cycles (26 at 32 tags). Five more
  tag entries, or a restated rate, is the block owner's decision.
* Design review S3 and S4. The six-cycle bound is stated only while
  ``treq_ready`` stays at 1, and a launch or register write that waits for
  a register-file bank has no stated bound.
* The timing models carry no on-chip variation and no power, and their
  setup and hold do not follow the input slew.
* The ECO's detailed route stops once with DRT-1231 on a scan-enable net
  and routes clean at its second attempt.
* The placer puts the completion FIFO east of the program store, outside
  the host band, and the clock tree delays the early ``hq_clk`` leaves to
  match.
* One mutant survives, the core reset of a thread's outstanding-read
  count, which no port can show.
