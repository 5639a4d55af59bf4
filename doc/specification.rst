Shiba-VEU specification
=======================

Shiba-VEU is the chained-verb executor that sits beside one transport
engine of the NIC. It keeps 32 thread contexts of eight 64-bit registers,
issues at most one verb per core cycle, and turns each 256-bit read
response into register values that later verbs use as address, length or
compare value. What is seen at the ports is given in the interface notes;
this page describes how the block is built.

We harden one level, ``shiba_veu``, flat, on ASAP7 with the seven-layer
stack (signal routing on M2 to M7, supply pins on M7).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 1.25 ns (800 MHz)
     - everything but the host ends of the two FIFOs
   * - ``hq_clk``
     - 2.0 ns (500 MHz)
     - host-queue framer, completion buffer, host ends of the FIFOs

The two clocks are asynchronous. The minimum reset lengths, the handshake
times below and the host bounds of the interface notes span both clocks,
so in cycles they depend on the ratio of the two. We give them for these
two frequencies only, at which the reset lengths are proved and the bench
runs (its reset runs move the ratio by under 1% to vary the phase). The
modes are ``func`` and ``shift``. In ``shift`` both clock ports run at
10 ns and ``scan_en`` is 1. Setup uncertainty is 3% of each period (37.5,
60 and 300 ps) and hold uncertainty 8 ps.

Each reset pin goes through a two-flop synchronizer in its own domain. All
other flops take a synchronous reset, because ASAP7's scan flops have no
reset pin. A domain is held in reset while its synchronized pin is low and
until the crossing handshake below has finished.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

Each asynchronous FIFO has a clear handshake. The domain that enters reset
closes its port and raises a request, which crosses to the other domain
through a synchronizer. The other domain freezes its end of both FIFOs
(the reader sees them empty, the writer sees them full, and synchronized
pointers are ignored) and answers with an acknowledge. Only then are both
pointers and their synchronizer stages cleared. The resetting domain then
drops its request, the far end sees it drop, unfreezes and drops its
acknowledge, and the resetting domain leaves reset once the acknowledge
has dropped. This takes at most about 12 cycles of the slower clock, so
the domain stays in reset for up to 24 cycles of its own clock after its
pin is released.

The controller's own request, acknowledge and state registers take no
reset. Each reset pin must therefore stay low for at least 32 cycles of
``clk`` (``rst_n``) or 16 cycles of ``hq_clk`` (``hq_rst_n``), which is
long enough for the handshake to settle from any start state of those
registers before the pin rises. With 16 and 8 cycles, a proof on the gate
netlist still found up to five of them depending on their start state
when the pin rose. ``make reset-x-check`` proves the longer lengths on the
final netlist, alone and together, and then runs the four-state check.

Because the core side reads whole packets, a core reset cannot cut a
packet in two. The host-side framer holds a packet until it is whole and
writes it to the FIFO as one entry. When a core reset freezes the host
ends, the framer drops a whole packet that it holds, as the FIFO loses its
entries, and keeps a program-store header whose verb beat has not arrived,
because the host sends that verb after the reset.

On the completion side the host end has a four-beat completion buffer. It
presents a completion at ``cpl_*`` only once all its beats are in the
buffer. A core reset drops only a completion that is not yet whole there,
so a completion that the host has started to take is always finished. A
host reset raises an abort towards the completion unit, which drops the
rest of the completion that it was writing and frees its thread.

Units and pipeline
------------------

The design parameter ``NUM_TAGS`` sets the outstanding-read limit at the
ports. It is 32, and the bench also runs the block at 64. A read holds a
tag entry from its grant until its response is looked up. The grant
reserves the entry two cycles before X takes it from the free list, and
the look-up frees it two cycles before the writeback releases it, which
the picker's count sees ahead. An entry is therefore held for R + 5 cycles,
where R is the transport round trip from a request taken at the ports to
its response, while the read is outstanding at the ports for R cycles. One
verb per cycle needs R + 5 entries, so the block keeps ``NUM_TAGS`` + 5 tag
entries (37 at 32 tags, 69 at 64) and limits the reads outstanding at the
request port to ``NUM_TAGS`` separately. One verb per cycle then holds for
every R up to ``NUM_TAGS`` - 1, which is every round trip at which fewer
than ``NUM_TAGS`` reads are outstanding (design review rows S5 and D1).

