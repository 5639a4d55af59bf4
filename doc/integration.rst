Integration notes
=================

Shiba-VEU is handed to chip integration as a routed, flat ASAP7 block on
the seven-layer stack, with ``NUM_TAGS`` at 32. Signals route on M2 to M7,
and the block's supply pins are its vertical M7 straps. The transport
ports are on the east edge, and the host queue and completions are on the
west edge. The 32-tag block's outline is 133.92 um wide and 200.88 um
high (specification, Floorplan).

The views in ``views/`` are from run r25. It built the routed block, the
ECO included, with ``make signoff`` from an empty build folder at commit
e7975a3. That commit keeps each tag-table entry's read age for the port
budget's allowance, and its host-queue framer drops a whole packet that it
holds when a core reset freezes the host ends (interface notes, Resets and
Timing at the ports). ``make signoff`` then ran again in the same build
folder at commit 35c61ce, whose changes to the bench, the documents, the
views, the shift constraints and the sign-off configuration leave the
flow's inputs as they were. It reused the routed block, wrote the views
again and ended with ``SIGNOFF PASS``, and the own checks passed. Its
``rebuilt`` check found the committed views equal to those that it wrote.
The outline and the pin names are those of release 1.1.

Every figure below comes from r25's views, reports and logs unless it
names release 1.1 or another run. The pin-access trial (Pins) and the
feed-point solves (Supplies and static IR drop) were not repeated on r25,
and they name the release 1.0 runs that made them.

Against release 1.1's views, these views change what the top sees in
these places:

* 659 of the 677 signal pins moved within their regions, 54 of them
  between M4 and M6, so the top routes to the new abstract. The names,
  the edges, the regions, the outline and the supply pins do not change.
* The timing models change with the new netlist. For example ``clk``
  takes 13.8 fF at SS (17.2 in release 1.1) and ``cpl_ready`` 0.8 fF
  (1.8), and the clock-tree path of ``clk`` at SS runs from 226.5 to
  302.3 ps on the rising edge (251.1 to 329.0).
* The port budgets count from new reference registers, the same in both
  modes. The arrival at the ``clk`` reference is 20 to 31 ps earlier at
  every corner, so each ``clk`` budget moves by as much at the pins, and
  the arrival at the ``hq_clk`` reference moved by at most 3 ps (Clocks).
* The shift constraints and the shift models hold the scan flops' SE pins
  at 1 instead of ``scan_en``, so they time the registers behind clock
  gates. In the shift models ``scan_en`` keeps only the setup and hold of
  the clock gates' enables (Timing models).

The plan behind the figures (pin edges and layers, strap pitch, clock
structure and constraints) stays as described here.

Pins
----

Every signal pin sits on the die edge. The floorplan script sets the pin
regions below from the outline. Each region is measured from the ends or
the middle of its edge, so each group of ports keeps its edge, its place
along the edge and its layers if the outline changes. Inside a region the
pin placer orders the bits by the cells that they connect to, and on the
east and west edges it also chooses M4 or M6 for each bit. The bit order
and the layer of each bit are therefore known only from the routed block.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - region along the edge
     - layers
   * - ``treq_*``, ``trsp_*``
     - east
     - the middle 100 um
     - M4, M6
   * - ``hq_valid``, ``hq_ready``, ``hq_data[127:0]``
     - west
     - from 3 um above the middle to 2.16 um from the north end
     - M4, M6
   * - ``hq_clk``, ``hq_rst_n``
     - west
     - 6 um about the middle
     - M4, M6
   * - ``cpl_*``
     - west
     - from 2.16 um above the south end to 3 um below the middle
     - M4, M6
   * - ``clk``, ``rst_n``
     - north
     - 6 um about the middle
     - M5
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - the whole edge but 2.16 um at each end
     - M5

Pins on M4 and M5 are 0.024 um wide and 0.084 um deep, and pins on M6
0.032 um wide and 0.069 um deep. Each pin lies on a routing track of its
layer as the block's own tracks run (M4 and M5 at 0.048 um pitch from
0.012 um, M6 at 0.064 um pitch from 0.016 um), and the block's M7 wiring
follows the 0.064 um pitch of M7. The top must therefore place the block
unflipped (R0), with its origin on a multiple of 0.192 um in x and y, so
that the chip's tracks meet the pins and straps. The abstract carries no
``SYMMETRY`` for this reason. In a pin-access trial in OpenROAD, with run
r17's abstract placed in a small top, every one of its 679 pins had access
at R0 with the origin on the 0.048 um grid, while an origin off that grid,
or a mirrored or rotated block, left ``hq_clk`` or ``clk`` without an
access point (DRT-0073).

The kit's technology and cell abstracts carry no antenna rules and no
gate or diffusion areas, so the block's abstract has no antenna data
either, and sign-off's antenna group does not apply to this kit. A top
that checks antennas with rules of its own must take every input pin as a
gate connection.

