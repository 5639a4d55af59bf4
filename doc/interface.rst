Shiba-VEU interface
===================

Shiba-VEU runs short verb programs for up to 32 threads. A host loads the
program store and launches threads through the host queue. Each verb sends
one remote read to the transport engine, and fields of the returned 256-bit
line are written into the thread's registers, where later verbs use them as
address, length or compare value. A thread ends with a completion on the
completion port.

This page gives everything that can be seen at the ports. It is the
reference for the testbench and for the transaction-level model.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hq_clk``
     - in
     - 1
     -
     - host clock, 500 MHz, asynchronous to ``clk``
   * - ``hq_rst_n``
     - in
     - 1
     - async
     - host reset, active low
   * - ``hq_valid``
     - in
     - 1
     - ``hq_clk``
     - host-queue beat offered
   * - ``hq_ready``
     - out
     - 1
     - ``hq_clk``
     - host-queue beat taken
   * - ``hq_data``
     - in
     - 128
     - ``hq_clk``
     - host-queue beat
   * - ``cpl_valid``
     - out
     - 1
     - ``hq_clk``
     - completion beat offered
   * - ``cpl_ready``
     - in
     - 1
     - ``hq_clk``
     - completion beat taken
   * - ``cpl_data``
     - out
     - 128
     - ``hq_clk``
     - completion beat
   * - ``treq_valid``
     - out
     - 1
     - ``clk``
     - read request offered
   * - ``treq_ready``
     - in
     - 1
     - ``clk``
     - read request taken
   * - ``treq_data``
     - out
     - 128
     - ``clk``
     - read request
   * - ``trsp_valid``
     - in
     - 1
     - ``clk``
     - read response present
   * - ``trsp_tag``
     - in
     - 8
     - ``clk``
     - tag of the response
   * - ``trsp_data``
     - in
     - 256
     - ``clk``
     - response line, byte 0 in bits 7:0
   * - ``trsp_credit``
     - out
     - 1
     - ``clk``
     - one response credit returned
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - shift
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift
     - end of each scan chain, stitched by the flow (the RTL drives 0)

The figures on this page are given for ``clk`` at 800 MHz and ``hq_clk``
at 500 MHz. Those that involve both clocks (the reset lengths, the closing
and reopening times of the ports, and the host bounds in Timing at the
ports) depend on the ratio of the two, and are stated for these
frequencies only.

The design parameter ``NUM_TAGS`` sets how many reads may be outstanding
at the request port. Its value, from 32 to 64, is given in the
specification. Tags run from 0 to ``NUM_TAGS`` + 4 (0 to 36 at 32 tags, 0
to 68 at 64), and at most ``NUM_TAGS`` of them are outstanding at any
edge. A read is outstanding from the edge at which its request is taken
to the edge at which its response moves on ``trsp_*``. While ``NUM_TAGS``
reads are outstanding, ``treq_valid`` stays 0 even with a request waiting.

Handshakes
----------

``hq``, ``cpl`` and ``treq`` are valid/ready ports. A beat moves on a rising
edge of the port's clock where valid and ready are both 1. The sender holds
valid and the data steady until the beat moves, and the receiver may raise
ready with or without valid. The block keeps to this on ``cpl`` and ``treq``,
and the host and the transport engine must keep to it on ``hq``. A reset
is the one exception: ``cpl_valid`` and ``treq_valid`` fall without a beat
moving while a reset closes their port, and the Resets section says what
happens to that beat.

The response port is credited and cannot refuse a beat. The block sends one
credit in each cycle in which ``trsp_credit`` is 1. The transport engine
starts with no credits, spends one on each cycle with ``trsp_valid`` at 1,
and sends a response only while it holds a credit. At most one response
arrives in a cycle.

After the core reset the block returns ``NUM_TAGS`` credits, one a cycle.
It then returns one credit for each response that it takes, five cycles
after the response, and one for each response that it drops, three cycles
after it. Credits leave one a cycle, so a credit that falls due in the
same cycle as another, or while earlier ones still wait, leaves later. The
tag of a response that is taken is released when its fields have been
written, three cycles after the response, and can be used by a new request
from the next cycle on.

Host-queue packets
------------------

Every packet starts with a header beat whose bits 3:0 give its kind. Only
the program-store write has a second beat. Bits that the table does not name
are ignored.

.. list-table::
   :header-rows: 1

   * - kind
     - packet
     - header fields
   * - 1
     - program-store write
     - 24:16 verb address; the next beat is the verb
   * - 2
     - launch
     - 12:8 thread, 24:16 start PC, 47:32 hop budget, 63:48 cookie,
       127:64 initial ``r0``
   * - 3
     - register write
     - 12:8 thread, 18:16 register, 63:48 cookie, 127:64 value
   * - 4
     - status query
     - 63:48 cookie
   * - other
     - none
     - dropped and counted as a bad packet