The port limit is applied at the head register of the request queue.
A count of reads outstanding at the port goes up at the edge at which a
request is taken and down at the edge at which a response whose tag is
outstanding is captured, and never for a stray response. The count down
is decided from ``trsp_tag`` and the tag table's outstanding bits as they
will be after that edge, so the count is exact at every edge. The head
presents its request (``treq_valid``, a flop) only while the count after
the edge is below ``NUM_TAGS``. A request that the limit holds stays in
the head register, which has its own full flag, and is not reloaded.

A request held by the port limit delays every request behind it, and
spare entries could fill the queue with such requests ahead of woken
threads. The picker therefore also keeps a port budget, registered in the
request queue: ``NUM_TAGS`` less the reads outstanding and the requests in
the queue, plus an allowance of five. The allowance stands for the
responses that arrive while a grant passes F and X, and it is given only
while every outstanding read is younger than ``NUM_TAGS`` - 1 cycles, which
holds at every round trip up to ``NUM_TAGS`` - 1. Each tag entry counts the
age of its read from the edge at which the request is taken and holds it
at ``NUM_TAGS`` - 1, and the request queue registers whether an
outstanding read has reached that age. The allowance then stays off for
``NUM_TAGS`` cycles after the last cycle with such a read, because a round
trip that varies around ``NUM_TAGS`` would otherwise switch it on and off,
and each switch commits grants that wait at the head. A response counts
towards the budget only from the cycle after its capture, so the slot that
it frees is not given away in its look-up cycle.

Port slots are kept for the woken threads. The head of the wake queue
needs no port slot, because the response that woke it freed one, and the
request queue holds its request if another request took that slot. Any
other grant needs the budget to cover the verbs in F and X, its own grant
and a slot for each thread in the wake queue (less a head that fails its
check and leaves). An earlier form also held the head of the wake queue to
the budget, and once the allowance was withdrawn it stopped woken threads
with 27 to 31 of 32 reads outstanding (design review row E1). This replaces the fallback that
the review of the change proposed (design review row D4), which returned
the picker to ``NUM_TAGS`` tags only after the port limit had held a
request. By then up to four requests were committed ahead of woken
threads, and ``test=chains``, ``test=long_rtt`` and ``test=hops`` failed the
six-cycle check by up to 44 cycles.

Requests granted under the allowance are committed before the picker can
know that a read will grow old. When the round trip then rises above
``NUM_TAGS`` - 1 cycles, up to five of them wait at the head for later
responses, and a woken thread's request behind them waits too. This is the
case that the interface notes state as an exception to the six-cycle bound.

Planned size
~~~~~~~~~~~~

Each tag costs about 170 logic cells. At ``NUM_TAGS`` = 64 the block
synthesized to 60,953 cells, of which 55,665 were logic cells (buffers
and ties aside). The setting nearest the plan's 50,000 cells is 32, which
became possible once an idle turn could no longer take the tag of a woken
thread (design review row P1). At 32 the block synthesizes to 56,315
cells, of which 51,590 are logic cells, with 11,997 um2 of cell and macro
area (run r09). The planned size was therefore 51,600 logic cells, and
release 1.0 synthesized to 51,561. The five extra tag entries, the port
count and the port budget were estimated at about 52,300 logic cells. The
change synthesizes to 55,559 cells, of which 50,974 are logic cells, with
11,987 um2 of cell and macro area (run r20f), because the thread contexts
no longer hold an end verb's tag and the look-up reads the tag table
through a one-hot select. The planned size is therefore 51,000 logic
cells. With the tag entries' read-age counters (below) in place of the
port budget's count of recent requests, the block synthesizes to 55,414
cells, of which 50,795 are logic cells (run r25). Half of each
response-buffer macro is unused.

Ingress
~~~~~~~

