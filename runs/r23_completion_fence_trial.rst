r23: the completion unit in the host fence, trial placement
===========================================================

Run r22 holds the ``hq_clk`` domain in the host band but leaves the
completion unit and the completion FIFO's entries, which run on ``clk``,
east of the program store. At r22's placement they sat here (x from the
core's west edge):

.. code-block:: text

   u_host_link.u_completion_fifo.g_entry*    1112 cells, x min 34.6 median 38.8 max 69.3, 0 west of 16 um
   u_completion.*                             274 cells, x min 43.4 median 68.8 max 92.3, 0 west of 16 um

This trial ran ``make place`` on the commit of r22 with one change to
``flow/scripts/host_fence.tcl``: every cell of ``u_completion`` and of
``u_host_link.u_completion_fifo`` joined the fence's group beside the
``hq_clk`` registers, in the same region that the floorplan script
derives from the band plan. The fence then held 75% of its area:

.. code-block:: text

   Host fence 10.96 x 196.56 um: 1831 registers and clock gates on hq_clk, 1329 completion cells and 4863 gates, 1615.4 um2 (75.0% of the fence)
   u_host_link.u_completion_fifo.g_entry*    1064 cells, x min 5.0 median 8.4 max 12.7, 1064 west of 16 um
   u_completion.*                             274 cells, x min 8.7 median 11.6 max 14.3, 274 west of 16 um

The unit landed in the band, but setup at SS at placement (ideal clocks,
``flow/scripts/report_paths.tcl``) fell from r22's +53.5 ps to -49.3 ps,
with 201 endpoints failing:

.. list-table::
   :header-rows: 1

   * - figure at placement
     - r22
     - r23 (trial)
   * - ``clk`` WNS / TNS
     - +53.5 / 0 ps
     - -49.3 / -6,326 ps
   * - worst group
     - ``trsp_tag`` into the request queue, +53.5 ps
     - program store into the sequencer, 406 paths, -49.3 ps
   * - paths into the wake queue
     - +56.5 ps
     - -49.3 ps (``u_wake_queue.head[25]``)
   * - ``hq_clk`` WNS
     - +380.0 ps
     - +359.3 ps
   * - cell area
     - 13,264 um2
     - 13,307 um2

The worst path runs from ``u_program_store_1`` read data through 27
cells into ``u_sequencer.u_wake_queue.head``, almost all of it cell
delay (5.7% wire). The wake queue moved from a median x of 109.8 to
97.7 um, and the placer added more buffers on that path. Routing loses a
further 30 to 60 ps on these paths (runs r21 and r22), so this placement
would need an ECO well beyond the one that closed r21 and r22. The trial
was one run, and whether the loss is the fence's own or the spread of
timing-driven placement was not measured. The change was not merged, and
the completion unit stays east of the program store in release 1.1.
