r05: placement of the reworked picker on the resized floorplan
==============================================================

Commit b8b1abf's RTL and flow (``NUM_TAGS`` 64), with the floorplan sized
for the scan flops, went through ``make place-check`` and ``make place``
at 6 to 8 threads. The floorplan came out at 49.7% (50.4% with taps, as
the floorplan check reads it) on a 138.2 by 207.4 um die, and every item
of the floorplan check and of ``signoff run --early`` passed (lock,
placement, constrained, exceptions, sdc).

.. code-block:: text

   detailed place report_wns   wns max -35.34
   detailed place report_tns   tns max -2962.50
   hq_clk period_min = 1617.33 fmax = 618.30

``make triage`` groups the failing paths:

.. code-block:: text

   paths     worst        tns     depth  wire%  cell% macro%  clock    start -> end
     279     -35.3    -2962.5   27/24.0    9.3   90.7    0.0  clk      u_response -> u_sequencer
     101      48.8        0.0    8/ 6.1   18.4   81.6    0.0  clk      port treq_ready -> u_request_queue
      36      52.7        0.0   21/18.6    7.3   92.7    0.0  clk      u_sequencer -> u_sequencer

All failing paths are the wake path of r04, from the captured response tag
through the tag table and the next-verb test into the wake flags. The
-109.5 ps of r04 was measured on an intermediate state of the same rework;
the committed RTL places at -35.3 ps, inside the aim of about -60 ps
before the clock tree. The same RTL fix as in r04 (register the
tag-table read and wake a cycle later, with the candidate as the fresh
head) would remove the group.

Unchecked here: the clock tree, hold, routing congestion.