The host-queue framer (host side) collects a packet's beats and writes one
140-bit entry into an 8-entry asynchronous FIFO: the 128-bit payload, the
9-bit verb address and a 3-bit kind (0 bad, 1 program-store write, 2
launch, 3 register write, 4 status query). For a program-store write the
payload is the verb, otherwise the header beat. FIFO storage is written in
``hq_clk``.

The core side takes one entry at a time:

* A program-store write waits for an issue slot from the picker and
  writes the macro in that slot's P cycle.
* A launch or register write to a free thread enters a two-entry write
  queue, asks the picker for one slot, and writes the register file in the
  first cycle in which no field is written to that bank. A launch marks the
  thread running once ``r0`` is written.
* A launch or register write to a busy thread, a status query and a bad
  packet go to the completion unit (errors and status) or the counters.

Sequencer
~~~~~~~~~

The 32 thread contexts are in flops: state (free, running, draining,
completing), PC, hop count, hop budget, cookie, outstanding-read count,
an 8-bit pending mask, the need mask of the next verb with a bit that says
whether it is known, the chain-park flag and the woken flag. The issue
pipeline has three stages.

* P: the picker grants one thread, in the order given below. The one-hot
  grant selects the thread's PC onto the program-store address.
* F: the verb leaves the macro and is decoded. Register A and register B
  go to the two register-file copies as read addresses. The scoreboard is
  checked. A refused verb loses its slot, and its need mask becomes the
  thread's next-verb mask.
* X: the operands leave the register file, the bypass replaces stale
  values, and the ALU forms the request, which enters the request queue. A
  tag is taken from the free list.

A thread can be picked again three cycles after its last pick, so three
ready threads keep the rate at one verb per cycle.

The need mask of a verb has a bit for each register that it touches:
register A, register B where it is read, and its field destinations. A
32-entry need cache holds the masks of fetched verbs, direct mapped by PC
bits 4:0 with bits 8:5 as the tag. It is filled at F, and a program-store
write clears the entry that its address maps to. While a verb is in X the
cache is read at the guessed next PC, which is the target for an always
branch and for a backward conditional branch, and PC + 1 otherwise. One
cycle later the guess is compared with the PC from the ALU, and after a
wrong guess the cache is read again at that PC in the same cycle. The wake
test of that cycle already uses the mask read again, so a response looked
up as the wrong guess is found wakes the thread for the right verb. A miss
leaves the next-verb mask unknown, and so do a launch (for its thread) and
any program-store write (for every thread).

A thread is eligible when it is running, is not parked, has no verb that
is picked or accepted at F in the current cycle, and its known next-verb
mask has no pending register. An unknown mask counts as free. The test
is made one cycle ahead, against the pending bits as they will be after
the edge, so the response in the extract stage counts as written. The
response in the tag lookup stage counts as written as well, because its
fields enter the writeback registers at the edge at which a verb picked in
the next cycle enters F. The wake test and the check of a head below use
the same two stages. At F a register whose field is in the extract stage
counts as not pending, and X then takes the value from the writeback
register.

A response wakes its thread when the thread is eligible after it, is not
woken already, is not picked in the lookup cycle, and either the response
belongs to the verb that parked it by the chain flag or one of the
response's fields is a register in the next-verb mask (any field, when the
mask is unknown). A thread whose next verb touches none of the fields is
not woken, because nothing that it sends waits for the response, and it
stays in round robin. A thread whose verb is in X or is accepted at F in
the lookup cycle has no known next verb yet, so any field wakes it, unless
that verb ends or parks the thread. Once the verb has been in X, the need
cache's guess is tested against the field and the pending registers, and a
head that fails the test leaves the queue without a grant and returns to
round robin (a wrong guess passes). The test is made while the verb is in
X and cannot see a response that is looked up in the cycle of the check.
That response can wake the thread again in the same cycle, and the thread
then joins the queue behind the others. Without this, a verb that needs
two responses one or two cycles apart waited for its round-robin turn
(design review row S1). A head woken at F is held in cycle 2,
while its verb is in X, and checked in cycle 3, its due cycle and the
first in which its thread can be picked again. In the held cycle another
thread is granted only with a tag beyond the head's. At most one response
arrives per cycle, so at most one thread is woken per cycle. Woken threads
wait in a 32-entry queue in the order of their wakes.

