Integration notes
=================

These notes are for the NIC top-level team that places Shiba-VEU beside a
transport engine. The block is delivered as a routed, flat ASAP7 block on
the seven-layer stack (signal routing on M2 to M7).

Views
-----

The block is handed over with the views below. ``make views`` writes them
from the final database into ``build/flow/views``. They were last written
from the routed block of run r06, which is not signed off (two slew items
are open), so they are preliminary. At SS the model gives ``treq_valid``
466 to 699 ps from the clock pin over its load range, and 280 to 385 ps
at FF.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``shiba_veu.gds``
   * - abstract
     - ``shiba_veu.lef``
   * - timing, slow and fast corners
     - ``shiba_veu_SS.lib``, ``shiba_veu_FF.lib``
   * - netlist
     - ``shiba_veu.v``, and ``shiba_veu.pg.v`` with supply pins and physical
       cells
   * - parasitics, slow and fast corners
     - ``shiba_veu_SS.spef``, ``shiba_veu_FF.spef``
   * - constraints, functional mode
     - ``shiba_veu_func.sdc``
   * - track share of power, per layer
     - ``track_share.txt``

The timing models describe functional mode, with ``scan_en`` held low.
Each model is written in an OpenROAD session that has only its own corner
loaded, so that the fast model keeps the fast clock-to-output times.

The models are written with no driving cell on any port, because
``write_timing_model`` counts a port's driver into every arc of that port,
and the top adds its own drivers. They carry no on-chip variation either,
since ``write_timing_model`` leaves out the derates. The top must derate
the block's arcs as it derates any cell.

The parasitics are extracted by OpenROAD with the RC rules of the
seven-layer stack. The kit has one set of extraction rules, so both files
hold the same values. Each is the one that its corner's model was written
from.

The constraints file holds the signed-off functional mode as OpenSTA reads
it, written out again. Its port budgets name as reference the clock pin of
the register nearest the mean arrival of the block's own tree, so the file
applies to ``shiba_veu.v`` with its parasitics, for flat timing of the top.

Stack
-----

The seven-layer platform is not a separate kit. ``flow/stack`` derives it
at build time from the installed ASAP7 platform: it removes M8, M9 and
their vias from the technology LEF, the RC tables and the routing set and
changes nothing else, so the kit's DRC and LVS decks apply unchanged. The
top level must use the same script, or a platform made by it.

Supplies
--------

The block's supply pins are its vertical M7 straps, VDD and VSS. The chip
grid feeds the block through M7. The static IR drop of the block itself is
part of the 3% limit and must be added to the drop of the levels above it.
The block's own estimate is about 1.5%. Feed points along each M7 strap
must be at most about 45 um apart, or the strap's own drop takes the total
over the limit.

Transport ports
---------------

* ``rst_n`` must also reset the transport engine's end of both transport
  ports: its credit count and every read it holds for this block. The
  response port cannot refuse a beat, so a response that reaches the block
  after its reset for a read issued before it would be taken against a new
  tag.
* The block returns ``NUM_TAGS`` credits after reset, one a cycle, then one
  for each response. The engine sends a response only while it holds a
  credit.
* The request and response ports are timed at 810 ps of input and output
  delay from the mean clock arrival at the port registers, so the top must
  deliver ``clk`` to the block with that in mind.

Host ports
----------

``hq_*`` and ``cpl_*`` are timed on ``hq_clk`` (900 ps input, 800 ps
output). ``hq_clk`` is asynchronous to ``clk``, and both clocks must run
while either reset is asserted. The minimum reset lengths are given in the
interface notes.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]`` while ``scan_en``
is 1, with both clocks at 10 ns. Each chain holds flops of one clock
domain. ``scan_en`` must be 0 in functional mode.