Run r25 placed the pins as follows, as read from the committed abstract.
Positions are pin centres in um, along the edge from the south-west
corner (y on the east and west edges, x on the north and south edges).
The abstract gives every bit.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - from
     - to
   * - east
     - ``treq_data[127:0]``
     - M4
     - 50.652
     - 146.172
   * - east
     - ``treq_valid``, ``treq_ready``, ``trsp_credit``
     - M4
     - 79.932, 80.412, 133.692
     -
   * - east
     - ``trsp_data[255:0]``
     - M6 (179 bits), M4 (77 bits)
     - 50.640
     - 150.012
   * - east
     - ``trsp_tag[7:0]``
     - M6
     - 57.296
     - 88.528
   * - east
     - ``trsp_valid``
     - M6
     - 79.312
     -
   * - west
     - ``cpl_data[127:0]``
     - M6
     - 31.184
     - 97.232
   * - west
     - ``cpl_valid``, ``cpl_ready``
     - M6
     - 96.720, 61.904
     -
   * - west
     - ``hq_data[127:0]``
     - M4 (110 bits), M6 (18 bits)
     - 103.452
     - 163.792
   * - west
     - ``hq_valid``, ``hq_ready``
     - M4
     - 108.732, 109.212
     -
   * - west
     - ``hq_clk``, ``hq_rst_n``
     - M4, M6
     - 102.972, 103.376
     -
   * - north
     - ``clk``, ``rst_n``
     - M5
     - 69.372, 69.852
     -
   * - south
     - ``scan_in[7:0]``, ``scan_en``
     - M5
     - 2.172
     - 6.012
   * - south
     - ``scan_out[7:0]``
     - M5
     - 43.932
     - 60.732

The supply pins are the M7 straps of the core grid. They are 0.544 um
wide, VDD and VSS alternate every 5.4 um, so that each 10.8 um pitch holds
one strap of each, and they run the height of the core. Their width and
pitch stay, while their count, length and positions follow the outline.
In run r25 the 24 straps run from y = 2.151 um to y = 198.729 um. The
12 VDD straps have their west side at x = 9.988 + 10.8 k um (k = 0 to 11),
and the 12 VSS straps at x = 4.588 + 10.8 k um (k = 0 to 11).

The abstract covers M1 to M6 whole. On M7 it obstructs only the block's
signal wires. ``flow/scripts/write_views.tcl`` writes a second abstract
with the supply wiring taken out, in which OpenROAD grows each M7 wire by
one M7 pitch (0.064 um), merges the result and shrinks it back by the same
amount, and puts that M7 layer in place of the whole-layer obstruction. A
lone wire is therefore obstructed at its own width (0.032 um), and wires
less than two pitches apart are joined into one rectangle. The supply
straps carry no obstruction, so the chip grid can join them along their
length and can see which M7 tracks are free.

Clocks
------

``clk`` enters on the north edge and ``hq_clk`` on the west edge. Each
has its own tree inside the block, and the port registers run free of
clock gates. ``hq_clk`` is asynchronous to ``clk``, and both clocks must
run while either reset is asserted.

The top balances its clocks at the block's clock pins against the
insertion delay in the timing models. Each model gives it as the minimum
and maximum clock-tree path of the clock pin, referred to the bare pin
(no driving cell) and without derate. The table gives the rising edge,
on which the registers capture, from the committed models of run r25.
The models also carry the falling edge, which arrives up to 25.9 ps later
(``clk`` maximum at SS in functional mode).

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - functional min (ps)
     - functional max (ps)
     - shift min (ps)
     - shift max (ps)
   * - ``clk``
     - SS
     - 226.5
     - 302.3
     - 249.7
     - 326.1
   * - ``clk``
     - TT
     - 173.2
     - 236.0
     - n/a
     - n/a
   * - ``clk``
     - FF
     - 142.5
     - 199.2
     - 151.1
     - 208.0
   * - ``hq_clk``
     - SS
     - 142.7
     - 184.2
     - 167.1
     - 208.1
   * - ``hq_clk``
     - TT
     - 106.8
     - 138.9
     - n/a
     - n/a
   * - ``hq_clk``
     - FF
     - 86.2
     - 112.7
     - 96.1
     - 121.9

The block's own check of its port registers (``make clock-report``)
reads the clock arrival at the registers one cone away from the transport
and host ports under the block's sign-off conditions. A BUFx4_ASAP7_75t_L
drives each clock port, as in ``constraints/func.sdc``, the 5% derates
apply, and the arrival is the late one at SS and the early one at FF, on
the rising edge. These figures hold the port registers to 30 ps from
their mean. They are not what the top balances against, because they
include the driver and the derate. In run r25 the check ran among the own
checks of ``make signoff`` and passed at both corners, with the registers
at most 11.8 ps from their mean (``hq_clk`` at SS). It read:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - min (ps)
     - mean (ps)
     - max (ps)
   * - ``clk``
     - SS
     - 640
     - 286.4
     - 296.4
     - 307.3
   * - ``clk``
     - FF
     - 640
     - 152.7
     - 159.1
     - 165.8
   * - ``hq_clk``
     - SS
     - 703
     - 182.3
     - 194.0
     - 202.0
   * - ``hq_clk``
     - FF
     - 703
     - 91.3
     - 99.8
     - 107.8

