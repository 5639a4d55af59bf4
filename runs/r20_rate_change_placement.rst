r20: the rate change at placement, before routing
=================================================

The rate change (``NUM_TAGS`` + 5 tag entries, at most ``NUM_TAGS`` reads
outstanding at the request port, the line buffer by thread) was
synthesized and placed five times with release 1.0's flow, 4 threads,
each from an empty build folder, and read at SS with ideal clocks and
placement parasitics (``flow/scripts/report_paths.tcl``, which now also
reports the paths into the wake queue). Release 1.0's placed database of
run r19 was read the same way. The five placements are r20a to r20e, one
for each RTL fix below.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - cells at synthesis
     - WNS clk (ps)
     - TNS clk (ps)
     - worst path group
     - into the wake queue (ps)
   * - r19 (release 1.0)
     - 765a71a
     - 56,317
     - -4.5
     - -147
     - program store to sequencer
     - -4.5, from ``u_program_store_1``
   * - r20a
     - 6d4cbf2
     - 56,449
     - -122.9
     - -816
     - ``trsp_tag`` to the port count (17 levels)
     - +32.4, from ``lookup_index``
   * - r20b
     - 601bc32
     - 56,196
     - -56.0
     - -521
     - ``trsp_tag`` to the port count
     - -17.8, from ``lookup_index``
   * - r20c
     - eb6b05b
     - 56,196
     - -37.0
     - -59
     - ``trsp_tag`` to ``treq_valid``
     - +24.0, from ``u_program_store_1``
   * - r20d
     - 4018912
     - 54,930
     - -44.9
     - -55
     - ``trsp_tag`` to ``treq_valid``
     - +60.2, from ``u_program_store_1``
   * - r20e
     - 1d8246e
     - 54,996
     - -21.1
     - -21
     - ``trsp_tag`` to ``treq_valid`` (one endpoint)
     - +62.2, from ``retry_index``

Release 1.0's worst SS path after its ECO (+8.0 ps) started at
``u_sequencer.issued_pc[1]``, which drove 41 loads, and passed 22 cells
into ``u_wake_queue.entry[7][0]``. The guess check is now a flop set one
gate after the ALU's compare, and the need cache is read again through a
second copy of the PC's index bits (``retry_index``). At placement no
path from ``issued_pc`` is among the worst into the wake queue.

The change moved the block's worst path to the response port.
``trsp_tag`` arrives 810 ps into the 1.25 ns cycle, and the port limit
needs to know whether the response captured at an edge hits an outstanding
tag. Each fix came from reading the worst path:

* r20a: the hit came from a 37-way select of ``trsp_tag`` and then fed
  the port count's adder (17 levels). The hit is now a decoded tree and the
  count a mux of precomputed values (r20b).
* r20b: synthesis folded the two counts back into one adder, and the
  binary look-up index drove the 37-entry read through four buffer levels
  (300 ps), so the wake paths fell to -17.8 ps. The register now counts
  reads taken and not yet looked up, fed from flops, and the raw hit only
  selects the limit test (r20c).
* r20c and r20d: the look-up reads the entries through a registered
  one-hot select (r20d, which also saved about 1,270 cells), and the tag is
  decoded in two parts so that each ``trsp_tag`` bit drives only 13 gates,
  with the hit selecting between two precomputed values of ``treq_valid``
  (r20e).

.. code-block:: text

   r20e  setup at SS, clk    WNS    -21.1 ps  TNS      -21.1 ps  1 failing endpoints
   r20e  setup at SS into the wake queue: WNS 62.2 ps from u_sequencer.retry_index[1]$_DFF_P_/QN
   r19   setup at SS into the wake queue: WNS -4.5 ps from u_program_store_1.u_macro/rd_out[89]

What is left at r20e is one endpoint, ``treq_valid``, at -21.1 ps: 140 ps
of it is input buffering of ``trsp_tag`` (three buffers) and the rest the
hit's OR, which synthesis maps as a chain. The flow's repair after the
tree and at global routing, and the ECO's Vt swaps, are left to recover
it. None of these runs was routed, and the hold, slew and clock figures
were not read.

Run r20f synthesized the final RTL of this round (commit 5aa4c60, after
the woken request's pass of a held head was dropped again) through the
floorplan only: 55,559 cells, 50,974 of them logic cells, 11,987 um2, and
a derived die of 133.92 x 200.88 um (26,902 um2), as in release 1.0.