The head of the queue is fresh in the cycle after its wake (cycle 2 of the
dependent-result loop) and due in the next one. The picker grants, in this
order:

#. the head of the wake queue, if it is due and fewer than three threads
   are woken;
#. an idle thread (eligible, not woken, no read outstanding) after idle
   threads have been passed over for 15 cycles, but only when the wake
   queue is empty or its head is held;
#. the head of the wake queue;
#. the next eligible thread after the round-robin pointer among those that
   are not woken and either have a known next-verb mask or no read
   outstanding, and the pointer then moves past it (while idle threads
   have their turn, round robin searches only them);
#. the lowest-numbered thread that is left, which has an unknown next verb
   and reads outstanding.

A due head is never displaced, however long anything else has waited, so
at most one other grant comes between a wake and its grant, and every
woken thread is granted in cycle 2 or 3. Its request then leaves in cycle
5 or 6. With three or more threads woken the head was woken at least three
cycles earlier. This happens only after the picker has been stopped. Such
a head is granted in the order above, except that a waiting host operation
takes the cycle ahead of it. Neither an idle turn nor round robin goes
ahead of it.

The picker grants nothing in a cycle that it gives to the host (a
program-store write, a register-file write, or the completion unit's
register read), or while the request queue could not hold every verb in
flight, or while free tag entries (counting those that the extract and
look-up stages release in the next two cycles) are fewer than the verbs in
F and X plus one, and, for any grant but the head of the wake queue, while
the port budget above is short. A host operation takes
a cycle in which no due head is waiting and no idle thread takes its turn,
or any cycle in which the picker is stopped. The three kinds rotate.

The request queue holds three requests behind the head register that
drives ``treq_*``. The picker stops while the registered queue count (head
and waiting entries) plus the verbs in F and X plus one exceeds four. The
count does not credit the request that leaves in the same cycle, so
whenever a request waits behind the head with F and X busy the picker
skips a cycle, and the gap it leaves drains one waiting entry. A backlog
that ``treq_ready`` left therefore does not outlast the back-pressure by
more than a few cycles. In the bench's ``backlog`` case (stalls of one to
four cycles at one verb per cycle) the count was back to the head alone
within three cycles of ``treq_ready`` returning to 1.

Threads woken while the picker is stopped wait in the wake queue, which
then holds three or more and protects nothing. They are granted one a
cycle, and a waiting host operation goes ahead of each. When every cycle
brings a wake this backlog lasts until the gap that the stall left in the
requests comes back as a gap in the responses, about one round trip later,
and longer when host writes take cycles in between. The six-cycle bound is
therefore stated only while ``treq_ready`` has stayed 1 (design review row
S3).

Threads that have an unknown next verb and reads outstanding are picked
last, because F would probably refuse the verb and lose the slot. Their
next field response wakes them, so the fixed order starves none of them.
A verb refused at F costs a cycle in which nothing is sent. With a known
and right mask the picker never picks a thread whose verb F refuses, so
this happens only after an unknown mask or a wrong guess. The interface
notes list the cases as they are seen at the ports.

Runs of due heads
~~~~~~~~~~~~~~~~~

A host slot taken ahead of a fresh head makes that head due. If the lookup
wakes a thread in every cycle, every later head is due as well, and the run
of due heads lasts until the first cycle without a wake. Nothing is granted
against a due head, so during a run only due heads are granted.

With a transport round trip of R cycles, a thread that waits for its last
read comes round every R + 5 cycles, or every R + 6 while heads are due. A
host operation adds no thread to the loop, so a loop of at most R + 5
threads has a cycle without a wake in every round of R + 6 cycles, which
ends the run. The first waiting host operation therefore gets its slot
within one round of R + 6 cycles. The three kinds rotate, so an operation
with k others ahead of it in the rotation needs up to k + 1 rounds. A
thread that joined the loop would add a wake per round. R + 5 threads fill every cycle without a due head, and one more
would leave a head due in every cycle for good. Idle turns therefore never
go ahead of a woken thread, and an idle thread, such as a launched one,
waits for a cycle in which no woken thread can be granted.