The report also lists 32 clock gates of ``hq_clk`` whose enables come
from the host ports. Each sits a gate and a subtree ahead of its
registers, so the check lists the gates apart and does not hold them to
the limit. In r25 they received the clock at 121.4 to 131.2 ps at SS and
62.1 to 68.0 ps at FF.

The transport ports are timed at 810 ps of input and output delay on
``clk``, and the host ports at 900 ps of input and 800 ps of output delay
on ``hq_clk``. These are maximum delays, and the minimum input and output
delay is 0 ps. Each delay counts from the clock arrival at one reference
register, the register of that clock whose arrival at SS is nearest the
mean arrival over all registers of the clock, not only the port
registers. The constraints choose it again from each build's clock tree,
so the reference belongs to the views that it came with.

To place a budget at the block's pins, the top adds the reference
register's arrival after the clock edge at the pin. An input delay D of
the block's constraints is D plus that arrival at the pin, and an output
delay D is D minus it. For setup the input side takes the late arrival
and the output side the early one. At SS the transport outputs, for
example, must then be valid 1,250 - 810 + 246.8 = 686.8 ps after the edge
at ``clk``.
``make views-compare`` reads the arrivals from the routed netlist and its
wires, with the clock pins driven by sharp edges and without derates, as
the models give their clock-tree paths, and writes them to
``reference_arrival_SS.txt``, ``_TT.txt`` and ``_FF.txt`` beside the
views. The committed constraints name these registers, and run r25 read
(rising edge, ps after the edge at the clock pin, early and late):

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - reference register (its ``CLK`` pin)
     - SS
     - TT
     - FF
   * - func, shift
     - ``clk``
     - ``u_sequencer.u_hop_limiter.g_thread[7].count_q[9]$_SDFFE_PP0P_``
     - 246.8, 259.7
     - 188.1, 197.3
     - 154.0, 160.9
   * - func, shift
     - ``hq_clk``
     - ``u_host_link.u_ingress_fifo.g_entry[1].value[41]$_DFF_P_``
     - 160.8, 170.5
     - 122.3, 129.0
     - 100.3, 105.2

Both modes take the same reference registers, since in both every
register receives its clock. The arrivals were read with ``scan_en`` at
0, and a clock gate's delay does not depend on its enable, so they hold
in shift mode as well.

Views
-----

``make views`` writes all views into ``build/flow/views`` from the routed
database of the ECO variant, which is the one that signs off and the
default (``VIEW_VARIANT=eco``). ``make views-update`` then copies the
small views that integration reads into ``views/``, where they are
committed. Sign-off's ``rebuilt`` check holds each committed view equal to
the one just built, and the Liberty figures to within 1%. The larger views
are built only. ``make views-compare`` and ``make feed-spacing`` read
``build/flow/views`` and do not build it, so ``make views`` must run
first. From an empty build folder ``make views`` runs the whole flow to
the ECO's routed block first, which took 2 h 42 min with 4 threads (8 in
detailed routing) in run r25.

The committed views come from the ECO variant, as the first line of each
file says. ``VIEW_VARIANT=base`` and ``REPORT_VARIANT=base`` take the
flow's own database instead.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - kept
     - size (r25)
   * - abstract
     - ``shiba_veu.lef``
     - committed
     - 225 kB
   * - timing, functional mode
     - ``shiba_veu_func_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - committed
     - 550 kB, 549 kB, 548 kB
   * - timing, shift mode
     - ``shiba_veu_shift_SS.lib``, ``_FF.lib``
     - committed
     - 551 kB, 549 kB
   * - constraints
     - ``shiba_veu_func.sdc``, ``shiba_veu_shift.sdc``
     - committed
     - 324 kB, 1.2 MB
   * - track share of the supplies
     - ``track_share.txt``
     - committed
     - 1.2 kB
   * - layout
     - ``shiba_veu.gds``
     - built
     - 99.1 MB
   * - netlist
     - ``shiba_veu.v``
     - built
     - 8.2 MB
   * - netlist with supplies and physical cells
     - ``shiba_veu.pg.v``
     - built
     - 15.9 MB
   * - parasitics, every corner
     - ``shiba_veu.spef``
     - built
     - 126.4 MB