Packets are carried out in the order in which they arrive.

* A program-store write replaces the verb at its address. A fetch of that
  address after the write has been carried out returns the new verb.
* A launch of a free thread sets its PC, hop budget and cookie, clears its
  hop count and its pending registers, and writes ``r0``. The other
  registers keep their values. The thread starts once ``r0`` is written.
* A register write to a free thread writes that register.
* A launch or register write to a thread that is not free changes nothing
  and is answered by an error completion.
* A status query is answered by a status completion.

Verbs
-----

The program store holds 512 verbs of 128 bits. A verb reads two registers,
A and B, sends one read, and names up to two fields of the returned line.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:0
     - offset
     - signed, added to register A for the address
   * - 63:32
     - compare immediate
     - zero-extended to 64 bits
   * - 79:64
     - length immediate
     - read length in bytes
   * - 82:80
     - register A
     - base of the address
   * - 85:83
     - register B
     - length or compare operand
   * - 86
     - length from B
     - 1: length is bits 15:0 of register B
   * - 89:87
     - compare
     - 0 none, 1 always, 2 equal, 3 not equal, 4 unsigned less,
       5 unsigned greater or equal, 6 and 7 none
   * - 90
     - end
     - the thread ends after this verb
   * - 91
     - chain
     - the thread sends nothing more until this verb's response has been
       taken
   * - 92
     - line
     - the completion carries this verb's response line (with end)
   * - 101:93
     - target
     - branch target
   * - 102
     - field A enable
     -
   * - 107:103
     - field A offset
     - byte offset in the line, 0 to 31
   * - 110:108
     - field A size
     - length in bytes, minus one
   * - 112:111
     - field A register
     - destination ``r0`` to ``r3``
   * - 113
     - field B enable
     -
   * - 118:114
     - field B offset
     - byte offset in the line, 0 to 31
   * - 121:119
     - field B size
     - length in bytes, minus one
   * - 123:122
     - field B register
     - destination ``r4`` to ``r7`` (4 plus the value)
   * - 127:124
     - reserved
     - ignored

A verb is carried out as follows.

* The address is register A plus the sign-extended offset, modulo 2^64.
* The length is the length immediate, or bits 15:0 of register B.
* The compare tests register B against the compare immediate (unsigned less
  means B is less than the immediate). When it holds, the next PC is the
  target, otherwise the PC plus one, modulo 512. Compare 1 always branches.
* Register B is read when the length comes from it or the compare is 2 to 5.
  Register A is always read.
* A field is the bytes from its offset for its size, zero-extended to 64
  bits. The byte at the offset is bits 7:0 of the value. Bytes past byte 31
  of the line read as zero.
* Each verb costs one hop. A thread that is picked with its hop count equal
  to its budget sends nothing, and is killed. A budget of 0 kills the thread
  at its first verb.
* After a verb with the end flag the thread sends no more verbs. Without
  the end flag the line flag is ignored.

Registers and pending fields
----------------------------

Each thread has eight 64-bit registers, ``r0`` to ``r7``. After the core
reset their values are undefined until written. A register is pending from
the issue of a verb that names it as a field destination until that field
is written. A verb whose register A, register B (where read) or field
destination is pending waits until it is not. It then reads the value that
the field wrote. Without the chain flag the thread may go on with verbs that
do not touch pending registers. With the chain flag it sends nothing more
until this verb's response has been taken and its fields, if any, written.
This holds for a chain verb that names no field as well.
The reads of a killed thread still write their fields.

Read requests
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:0
     - address
   * - 79:64
     - length
   * - 87:80
     - tag
   * - 92:88
     - thread
   * - 127:93
     - zero

A thread's requests leave in the order of its verbs. Requests of different
threads may interleave in any order.

Read responses
--------------

A response carries the tag of its request. A response whose tag is at or
above ``NUM_TAGS`` + 5, or is not outstanding, is dropped and counted as a
stray response. A tag stops being outstanding when its first response is taken, so
a second response for the same tag is dropped, unless the tag has been given
to a new request by then. A response at the edge at which its tag's request
is taken is a stray. Responses may come back in any order.

Completions
-----------

A thread ends when its end verb's fields have been written, or when it is
killed, and all its reads have been answered. It then queues one
completion for the completion port and is free from then on, which may be
before the host takes the completion. Error and status completions are sent in the order of
their packets, among the threads' completions.