The picker cannot keep a loop from filling every cycle by itself, for
example when the round trip shortens under threads that are already
running, or when threads that issued independent verbs turn to dependent
ones. Threads whose next verb is unknown are woken by any field response,
so they can form such a loop even when their verbs never wait. Every cycle
of such a run grants a hop to one of the R + 6 threads that then form the
loop, and the run ends once one of them ends or issues a verb that the
need cache knows does not wait. A run is therefore bounded by the
hop budgets that its threads have left (interface notes, Timing at the
ports). A thread that is picked with no hops left is killed at F and sends
nothing, and the empty slot that it leaves reaches the picker only one
round later. A waiting operation therefore gets its cycle at the latest
(b + 2)(R + 6) + 1 cycles after it started waiting, where b is the
smallest number of hops left among the threads of the loop. The two cycles
over (b + 2)(R + 6) - 1 come from where in its round the kill falls, and
the reference model's runs reached them at R = 4. Host
operations wait for the run. A launched thread's first verb, or any thread
in round robin, also waits while the loop is full without a due head, and
needs the loop to fall to R + 4 threads. That takes one thread of the loop
ending for a full ring, and two for a run that fills every cycle on its
own, so the wait is bounded by the second-smallest budget left.

Scoreboard
~~~~~~~~~~

A pending bit is set in X when the verb issues, for each enabled field
destination, and clears when that field enters the writeback register. A
verb is refused at F when register A, register B (where read) or a field
destination is pending. The chain flag parks the thread after its verb
issues, whether or not the verb names a field, until that verb's response
has been looked up. A chain verb without fields therefore holds back its
thread for a whole round trip, like one with fields.

Verb ALU
~~~~~~~~

In X, in one cycle, the ALU selects each operand from the register file or
the bypass, adds register A and the sign-extended offset (parallel-prefix
adder), selects the length, and compares register B with the immediate.
The next PC and the hop count are written back to the thread's context.

Hop-budget limiter
~~~~~~~~~~~~~~~~~~

Every issued verb costs one hop. A thread picked with its hop count equal
to its budget is killed at F instead of issuing. A verb with the end flag
moves the thread to draining when it issues. A draining thread waits until
its outstanding-read count is zero, then asks the completion unit for a
completion. It is free once its completion has entered the completion FIFO.

Response path and dependent-result loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - cycle
     - response path
     - dependent verb
   * - 0
     - ``trsp_*`` captured in flops at the east edge
     - waiting
   * - 1
     - tag table read; tag no longer outstanding; an end verb's line
       written to the response buffer; line copied into the crossbar input
       register; one-hot wake registered
     -
   * - 2
     - both lanes extract; fields enter the writeback registers; pending
       bits clear
     - P: wake grant ahead of round robin
   * - 3
     - fields written to both register-file copies; tag released; credit
       counted
     - F: read of a register being written (stale); scoreboard clear
   * - 4
     - last written fields held for the bypass
     - X: bypass replaces the stale operand; add, compare, tag
   * - 5
     - ``trsp_credit`` at 1
     - head register drives ``treq_valid``

The loop takes five cycles, one under the limit of six. The spare cycle
covers one displaced woken thread. A thread that was picked one or two
cycles before its wake is covered too: picked in cycle 1 it meets its
register in the extract stage at F and takes the writeback register in X;
picked in cycle 0 it is refused at F in cycle 1 and picked again in cycle
2, or, if F accepts that verb, it is granted in cycle 3 and its request
leaves in cycle 6.

The tag table has ``NUM_TAGS`` + 5 entries in flops: outstanding, thread,
both field descriptions, the end, line and chain flags, and the read's age
for the port budget, a ``$clog2(NUM_TAGS)``-bit counter (185 flops at 32
tags, 414 at 64). A response's hit (tag below ``NUM_TAGS`` + 5 and
outstanding) is decided from ``trsp_tag`` before the capture edge and
captured beside the tag, so the look-up reads the entry with a registered
index and a registered hit. Two crossbar lanes extract field A into bank 0
(``r0`` to ``r3``) and field B into bank 1 (``r4`` to ``r7``), so both are
written in the same cycle. The bypass holds the writeback registers and the
last written fields, one of each per lane.