The built views carry no line that names their generator, since the
writers give them none. The netlists and the SPEF name the block as
their design, and they come only from ``make views``. Besides the layers
of the kit, the GDS holds one rectangle on layer 26/0 at (14.20, 88.16) to
(34.92, 112.72) um. It is the soft placement blockage that keeps cells
out of the routing channel beside the program store, which KLayout's DEF
reader streams on its placement-blockage layer. It is not a mask layer,
and the top can drop it.

The GDS holds the ten SRAM macros as empty cells. The kit has no layout
for them, so the flow streams them empty (``GDS_ALLOW_EMPTY`` in
``flow/config.mk``), and in r25's GDS the three masters hold no shapes.
Sign-off's DRC and LVS take them as black boxes. For its own DRC, LVS,
fill and density checks the top must merge a layout for each master or
exclude the ten cells.

.. list-table::
   :header-rows: 1

   * - master
     - size (um)
     - instances
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - ``u_program_store_0.u_macro``, ``u_program_store_1.u_macro``
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - ``u_register_file_a0.u_macro``, ``u_register_file_a1.u_macro``,
       ``u_register_file_b0.u_macro``, ``u_register_file_b1.u_macro``
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - ``g_response_buffer[0].u_response_buffer.u_macro`` to
       ``g_response_buffer[3].u_response_buffer.u_macro``

Their abstracts and timing views are the kit's fakeram views, which the
flow reads through the derived platform (``lef/`` and ``lib/NLDM/``, named
by ``ADDITIONAL_LEFS`` and ``ADDITIONAL_LIBS`` in ``flow/config.mk``). The
macros' metal lies on M1 to M4 only. The top reads the same views from its
own derived platform.

Timing models
~~~~~~~~~~~~~

Each model is written by OpenSTA's ``write_timing_model`` in a session
that loads only its own corner, because with two corners loaded the fast
model took the slow clock-to-output times. The ports have no driving cell
in these sessions, since the model writer would count a clock port's
driver into every arc and a data port's driver into its setup and hold.
The top adds its own drivers. The models carry no on-chip variation, so
the top must derate the block's arcs as it derates any cell. They also
rest on the SRAM macros' typical-only views.

The arcs are referred to the block's clock pins and include the block's
own clock tree. Each clock pin also carries the tree as a minimum and
maximum clock-tree path. With propagated clocks OpenSTA uses the arcs as
they are. With ideal clocks it takes the tree path off them, so that the
block is timed as with an ideal tree of its own.

In shift mode ``scan_en`` is 1, but OpenSTA passes no clock edge through
an ICG cell whose SE pin is held at 1, so holding the port would leave
the registers behind clock gates untimed. The shift constraints
therefore hold at 1 the SE pins of the scan flops that ``scan_en``
drives, and the port stays free at the enables of the clock gates (10,189
flops and 416 gates in r25). The shift models are written with these
constraints, so they time the gated registers, and their setup and hold
of ``scan_en`` to both clocks are those of the clock gates' enables. A
top that times the block's netlist in shift mode holds the same SE pins,
not ``scan_en``.

The model writer gives the supplies as plain input pins and no pin a
limit. ``make views`` therefore finishes each model with
``flow/scripts/model_limits.py``, which adds:

* the corner's operating conditions and a voltage map, and ``VDD`` and
  ``VSS`` as supply pins (``pg_pin``), to which every signal pin relates;
* a maximum transition of 320 ps on every input, the kit's limit for the
  cells behind it, and as the library's default;
* on every output with arcs, a maximum capacitance at which the slower of
  its rising and falling transitions reaches 320 ps in its own tables.
  In the r25 models this is 54.5 to 54.7 fF at SS, against the 4 fF at
  which the block was closed.

The models keep these limits:

* Their clock-tree paths and arcs hold for the sharp clock edges that
  they were written with. The top drives the clock pins as the block's
  constraints do (below), since a slower edge at a clock pin adds delay
  that the models do not show.
* The cell's area is the cell and macro area (13,927.7 um2 in r25), not
  the outline of 26,901.8 um2.
* The model writer ends the area attribute without a semicolon.
  ``make views`` adds it, and the committed models have it.
* The models carry no power. ``make views-compare`` writes OpenSTA's power
  report of the routed netlist at each corner beside the views
  (``power_SS.txt``, ``_TT.txt``, ``_FF.txt``). Leakage in run r25 was
  2.24 mW at SS, 1.40 mW at TT and 1.35 mW at FF, 1.29 mW of it in the
  macros at each corner from their typical-only views. At the sign-off
  workload the block draws 87.1 mW at SS in r25 (Supplies and static IR
  drop).
  These are estimates, as the macros' views are.

The block closed its timing with the drivers and loads of
``constraints/func.sdc``, which the top takes as the conditions at the
block's pins:

.. list-table::
   :header-rows: 1

   * - ports
     - driver or load
   * - ``clk``, ``hq_clk``
     - BUFx4_ASAP7_75t_L
   * - other inputs
     - BUFx2_ASAP7_75t_L
   * - outputs
     - 4 fF

