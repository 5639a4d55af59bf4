r02: trial placement at 800 MHz
===============================

The RTL of commit 0274c85 (``NUM_TAGS`` 64) went through floorplan, power
grid, scan swap, global placement, scan stitching, resizing and detailed
placement, timed at SS with 5% OCV and the locked uncertainties, ideal
clocks.

.. code-block:: text

   setup at SS, clk    WNS     -0.5 ps  TNS       -0.5 ps  1 failing endpoints
   setup at SS, hq_clk WNS      0.0 ps  TNS        0.0 ps  0 failing endpoints
   Design area 13209 um^2 54% utilization.

The outline was 131.1 by 196.6 um (core 126.7 by 192.2 um). Placed
utilization was 54%, over the 50% target, because the outline was sized
from the synthesized flops before the scan swap, which adds about 0.073 um2
per flop. The floorplan script now adds the swap's area before it sizes the
core (commit b8b1abf).

The layout picture (``r02_placement.png``) shows the bands of the plan:
program store at the west, the register-file copies either side of the ALU
channel, the response buffers in two pairs at the east edge.

Unchecked: hold, clock tree, routing congestion.