The credit counter starts at ``NUM_TAGS`` after reset. It counts one for
each tag released at writeback (cycle 3) and one for each dropped response
in its look-up cycle (cycle 1), and sends one credit a cycle while its
count is above zero, through the ``trsp_credit`` flop. A credit therefore
reaches the port two cycles after it is counted, in cycle 5 for a taken
response and cycle 3 for a dropped one, and later while earlier credits
still wait. The transport engine holds at most ``NUM_TAGS`` responses
because the port limit keeps at most ``NUM_TAGS`` reads outstanding.

Completions and the response buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the line of an end verb with the line flag is written into the
response buffer, at the entry of its thread, in the look-up cycle. Its tag
is released at writeback like any other, so a later response on the same
tag cannot overwrite the line (design review row D3). The thread is not
freed, and cannot be launched again, until its completion has been
written, so its entry is stable until the completion unit has read it.
The completion unit reads field A of the end verb from register-file copy
A in a host slot, builds the header beat, and reads the line from the
response buffer at the thread's entry for a three-beat completion. It
writes the beats into the completion FIFO, whose storage is written in
``clk``, and frees the thread after the last beat.

Memories
--------

.. list-table::
   :header-rows: 1

   * - store
     - macro
     - count
     - organisation
     - wrapper
   * - program store
     - ``fakeram_256x128``
     - 2
     - 512 verbs, bank by PC bit 8
     - ``veu_sram_sp256x128``
   * - register file
     - ``fakeregfile_128x64``
     - 4
     - copies A and B, each two banks by register bit 2 (thread times 4
       plus register bits 1:0), every write to both copies
     - ``veu_sram_rf128x64``
   * - response buffer
     - ``fakeregfile_64x64``
     - 4
     - 64 entries of 256 bits, entry = thread (entries 32 to 63 unused),
       one macro per 64-bit quarter
     - ``veu_sram_rb64x64``

The kit ships Liberty for these macros at the typical corner only. Timing
carries a 10% derate on them, and every figure that rests on them is an
estimate. The kit's register-file models have the wrong ports, so the
project keeps behavioural models of all three. A read of an address that is
written in the same cycle returns undefined data in the models, and the
design never depends on it.

Floorplan
---------

The outline is 3:2 with the long edges east and west, sized to 50%
utilization of cells and macros at the floorplan stage. The ten macros
take 4,869 um2 (two 16.72 x 84.0 um program-store macros, four
8.36 x 33.6 um register-file macros and four 8.36 x 28.0 um
response-buffer macros). With the first estimate of 5,000 to 6,000 um2 of
cells the core is about 118 um wide and 177 um high. The floorplan script
derives the outline from the synthesized area, adding the area that the
scan swap adds after the floorplan (0.073 um2 a flop), and the outline
joins the limits once the RTL is frozen. For the planned size at
``NUM_TAGS`` = 32 it gives a die of 133.9 by 200.9 um (26,902 um2) and a
core of 129.6 by 196.6 um, at 47.5% after synthesis (run r09).

From west to east the bands follow the data:

* Host band (14.04 um, from the core edge to the program store): the
  ``hq_clk`` side of the host link, with ``hq_*`` on the north half and
  ``cpl_*`` on the south half of the west edge. That is the ingress FIFO
  entries, the framer, the completion buffer, the FIFO pointers and their
  synchronizers, and the reset controller's ``hq_clk`` side. Global
  placement holds every register and clock gate on ``hq_clk``, with the
  gates that feed only them, in a fence over the band that the floorplan
  script derives from its band plan, and the fence is released before
  legalization. A 1.08 um strip along the core edge stays outside it for
  the port buffers and clock roots. The ``hq_clk`` tree then never passes
  the program store, so the port clock balance adds no delay buffers on
  ``hq_clk`` (114 without the fence at this RTL, 45 in release 1.0). The
  completion FIFO entries, which are written in ``clk``, and the completion
  unit are not fenced, and the placer still puts them east of the program
  store. A fence wide enough to hold them moved the program store and the
  register files 5.2 um east and cost 18 ps of setup at placement.
