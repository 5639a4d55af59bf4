Shiba-VEU release 1.1
=====================

Shiba-VEU 1.1 is the chained-verb executor of the NIC as a routed, flat
ASAP7 block on the seven-layer stack, with ``NUM_TAGS`` at 32. It keeps
the ports, clocks, macros and outline of release 1.0 and now issues one
verb per cycle for every transport round trip up to ``NUM_TAGS`` - 1
cycles, where release 1.0 held that rate only up to ``NUM_TAGS`` - 6.
The block holds ten SRAM macros and about 51,000 logic cells in an
outline of 133.92 x 200.88 um.

What changed from release 1.0
-----------------------------

* Rate (design review S5 and rows D1 to D5). The tag table has
  ``NUM_TAGS`` + 5 entries (tags 0 to 36 at 32 tags). At most ``NUM_TAGS``
  reads are outstanding at the request port, a limit that the request
  head applies from a registered count. The picker is held to the tag
  entries and to a port budget that counts on the responses due while a
  grant passes F and X, only while every outstanding read is younger than
  ``NUM_TAGS`` - 1 cycles and not for ``NUM_TAGS`` cycles after one was
  older. Port slots are kept for woken threads. An end verb's line is
  kept in the response buffer at its thread's entry, so every tag is
  released once, at writeback, with one credit per response. The
  interface notes state these rules and one exception to the six-cycle
  bound (below).
* The paths into the wake queue (design review D5). The guess check comes
  from a flop, the need cache's index has a second copy for the wake
  compare, and the tag table is read by a registered one-hot select. At
  placement these paths had +56.5 ps in r22 against release 1.0's
  -4.5 ps at the same stage (runs r20 and r22).
* Spare cells. 492 spare cells in 41 groups on a grid through every band,
  about 1% of each band's logic cells, inputs tied, named ``spare*``,
  counted apart (integration notes, Spare cells).
* Host band. A fence from the band plan holds every ``hq_clk`` register
  and clock gate, with the gates that only they load, west of the program
  store during global placement.
* Bench and checks. Rate runs at round trips 27 to 31 in the sign-off
  bench and 59 to 63 in ``make bench-64``, the port-outstanding assertion,
  the line-buffer cases, the port-full and held-head cases, the six-cycle
  check with the interface notes' exception, five new faults, and the own
  check ``make gate-reset-check``. The scan shift check counts the spare
  flops apart.

Sign-off
--------

Release 1.1 is commit e774965 (tag ``release-1.1``). Run r22 ran ``make
signoff`` on a clean checkout of commit 6af72a5 with an empty build
folder, 4 threads and 8 in detailed routing. It built the flow, the ECO
and the views in 3 hours 26 minutes beside other runs, and its sign-off
failed only on the views, which were still release 1.0's, and on two
faults that no check caught yet. Commits up to e774965 added r22's views,
the bench's port-full exception and two checks for those faults, and
changed no input of the flow. ``make signoff`` at e774965 in the same
build folder then rebuilt the views byte for byte, ran the machine's
``signoff`` command in full and the own checks, and ended::

    SIGNOFF PASS shiba_veu: 29 passed; not applicable: lock, frozen, antenna, levels, record

Every own check passed (scan shift through all eight chains, four-state
reset check, gated-register reset check, Vt mix, port-register clocks,
track share), and ``signoff run --record`` left ``runs/signoff.csv`` as
committed. ``signoff run --release`` on the same build passed with the
release bars (30 passed). A ``make signoff`` of e774965 from an empty
build folder was not completed before this note was written.

Targets and results
-------------------

Figures of run r22 against release 1.0's (run r19).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.0 (r19)
     - release 1.1 (r22)
   * - verbs per 1,000 cycles, ``+test=workload``
     - 1,000
     - 1,000
     - 1,000
   * - verbs per 1,000 cycles at round trips 27 to 31 (32 tags)
     - 1,000
     - 970 to 890 (28 to 31)
     - 1,000
   * - dependent request after its response, ``treq_ready`` at 1
     - 6 cycles
     - 4 to 6
     - 6 or less outside the port-full exception; under it 6 after the
       later of the response and the fifth later response (missed)
   * - bench runs, RTL and both netlists
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - mutants caught, all and control
     - 85%, 70%
     - 100%, 95%
     - 100% (30 of 30), 95% (19 of 20)
   * - RTL coverage, lines and branches
     - 90%
     - 99.3%, 98.9%
     - 99.0%, 99.0%
   * - cells, logic (at synthesis)
     - about 50,000
     - 51,561 (56,307)
     - 50,964 (55,549)
   * - outline
     - 27,450 um2
     - 26,902 um2
     - 26,902 um2
   * - setup slack, ``func``, SS / TT / FF
     - 0
     - +8.0 / +114.4 / +156.6 ps
     - +17.8 / +140.1 / +196.2 ps
   * - hold slack, SS / TT / FF
     - 0
     - +17.4 / +12.5 / +8.2 ps
     - +24.0 / +15.9 / +4.6 ps
   * - hold buffers
     - half of 9,808
     - 1,177
     - 144
   * - SLVT share
     - 28%
     - 6.6%
     - 6.7% (52 swaps in the ECO)
   * - skew at port registers, SS, ``clk`` / ``hq_clk``
     - 62.5 / 100 ps
     - 15.2 / 22.2 ps
     - 20.0 / 25.0 ps
   * - clock-pin slew at TT
     - 60 ps
     - 25.1 ps
     - 41.6 ps
   * - supplies on M6 and M7
     - 20% of tracks
     - 17.5% and 13.3%
     - 17.5% and 13.3%
   * - static IR drop at SS
     - 3%
     - 1.54% (estimate)
     - 1.54% (estimate)
   * - routing DRC, DRC deck, LVS, equivalence, crossings
     - clean
     - clean
     - clean
   * - routed wire
     - n/a
     - 513,332 um
     - 635,629 um

Power at the sign-off workload is 87.2 mW at SS, 74.1 mW of it in the
macros (estimate, as every figure through the macros' typical-only
views).

Views delivered
---------------

The views in ``views/`` are r22's: the abstract, the timing models of
both modes at each corner, the two constraint files and the track share.
``make views`` builds the rest (GDS, netlists, parasitics). The
integration notes give what changed for the top: the tag range and
credit count, the spare cells, 658 of 679 pins moved within their
regions, and the models' new figures (reference arrivals and the
model-against-netlist comparison of ``make views-compare`` on r22).

Open items
----------

* The six-cycle bound has one stated exception (interface notes, the
  bullet on responses that the block counts on). When the picker has
  counted on responses that do not come, up to five requests can wait at
  the head ahead of a woken thread's, which then leaves within six cycles
  of the later of its response and the fifth later response. The
  requirements allow no exception. Every bench run, and ``test=strays`` at
  seeds 1 to 30, kept that bound.
* The completion unit and the completion FIFO's entries stay east of the
  program store. A fence around them (run r23) cost 103 ps at placement.
* 32 port-clock delay buffers balance leaves of the host band's own
  ``hq_clk`` tree (45 in release 1.0, for leaves east of the program
  store).
* Line coverage is 98.99%, below release 1.0's 99.33%.
* Hold at FF is +4.6 ps, against +8.2 ps in release 1.0.
* The ECO route met DRT-1231 on three pins in turn and routed clean at its
  fourth attempt.
* Design review S3 and S4 stand as in release 1.0 (design review).
* Feed points for the M7 straps, and the timing models' limits, as in
  release 1.0.