A completion is one header beat, followed by two line beats when its line
bit is set (line bits 127:0, then 255:128).

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - status: 0 retired, 1 killed, 2 launch refused, 3 register write
       refused, 4 status
   * - 4
     - line: two line beats follow
   * - 7:5
     - zero
   * - 15:8
     - thread (0 for a status completion)
   * - 31:16
     - hops used
   * - 47:32
     - cookie
   * - 63:48
     - zero
   * - 127:64
     - value

The value of a retired thread is the field A that its end verb wrote, or
zero if that verb has no field A. It is zero for a killed thread and for
error completions. An error completion carries the refused packet's thread
and cookie, and hops used is zero in error and status completions. A status
completion gives the stray responses in value bits 15:0 and the bad packets
in bits 31:16, and its value bits 63:32 are zero. Both counters saturate,
the core reset clears them, and the counts are those at the time the query
is carried out. The line bit is set for a retired thread whose end verb has
the line flag.

Resets
------

Both resets are asynchronous at the pin and active low. Both clocks must
run while either reset is asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``rst_n``
     - threads, program-store contents stay, tags, credits, counters,
       queues, the core ends of both FIFOs
     - 32 cycles of ``clk``
   * - ``hq_rst_n``
     - the host ends of both FIFOs, the host-queue framer and the
       completion buffer
     - 16 cycles of ``hq_clk``

While the logic behind a port is in reset, or its side of a crossing is
being cleared, the port does not move a beat. A port closes within 4
cycles of its own clock after its reset pin falls. A core reset also
closes ``hq_*`` and ``cpl_*`` within 8 cycles of ``hq_clk``. A host reset
leaves ``treq_*`` and ``trsp_*`` open. Closed ports hold ``hq_ready``,
``cpl_valid``, ``treq_valid`` and ``trsp_credit`` at 0. The block holds
each domain inside its reset until the crossing handshake has finished, so
a port can stay closed for up to 24 cycles of its clock after its reset
pin is released. The transport engine must reset its end of both
transport ports with ``rst_n``. The host must reset its ends of ``hq_*``
and ``cpl_*`` with ``hq_rst_n``, and from the fall of ``hq_rst_n`` until
those ports close it offers no beat and takes none.

A reset of one domain alone has these outcomes.

* Core reset alone: every whole packet whose last beat moved on ``hq_*``
  before that port closed, and that has not been carried out, is lost.
  Only a program-store write of which only the header beat has been taken
  is kept, and is carried out when its verb beat arrives. The host side
  holds up to four beats of whole completions, and only these survive. A
  completion that the host had started to take is finished first, so the
  host never sees part of a completion.
* Host reset alone: packets in the host queue are lost, and so are the
  completions in the completion FIFO and buffer. A packet that the core
  side has already read out of the host queue is kept and carried out after
  the reset. The core side holds at most one packet waiting for its issue
  cycle, a place in the write queue or room for its completion, up to two
  launches or register writes waiting to write the register file, and up
  to two error or status completions not yet written to the completion
  FIFO, which are sent after the reset. Which packets these are is not
  seen at the ports, so a packet whose last beat moved before the host
  reset may be carried out or lost. A completion that was being written
  into the FIFO is dropped whole, and its thread is freed. The
  threads go on running, and their later completions are sent after the
  reset. The stray and bad-packet counts keep their values.
* Both together: the block starts as from power-up, but for the program
  store, which keeps its contents.

After a host reset the first beat on ``cpl`` is a header. After a core
reset alone the first beat is the next beat of a completion that the host
had started to take, or else a header.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - program-store write and a fetch of the same verb
     - the write takes an issue slot; a fetch before it gets the old verb,
       and one after it the new verb. Which fetch comes first is free.
   * - host register write and field writeback
     - cannot meet: host writes go only to free threads, which have no
       pending fields
   * - tag allocation and tag release in one cycle
     - the released tag can be given out in the next cycle
   * - two responses for one tag
     - the first is taken, the second dropped and counted
   * - response for a tag not outstanding
     - dropped and counted
   * - launch to a thread that is not free
     - refused, error completion, the thread is not changed
   * - register write to a thread that is not free
     - refused, error completion
   * - reset of one domain during a transfer between clocks
     - see Resets; no beat is duplicated or split
   * - ``treq_ready`` low
     - requests wait in order; the picker stops when the request queue is
       full
   * - ``cpl_ready`` low
     - threads that have ended wait to send their completions

Timing at the ports
-------------------

The bounds below start and end at events on the ports. R is the longest
round trip seen on the ports during the run, from a request taken on
``treq_*`` to the response with its tag on ``trsp_*``. A cycle is counted
as due when a response for a thread was present on ``trsp_*`` three cycles
earlier and that thread's next request is taken two or three cycles later.
A cycle is counted as waking when it lies between two cycles after such a
response and three cycles before that request.