The models' clock-to-output tables follow the load from 1.44 to 92.16 fF.
The pin capacitance of an output is the block's own wire to its driver,
and the tables expect the timer to add it to the top's load, as OpenSTA
does. In the r25 models at SS it is at most 38.0 fF (``scan_out[1]``), and
at most 14.8 fF on the functional outputs (``treq_data[63]``, 0.5 fF on
``treq_valid``). A timer that leaves it out would be optimistic by about
97 ps on ``scan_out[1]`` and 38 ps on ``treq_data[63]`` at SS. The clock
pins take 13.8 fF (``clk``) and 10.5 fF (``hq_clk``) at SS. Three inputs
take more than 8 fF, namely ``scan_in[6]`` at 15.9 fF, ``scan_in[7]`` at
12.3 fF and ``scan_in[3]`` at 9.4 fF, and every other data input takes at
most 7.7 fF. The inputs' setup and hold are single values that do not
follow the input slew, so an input that the top drives more slowly than
its driver above needs margin of its own or flat timing.

We read each functional model back into OpenSTA and compared it with the
routed netlist and its parasitics at the same corner (``make
views-compare`` in run r25). Both sides had propagated clocks, sharp
edges at the ports, 4 fF on the outputs, no uncertainty and no derates.
The table gives the worst bit of each bus, in ps from the clock edge at
the port.

.. list-table::
   :header-rows: 1

   * - figure
     - SS netlist
     - SS model
     - TT netlist
     - TT model
     - FF netlist
     - FF model
   * - ``treq_valid`` clock-to-output, late
     - 376.5
     - 376.1
     - 277.9
     - 277.5
     - 222.2
     - 221.9
   * - ``treq_valid`` clock-to-output, early
     - 355.5
     - 371.5
     - 266.2
     - 276.9
     - 213.5
     - 221.1
   * - ``cpl_valid`` clock-to-output, late
     - 316.3
     - 316.0
     - 230.9
     - 230.5
     - 183.4
     - 183.1
   * - ``cpl_valid`` clock-to-output, early
     - 292.5
     - 309.0
     - 218.1
     - 229.7
     - 173.1
     - 182.1
   * - ``trsp_data`` setup
     - -34.2
     - -34.2
     - -45.7
     - -45.7
     - -52.0
     - -52.0
   * - ``trsp_data`` hold
     - 163.8
     - 163.8
     - 130.4
     - 130.4
     - 114.8
     - 114.8
   * - ``hq_data`` setup
     - 31.2
     - 31.2
     - 9.0
     - 9.0
     - -0.4
     - -0.4
   * - ``hq_data`` hold
     - 61.6
     - 61.6
     - 52.9
     - 52.9
     - 50.0
     - 50.0

Setup and hold of the inputs agree within 0.1 ps. The late
clock-to-output is 0.3 to 0.4 ps early in the models (at most 0.2%). The
models hold one delay for each output edge, taken from the late analysis,
so their early clock-to-output is 7.6 to 16.5 ps later than the
netlist's. That is optimistic for hold at the registers that take
``treq_*`` and ``cpl_*`` in the top, so the top must keep 17 ps of hold
margin on those paths at SS and 10 ps at FF, or time them flat with the
block's netlist and parasitics under the boundary constraints below.

Constraints and parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~

``shiba_veu_func.sdc`` and ``shiba_veu_shift.sdc`` are the block's own
modes as OpenSTA reads them, written out again: clocks and uncertainty,
the case analysis on ``scan_en`` (functional) or on the scan flops' SE
pins (shift), drivers and loads, derates, the port
budgets and every exception. They name the block's ports, and the port
budgets name register clock pins inside the block as their reference. The
files therefore apply only with the block's netlist (``shiba_veu.v`` and
its parasitics) as the top design. They do not load onto the timing models
or under a top's hierarchy, so the top sets the constraints at the block's
boundary itself. It copies these from the block's files:

.. list-table::
   :header-rows: 1

   * - ports or paths
     - functional mode
     - shift mode
   * - ``rst_n``
     - at most 1,250 ps from the pin, clock latency ignored, no hold
       check
     - at most 10,000 ps, clock latency ignored, no hold check
   * - ``hq_rst_n``
     - at most 2,000 ps from the pin, clock latency ignored, no hold
       check
     - at most 10,000 ps, clock latency ignored, no hold check
   * - ``scan_en``
     - held at 0
     - not held, 3,000 ps of input delay on ``clk``, with the scan
       flops' SE pins held at 1 (Timing models)
   * - ``scan_in[i]``, ``scan_out[i]``
     - no external delay on the chain's clock (Scan), at most one period
       of that clock with clock latency ignored, hold kept
     - 3,000 ps of input or output delay on the chain's clock
   * - tied outputs (below)
     - constant 0, not timed
     - constant 0, not timed
   * - from ``clk`` to ``hq_clk`` and back, in flat timing
     - at most 1,250 ps, clock latency ignored, no hold check
     - at most 10,000 ps, clock latency ignored, no hold check

