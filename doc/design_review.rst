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
and rows A3 and A4 by runs of ``test=host_mix`` over many seeds.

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
       starts (sign-off ``gatesim``); four-state run after reset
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
       tag.
     - ``test=chains`` (case ``idle_turn``) at ``NUM_TAGS`` 32 and 64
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