* A verb whose registers are not pending can issue in every core cycle, so
  with three or more ready threads the block sends one request a cycle,
  while ``treq_ready`` is 1 and R is at most ``NUM_TAGS`` - 1 (31 at 32
  tags, 63 at 64), that is while fewer than ``NUM_TAGS`` reads are
  outstanding. The block knows the registers of a thread's next verb from its
  last fetch of a verb address with the same bits 4:0, and forgets them all
  at a program-store write. For the verb after a conditional branch it
  assumes the target when the target is below the branch, and the next
  address otherwise. A cycle in which it picks a thread and sends nothing
  is lost to the rate, and this happens only in the cases below, at most
  once for each verb between program-store writes.

  * The pick kills the thread at its hop budget.
  * After a conditional branch against that assumption, the next verb
    waits for a pending register although the assumed one would not have.
  * A response for the thread arrives while the block does not know its
    next verb, and that verb still waits for a pending register.
  * No thread whose next verb the block knows can be picked, and the
    lowest-numbered thread with reads outstanding is picked although its
    next verb waits.

* A verb that waits for a pending register, or for the response of a chain
  verb, sends its request no later than six ``clk`` cycles after that
  response is present on ``trsp_*``, while ``treq_ready`` has been 1 at
  every edge since the core reset ended. A thread's requests can follow
  each other every three cycles, so the bound holds for every verb whose
  thread's previous request was taken no later than three cycles after the
  response. It holds however long host packets and launched threads have
  waited, and also when the verb needs two responses that arrive in
  consecutive cycles, or when a conditional branch went against the
  block's assumption.
* The block counts on the responses due while a verb passes through the
  pipeline only while every outstanding read has been outstanding for
  fewer than ``NUM_TAGS`` - 1 cycles. When the round trip then grows past
  that, or stray and repeated responses arrive in place of due ones, grants
  made under that assumption may take the port slots that later responses
  free. A verb woken by such a later response sends its request no later
  than six cycles after the later of its response and the fifth response
  for an outstanding read that follows it. This applies only while the
  block may still hold grants made under that assumption, that is, when at
  the response no read has been outstanding for ``NUM_TAGS`` - 1 cycles,
  or the first read to reach that age since the last edge at which no read
  had been outstanding that long did so no more than ``NUM_TAGS`` cycles
  earlier. It then applies in two cases:

  * ``NUM_TAGS`` reads are outstanding at some edge from the response to
    six cycles after it.
  * The response arrives within ``NUM_TAGS`` cycles after a read has been
    outstanding for ``NUM_TAGS`` - 1 cycles.

  Stray and repeated responses free no slot and are not counted.
* Once a request has waited with ``treq_ready`` at 0, the requests leave in
  order and the request queue is back to its head within a few cycles of
  ``treq_ready`` returning to 1. Threads whose responses arrived meanwhile
  are then served one a cycle, so for about one round trip their requests
  can leave later than six cycles after their responses. No bound is given
  for this case.
* A program-store write, register write or launch is carried out within
  R + 24 counted cycles of the later of two events: its last beat on
  ``hq_*`` and the carrying out of the host write before it. Only cycles in
  which ``treq_ready`` is 1, no cycle is due and no packet ahead of it waits
  for room in the completion FIFO are counted. The completion of a retired
  thread whose end verb has field A takes one such cycle of its own. The
  carrying out of a launch is seen at the ports as its thread's first
  request, or at a later launch behind it. The other writes are seen
  through the launches behind them, since packets are carried out in
  order.
* The first verb of a launched thread is taken within 250 cycles, counting
  only cycles in which ``treq_ready`` is 1 and that are not waking, once its
  launch is due by the bound above.
* Threads that each wait for their last read, or whose next verb the block
  does not know, can make every cycle due, and host packets and launched
  threads then wait. Such a run holds at most R + 6 threads. It ends once
  one of them ends or sends a verb that the block knows does not wait, and
  it lasts at most (b + 2) x (R + 6) + 1 cycles, where b is the smallest
  number of hops that its threads had left at its first cycle. The R + 24
  bound above does not count the cycles of such a run, so each run that a
  host write meets delays it by at most that length. A launched thread
  also waits while R + 5 such threads send a request in every cycle
  without a due one. It is picked only once the loop has fallen to R + 4
  threads, which can take a second thread of the loop to end.
* ``treq_*`` and ``cpl_*`` outputs come from flops, ``trsp_*`` and
  ``hq_*`` inputs go to flops. ``treq_ready`` and ``cpl_ready`` each drive
  the load of their port's head register directly.