Each reset reaches only the first stage of its two-flop synchronizer. The
models give it a setup arc and no hold arc, so without these exceptions
the top would time it as a synchronous input. The functional models keep
the setup and hold of ``scan_in`` to its chain's clock, up to 221 ps of
hold after the clock edge at the pin at SS in r25 (``scan_in[6]``), so
the top's scan path must meet that hold in functional mode as well. The
bound between the two clocks keeps the bits of each Gray-coded FIFO
pointer within one period of either clock. The top sets it as a maximum
delay, because declaring the clocks asynchronous with
``set_clock_groups`` would drop it.

With ``NUM_TAGS`` at 32, 37 outputs are tied to 0: ``treq_data[86]`` and
``treq_data[87]``, the tag bits above tag 36, and ``treq_data[93]`` to
``treq_data[127]``, the request's zero field. Release 1.0 also tied
``treq_data[85]``, which now carries tags 32 to 36. A tie cell drives each
of them, and the models have no arc on any of the 37, so the top sees them
as unconstrained endpoints unless it excludes them. Sign-off lists
the tied outputs as allowed constant outputs.

The kit has one set of extraction rules, so OpenROAD extracts one set of
parasitics with the seven-layer RC rules, and ``shiba_veu.spef`` serves
every corner.

Supplies and static IR drop
---------------------------

M1 and M2 carry the followpins. Straps run vertically on M5, horizontally
on M6 and vertically on M7, and the M7 straps are the supply pins.
``views/track_share.txt`` gives, for every layer from M1 to M7, the tracks
that VDD and VSS each take and the share of track length that they take.
The specification allows power 20% of the M6 and M7 tracks, and
``make track-share`` fails when the supplies take more than 20% of the
track length of either layer. The committed ``track_share.txt``, which
``make views`` wrote in run r25, gives:

.. list-table::
   :header-rows: 1

   * - layer
     - VDD tracks
     - VSS tracks
     - supply share of tracks
     - supply share of track length
   * - M5
     - 84 of 2,700
     - 89 of 2,700
     - 6.4%
     - 10.7%
   * - M6
     - 268 of 3,071
     - 268 of 3,071
     - 17.5%
     - 15.4%
   * - M7
     - 135 of 2,025
     - 135 of 2,025
     - 13.3%
     - 13.3%