* Program store: both ``fakeram_256x128`` in one column, flush with the
  north and south core edges and mirrored so that their pins face east to
  the sequencer. The column needs 168 um plus halos. The floorplan script
  checks the height against the derived core and otherwise places the two
  side by side, facing one shared channel. The host band's nets cross the
  macros on M6 and pass through the gap between them.
* Sequencer band: thread contexts, picker, hop limiter, the core side of
  ingress and the completion unit.
* Register file at mid-height: copy A west of a channel with pins facing
  east, copy B east of it with pins facing west, bank 0 north and bank 1
  south. The bypass and the ALU sit in the channel.
* Response band: tag table, crossbar and request queue, with the four
  ``fakeregfile_64x64`` stacked in two pairs north and south of the middle
  of the east edge, pins facing the crossbar.
* East strip: capture and request head registers, with the transport pins
  spread over the middle of the east edge on M4 and M6.

Every macro sits on the manufacturing grid with a 2 um halo, in R0 or MY
only, with channels of at least 6 um wherever its pins face logic.

Spare cells for metal-only changes are placed after scan stitching, in
groups on a grid through each band of standard cells. A group holds two
each of INVx2, NAND2x1, NOR2x1, BUFx2 and SDFHx1 and one AO22x1, with a
tie-low cell for their inputs. The number of groups in a band is 1% of its
logic cells over the group's 12 cells, rounded up to whole rows of a grid
with columns about 10 um apart (40 groups, 480 cells, in run r21). The
integration notes say how to use them.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - east
     - 396: ``treq_*`` (130), ``trsp_*`` (266)
   * - west
     - 262: ``hq_*`` (130), ``cpl_*`` (130), ``hq_clk``, ``hq_rst_n``
   * - north
     - ``clk``, ``rst_n``
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out`` (17)

The middle 100 um of the east edge has 2,083 M4 tracks at the 48 nm M4
pitch, so its 396 pins take under a fifth of them even before half of
them move to M6.

Power grid
----------

M1 and M2 carry the followpins. Straps run vertically on M5, horizontally
on M6 and vertically on M7, and the M7 straps are the block's supply pins.
Power takes at most 20% of the M6 and M7 tracks. Macros join the grid
through M5 over their M4 pins. Static IR drop stays within 3% on VDD and
VSS at the slow corner, with each 1R1W macro at 3 mW and each
``fakeram_256x128`` at 5 mW.

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - track share
   * - M5
     - 0.12 um at 5.4 um
     - 10.7%
   * - M6
     - 0.288 um at 5.4 um
     - 15.4%
   * - M7
     - 0.544 um at 10.8 um, VDD and VSS alternating
     - 13.3%

M6 takes more than the width alone suggests because wide straps need
72 nm of spacing, so each pair of straps blocks 13 to 14 of every 84
tracks. A hand estimate of the static drop with the M7 straps held at the
supply gives about 0.2% in the logic and 0.7% at the register-file and
response-buffer macros (3 mW on 234 to 281 um2). Sign-off's analysis of
the routed block of run r06 (``NUM_TAGS`` 64) gave 1.54% on VDD and 1.06%
on VSS, worst at the response buffers. These rest on the macros'
typical-only models and are estimates.
The drop along the M7 straps themselves depends on how densely the chip
feeds them. The integration notes (Supplies and static IR drop) give the
measured spacing and share the limit out between the block and the chip.

Clock and test
--------------

* One tree for ``clk`` rooted at the north edge and one for ``hq_clk`` at
  the west edge, built of BUFx12 with clock wires estimated on M5. Macro
  clock pins join the register tree, because the tree builder would
  otherwise put them on a separate macro tree that arrives early and costs
  hold buffers.
