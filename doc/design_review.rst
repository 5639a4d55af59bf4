Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each row below is a fault they showed with a
concrete case, what we changed, and the bench run or flow run that covers
it. Bench runs are named by their plusargs. Rows R1 to R11 come from the
first review, rows C1 to C3 from a second reading of the plan and the
requirements, row A1 from the bench, and rows P1 to P3 from a reading of
the picker, wake and tag rules as built, against the RTL. Row A2 was
found by the bench once the window of its six-cycle check covered row P2,
and rows A3 and A4 by runs of ``test=host_mix`` over many seeds. Rows S1
to S5 and M1 to M5 come from a review of the picker rules of row A3 and of
the interface notes' timing at the ports, which worked each case cycle by
cycle through the plan. We checked each against the RTL with a bench case
before changing anything. Rows D1 to D5 come from a review of the fix of
row S5 before it was built, and rows E1 to E4 from a reading of that fix
as built, against the RTL. Rows G1 to G3 come from a reading of release
1.1 as built, against the RTL and the shift constraints.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A registered ``treq_ready`` or ``cpl_ready`` loses or repeats a
       beat when ready changes in consecutive cycles, and the safe
       registered scheme halves the rate.
     - serious
     - Both ready inputs drive their head register's load and the queue
       pop directly. The picker stops on registered occupancy.
     - ``test=stalls``
   * - R2
     - A round-robin picker grants a woken thread behind up to 31 others,
       so its dependent request leaves about 34 cycles after the response.
     - serious
     - The wake grant goes ahead of round robin and does not move the
       pointer.
     - ``test=chains`` (six-cycle assertion with all threads busy)
   * - R3
     - One write lane and one extract lane halve the rate for two-field
       verbs and starve host writes.
     - serious
     - Register-file banks by register bit 2, field A to ``r0`` to ``r3``
       and field B to ``r4`` to ``r7``, two extract lanes written in the
       same cycle. Host writes are queued and take a slot.
     - ``test=two_field``, ``test=host_mix``
   * - R4
     - When a pending bit clears was undefined. Cleared at the wake, a
       verb reads the old value. Cleared at the write, a thread waiting
       for a one-cycle event never wakes.
     - serious
     - The bit clears when the field enters the writeback register.
       Waits are on the level of the bit, and the wake is only a priority.
     - ``test=chains``
   * - R5
     - A core reset with reads outstanding lets stale responses reach
       reallocated tags, and the engine's credit count doubles.
     - serious
     - ``rst_n`` also resets the transport engine's end of both ports
       (integration notes). Responses for tags not outstanding, or at or
       above ``NUM_TAGS``, are dropped and counted.
     - ``test=reset_hq`` (40 reads outstanding), ``test=strays``
   * - R6
     - A one-domain reset of an asynchronous FIFO races the reset pointer
       against the other side's synchronizer, and a decoder caught
       mid-packet takes the next beat as a header.
     - serious
     - Clear handshake that freezes the far end before the pointers are
       cleared. Packets are framed on the host side and cross whole.
     - ``test=reset_cpl``, ``test=reset_hq``, ``test=random_resets``
   * - R7
     - Clock-gated state never sees the synchronous reset, so from an
       all-ones start nothing issues.
     - serious
     - Every clock-gate enable is ORed with its domain's reset.
     - gate-level runs of every bench run from all ones and random
       starts (sign-off ``gatesim``); four-state run after reset; RTL
       scoreboard known after the core reset alone
       (``make gate-reset-check``)
   * - R8
     - Tags run out while verbs are in P and F, and a 24-cycle round trip
       leaves no margin at 32 tags.
     - minor
     - The picker stops when free tags are fewer than the verbs in F and X
       plus one. The workload uses a 20-cycle round trip, and the
       specification states the rate condition.
     - ``test=workload``, ``test=long_rtt``
   * - R9
     - The program-store column needs 174 um with halos, against a core
       of 172 to 177 um.
     - serious for a small first synthesis
     - Macros flush with the north and south core edges. The floorplan
       script checks the height and otherwise places the two side by side.
     - floorplan check on the placed design
   * - R10
     - The cell ceiling of 100,000 passes a synthesis of 150,000 cells.
     - serious as reported
     - None. The ceiling stays at twice the estimate, because synthesis
       settings alone move the count by half. The planned size is set by
       ``NUM_TAGS`` at the first synthesis and recorded in the
       specification.
     - first synthesis in the run records
   * - R11
     - Pin counts in the plan were two high.
     - minor
     - Corrected to 396 east and 262 west.
     - floorplan check (pin sides)
   * - C1
     - A reset of one domain during a three-beat completion misframes the
       completions that follow, in either direction.
     - serious
     - The host side presents a completion only from a buffer that holds
       all its beats, which a core reset leaves alone. A host reset makes
       the completion unit drop the rest of its completion and free its
       thread and tag.
     - ``test=reset_cpl``
   * - C2
     - A dependent verb without the chain flag is refused at F in the
       cycle its field is extracted, misses its wake grant while in F, and
       waits for its round-robin turn, about 36 cycles.
     - serious
     - At F a register whose field is in the extract stage counts as
       clear, and X takes it from the writeback register. A refused thread
       is eligible again in the next P, and a woken thread keeps its
       priority until it issues.
     - ``test=chains``
   * - C3
     - A program-store write waits for a cycle in which the grant does not
       use its bank. With threads looping in one bank at full rate none
       comes, and the launches behind it wait too.
     - serious
     - A waiting program-store write takes an issue slot in any cycle in
       which no woken thread is due, so a woken thread is at most one cycle
       late and the host operation gets its slot within about one round
       trip.
     - ``test=host_mix``; ``test=chains`` (case ``host_rotation``:
       program-store writes and a completion read share the host slots of
       a full ring)
   * - A1
     - Found by the bench on the first RTL, where every response woke its
       thread. With 32 threads holding one read each the wakes fill every
       slot, launched threads and host writes starve, and a second
       displaced wake makes a dependent request leave in seven cycles.
     - serious
     - Architecture change: a 32-entry cache of each verb's register mask
       tells which thread's next verb needs a response, only that thread
       is woken, and a woken thread is never displaced in its second
       cycle. This change has not yet had a separate review round.
     - ``test=chains``, ``test=workload``, ``test=host_mix``
   * - P1
     - An idle turn takes the woken thread's tag. With every tag in
       flight and an idle turn due, thread A's response frees one tag and
       A is woken with a budget of that tag alone. In A's first cycle as a
       woken thread the idle turn grants an idle thread, which takes A's
       tag, so A's dependent request leaves seven or more cycles after the
       response. This kept ``NUM_TAGS`` at 64 in run r04.
     - serious
     - While a thread is woken, an idle turn also needs a tag beyond the
       woken thread's, from registered counts beside the round-robin term.
       Since row A3 an idle turn never goes ahead of a woken thread, and a
       grant in the cycle in which the head is held still needs the spare
       tag. In release 1.1 the port budget leaves at least one free tag
       entry for each woken thread, so the idle grant can no longer take
       A's tag. The picker's rule still stands, and case ``idle_ring``
       holds it: with a thread woken in every cycle, an idle thread sends
       nothing.
     - ``test=chains`` (cases ``idle_turn`` and ``idle_ring``) at
       ``NUM_TAGS`` 32 and 64; fault ``idle_turn_takes_woken_tag``
   * - P2
     - A thread whose independent verb is in X when the response for an
       earlier verb is looked up is never woken. PC10 writes r1, PC11 does
       not use it and is in X, PC12 reads r1 and waits for its
       round-robin turn, about 35 cycles with 31 busy threads. The
       bench's six-cycle window skipped this case.
     - serious
     - A thread in X is woken on any field of its response, since its next
       verb is not yet known, and the grant is held until it leaves X.
       The bench times every request whose thread's previous verb was
       picked by the time the response arrived.
     - ``test=chains`` (case ``wake_in_x``) at ``NUM_TAGS`` 32 and 64
   * - P3
     - A chain verb without field enables does not park, so with a round
       trip over three cycles the thread's next verb leaves before the
       chain verb's response. The interface notes say that nothing more is
       sent until that response has been taken.
     - serious
     - A thread parks on the chain flag alone. The specification, the
       reference model, the bench and the RTL follow the interface notes.
     - ``test=chains`` (case ``chain_bare``), ``test=random``
   * - A2
     - A thread whose verb was picked in the response's arrival cycle is
       in F at the lookup and is not woken, so its next verb, which reads
       the response's field, waits for its round-robin turn (18 cycles in
       ``test=workload``, 94 in ``test=long_rtt``). Seven of the twelve
       runs showed it at 32 and at 64 tags.
     - serious
     - A thread accepted at F in the lookup cycle is woken on any field of
       the response and held for one cycle, since its verb is then in X.
       In X the need cache's guess is checked as for row P2. After a wrong
       guess the need cache is read again at the ALU's PC, so the thread
       wakes only on a field that its next verb reads.
     - every run at ``NUM_TAGS`` 32 and 64, dependent request 4 to 6
       cycles after its response; ``test=chains`` (case ``late_wake``)
       for a wake at F behind two or more woken threads
   * - A3
     - An idle turn that takes a fresh woken thread's cycle while the lookup
       wakes the next one starts a run of due heads, and its read can keep
       the run going for good once the loop has a waking read in every
       cycle. ``test=host_mix`` at seed 52 (32 tags): an idle turn let a
       chasing thread in at cycle 2140, a register write waited from cycle
       2154 until the 255-cycle limit, the limit gave it slots against due
       heads, and a dependent request left 32 cycles after its response.
       Seed 192 at 32 tags and seeds 45 and 187 at 64 fail with the same
       message.
     - serious
     - Nothing is granted against a due head, and the 255-cycle limits are
       gone. An idle turn goes only when the wake queue is empty or its head
       is held, so a launched thread cannot join a loop that has a wake in
       every cycle. A host operation still goes ahead of a fresh head, which
       the next cycle without a wake undoes. Host operations and launched
       threads wait for a run of due heads that the loop keeps up by itself,
       which the hop budgets left bound (interface notes, Timing at the
       ports). The bench times host writes in cycles without a due request
       and first picks in cycles without a waiting woken thread. This change
       has not yet had a separate review round.
     - ``test=chains`` (case ``due_run``: a launch into a full ring, and a
       run of due requests beyond 255 cycles; case ``idle_pick``: each
       thread launched beside two idle threads in a ring that leaves one
       cycle a round without a woken thread) at ``NUM_TAGS`` 32 and 64;
       ``test=host_mix`` at seeds 1 to 200 at 32 and 64; fault
       ``grant_against_due_head``
   * - A4
     - The interface notes promised one request a cycle with three ready
       threads, while the specification lets F refuse a verb and lose its
       cycle. A thread woken while its branch verb is in X is granted after
       a wrong guess, and F refuses the verb after the branch.
       ``test=host_mix`` sent 498 or 499 requests in its 500-cycle window at
       9 of 100 seeds.
     - minor
     - None in the design. The interface notes list the picks that send
       nothing, and the bench's rate windows allow one cycle for each such
       pick that it can see at the ports.
     - rate windows of ``test=workload``, ``test=two_field`` and
       ``test=host_mix``; ``test=host_mix`` at seeds 1 to 200 at
       ``NUM_TAGS`` 32 and 64
   * - S1
     - Thread T's next verb reads ``r1`` and ``r5``, whose responses arrive
       one or two cycles apart. When T's previous verb is in X (or in F)
       at the first lookup, T is woken and its head is checked in the
       next cycle (or the cycle after) against the need cache's guess.
       The check was made in X, so it cannot see the second response in
       lookup in the check cycle. The head fails, leaves the queue, and
       the second response cannot wake T, which is still in the queue in
       that cycle. Case ``two_wake`` on the RTL before the fix: thread 0
       verb 444 left 17 cycles after the response at cycle 1364 (limit
       6). The review's plain case, with both responses arriving while T
       waits, passed already, because the eligibility and wake tests use
       the pending bits after the edge and so count the extract stage.
     - serious
     - A head that fails its check is woken again by the response looked
       up in the check cycle, and joins the queue behind the others. The
       new term (``issued_onehot`` and ``woken_skip``, both from flops
       and the registered check) enters only the wake term in front of
       the wake queue and the woken flags, beside ``!woken``. Nothing is
       added to the picker's grant path. The specification states that
       the extract stage counts as written for the wake and head tests.
     - ``test=chains`` (case ``two_wake``: every thread, eleven gap pairs
       at threads 0, 11 and 22) at ``NUM_TAGS`` 32 and 64; fault
       ``head_check_loses_wake``
   * - S2
     - A wrong branch guess is found in the cycle in which the response
       for the right verb's register is looked up. The plan has the wake
       test use the guessed verb's mask in that cycle, so T is not woken
       and waits in round robin.
     - serious against the plan
     - None in the design. The RTL reads the need cache again at the
       ALU's PC in the compare cycle, and the wake test of that cycle
       already uses that mask, so case ``wrong_guess`` passes. The
       specification now says so. The fault ``wrong_guess_loses_wake``
       plants the plan's rule, and the chains run fails on it (thread 0
       verb 453 left 17 cycles after its response).
     - ``test=chains`` (case ``wrong_guess``: response 2 to 6 cycles after
       the branch's wake, at threads 0, 11 and 22); fault
       ``wrong_guess_loses_wake``
   * - S3
     - ``treq_ready`` low for two cycles leaves two requests waiting
       behind the head register, and a picker that grants in every cycle
       keeps them there, so a chasing thread's requests leave seven cycles
       after their responses for good.
     - serious against the plan
     - None needed for the request queue. It holds three requests behind
       the head, and the picker stops while the registered count plus the
       verbs in F and X plus one exceeds four, so a waiting request costs
       a grant and drains. In case ``backlog`` (stalls of one to four
       cycles) the count was back to the head within three cycles and the
       chasing thread's requests left within five cycles. The specification
       states the depth and the stop. Threads woken while the picker is
       stopped are another matter. They form a long wake queue, which a
       waiting host register write may go ahead of cycle after cycle
       while its bank is written. Timing every request after a stall
       with six cycles plus one for each stalled cycle since the port was
       last empty failed ``test=stalls`` seed 3 (40 cycles against 39),
       and timing those whose response came at least R + 6 cycles after
       the last stall failed seeds 17 and 21 (14 and 10 cycles). The six-cycle
       bound is therefore stated only while ``treq_ready`` has stayed 1,
       and no bound is given after a stall. Open: a bound after a stall
       needs the host write's slot to be given only when its bank is free
       in the write cycle. Release 1.1 keeps the queue depth and the stop.
       Case ``backlog`` again left the chasing thread's requests within
       five cycles after stalls of one to four cycles, at 32 and 64 tags.
       The port limit adds a second way for requests to wait at the head,
       which row D4 covers.
     - ``test=chains`` (case ``backlog``) at ``NUM_TAGS`` 32 and 64
   * - S4
     - A launch or register write waits for a cycle without a field write
       to its bank. With 16 threads writing field A every cycle and a
       transport that fills each gap with a response held back, thread
       20's launch waits until those threads end, up to about a million
       cycles.
     - serious against the plan, minor as built
     - As built the waiting write asks for an issue slot in every cycle in
       which the picker can give one, not once. Each slot given up removes
       a request, and the transport holds at most ``NUM_TAGS`` responses,
       so without woken threads the bank comes free within about
       ``NUM_TAGS`` slots. With woken threads the run bound of row M1
       comes first. The cost is up to ``NUM_TAGS`` issue cycles per host
       write in that case. Open: no bound is stated, and the bench's
       transport cannot hold a response back to fill a gap, so no case
       covers it. The proposed fix gives the write the bank in the cycle
       after its slot and holds that cycle's field for one cycle, with the
       pending bit and the bypass following it. It touches the writeback
       and bypass timing of the dependent-result loop, so it is not a
       small change. In release 1.1 the port still holds at most
       ``NUM_TAGS`` reads, although there are ``NUM_TAGS`` + 5 tag entries,
       so the bound of about ``NUM_TAGS`` slots stands as stated and the
       row stays open.
     - none yet
   * - S5
     - A tag is held for R + 5 cycles while its read is outstanding at the
       ports for R cycles, so one verb per cycle needs R at most
       ``NUM_TAGS`` - 5. With 28 to 31 reads outstanding at 32 tags, or
       60 to 63 at 64, fewer than ``NUM_TAGS`` reads are outstanding and
       the rate falls short. ``test=workload +round_trip=N`` at 32 tags
       sent 2000 of 2000 at N = 26, 1999 and 2000 at 27 (two seeds), 1939
       at 28 and 1776 at 31. At 64 tags it sent 1968 at 60 and 1881 at 63.
     - serious
     - Fixed in release 1.1 by ``NUM_TAGS`` + 5 tag entries with at most
       ``NUM_TAGS`` reads outstanding at the request port (rows D1 to D5).
       The rate holds for every R up to ``NUM_TAGS`` - 1.
     - ``test=workload +round_trip=N`` for N = 27 to 31 at 32 tags (sign-off
       bench) and 59 to 63 at 64 (``make bench-64``), each sending 2000
       requests in its 2000-cycle window
   * - D1
     - Neither proposed fix of row S5 moves the rate. The tag budget
       already counts the tags released one and two cycles ahead, so the
       five lost cycles are the reservation for P, F and X, the request
       head and the look-up. At 32 tags and R = 28 the picker counts 33
       against 32 and stops, with or without extra entries, if the
       ``NUM_TAGS`` limit is checked in the picker.
     - serious
     - The picker is limited by the tag entries and a port budget only. The
       ``NUM_TAGS`` limit is applied at the request head from a count that
       goes up on a taken request and down at the capture of a response
       that hits an outstanding tag (decided from ``trsp_tag``, so that the
       count is exact at each edge and R = ``NUM_TAGS`` - 1 keeps the rate).
       The head has its own full flag, and ``treq_valid`` stays a flop.
     - the rate runs of row S5; the transport fails a run with more than
       ``NUM_TAGS`` reads outstanding; fault ``port_limit_in_picker``
   * - D2
     - Extra entries put tags at or above ``NUM_TAGS`` on the port and meet
       every width and range taken from ``NUM_TAGS``. Strays would be
       dropped wrongly, the completion unit's tag would fold entry 36 onto
       entry 4, and at 64 tags entries 64 to 68 would fold onto buffer
       entries 0 to 4.
     - serious
     - One entry count, ``NUM_TAGS`` + 5, sizes every module that holds a
       tag. The completion unit holds no tag. The interface notes give the
       tag range 0 to ``NUM_TAGS`` + 4. At 32 tags ``treq_data[85]`` now
       varies, and bits 87:86 stay constant (structure allow list).
     - the 64-tag bench at R = 63 with end verbs that have the line flag;
       fault ``tag_range_from_num_tags``
   * - D3
     - A tag freed before the completion reads its line lets a later
       response on the same tag overwrite the line, and the completion's
       release then frees the tag and returns a credit a second time.
     - serious
     - Only an end verb with the line flag writes the response buffer, at
       its thread's entry, and the completion unit reads it there. Every
       tag is released once, at writeback, with one credit per captured
       response. The free list checks in simulation that an allocation has
       a free tag and that its count equals the free map's population.
     - end verbs with the line flag on eight threads with ``cpl_ready`` low
       for 200 cycles while 24 threads read at R = 4, at 32 and 64; fault
       ``line_buffer_by_tag``
   * - D4
     - A port limit at the request head breaks the six-cycle bound when the
       port is full: requests of independent threads wait at the head for
       responses, and a woken thread's request waits behind them (about
       12 cycles in ``test=long_rtt``).
     - serious
     - The proposed fallback after a held request came too late. At the
       first hold up to four requests were committed, and ``test=chains``,
       ``test=long_rtt`` and ``test=hops`` missed the bound by up to 44
       cycles. The picker instead keeps a port budget: ``NUM_TAGS`` less
       the reads outstanding and the queued requests, plus five for the
       responses due while a grant passes F and X, given only while every
       outstanding read is younger than ``NUM_TAGS`` - 1 cycles. Port
       slots are kept for the threads in the wake queue. A response counts
       only from the cycle after its capture. When the round trip grows
       past ``NUM_TAGS`` - 1 cycles, up to five requests granted under the
       allowance can still wait ahead of a woken thread, and the interface
       notes state that exception (six cycles after the fifth later
       response).
     - ``test=long_rtt``, ``test=chains`` at R = 30 with jitter 8,
       ``test=hops``, ``test=strays``; faults ``allowance_without_age_test``
       and ``woken_slots_not_kept``
   * - D5
     - The change lengthens the paths into the wake queue, which held the
       worst setup slack of release 1.0 (+8.0 ps at SS after the ECO, from
       ``u_sequencer.issued_pc[1]`` with 41 loads through 22 cells).
     - serious
     - The guess check is a flop, set one gate after the ALU's compare, and
       the need cache is read again through a second copy of the PC's
       index bits. The look-up starts from a registered hit and a
       registered one-hot select of the tag. At placement the paths into
       the wake queue read +62.2 ps at SS against -4.5 ps for release 1.0
       at the same stage (runs r20e and r19).
     - placed timing at SS before routing (run r20), and the routed timing
       of release 1.1
   * - E1
     - Once one read is older than ``NUM_TAGS`` - 1 cycles the allowance is
       withdrawn, and the port budget held the head of the wake queue back
       with 27 to 31 of 32 reads outstanding. With three threads woken the
       queue lost its priority to host slots. In ``test=strays +seed=24``
       a dependent request left 62 cycles after its response.
     - serious
     - The head of the wake queue needs no port slot. Over ``test=strays``
       seeds 1 to 24 at 32 tags the worst dependent request then left 7
       cycles after its response, within the stated exception.
     - ``test=strays`` (sign-off bench and the seeds of the run record)
   * - E2
     - The response hit now goes from ``trsp_tag`` through a 37-way select
       of the outstanding bits and the port count's adder, after an 810 ps
       input delay. An unplaced estimate at SS read -53 ps at 32 tags and
       -125 ps at 64 with LVT cells.
     - serious
     - The bit is selected by a decoded two-level tree, and the count is a
       mux of precomputed values. The trial placement before that change
       read -122.9 ps at SS on this path through 17 levels.
     - placed timing at SS in the run record of release 1.1
   * - E3
     - The specification still described the fallback that the change
       replaced, and cited rows that the table lacked.
     - minor
     - Corrected.
     - none (text)
   * - E4
     - The testbench still sized tags by ``NUM_TAGS`` and did not check the
       outstanding reads at the port.
     - minor
     - The transport model is sized by the entry count and fails a run
       with more than ``NUM_TAGS`` reads outstanding at the port.
     - every bench run at 32 and 64 tags
   * - M1
     - A thread killed at its budget uses its last grant to send nothing,
       and the gap comes back to the picker one round later. The run bound
       (b + 1) x (R + 6) is one round short, a launched thread can need a
       second thread of the loop to end, and the second of several host
       writes waits a round more for each ahead of it.
     - minor
     - The bounds are restated from the start of the wait as
       (b + 2)(R + 6) + 1, with one round more for each host write ahead,
       and a launch needs the loop to fall to R + 4 threads. The reference
       model kills a thread picked with no hops left, and its runs reach
       the two cycles over (b + 2)(R + 6) - 1.
     - ``make model`` (issue order tests); ``test=chains`` (case
       ``due_run``: 875 cycles against 919)
   * - M2
     - Several bounds in the interface notes could not be checked at the
       ports: "about one round trip", the head of the host queue, and
       slots of writes that the ports do not show. Due requests were
       classified by timing, and R was not one number.
     - minor
     - Every bound now starts and ends at port events. R is the longest
       round trip seen. Due and waking cycles are defined at the ports, as
       the bench counts them. Host writes are carried out within R + 24
       counted cycles, counting cycles with ``treq_ready`` at 1 and no due
       cycle, and are seen through the launches behind them. The
       definition of a due cycle by timing still counts a round-robin
       pick that leaves six cycles after an unrelated response, which
       loosens the host bounds in the block's favour.
     - every bench run at ``NUM_TAGS`` 32 and 64; ``test=host_mix`` seeds
       1 to 200 at 32 and 64
   * - M3
     - "At most once for each verb" fails when program-store writes keep
       making every next verb unknown, so the same verb is refused about
       ten times in a round trip.
     - minor
     - The interface notes say "at most once for each verb between
       program-store writes". The bench's rate windows already count every
       next verb as unknown for 400 cycles after a program-store write.
     - rate windows of ``test=workload``, ``test=two_field`` and
       ``test=host_mix``
   * - M4
     - "Such a head is not protected" matched no rule, since nothing but a
       host operation can go ahead of the head of a long wake queue.
     - minor
     - The specification says that a waiting host operation takes the
       cycle ahead of such a head, and neither an idle turn nor round robin
       does.
     - ``test=chains`` (case ``late_wake``)
   * - M5
     - The notes did not say what becomes of a packet that the core side
       holds for its slot when the host side is reset.
     - minor
     - It is kept and carried out, as are up to two launches or register
       writes in the write queue. The interface notes say so, and that the
       ports do not show which packets these are.
     - ``test=reset_hq``, ``test=random_resets`` (packets taken shortly
       before a reset may be carried out or lost)
   * - G1
     - With ``cpl_ready`` low the host-queue framer holds a whole packet for
       room in the ingress FIFO. A core reset cleared the FIFO but not the
       framer, so that packet (a status query, or a launch that then ran on
       registers the reset had left undefined) was carried out after the
       reset.
     - serious
     - The framer drops a whole packet that it holds when a core reset
       freezes the host ends, and keeps a store header whose verb has not
       arrived.
     - ``test=reset_hq`` (case ``framer``), fault
       ``held_packet_kept_at_core_reset``
   * - G2
     - The allowance tested the age of the outstanding reads by comparing
       their count with the requests taken in the last ``NUM_TAGS`` - 1
       cycles. One read held for 4,000 cycles among reads answered after
       ``NUM_TAGS`` - 3 cycles never showed, so the allowance stayed on and
       a woken thread's request left 9 cycles after its response.
     - serious
     - Each tag entry counts its read's age, and the allowance tests that
       age.
     - ``test=strays`` (case ``old_read``), fault
       ``read_age_by_recent_requests``
   * - G3
     - The shift constraints held ``scan_en`` at 1. OpenSTA passes no clock
       through an ICG whose SE pin is held at 1, so the registers behind
       clock gates, about 5,900 of 10,000, were not timed in shift mode.
     - serious
     - The shift constraints hold the SE pins of the scan flops that
       ``scan_en`` drives and leave the clock gates free.
     - sign-off slack in shift mode (run r25)