The specification's 3% of static drop covers the whole path from the
chip's supply to a cell, so the drops of the block and the chip add.
Sign-off computes the block's drop with each M7 strap held at the supply
along its whole length, since the straps are the block's supply pins on
its highest layer. At SS, with the sign-off workload's power of 87.1 mW
(74.1 mW of it the macros' stated power), its ``ir`` check measured
1.04% (6.52 mV) on VDD and 1.54% (9.68 mV) on VSS in run r25, both worst
at a response-buffer macro. These are estimates, because they rest on the
SRAM macros' typical-only views.

The seven-layer stack has nothing above M7 inside the derived kit, which
removes V7, M8, V8, M9, V9 and Pad (Stack). The chip's own M7 can
therefore meet the block's straps only at their ends. How far apart the
straps are fed decides the block's share of the drop. We cut the strap
pins down to pads at the feed points and solved the grid again (``make
feed-spacing`` in run r16). Cells take OpenSTA's default activity there
and the macros the specification's 3 mW and 5 mW, 96.3 mW in all. With
whole straps this gives 6.58 mV on VDD and 9.70 mV on VSS, against 6.52 mV
and 9.67 mV from sign-off on r16's block. Each spacing was solved with the
points at one or two positions along the straps.

.. list-table::
   :header-rows: 1

   * - feed spacing (um)
     - points moved by (um)
     - VDD drop (mV)
     - VSS drop (mV)
   * - whole straps
     - n/a
     - 6.58
     - 9.70
   * - 5
     - 0
     - 6.92
     - 9.70
   * - 10
     - 0, 5
     - 9.12, 7.53
     - 10.88, 10.46
   * - 15
     - 0, 7.5
     - 9.18, 14.80
     - 16.47, 11.72
   * - 20
     - 0, 10
     - 11.48, 10.30
     - 13.96, 22.70
   * - 30
     - 0
     - 14.87
     - 17.85
   * - 40
     - 0
     - 20.95
     - 30.77
   * - both ends only
     - n/a
     - 207.61
     - 221.03

The worst drop is at a response-buffer macro in every solve but one (VSS
fed at the ends, where it is at a clock buffer beside those macros). Each
response-buffer macro draws 3 mW from the straps near it, and an M7 strap
of 0.544 um has about 0.74 ohm/um, so the drop rises steeply once the
points are more than 10 um apart. Where the points fall against these
macros matters as much as their spacing. At 15 um the worst drop is 9.18
or 14.80 mV on VDD and 16.47 or 11.72 mV on VSS, depending on where the
points fall, and at 20 um it is 13.96 or 22.70 mV on VSS. Fed at their
ends alone, the straps dropped 207.6 mV on VDD and 221.0 mV on VSS in
r16, 35% of the supply.

We share the 3% (18.9 mV) out on this basis. If the chip feeds each M7
strap of the block at points at most 10 um apart along its length, the
block takes at most 9.1 mV on VDD and 10.9 mV (1.7%) on VSS (r16), and
the chip grid may drop at most 8.0 mV (1.3%) from its supply to those
feed points. At 15 um the block could take 16.5 mV, which would leave the
chip 2.4 mV. Such feed points cannot come from the chip's M7. They must
come from a level that the chip adds above M7, its bump or redistribution
level or a chip-level grid there, and no such level is part of the
derived kit.

On the seven-layer stack as derived, the chip can therefore reach the
straps only at their ends, and the drop of 35% is far beyond the 3%. The
block meets its share only if the chip adds a feed level above M7, which
the stack set-up script would then have to keep or add. This decision
belongs to the chip's architecture, not to the block, and no feed scheme
has been built or analysed with the block (Open items).

Transport engine
----------------

The transport engine must keep to these rules at the block's east edge.

* ``rst_n`` also resets the engine's end of both transport ports: its
  credit count goes to zero and it drops every read that it holds for this
  block. The response port cannot refuse a beat, so a response that
  arrives after the block's reset, for a read issued before it, would be
  taken against a tag that the block has since given out again.
* Tags run from 0 to 36 (``NUM_TAGS`` + 4), and at most 32 reads
  (``NUM_TAGS``) are outstanding at any edge. The block holds
  ``treq_valid`` at 0 while 32 are outstanding, so the engine needs room
  for 32 reads only, as in release 1.0, but must take any tag up to 36.
* After the core reset the engine holds no credits. The block returns
  32 credits (``NUM_TAGS``) on ``trsp_credit``, one a cycle, and then one
  for each response, five cycles after a response that it takes and three
  after one that it drops (interface notes, Handshakes). The engine sends a
  response only while it holds a credit, and at most one a cycle.
* While a reset closes the request port, ``treq_valid`` and
  ``trsp_credit`` stay at 0, and ``treq_valid`` may fall without a beat
  moving. The minimum reset lengths and how long a port stays closed are
  given in the interface notes (Resets).

Spare cells
-----------

The block holds 480 spare cells for metal-only changes, in 40 groups over
every band of standard cells (host 5, sequencer 12, ALU 4, response 15,
east 4, in run r25). That is about 1% of each band's logic cells, with
the group count rounded to a grid of rows and columns. A group holds two
INVx2, two NAND2x1, two NOR2x1, one AO22x1, two BUFx2 and two SDFHx1,
all LVT, and one tie-low cell. The kit has no 2:1 multiplexer, so a
multiplexer is built from the AO22x1 and one of the group's inverters on
the select.

Every spare instance is named ``spare_<band>_<row>_<column>_<kind>_<index>``,
where the kind is ``inverter``, ``nand``, ``nor``, ``andor``, ``buffer`` or
``flop``. The group's tie cell is ``..._tie`` and its net ``..._low``. All
inputs are on the tie net and the outputs are open. The flops' D, SI and
SE are tied low, so they are in no scan chain, and their clock pins are
on ``clk`` tree leaves, so a spare flop used in a change is clocked by
``clk``. A register on ``hq_clk`` needs its clock pin moved to an
``hq_clk`` leaf net. Every spare cell and tie net is dont_touch, and the
block report counts them apart from the logic.

To use a spare in a metal-only change, the inputs that the change needs
are disconnected from the tie net and connected, with the output, to the
change's nets, and the cell stays where it is. The sign-off configuration
of such an ECO names the spares in its ``[frozen]`` table under
``except = ["spare*"]``.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]`` while
``scan_en`` is 1. Each chain holds flops of one clock domain, and none
ends on a synchronizer's first stage. The kit's scan flop has only an
inverted output, so some chains invert. The flow writes each chain's
ports, clock, length and flops to ``scan_chains.txt`` and
``scan_chains.json`` in its results folder, and ``make views`` does not
copy them. Run r25 stitched these chains (``scan_chains.json``), and the
80 spare flops are on no chain:

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - inverting
   * - 0
     - ``hq_clk``
     - 912
     - no
   * - 1
     - ``hq_clk``
     - 911
     - yes
   * - 2
     - ``clk``
     - 1,394
     - no
   * - 3
     - ``clk``
     - 1,395
     - yes
   * - 4
     - ``clk``
     - 1,394
     - no
   * - 5
     - ``clk``
     - 1,394
     - no
   * - 6
     - ``clk``
     - 1,395
     - yes
   * - 7
     - ``clk``
     - 1,394
     - no