* Clock gates (``veu_clock_gate``, the kit's ICG cell) enable the thread
  contexts, tag-table entries, FIFO entries and the scoreboard. The tree
  builder puts the gates on a level of their own ahead of the free-running
  registers and balances the gated branches against the free ones. A
  gate's clock pin is therefore 70 to 150 ps ahead of its registers, which
  the enable paths must allow for.
* The tree builder clusters only clock nets of 200 sinks or more, and cuts
  a gated net into leaves of up to 15 registers by count alone. A thread's
  35 context registers spread over about 60 by 100 um, so their leaves
  were that long. After global placement, a gate whose registers span
  more than 50 um (half perimeter) is therefore copied, one copy for each
  group of its registers within that span, placed at the group's centre.
* Port registers run free. Their clock arrivals stay within 30 ps of their
  mean at SS and FF. The ``hq_clk`` registers lie on both sides of the
  program store, and the tree reaches the port registers west of it about
  80 ps before those east of it. After the tree, each leaf whose port
  registers arrive more than 25 ps on average before the latest one gets
  BUFx2 delay buffers at its input, one a round, before timing repair.
* Full scan with eight chains balanced by length. A chain never mixes
  clock domains and never ends on a synchronizer's first stage. Flops are
  swapped to scan flops after the floorplan and stitched by location after
  global placement. The registers of one clock-gate branch form one block
  of a chain, because a shift link between two branches sees the
  difference of their insertion delays and needs hold buffers.
* ``scan_en`` reaches the SE pins through a tree built by region after the
  stitch: one buffer for the pins of each 12 um tile, and one for each
  group of 4 by 4 tiles. No SE pin then hangs on a long wire.
* LVT for everything, SLVT only where timing needs it, at most 28% of
  instances.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - how it is met
   * - picker: thread state, woken and round-robin choice, PC select,
       program-store address
     - 850 ps
     - eligibility precomputed in flops, one-hot grant, AND-OR PC select
   * - ALU: register-file clock-to-output, bypass, 64-bit add, compare,
       queue write
     - 900 ps
     - parallel-prefix adder, bypass selects registered at F
   * - response capture and request head at the ports
     - 440 ps
     - flops at the east edge, straight to and from the pins
   * - ``treq_ready`` to the head register and queue pop
     - about 160 ps of the 403 ps left
     - input buffer, two-level tree to about 130 enables, one mux

The 810 ps port budget leaves 1,250 - 810 - 37.5 = 402.5 ps for the path
inside the block at each transport port. On the host clock the inputs
leave 2,000 - 900 - 60 = 1,040 ps, and the outputs 1,140 ps.

Repair margins
--------------

The flow repairs to margins that cover what changes between its own
estimates and the routed, extracted block:

* Hold repair after the tree and at global routing aims at 15 ps of
  slack. In run r06 the FF hold slack of the 8,910 endpoints within 20 ps
  after the tree fell by up to 12.8 ps on the routed block (by more than
  6.2 ps at 1% of them), and sign-off's extraction read about 1 ps below
  the flow's.
* Setup repair after the tree and at global routing aims at 20 ps of
  slack. In run r12 the worst SS path, the wake lookup into the wake
  queue's count, read +0.9 ps at global routing and -9.1 ps at sign-off.
* The ECO stage swaps LVT cells on paths that still miss setup to their
  SLVT twins, which have the same footprint and pins, so that no wire
  changes. It swaps again after its own repairs.
* The ECO stage reads the pins over the slew limit from the extracted
  wires and moves them to a BUFx4 at their centre, because repair works
  from estimates. In run r16 one BUFx10 net of 56 loads had 70 ps at its
  driver and 342 ps at its far 16 pins at FF, against 320 ps.
* Slew and capacitance repair at placement and global routing stops at
  80% of Liberty's limits. In run r06 the extracted slews at the
  scan-enable pins were up to 1.24 times the global-route estimate.
* Only hold repair may use the kit's HB1 to HB4 delay cells. The platform
  bars every xp cell, and with the HB cells free in every stage port
  buffering took HB3xp67 for all 622 port buffers.
