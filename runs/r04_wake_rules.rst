r04: wake rules, NUM_TAGS and placement of the reworked picker
==============================================================

Cause
-----

On the first RTL every response woke its thread, and woken threads went
ahead of round robin. With 32 threads holding one read each, one response
arrives every cycle, so the wakes took every issue slot. The bench showed
it in two ways:

.. code-block:: text

   BENCH FAIL cycle 2944: thread 26 has not sent its first request 2621 cycles after its launch left the host queue
   BENCH FAIL cycle 1833: thread 5 verb 273 left 7 cycles after the response at cycle 1826 that released it (limit 6)

Launched threads starved, and a second displaced wake left a dependent
request one cycle over the limit.

Fix
---

Commit e7f4986 adds a 32-entry cache of the registers that each fetched
verb touches. A response wakes only the thread whose next verb needs it,
a woken thread is granted in the second or third cycle after its response
and never displaced in the third, and host operations and idle threads
take the other cycles (specification, Sequencer).

.. list-table::
   :header-rows: 1

   * - bench run
     - before
     - after
   * - workload
     - fail (starved launches)
     - pass, 1000 verbs per 1000 cycles
   * - chains
     - fail (7 cycles)
     - pass; loop of 4, 5 and 6 cycles seen 14, 5,336 and 261 times
   * - two_field, host_mix, strays
     - fail (7 cycles)
     - pass
   * - random_resets
     - fail (starved launch)
     - pass

``signoff run --only lock,design,bench`` passes (16 of 16 bench items).
The mutant draw passes its bars with five survivors, each listed in the
README as a weakness of the bench.

NUM_TAGS
--------

The rework added about 2,900 cells, so the nearest setting to 50,000 logic
cells is now the bottom of the range:

.. list-table::
   :header-rows: 1

   * - ``NUM_TAGS``
     - cells
     - logic cells
   * - 36
     - 55,706
     - 51,071
   * - 40
     - 56,433
     - 51,703

At 32 (about 50,400 logic cells, by the 158 cells a tag seen here) the
bench fails four runs on the six-cycle bound, because with 32 threads each
holding a read the tags run out and a woken thread does not always get the
tag that its own response frees:

.. code-block:: text

   +test=chains   BENCH FAIL cycle 8287: thread 0 verb 305 left 7 cycles after the response at cycle 8280 that released it (limit 6)
   +test=long_rtt BENCH FAIL cycle 7246: thread 11 verb 289 left 10 cycles after the response at cycle 7236 that released it (limit 6)

``NUM_TAGS`` therefore stays at 64 until the picker keeps a released tag
for the thread that its response wakes. At 64 the RTL of commit b8b1abf
synthesizes to 60,953 cells, 55,665 of them logic cells, and 12,609 um2,
which is the planned size in the specification.

Placement
---------

The reworked RTL placed at SS with ideal clocks:

.. code-block:: text

   clk     WNS -109.5 ps  TNS -15,584 ps  180 failing endpoints
   hq_clk  WNS +395.7 ps

Every failing path runs from ``u_response.capture_tag`` to the wake queue,
29 to 32 logic levels: tag-table read, the next-verb mask of the thread,
the wake condition and the queue insert, all in the lookup cycle. The fix
is in the RTL: register the tag-table read into a wake candidate and
insert into the queue one cycle later, with the candidate itself serving
as the fresh head. It has not been made yet. This run placed an intermediate
state of the rework; the committed RTL places at -35.3 ps (r05).