In shift mode both clock ports take the tester's clock at 10 ns, driven
in phase, and ``scan_en`` stays at 1 throughout the shift. The tester
drives and samples every pin 3 ns from the clock at the shift mode's
reference registers, as ``shiba_veu_shift.sdc`` states (Clocks). ``scan_en`` must be 0 in functional mode.

Shifting does not depend on the reset pins. Each reaches only the D pin
of its synchronizer's first stage, which ``scan_en`` bypasses, and
``make scan-shift`` toggles both pins at random while it shifts. The
shift constraints set no value on either pin. Both stay asynchronous,
bounded by one shift period with no hold check. In a capture cycle, with
``scan_en`` at 0, that first stage samples its reset pin like any data
input.

Stack
-----

The seven-layer platform is not a separate kit.
``flow/stack/derive_platform.py`` derives it at build time from the
installed ASAP7 platform (``make platform``). The script writes under the
``build/`` folder two levels above the script, and refuses any other
``--out``. The top therefore keeps a copy of ``flow/stack`` at the same
place in its own repository and runs it before synthesis::

    python3 flow/stack/derive_platform.py --out build/platform/asap7_7m

The script takes the kit from ``--kit``, which defaults to
``$FLOW_HOME/platforms/asap7`` (``/opt/orfs/flow/platforms/asap7`` when
``FLOW_HOME`` is not set). The derived platform links each kit file that
it does not edit by its absolute path on the machine that derived it, so
each machine derives its own platform and none is copied to another.

ORFS then takes ``PLATFORM_DIR=build/platform/asap7_7m`` with
``MAX_ROUTING_LAYER`` at M7, as this block's flow does. Every kit file is
linked unchanged, apart from these edits:

* The technology LEF loses the layers V7, M8, V8, M9, V9 and Pad, the
  vias VIA78, VIA89 and VIA9Pad, and the via rules M8_M7, M9_M8 and
  Pad_M9.
* ``setRC.tcl`` loses the via resistances of V7 and V8.
* ``openRoad/make_tracks.tcl`` loses the tracks of M8, M9 and Pad.
* In ``rcx_patterns.rules``, ``LayerCount`` goes from 10 to 7, and the 15
  groups and 187 tables of the metals above M7 are removed.
* The kit's ``openlane`` folder, the LibreLane set-up, is left out,
  because ORFS never reads it.

For DRC the kit has the flow's KLayout deck (``drc/asap7.lydrc``), which
the derived platform links unchanged. Its rules for the removed layers
find no shapes. Sign-off runs this deck and fails on each rule that stock
ASAP7 blocks keep. In r25 the deck ran in 59 of the die's 294 windows
and found nothing in those rules. Its 27,212 markers lie in the 15 rules
below, which stock blocks break too and which sign-off does not judge.

.. list-table::
   :header-rows: 1

   * - rule
     - markers
   * - ``V4.M5.AUX.2``
     - 7,108
   * - ``V6.M7.AUX.2``
     - 4,809
   * - ``V5.M6.AUX.2``
     - 3,470
   * - ``V2.M3.AUX.2``
     - 3,326
   * - ``M1.S.2``
     - 3,267
   * - ``LIG.S.4-5``
     - 2,963
   * - ``M4.S.5``
     - 595
   * - ``V1.S.4``
     - 567
   * - ``LIG.LISD.S.7``
     - 554
   * - ``V0.S.1``
     - 297
   * - ``M1.S.6``
     - 130
   * - ``M5.S.5``
     - 50
   * - ``M4.S.3``
     - 40
   * - ``M4.S.4``
     - 23
   * - ``GATE.ACTIVE.S.4``
     - 13

The kit has no LVS deck. Sign-off's LVS holds each cell's layout to its
library's and traces the GDS's metal and vias to every pin, supplies
included, with the SRAM macros as black boxes.

``flow/stack/check_stack.py --platform DIR`` holds a derived platform to
the list of edits above, against the kit that ``--kit`` names
(the same default), and prints ``check_stack: FAIL`` with the first
difference otherwise. ``make stack-check``, which CI runs, derives the
platform and checks it. It then plants the case
``tests/cases/stack_m7_pitch.sed``, which widens M7's pitch, in a copy,
and requires the check to reject the copy with the message that the case
file names. A top that copies ``flow/stack`` takes the case and the
``platform`` and ``stack-check`` targets of the block's ``Makefile`` with
it, so that it sees its check fail once.

Open items
----------

* Feed points for the M7 straps. The block's share of the drop holds only
  with feed points at most 10 um apart along each strap, which must come
  from a level that the chip adds above M7 (Supplies and static IR drop).
  The derived stack has no such level, so fed only at the strap ends the
  block drops 35% of the supply. No feed scheme exists, and none has been
  analysed with the block.
