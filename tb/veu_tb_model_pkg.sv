package veu_tb_model_pkg;
  import veu_tb_pkg::*;

  class veu_tb_model;

    // TIME
    longint cycle;
    bit     trace;
    real    clock_period;
    real    host_period;
    int     transport_credits;
    int     transport_outstanding;
    longint watchdog_cycles;

    // THREAD MODEL
    int          th_state [THREADS];
    bit          th_maybe [THREADS];
    bit          th_reserved [THREADS];   // launch queued before a core reset and not yet taken
    int          th_pc [THREADS];
    int          th_hops [THREADS];
    int          th_budget [THREADS];
    int          th_cookie [THREADS];
    int          th_launch_sequence [THREADS];
    bit          th_started [THREADS];
    longint      th_start_deadline [THREADS];  // host clock by which the launch's host write must be done
    longint      th_pick_start [THREADS];      // idle clock when that deadline passed, or -1
    longint      th_launch_taken [THREADS];
    int          th_program [THREADS];
    logic [63:0] th_register [THREADS][8];
    bit          th_known [THREADS][8];
    int          th_pending_tag [THREADS][8];
    longint      th_release [THREADS][8];
    bit          th_chain_pending [THREADS];
    bit          th_chain_bare [THREADS];     // the last verb was a chain verb without fields
    int          th_chain_tag [THREADS];
    longint      th_chain_release [THREADS];
    longint      th_previous_request [THREADS];
    longint      th_responses [THREADS][4];  // cycles of the thread's last responses
    int          th_outstanding [THREADS];

    // TAGS AT THE PORT
    bit          tag_busy [TAG_ENTRIES];
    int          tag_thread [TAG_ENTRIES];
    bit          tag_field_a [TAG_ENTRIES];
    int          tag_field_a_register [TAG_ENTRIES];
    bit          tag_field_b [TAG_ENTRIES];
    int          tag_field_b_register [TAG_ENTRIES];
    int          outstanding_reads;
    int          outstanding_peak;
    longint      tag_taken_cycle [TAG_ENTRIES];
    int          line_tag_thread [TAG_ENTRIES];  // end verb with the line flag that last took the tag, or -1
    int          line_tag_cookie [TAG_ENTRIES];
    int          line_tag_reuses;                // such tags taken again before the completion was seen
    int          line_high_tags;                 // such verbs on a tag at or above NUM_TAGS

    // PORT-FULL EXCEPTION
    longint      old_read_cycle;    // last edge after which a read had been outstanding for NUM_TAGS - 1 cycles
    longint      old_since;         // first edge of the present run of edges with such a read, or -1
    bit          port_full;         // NUM_TAGS reads outstanding in the cycle before this edge
    response_hit_t hits [$];        // responses for outstanding reads
    open_request_t open_requests [$];  // timed within the bound before the response's window closed

    // PROGRAM STORE
    logic [127:0] store_word [VERBS];
    bit           store_known [VERBS];
    store_write_t store_writes [$];

    // PACKETS AND EXPECTED COMPLETIONS
    packet_record_t packets [int];
    int             packet_sequence;
    expectation_t   expected [int];
    int             order_queue [$];
    int             cookie_counter;

    // COUNTERS SINCE THE LAST CORE RESET
    int strays_total;
    int strays_earlier [4];
    int bad_total;
    bit bad_uncertain;

    // RESET TRACKING
    bit     core_in_reset;
    longint core_reset_assert;
    longint core_reset_release;
    int     core_reset_mark;          // last packet queued before the core reset
    bit     host_in_reset;
    longint host_reset_assert;
    longint host_reset_release;
    longint host_window_end;
    int     host_in_reset_edges;
    int     credit_phase;           // 0 waiting for the first credit, 1 counting the initial run, 2 normal
    int     initial_credits;
    longint first_credit_deadline;
    bit     ready_clean;            // treq_ready high at every edge since the last core reset
    longint settled_from;           // first response of the settled window, -1 for none
    int     settled_worst;          // worst dependent delay of a response in the settled window
    bit     hq_ready_seen;
    realtime hq_open_deadline;
    bit     first_beat_after_reset;
    int     core_resets;
    int     host_resets;

    // PORT HISTORY
    bit           treq_stalled;
    logic [127:0] treq_held;
    bit           cpl_stalled;
    logic [127:0] cpl_held;

    // HOST DRIVER
    packet_t host_queue [$];
    bit      host_busy;
    packet_t host_current;
    int      host_beat;
    int      host_wait;
    int      host_gap_percent;

    // COMPLETION MONITOR
    bit           cpl_assembling;
    int           cpl_beat_index;
    logic [255:0] cpl_line_expected;
    int           cpl_trigger_cookie;
    bit           cpl_trigger_hit;
    int           cpl_trigger_gap;
    int           cpl_gap_left;
    int           cpl_drop_percent;
    int           cpl_burst_permille;
    int           cpl_burst_length;
    bit           cpl_hold_low;
    int           cpl_burst_left;
    int           completions_seen;
    int           core_lost_seen;    // completions that arrived although a core reset could have lost them
    int           line_completions_seen;
    longint       last_header_cycle;
    int           last_header_cookie;

    // CHECK SETTINGS AND STATISTICS
    int     host_slot_bound;
    bit     launch_deadlines;          // a test that measures rate checks its launches itself
    int     host_writes [$];           // launches, register and program-store writes taken and not yet seen done
    int     dependent_checks;
    int     dependent_worst;
    int     dependent_histogram [16];
    int     dependent_chain_checks;
    int     dependent_late_checks;     // timed although the previous verb left after the response
    int     exception_checks;          // timed under the port-full exception
    int     exception_worst;           // cycles from the response
    int     exception_beyond;          // more than DEPENDENT_LIMIT cycles from the response
    longint exception_margin;          // cycles from the later of the response and the fifth after it
    int     chain_bare_checks;
    longint launch_wait_worst;
    longint store_wait_worst;
    int     requests_total;
    longint window_start;
    longint window_end;
    int     window_requests;
    longint early_picks [$];           // cycles after which a pick may send nothing
    int     need_address [NEED_ENTRIES];
    longint store_write_seen;
    longint store_seen [$];            // cycles of the requests that first showed each program-store write

    // CYCLES SEEN FROM THE REQUEST PORT
    bit     woken_waiting [SLOT_HISTORY];
    bit     due_slot [SLOT_HISTORY];
    bit     stalled_slot [SLOT_HISTORY]; // treq_ready was 0
    longint host_clock;                // cycles in which treq_ready was 1 and no woken thread was due
    longint idle_clock;                // cycles in which no woken thread waited
    int     due_run_length;
    int     due_run_longest;

    // INITIAL STATE
    // Every bench variable is set here, because the gate runs fill the
    // uninitialised ones with random values.
    function new();
      cycle = 0;
      trace = 0;
      clock_period = 1.25;
      host_period = 2.0;
      transport_credits = 0;
      transport_outstanding = 0;
      watchdog_cycles = 400000;
      for (int t = 0; t < THREADS; t++) begin
        th_state[t] = FREE;
        th_maybe[t] = 0;
        th_reserved[t] = 0;
        th_pc[t] = 0;
        th_hops[t] = 0;
        th_budget[t] = 0;
        th_cookie[t] = -1;
        th_launch_sequence[t] = -1;
        th_started[t] = 1;
        th_start_deadline[t] = 0;
        th_pick_start[t] = -1;
        th_launch_taken[t] = 0;
        th_program[t] = -1;
        th_chain_pending[t] = 0;
        th_chain_bare[t] = 0;
        th_chain_tag[t] = -1;
        th_chain_release[t] = -1000000;
        th_previous_request[t] = -1000000;
        for (int i = 0; i < 4; i++)
          th_responses[t][i] = -1000000;
        th_outstanding[t] = 0;
        for (int r = 0; r < 8; r++) begin
          th_register[t][r] = '0;
          th_known[t][r] = 0;
          th_pending_tag[t][r] = -1;
          th_release[t][r] = -1000000;
        end
      end
      for (int i = 0; i < TAG_ENTRIES; i++) begin
        tag_busy[i] = 0;
        tag_thread[i] = 0;
        tag_field_a[i] = 0;
        tag_field_a_register[i] = 0;
        tag_field_b[i] = 0;
        tag_field_b_register[i] = 4;
        tag_taken_cycle[i] = 0;
        line_tag_thread[i] = -1;
        line_tag_cookie[i] = -1;
      end
      outstanding_reads = 0;
      outstanding_peak = 0;
      line_tag_reuses = 0;
      line_high_tags = 0;
      old_read_cycle = -1000000;
      old_since = -1;
      port_full = 0;
      hits.delete();
      open_requests.delete();
      for (int a = 0; a < VERBS; a++) begin
        store_word[a] = '0;
        store_known[a] = 0;
      end
      store_writes.delete();
      packets.delete();
      packet_sequence = 0;
      expected.delete();
      order_queue.delete();
      cookie_counter = 0;
      strays_total = 0;
      for (int i = 0; i < 4; i++)
        strays_earlier[i] = 0;
      bad_total = 0;
      bad_uncertain = 0;
      core_in_reset = 0;
      core_reset_assert = 0;
      core_reset_release = 0;
      core_reset_mark = 0;
      host_in_reset = 0;
      host_reset_assert = 0;
      host_reset_release = 0;
      host_window_end = -1;
      host_in_reset_edges = 0;
      credit_phase = 2;
      initial_credits = 0;
      first_credit_deadline = 0;
      ready_clean = 0;
      settled_from = -1;
      settled_worst = 0;
      hq_ready_seen = 1;
      hq_open_deadline = 0;
      first_beat_after_reset = 0;
      core_resets = 0;
      host_resets = 0;
      treq_stalled = 0;
      treq_held = '0;
      cpl_stalled = 0;
      cpl_held = '0;
      host_queue.delete();
      host_busy = 0;
      host_beat = 0;
      host_wait = 0;
      host_gap_percent = 0;
      cpl_assembling = 0;
      cpl_beat_index = 0;
      cpl_line_expected = '0;
      cpl_trigger_cookie = -1;
      cpl_trigger_hit = 0;
      cpl_trigger_gap = 0;
      cpl_gap_left = 0;
      cpl_drop_percent = 0;
      cpl_burst_permille = 0;
      cpl_burst_length = 2;
      cpl_hold_low = 0;
      cpl_burst_left = 0;
      completions_seen = 0;
      core_lost_seen = 0;
      line_completions_seen = 0;
      last_header_cycle = 0;
      last_header_cookie = -1;
      host_slot_bound = 100;
      launch_deadlines = 1;
      host_writes.delete();
      dependent_checks = 0;
      dependent_worst = 0;
      for (int i = 0; i < 16; i++)
        dependent_histogram[i] = 0;
      dependent_chain_checks = 0;
      dependent_late_checks = 0;
      exception_checks = 0;
      exception_worst = 0;
      exception_beyond = 0;
      exception_margin = -1000000;
      chain_bare_checks = 0;
      launch_wait_worst = 0;
      store_wait_worst = 0;
      requests_total = 0;
      window_start = -1;
      window_end = -1;
      window_requests = 0;
      early_picks.delete();
      for (int i = 0; i < NEED_ENTRIES; i++)
        need_address[i] = -1;
      store_write_seen = -1000000;
      store_seen.delete();
      for (int i = 0; i < SLOT_HISTORY; i++) begin
        woken_waiting[i] = 0;
        due_slot[i] = 0;
        stalled_slot[i] = 0;
      end
      host_clock = 0;
      idle_clock = 0;
      due_run_length = 0;
      due_run_longest = 0;
    endfunction

    // ---------------------------------------------------------------------------
    // MODEL HELPERS

    function logic [127:0] junk128();
      return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    function logic [63:0] random64();
      return {$urandom, $urandom};
    endfunction

    function int next_cookie();
      int cookie;
      do begin
        cookie_counter = (cookie_counter + 1) & 16'hFFFF;
        cookie = cookie_counter;
      end while (expected.exists(cookie));
      return cookie;
    endfunction

    function bit host_window_open();
      return host_in_reset || cycle <= host_window_end;
    endfunction

    function bit thread_free(int t);
      return th_state[t] == FREE && !th_maybe[t] && !th_reserved[t];
    endfunction

    function string thread_summary();
      string text;
      text = "";
      for (int t = 0; t < THREADS; t++)
        if (th_state[t] != FREE || th_maybe[t])
          text = {text, $sformatf(" t%0d:state%0d/maybe%0d/pc%0d/hops%0d/out%0d", t, th_state[t], th_maybe[t],
                                  th_pc[t], th_hops[t], th_outstanding[t])};
      return text;
    endfunction

    function void delete_order(int cookie);
      for (int i = 0; i < order_queue.size(); i++)
        if (order_queue[i] == cookie) begin
          order_queue.delete(i);
          return;
        end
    endfunction

    // Error and status completions come in the order of their packets. A
    // packet carried out again after a core reset can be older than one
    // queued while the reset pin was low.
    function void order_insert(int cookie, int serial);
      for (int i = 0; i < order_queue.size(); i++)
        if (expected.exists(order_queue[i]))
          if (expected[order_queue[i]].serial > serial) begin
            order_queue.insert(i, cookie);
            return;
          end
      order_queue.push_back(cookie);
    endfunction

    // EXPECTATIONS
    function void expect_thread(int t, int status, logic [63:0] value, bit line, logic [255:0] line_data);
      expectation_t e;
      e.kind = EXPECT_THREAD;
      e.thread = t;
      e.status = status;
      e.hops = th_hops[t];
      e.value = value;
      e.line = line;
      e.line_data = line_data;
      e.ready = th_outstanding[t] == 0;
      e.ready_cycle = cycle;
      e.core_lost = 0;
      e.host_lost = e.ready && host_window_open();
      e.value_unchecked = 0;
      e.stray_low = 0;
      e.stray_high = -1;
      e.bad = 0;
      e.serial = th_launch_sequence[t];
      expected[th_cookie[t]] = e;
    endfunction

    function void expect_error(int t, int status, int cookie, int serial);
      expectation_t e;
      e.kind = EXPECT_ERROR;
      e.thread = t;
      e.status = status;
      e.hops = 0;
      e.value = '0;
      e.line = 0;
      e.line_data = '0;
      e.ready = 1;
      e.ready_cycle = cycle;
      e.core_lost = 0;
      e.host_lost = 0;
      e.value_unchecked = 0;
      e.stray_low = 0;
      e.stray_high = -1;
      e.bad = 0;
      e.serial = serial;
      expected[cookie] = e;
      order_insert(cookie, serial);
    endfunction

    function void expect_status(int cookie, int serial, int stray_low);
      expectation_t e;
      e.kind = EXPECT_STATUS;
      e.thread = 0;
      e.status = STATUS_QUERY;
      e.hops = 0;
      e.value = '0;
      e.line = 0;
      e.line_data = '0;
      e.ready = 1;
      e.ready_cycle = cycle;
      e.core_lost = 0;
      e.host_lost = 0;
      e.value_unchecked = bad_uncertain;
      e.stray_low = stray_low;
      e.stray_high = -1;
      e.bad = bad_total;
      e.serial = serial;
      expected[cookie] = e;
      order_insert(cookie, serial);
    endfunction

    function bit expectation_may_be_lost(expectation_t e);
      return e.core_lost || e.host_lost;
    endfunction

    // LAUNCH
    function void model_launch(int t, int pc, int budget, int cookie, logic [63:0] r0, int serial, int program_id);
      th_state[t] = RUNNING;
      th_maybe[t] = 0;
      th_pc[t] = pc;
      th_hops[t] = 0;
      th_budget[t] = budget;
      th_cookie[t] = cookie;
      th_launch_sequence[t] = serial;
      th_started[t] = 0;
      th_start_deadline[t] = 0;
      th_launch_taken[t] = 0;
      th_program[t] = program_id;
      th_register[t][0] = r0;
      th_known[t][0] = 1;
      for (int r = 0; r < 8; r++) begin
        th_pending_tag[t][r] = -1;
        th_release[t][r] = -1000000;
      end
      th_chain_pending[t] = 0;
      th_chain_bare[t] = 0;
      th_chain_tag[t] = -1;
      th_chain_release[t] = -1000000;
      th_previous_request[t] = -1000000;
      th_outstanding[t] = 0;
      if (budget == 0) begin
        th_state[t] = ENDED;
        th_started[t] = 1;
        expect_thread(t, STATUS_KILLED, '0, 0, '0);
      end
    endfunction

    // FETCH WITH PENDING PROGRAM-STORE WRITES
    // A fetch may return the old verb or any newer one that is in flight. A
    // write becomes binding once a launch queued after it has started, once it
    // has been seen, or once its host-slot deadline has passed.
    function bit evaluate_verb(int t, logic [127:0] word, output logic [63:0] address,
                               output logic [15:0] length, output string problem);
      verb_t verb;
      verb = decode_verb(word);
      problem = "";
      address = '0;
      length = '0;
      if (!th_known[t][verb.register_a]) begin
        problem = $sformatf("bench program reads undefined r%0d", verb.register_a);
        return 0;
      end
      if (reads_register_b(verb) && !th_known[t][verb.register_b]) begin
        problem = $sformatf("bench program reads undefined r%0d", verb.register_b);
        return 0;
      end
      address = th_register[t][verb.register_a] + {{32{verb.offset[31]}}, verb.offset};
      length = verb.length_from_b ? th_register[t][verb.register_b][15:0] : verb.length;
      return 1;
    endfunction

    // Indices into store_writes of the writes to pc, and how many of them a
    // fetch by thread t must already see.
    function int binding_writes(int t, int pc, ref int indices [$]);
      int must;
      indices.delete();
      for (int i = 0; i < store_writes.size(); i++)
        if (store_writes[i].address == pc)
          indices.push_back(i);
      must = 0;
      for (int i = 0; i < indices.size(); i++) begin
        store_write_t w;
        w = store_writes[indices[i]];
        if (w.certain) begin
          if (w.serial < th_launch_sequence[t] && th_launch_sequence[t] >= 0)
            must = i + 1;
          else if (packets[w.serial].taken && packets[w.serial].deadline < host_clock)
            must = i + 1;
        end
      end
      return must;
    endfunction

    function logic [127:0] fetch_verb(int t, int pc, logic [63:0] seen_address, logic [15:0] seen_length,
                                      output bit matched, output string detail);
      int           indices [$];
      int           must;
      int           chosen;
      logic [127:0] candidate;
      logic [63:0]  address;
      logic [15:0]  length;
      string        problem;
      bit           usable;

      if (!store_known[pc])
        bench_fail($sformatf("cycle %0d: thread %0d fetches verb %0d, which the bench never wrote", cycle, t, pc));
      must = binding_writes(t, pc, indices);

      matched = 0;
      chosen = -1;
      detail = "";
      for (int j = must; j <= indices.size(); j++) begin
        candidate = (j == 0) ? store_word[pc] : store_writes[indices[j - 1]].word;
        usable = evaluate_verb(t, candidate, address, length, problem);
        if (!usable)
          bench_fail($sformatf("cycle %0d: thread %0d verb %0d: %s", cycle, t, pc, problem));
        if (detail == "")
          detail = $sformatf("expected address %h length %0d", address, length);
        if (address == seen_address && length == seen_length) begin
          chosen = j;
          matched = 1;
          break;
        end
      end
      if (!matched)
        return '0;

      if (chosen > 0) begin
        store_write_t w;
        w = store_writes[indices[chosen - 1]];
        if (packets.exists(w.serial) && packets[w.serial].taken && cycle - packets[w.serial].taken_cycle > store_wait_worst)
          store_wait_worst = cycle - packets[w.serial].taken_cycle;
        store_word[pc] = w.word;
        host_write_done(w.serial);
        for (int j = chosen - 1; j >= 0; j--) begin
          store_writes.delete(indices[j]);
          store_seen.push_back(cycle);
        end
        return store_word[pc];
      end
      return store_word[pc];
    endfunction

    // REQUEST AT THE PORT
    function void model_request(logic [127:0] data);
      int           t;
      int           tag;
      logic [63:0]  address;
      logic [15:0]  length;
      logic [127:0] word;
      verb_t        verb;
      bit           matched;
      string        detail;
      logic [255:0] line;
      logic [63:0]  value_a;
      logic [63:0]  value_b;
      longint       released_at;
      int           touched [$];
      bit           chain_involved;
      int           pc_before;

      t = int'(data[92:88]);
      tag = int'(data[87:80]);
      address = data[63:0];
      length = data[79:64];
      if (trace)
        $display("%0d request thread %0d tag %0d address %h length %0d (pc %0d hops %0d)", cycle, t, tag, address, length,
                 th_pc[t], th_hops[t]);
      requests_total++;
      if (window_start >= 0 && cycle > window_start && cycle <= window_end)
        window_requests++;

      if (data[127:93] != '0)
        bench_fail($sformatf("cycle %0d: request bits 127:93 are not zero (%h)", cycle, data));
      if (tag >= TAG_ENTRIES)
        bench_fail($sformatf("cycle %0d: request tag %0d is at or above NUM_TAGS + 5", cycle, tag));
      if (tag_busy[tag])
        bench_fail($sformatf("cycle %0d: request tag %0d is still outstanding", cycle, tag));
      if (th_state[t] != RUNNING)
        bench_fail($sformatf("cycle %0d: request from thread %0d, which is not running (state %0d, address %h)",
                             cycle, t, th_state[t], address));
      if (th_hops[t] >= th_budget[t])
        bench_fail($sformatf("cycle %0d: thread %0d sends a request with its hop budget %0d spent", cycle, t, th_budget[t]));

      word = fetch_verb(t, th_pc[t], address, length, matched, detail);
      if (!matched)
        bench_fail($sformatf("cycle %0d: thread %0d verb %0d request address %h length %0d, %s",
                             cycle, t, th_pc[t], address, length, detail));
      verb = decode_verb(word);

      // PENDING REGISTERS AND THE DEPENDENT-RESULT LIMIT
      touched.push_back(verb.register_a);
      if (reads_register_b(verb))
        touched.push_back(verb.register_b);
      if (verb.field_a)
        touched.push_back(verb.field_a_register);
      if (verb.field_b)
        touched.push_back(verb.field_b_register);
      released_at = -1000000;
      foreach (touched[i]) begin
        if (th_pending_tag[t][touched[i]] >= 0)
          bench_fail($sformatf("cycle %0d: thread %0d verb %0d issued while r%0d was pending", cycle, t, th_pc[t], touched[i]));
        if (th_release[t][touched[i]] > released_at)
          released_at = th_release[t][touched[i]];
      end
      if (th_chain_pending[t])
        bench_fail($sformatf("cycle %0d: thread %0d verb %0d issued before the response of its chain verb (tag %0d) was taken",
                             cycle, t, th_pc[t], th_chain_tag[t]));
      if (th_chain_bare[t])
        chain_bare_checks++;

      // A response is timed against the verb after it when the thread's
      // previous verb was picked no later than the response arrived, so that
      // this verb was already waiting for it.
      chain_involved = th_chain_release[t] >= th_previous_request[t] - PICK_TO_REQUEST && th_chain_release[t] >= released_at;
      if (th_chain_release[t] > released_at)
        released_at = th_chain_release[t];
      mark_woken(t);
      // After a stall only the directed case that asks for it is timed,
      // from the cycle that it names.
      if (released_at >= th_previous_request[t] - PICK_TO_REQUEST && released_at > core_reset_release &&
          settled_from >= 0 && released_at >= settled_from && cycle - released_at > settled_worst)
        settled_worst = int'(cycle - released_at);
      if (released_at >= th_previous_request[t] - PICK_TO_REQUEST && ready_clean && released_at > core_reset_release) begin
        int     distance;
        longint timed_from;
        distance = int'(cycle - released_at);
        dependent_checks++;
        if (chain_involved)
          dependent_chain_checks++;
        if (released_at < th_previous_request[t])
          dependent_late_checks++;
        dependent_histogram[distance > 15 ? 15 : distance]++;
        // A request within the bound can come before the port fills in the
        // response's window, so only its figures wait for the window to close.
        if (distance < DEPENDENT_LIMIT && !late_response(released_at, cycle, timed_from))
          open_requests.push_back('{released: released_at, requested: cycle, thread: t, verb: th_pc[t]});
        else
          time_dependent(released_at, cycle, t, th_pc[t]);
      end

      // CARRY OUT THE VERB
      pc_before = th_pc[t];
      line = response_line(address);
      value_a = '0;
      value_b = '0;
      if (verb.field_a) begin
        value_a = extract_field(line, verb.field_a_offset, verb.field_a_size);
        th_register[t][verb.field_a_register] = value_a;
        th_known[t][verb.field_a_register] = 1;
        th_pending_tag[t][verb.field_a_register] = tag;
      end
      if (verb.field_b) begin
        value_b = extract_field(line, verb.field_b_offset, verb.field_b_size);
        th_register[t][verb.field_b_register] = value_b;
        th_known[t][verb.field_b_register] = 1;
        th_pending_tag[t][verb.field_b_register] = tag;
      end
      // LINE TAGS
      if (line_tag_thread[tag] >= 0 && th_state[line_tag_thread[tag]] == ENDED &&
          th_cookie[line_tag_thread[tag]] == line_tag_cookie[tag] && expected.exists(line_tag_cookie[tag]))
        line_tag_reuses++;
      line_tag_thread[tag] = verb.end_flag && verb.line ? t : -1;
      line_tag_cookie[tag] = th_cookie[t];
      if (verb.end_flag && verb.line && tag >= NUM_TAGS)
        line_high_tags++;

      tag_busy[tag] = 1;
      tag_taken_cycle[tag] = cycle;
      tag_thread[tag] = t;
      tag_field_a[tag] = verb.field_a;
      tag_field_a_register[tag] = verb.field_a_register;
      tag_field_b[tag] = verb.field_b;
      tag_field_b_register[tag] = verb.field_b_register;
      outstanding_reads++;
      if (outstanding_reads > outstanding_peak)
        outstanding_peak = outstanding_reads;
      th_outstanding[t]++;
      th_hops[t]++;
      if (compare_holds(verb, th_register[t][verb.register_b]))
        th_pc[t] = verb.target;
      else
        th_pc[t] = (th_pc[t] + 1) % VERBS;
      th_chain_pending[t] = verb.chain;
      th_chain_bare[t] = verb.chain && !verb.field_a && !verb.field_b;
      th_chain_tag[t] = tag;
      th_chain_release[t] = -1000000;
      th_previous_request[t] = cycle;
      if (!verb.end_flag)
        note_early_pick_at_request(t, verb, pc_before);
      if (!th_started[t]) begin
        th_started[t] = 1;
        host_write_done(th_launch_sequence[t]);
        if (th_launch_taken[t] > 0 && cycle - th_launch_taken[t] > launch_wait_worst)
          launch_wait_worst = cycle - th_launch_taken[t];
      end
      th_maybe[t] = 0;
      th_start_deadline[t] = 0;

      if (verb.end_flag) begin
        th_state[t] = ENDED;
        expect_thread(t, STATUS_RETIRED, value_a, verb.line, verb.line ? line : '0);
      end else if (th_hops[t] == th_budget[t]) begin
        th_state[t] = ENDED;
        expect_thread(t, STATUS_KILLED, '0, 0, '0);
      end
    endfunction

    // VERBS PICKED TOO EARLY
    // The block knows the registers of a thread's next verb from the verbs
    // that it has fetched, by address bits 4:0, and guesses the verb after a
    // conditional branch (backward taken, forward not). A pick can find the
    // next verb waiting for a pending register, and send nothing, in two
    // cases: the guess was wrong and the guessed verb would not have waited,
    // or a response for the thread arrives while the block does not know its
    // next verb. A pick that kills a thread at its budget sends nothing too.
    // After a branch, a register written by a response in the last two
    // cycles still counts as pending, because the block clears it two cycles
    // after the response. The copy of the fetched addresses here sees only
    // verbs that issued, so a verb counts as unknown also while another
    // thread's next verb has the same low bits, and for a while after a
    // program-store write.
    function bit verb_waits(int t, int pc, int margin);
      int indices [$];
      int must;
      bit waits;
      must = binding_writes(t, pc, indices);
      waits = 0;
      for (int j = must; j <= indices.size(); j++)
        waits |= word_waits(t, j == 0 ? store_word[pc] : store_writes[indices[j - 1]].word, margin);
      return waits;
    endfunction

    function bit word_waits(int t, logic [127:0] word, int margin);
      verb_t next;
      int    touched [$];
      next = decode_verb(word);
      touched.push_back(next.register_a);
      if (reads_register_b(next))
        touched.push_back(next.register_b);
      if (next.field_a)
        touched.push_back(next.field_a_register);
      if (next.field_b)
        touched.push_back(next.field_b_register);
      foreach (touched[i])
        if (th_pending_tag[t][touched[i]] >= 0 || th_release[t][touched[i]] > cycle - margin)
          return 1;
      return 0;
    endfunction

    function bit next_verb_unknown(int t);
      int next_pc;
      next_pc = th_pc[t];
      if (need_address[next_pc % NEED_ENTRIES] != next_pc || cycle - store_write_seen < STORE_FORGET)
        return 1;
      for (int u = 0; u < THREADS; u++)
        if (u != t && th_state[u] == RUNNING && th_pc[u] % NEED_ENTRIES == next_pc % NEED_ENTRIES && th_pc[u] != next_pc)
          return 1;
      return 0;
    endfunction

    function void note_early_pick_at_request(int t, verb_t verb, int pc);
      int guess;
      bit early;
      guess = (pc + 1) % VERBS;
      if (verb.compare == COMPARE_ALWAYS ||
          (verb.compare >= COMPARE_EQUAL && verb.compare <= COMPARE_GREATER_EQUAL && verb.target < (pc + 1) % VERBS))
        guess = verb.target;
      need_address[pc % NEED_ENTRIES] = pc;
      early = th_hops[t] == th_budget[t];
      if (guess != th_pc[t] && store_known[guess] && !verb_waits(t, guess, 0) && verb_waits(t, th_pc[t], RELEASE_MARGIN))
        early = 1;
      if (early)
        note_early_pick();
    endfunction

    function void note_early_pick_at_response(int t);
      if (th_state[t] == RUNNING && !th_chain_pending[t] && next_verb_unknown(t) && verb_waits(t, th_pc[t], 0))
        note_early_pick();
    endfunction

    function void note_early_pick();
      early_picks.push_back(cycle);
      while (early_picks.size() > 0 && early_picks[0] < cycle - EARLY_PICK_HISTORY)
        void'(early_picks.pop_front());
    endfunction

    // Cycles that a window from start to finish may lose.
    function int window_losses(longint start, longint finish);
      int count;
      count = 0;
      foreach (early_picks[i])
        if (early_picks[i] > start - EARLY_PICK_LEAD && early_picks[i] <= finish)
          count++;
      return count;
    endfunction

    // PORT-FULL EXCEPTION
    // A response for an outstanding read falls under the exception only
    // while the block may still hold grants made on due responses, that is
    // when at the response no read has been outstanding for NUM_TAGS - 1
    // cycles or the first to reach that age did so at most NUM_TAGS cycles
    // earlier. Within that time it falls under it when the port holds
    // NUM_TAGS reads at some edge from the response to DEPENDENT_LIMIT
    // cycles after it, or when it moves within NUM_TAGS edges after an edge
    // after which a read had been outstanding for NUM_TAGS - 1 cycles. Its
    // dependent request is then timed from the later of the response and
    // the fifth response for an outstanding read after it. Stray and
    // repeated responses are never entered here.
    // The count at an edge is the one in the cycle before it, which holds a
    // read answered at the edge and not a request taken at it.
    function void note_port_full();
      port_full = outstanding_reads == NUM_TAGS;
      if (port_full)
        for (int i = hits.size() - 1; i >= 0 && cycle - hits[i].cycle <= DEPENDENT_LIMIT; i--)
          hits[i].full = 1;
    endfunction

    function void note_hit();
      response_hit_t hit;
      hit.cycle = cycle;
      hit.counted = old_since < 0 || cycle - old_since <= NUM_TAGS;
      hit.aged = old_read_cycle < cycle && cycle - old_read_cycle <= NUM_TAGS;
      hit.full = port_full;
      hits.push_back(hit);
      if (hits.size() > LATE_HISTORY)
        void'(hits.pop_front());
    endfunction

    // While fewer than five responses have followed, the request is timed
    // from its own cycle and meets the bound.
    function bit late_response(longint released, longint requested, output longint timed_from);
      timed_from = requested;
      for (int i = hits.size() - 1; i >= 0 && hits[i].cycle >= released; i--)
        if (hits[i].cycle == released) begin
          if (!hits[i].counted || !(hits[i].full || hits[i].aged))
            return 0;
          if (i + LATE_RESPONSES < hits.size() && hits[i + LATE_RESPONSES].cycle <= requested)
            timed_from = hits[i + LATE_RESPONSES].cycle;
          return 1;
        end
      return 0;
    endfunction

    function void time_dependent(longint released, longint requested, int t, int verb);
      int     distance;
      longint timed_from;
      distance = int'(requested - released);
      if (late_response(released, requested, timed_from)) begin
        exception_checks++;
        if (distance > exception_worst)
          exception_worst = distance;
        if (distance > DEPENDENT_LIMIT)
          exception_beyond++;
        if (requested - timed_from > exception_margin)
          exception_margin = requested - timed_from;
        if (requested - timed_from > DEPENDENT_LIMIT)
          bench_fail($sformatf("cycle %0d: thread %0d verb %0d left %0d cycles after the response at cycle %0d that released it under the port-full exception, and %0d cycles after the fifth response for an outstanding read that followed it at cycle %0d (limit %0d)",
                               requested, t, verb, distance, released, requested - timed_from, timed_from, DEPENDENT_LIMIT));
      end else begin
        if (distance > dependent_worst)
          dependent_worst = distance;
        if (distance > DEPENDENT_LIMIT)
          bench_fail($sformatf("cycle %0d: thread %0d verb %0d left %0d cycles after the response at cycle %0d that released it (limit %0d)",
                               requested, t, verb, distance, released, DEPENDENT_LIMIT));
      end
    endfunction

    function void close_open_requests();
      for (int i = open_requests.size() - 1; i >= 0; i--)
        if (cycle - open_requests[i].released >= DEPENDENT_LIMIT) begin
          time_dependent(open_requests[i].released, open_requests[i].requested, open_requests[i].thread, open_requests[i].verb);
          open_requests.delete(i);
        end
    endfunction

    function void note_old_reads();
      bit old;
      old = 0;
      for (int i = 0; i < TAG_ENTRIES; i++)
        if (tag_busy[i] && cycle - tag_taken_cycle[i] >= NUM_TAGS - 1) begin
          old = 1;
          if (cycle - tag_taken_cycle[i] == NUM_TAGS - 1)
            old_read_cycle = cycle;
        end
      if (!old)
        old_since = -1;
      else if (old_since < 0)
        old_since = cycle;
    endfunction

    // RESPONSE AT THE PORT
    function void model_response(int tag);
      int t;
      if (trace)
        $display("%0d response tag %0d%s", cycle, tag, tag < TAG_ENTRIES && tag_busy[tag] ? "" : " (stray)");
      if (tag < TAG_ENTRIES && tag_busy[tag]) begin
        note_hit();
        t = tag_thread[tag];
        tag_busy[tag] = 0;
        outstanding_reads--;
        if (tag_field_a[tag] && th_pending_tag[t][tag_field_a_register[tag]] == tag) begin
          th_pending_tag[t][tag_field_a_register[tag]] = -1;
          th_release[t][tag_field_a_register[tag]] = cycle;
        end
        if (tag_field_b[tag] && th_pending_tag[t][tag_field_b_register[tag]] == tag) begin
          th_pending_tag[t][tag_field_b_register[tag]] = -1;
          th_release[t][tag_field_b_register[tag]] = cycle;
        end
        if (th_chain_pending[t] && th_chain_tag[t] == tag) begin
          th_chain_pending[t] = 0;
          th_chain_release[t] = cycle;
        end
        th_outstanding[t]--;
        for (int i = 3; i > 0; i--)
          th_responses[t][i] = th_responses[t][i - 1];
        th_responses[t][0] = cycle;
        note_early_pick_at_response(t);
        if (th_state[t] == ENDED && th_outstanding[t] == 0 && expected.exists(th_cookie[t])) begin
          expected[th_cookie[t]].ready = 1;
          expected[th_cookie[t]].ready_cycle = cycle;
          if (host_window_open())
            expected[th_cookie[t]].host_lost = 1;
        end
      end else begin
        strays_total++;
      end
    endfunction

    // ---------------------------------------------------------------------------
    // RESET OUTCOMES

    function void model_core_reset();
      for (int t = 0; t < THREADS; t++) begin
        // The simulator reads both operands of an && here, and a read of a
        // missing key adds it, so the tests are nested.
        if (th_launch_sequence[t] >= 0)
          if (packets.exists(th_launch_sequence[t]))
            if (!packets[th_launch_sequence[t]].taken)
              th_reserved[t] = 1;
        th_state[t] = FREE;
        th_maybe[t] = 0;
        th_outstanding[t] = 0;
        th_start_deadline[t] = 0;
        th_chain_pending[t] = 0;
        for (int r = 0; r < 8; r++) begin
          th_known[t][r] = 0;
          th_pending_tag[t][r] = -1;
        end
      end
      for (int i = 0; i < TAG_ENTRIES; i++)
        tag_busy[i] = 0;
      outstanding_reads = 0;
      old_read_cycle = -1000000;
      old_since = -1;
      foreach (expected[c]) begin
        expected[c].core_lost = 1;
        if (expected[c].kind == EXPECT_STATUS && expected[c].stray_high < 0)
          expected[c].stray_high = strays_total;
      end
      strays_total = 0;
      for (int i = 0; i < 4; i++)
        strays_earlier[i] = 0;
      bad_total = 0;
      bad_uncertain = 0;
    endfunction

    // Packets not yet taken are carried out after the reset, and so is a
    // program-store write of which only the header beat was taken. A packet
    // taken before the reset was carried out before it or is lost, wherever
    // it waited, so none is carried out after it, and a status completion
    // from before the reset gives the counts from before it. Only for
    // program-store writes taken shortly before the reset is it unknown
    // which of the two happened.
    function void model_core_release();
      longint lower;
      lower = core_reset_assert - UNCERTAIN_WINDOW;
      host_writes.delete();
      for (int t = 0; t < THREADS; t++)
        th_reserved[t] = 0;
      foreach (packets[s]) begin
        packet_record_t p;
        bit earlier;
        p = packets[s];
        if (p.dropped)
          continue;
        earlier = s <= core_reset_mark;

        // TAKEN BEFORE THE RESET
        // A packet queued while the reset pin was low can still have moved
        // before the port closed, and its completion was expected with the
        // counts from after the reset.
        if (p.taken) begin
          case (p.kind)
            KIND_PROGRAM:
              for (int i = 0; i < store_writes.size(); i++)
                if (store_writes[i].serial == s) begin
                  if (p.taken_cycle >= lower) begin
                    store_writes[i].certain = 0;
                  end else begin
                    store_word[store_writes[i].address] = store_writes[i].word;
                    store_writes.delete(i);
                  end
                  break;
                end
            KIND_LAUNCH:
              if (th_launch_sequence[p.thread] == s && !th_started[p.thread]) begin
                th_state[p.thread] = FREE;
                th_start_deadline[p.thread] = 0;
              end
            KIND_REGISTER:
              if (thread_free(p.thread))
                th_known[p.thread][p.register_index] = 0;
            KIND_STATUS: ;
            default:
              if (!earlier)
                bad_uncertain = 1;
          endcase
          if (expected.exists(p.cookie)) begin
            expected[p.cookie].core_lost = 1;
            if (!earlier)
              expected[p.cookie].value_unchecked = 1;
          end
          continue;
        end
        if (!earlier)
          continue;

        // CARRIED OUT AFTER THE RESET
        case (p.kind)
          KIND_PROGRAM: ;
          KIND_LAUNCH: begin
            if (expected.exists(p.cookie) && expected[p.cookie].kind == EXPECT_ERROR) begin
              expected.delete(p.cookie);
              delete_order(p.cookie);
            end
            if (thread_free(p.thread))
              model_launch(p.thread, p.pc, p.budget, p.cookie, p.value, s, p.program_id);
            else
              expect_error(p.thread, STATUS_LAUNCH_REFUSED, p.cookie, s);
          end
          KIND_REGISTER: begin
            if (expected.exists(p.cookie)) begin
              expected.delete(p.cookie);
              delete_order(p.cookie);
            end
            if (thread_free(p.thread)) begin
              th_register[p.thread][p.register_index] = p.value;
              th_known[p.thread][p.register_index] = 1;
            end else begin
              expect_error(p.thread, STATUS_REGISTER_REFUSED, p.cookie, s);
            end
          end
          KIND_STATUS: begin
            if (expected.exists(p.cookie)) begin
              expected.delete(p.cookie);
              delete_order(p.cookie);
            end
            expect_status(p.cookie, s, 0);
            expected[p.cookie].value_unchecked = 1;
          end
          default:
            bad_total++;
        endcase
      end
      for (int t = 0; t < THREADS; t++)
        if (th_state[t] == FREE)
          th_started[t] = 1;
    endfunction

    function void model_host_reset();
      foreach (expected[c])
        if (expected[c].kind == EXPECT_THREAD && expected[c].ready)
          expected[c].host_lost = 1;
    endfunction

    function void model_host_release();
      longint lower;
      lower = host_reset_assert - UNCERTAIN_WINDOW;
      host_writes.delete();
      foreach (packets[s]) begin
        packet_record_t p;
        p = packets[s];
        if (p.dropped || !p.taken || p.taken_cycle < lower)
          continue;
        case (p.kind)
          KIND_PROGRAM:
            foreach (store_writes[i])
              if (store_writes[i].serial == s)
                store_writes[i].certain = 0;
          KIND_LAUNCH: begin
            if (th_launch_sequence[p.thread] == s && !th_started[p.thread] && th_state[p.thread] == RUNNING) begin
              th_maybe[p.thread] = 1;
              th_start_deadline[p.thread] = 0;
            end
            if (expected.exists(p.cookie) && expected[p.cookie].kind == EXPECT_ERROR)
              expected[p.cookie].host_lost = 1;
          end
          KIND_REGISTER: begin
            if (thread_free(p.thread))
              th_known[p.thread][p.register_index] = 0;
            if (expected.exists(p.cookie))
              expected[p.cookie].host_lost = 1;
          end
          KIND_STATUS:
            if (expected.exists(p.cookie)) begin
              expected[p.cookie].host_lost = 1;
              expected[p.cookie].value_unchecked = 1;
            end
          default:
            bad_uncertain = 1;
        endcase
      end
    endfunction

    // ---------------------------------------------------------------------------
    // CORE-DOMAIN MONITOR

    function void core_edge(logic rst_n, logic treq_valid, logic treq_ready, logic [127:0] treq_data, logic trsp_valid,
                            logic [7:0] trsp_tag, logic trsp_credit);
      cycle = cycle + 1;
      count_slot();
      if (cycle > watchdog_cycles)
        bench_fail($sformatf("watchdog: run passed %0d core cycles;%s", watchdog_cycles, thread_summary()));

      if (!rst_n) begin
        if (!core_in_reset) begin
          core_in_reset = 1;
          core_reset_assert = cycle;
          core_reset_mark = packet_sequence;
          core_resets++;
          if (trace)
            $display("%0d core reset asserted", cycle);
          model_core_reset();
        end
        if (cycle - core_reset_assert >= RESET_CLOSE_CYCLES) begin
          if (treq_valid)
            bench_fail($sformatf("cycle %0d: treq_valid is 1 during the core reset", cycle));
          if (trsp_credit)
            bench_fail($sformatf("cycle %0d: trsp_credit is 1 during the core reset", cycle));
        end
        treq_stalled = 0;
        ready_clean = 0;
      end else begin
        if (core_in_reset) begin
          core_in_reset = 0;
          core_reset_release = cycle;
          model_core_release();
          credit_phase = 0;
          initial_credits = 0;
          first_credit_deadline = cycle + REOPEN_CYCLES;
          ready_clean = 1;
        end else if (!treq_ready) begin
          ready_clean = 0;
        end

        // CREDITS AFTER RESET
        if (credit_phase == 0) begin
          if (host_in_reset || cycle <= host_window_end)
            first_credit_deadline = cycle + REOPEN_CYCLES;
          if (trsp_credit) begin
            credit_phase = 1;
            initial_credits = 1;
          end else if (cycle > first_credit_deadline) begin
            bench_fail($sformatf("cycle %0d: no credit within %0d cycles of the core reset's release", cycle, REOPEN_CYCLES));
          end
        end else if (credit_phase == 1) begin
          if (!trsp_credit)
            bench_fail($sformatf("cycle %0d: the initial credits stopped after %0d of %0d", cycle, initial_credits, NUM_TAGS));
          initial_credits++;
          if (initial_credits == NUM_TAGS)
            credit_phase = 2;
        end

        // REQUEST PORT PROTOCOL
        if (treq_stalled && (!treq_valid || treq_data !== treq_held))
          bench_fail($sformatf("cycle %0d: treq_valid or treq_data changed before the request was taken", cycle));
        treq_stalled = treq_valid && !treq_ready;
        treq_held = treq_data;
        stalled_slot[cycle % SLOT_HISTORY] = !treq_ready;

        // STRAY HISTORY FOR STATUS BOUNDS
        for (int i = 3; i > 0; i--)
          strays_earlier[i] = strays_earlier[i - 1];
        strays_earlier[0] = strays_total;

        // RESPONSE AND REQUEST
        note_port_full();
        close_open_requests();
        if (trsp_valid)
          model_response(int'(trsp_tag));
        if (treq_valid && treq_ready)
          model_request(treq_data);
        note_old_reads();

        // LAUNCH BOUND
        for (int t = 0; t < THREADS; t++) begin
          if (th_start_deadline[t] > 0 && th_pick_start[t] < 0 && host_clock > th_start_deadline[t])
            th_pick_start[t] = idle_clock;
          if (launch_deadlines && !th_maybe[t] && th_start_deadline[t] > 0 && th_pick_start[t] >= 0 &&
              idle_clock > th_pick_start[t] + PICK_ALLOWANCE)
            bench_fail($sformatf("cycle %0d: thread %0d has sent no request %0d cycles after its launch left the host queue (%s)",
                                 cycle, t, cycle - th_launch_taken[t],
                                 "one round trip of cycles without a due request for each host write ahead of it, then 250 cycles without a waiting woken thread to its first pick"));
        end
      end
    endfunction

    // ---------------------------------------------------------------------------
    // HOST DRIVER AND COMPLETION MONITOR

    // Deadlines of the host writes still waiting, counted from the last one
    // seen to be carried out, in cycles in which no woken thread was due. The
    // first pick of a launched thread then gets a few hundred cycles in which
    // no woken thread waited.
    function void host_write_deadlines();
      longint at;
      at = host_clock;
      foreach (host_writes[i]) begin
        packet_record_t p;
        p = packets[host_writes[i]];
        at = (at > p.taken_host ? at : p.taken_host) + host_slot_bound;
        packets[host_writes[i]].deadline = at;
        if (p.kind == KIND_LAUNCH && th_launch_sequence[p.thread] == host_writes[i] && !th_started[p.thread] &&
            !th_maybe[p.thread] && th_state[p.thread] == RUNNING) begin
          th_start_deadline[p.thread] = at;
          th_pick_start[p.thread] = -1;
        end
      end
    endfunction

    // A request that leaves five or six cycles after a response for its
    // thread is taken to come from a thread that the response woke. That
    // thread waited from the second cycle after the response until its pick
    // three cycles ago, and was due in the third.
    function void mark_woken(int t);
      foreach (th_responses[t][i]) begin
        longint released;
        released = th_responses[t][i];
        if (cycle - released == 5 || cycle - released == 6)
          for (longint c = released + 2; c <= cycle - PICK_TO_REQUEST; c++) begin
            woken_waiting[c % SLOT_HISTORY] = 1;
            if (c == released + 3)
              due_slot[c % SLOT_HISTORY] = 1;
          end
      end
    endfunction

    // A cycle is counted once no later request can mark it.
    function void count_slot();
      int slot;
      if (cycle <= SLOT_DELAY)
        return;
      slot = int'((cycle - SLOT_DELAY) % SLOT_HISTORY);
      if (!due_slot[slot] && !stalled_slot[slot])
        host_clock++;
      if (!woken_waiting[slot])
        idle_clock++;
      due_run_length = due_slot[slot] ? due_run_length + 1 : 0;
      if (due_run_length > due_run_longest)
        due_run_longest = due_run_length;
      woken_waiting[slot] = 0;
      due_slot[slot] = 0;
      stalled_slot[slot] = 0;
    endfunction

    function void host_write_done(int serial);
      int position;
      position = -1;
      foreach (host_writes[i])
        if (host_writes[i] == serial)
          position = i;
      if (position < 0)
        return;
      for (int i = 0; i <= position; i++)
        void'(host_writes.pop_front());
      host_write_deadlines();
    endfunction

    function void packet_taken(int serial);
      packet_record_t p;
      packets[serial].taken = 1;
      packets[serial].taken_cycle = cycle;
      packets[serial].taken_host = host_clock;
      p = packets[serial];
      if (trace)
        $display("%0d packet %0d kind %0d thread %0d cookie %0d taken", cycle, serial, p.kind, p.thread, p.cookie);
      // Host writes are carried out in order, and each gets its slot within
      // one round trip of reaching the head of the queue, counting only
      // cycles in which no woken thread is due.
      if (p.kind == KIND_LAUNCH && th_launch_sequence[p.thread] == serial && !th_started[p.thread])
        th_launch_taken[p.thread] = cycle;
      if (p.kind == KIND_PROGRAM)
        store_write_seen = cycle;
      if (p.kind == KIND_LAUNCH || p.kind == KIND_REGISTER || p.kind == KIND_PROGRAM) begin
        host_writes.push_back(serial);
        host_write_deadlines();
      end
    endfunction

    // The bench host drops the rest of a two-beat packet when it is reset itself.
    function void drop_current_packet();
      int s;
      s = host_current.serial;
      packets[s].dropped = 1;
      for (int i = 0; i < store_writes.size(); i++)
        if (store_writes[i].serial == s) begin
          store_writes.delete(i);
          break;
        end
      host_busy = 0;
    endfunction

    function void check_header(logic [127:0] header);
      int           cookie;
      expectation_t e;
      int           position;

      cookie = int'(header[47:32]);
      if (trace)
        $display("%0d completion %h", cycle, header);
      completions_seen++;
      last_header_cycle = cycle;
      last_header_cookie = cookie;
      if (!expected.exists(cookie)) begin
        bench_fail($sformatf("cycle %0d: %scompletion %h has cookie %0d, which no pending completion has (duplicate or unknown)",
                             cycle, first_beat_after_reset ? "first beat after a reset is not a header: " : "", header, cookie));
        return;
      end
      e = expected[cookie];
      if (e.core_lost)
        core_lost_seen++;
      if (header[63:48] != '0)
        bench_fail($sformatf("cycle %0d: completion bits 63:48 are not zero (%h)", cycle, header));
      if (int'(header[3:0]) != e.status)
        bench_fail($sformatf("cycle %0d: completion cookie %0d status %0d, expected %0d", cycle, cookie, header[3:0], e.status));
      if (header[4] != e.line)
        bench_fail($sformatf("cycle %0d: completion cookie %0d line bit %0d, expected %0d", cycle, cookie, header[4], e.line));
      if (int'(header[15:8]) != e.thread)
        bench_fail($sformatf("cycle %0d: completion cookie %0d thread %0d, expected %0d", cycle, cookie, header[15:8], e.thread));
      if (int'(header[31:16]) != e.hops)
        bench_fail($sformatf("cycle %0d: completion cookie %0d (thread %0d) hops %0d, expected %0d",
                             cycle, cookie, e.thread, header[31:16], e.hops));

      if (e.kind == EXPECT_STATUS) begin
        if (!e.value_unchecked) begin
          int stray_high;
          stray_high = e.stray_high >= 0 ? e.stray_high : strays_total;
          if (int'(header[79:64]) < e.stray_low || int'(header[79:64]) > stray_high)
            bench_fail($sformatf("cycle %0d: status completion gives %0d stray responses, expected %0d to %0d",
                                 cycle, header[79:64], e.stray_low, stray_high));
          if (int'(header[95:80]) != e.bad)
            bench_fail($sformatf("cycle %0d: status completion gives %0d bad packets, expected %0d", cycle, header[95:80], e.bad));
        end
        if (header[127:96] != '0)
          bench_fail($sformatf("cycle %0d: status completion value bits 63:32 are not zero (%h)", cycle, header[127:64]));
      end else if (header[127:64] != e.value) begin
        bench_fail($sformatf("cycle %0d: completion cookie %0d (thread %0d) value %h, expected %h",
                             cycle, cookie, e.thread, header[127:64], e.value));
      end

      if (e.kind == EXPECT_THREAD) begin
        if (!e.ready)
          bench_fail($sformatf("cycle %0d: thread %0d completed before all its reads were answered", cycle, e.thread));
        if (th_cookie[e.thread] == cookie && th_state[e.thread] == ENDED)
          th_state[e.thread] = FREE;
      end else begin
        position = -1;
        for (int i = 0; i < order_queue.size(); i++)
          if (order_queue[i] == cookie) begin
            position = i;
            break;
          end
        for (int i = 0; i < position; i++)
          if (!expectation_may_be_lost(expected[order_queue[i]]))
            bench_fail($sformatf("cycle %0d: completion cookie %0d overtook the earlier error or status completion cookie %0d",
                                 cycle, cookie, order_queue[i]));
        for (int i = 0; i < position; i++) begin
          expected.delete(order_queue[0]);
          void'(order_queue.pop_front());
        end
        if (position >= 0)
          void'(order_queue.pop_front());
      end
      expected.delete(cookie);

      if (cookie == cpl_trigger_cookie) begin
        cpl_trigger_hit = 1;
        cpl_gap_left = cpl_trigger_gap;
        cpl_trigger_cookie = -1;
      end
      cpl_line_expected = e.line_data;
      cpl_assembling = e.line;
      cpl_beat_index = 0;
      if (e.line)
        line_completions_seen++;
    endfunction

    function void host_edge(logic hq_rst_n, logic hq_valid, logic hq_ready, logic cpl_valid, logic cpl_ready,
                            logic [127:0] cpl_data, realtime now_time, output logic hq_valid_next,
                            output logic [127:0] hq_data_next, output logic cpl_ready_next);

      // PACKET BEAT TAKEN
      // A beat can move in the first cycles of a host reset, before the
      // block's synchronizer has acted.
      if (hq_valid && hq_ready && host_busy) begin
        if (host_beat == 0) begin
          packets[host_current.serial].first_taken = 1;
          packets[host_current.serial].first_taken_cycle = cycle;
        end
        if (host_beat == host_current.beats - 1) begin
          packet_taken(host_current.serial);
          host_busy = 0;
        end else begin
          host_beat++;
          host_wait = host_current.delay;
        end
      end

      // HOST RESET
      if (!hq_rst_n) begin
        host_in_reset_edges++;
        if (!host_in_reset) begin
          host_in_reset = 1;
          host_reset_assert = cycle;
          host_resets++;
          if (trace)
            $display("%0d host reset asserted", cycle);
          host_window_end = 64'h7FFF_FFFF_FFFF_FFFF;
          model_host_reset();
          if (host_busy && host_beat == 1)
            drop_current_packet();
        end
        if (host_in_reset_edges >= RESET_CLOSE_CYCLES) begin
          if (hq_ready)
            bench_fail($sformatf("cycle %0d: hq_ready is 1 during the host reset", cycle));
          if (cpl_valid)
            bench_fail($sformatf("cycle %0d: cpl_valid is 1 during the host reset", cycle));
        end
        cpl_assembling = 0;
        cpl_stalled = 0;
      end else if (host_in_reset) begin
        host_in_reset = 0;
        host_in_reset_edges = 0;
        host_reset_release = cycle;
        host_window_end = cycle + 80;
        model_host_release();
        first_beat_after_reset = 1;
        hq_ready_seen = 0;
        hq_open_deadline = now_time + REOPEN_CYCLES * host_period;
      end

      if (core_in_reset) begin
        first_beat_after_reset = 1;
        if (hq_ready_seen) begin
          hq_ready_seen = 0;
        end
        hq_open_deadline = now_time + REOPEN_CYCLES * clock_period + 4 * host_period;
      end

      if (hq_rst_n) begin
        // HOST PORT REOPENS
        if (hq_ready)
          hq_ready_seen = 1;
        else if (!hq_ready_seen && !core_in_reset && now_time > hq_open_deadline)
          bench_fail($sformatf("cycle %0d: hq_ready did not return within %0d cycles of a reset's release", cycle, REOPEN_CYCLES));

        // COMPLETION BEAT TAKEN
        // A core reset may close the port with a beat waiting; the beat comes back after it.
        if (cpl_stalled && ((!cpl_valid && !core_in_reset) || (cpl_valid && cpl_data !== cpl_held)))
          bench_fail($sformatf("cycle %0d: cpl_valid or cpl_data changed before the beat was taken", cycle));
        cpl_stalled = cpl_valid && !cpl_ready;
        cpl_held = cpl_data;
        if (cpl_valid && cpl_ready) begin
          if (!cpl_assembling) begin
            check_header(cpl_data);
          end else begin
            if (cpl_data !== cpl_line_expected[128*cpl_beat_index +: 128])
              bench_fail($sformatf("cycle %0d: completion cookie %0d line beat %0d is %h, expected %h", cycle, last_header_cookie,
                                   cpl_beat_index, cpl_data, cpl_line_expected[128*cpl_beat_index +: 128]));
            cpl_beat_index++;
            if (cpl_beat_index == 2)
              cpl_assembling = 0;
          end
          first_beat_after_reset = 0;
        end
      end

      // NEXT HOST BEAT
      if (!host_busy && host_queue.size() > 0 && (host_gap_percent == 0 || $urandom_range(99, 0) >= host_gap_percent)) begin
        host_current = host_queue.pop_front();
        host_busy = 1;
        host_beat = 0;
        host_wait = 0;
      end
      if (host_busy && host_wait > 0) begin
        host_wait--;
        hq_valid_next = 0;
        hq_data_next = junk128();
      end else if (host_busy) begin
        hq_valid_next = 1;
        hq_data_next = host_beat == 0 ? host_current.beat0 : host_current.beat1;
      end else begin
        hq_valid_next = 0;
        hq_data_next = junk128();
      end

      // COMPLETION READY
      if (!hq_rst_n) begin
        cpl_ready_next = 0;
      end else if (cpl_gap_left > 0) begin
        cpl_gap_left--;
        cpl_ready_next = 0;
      end else if (cpl_hold_low) begin
        cpl_ready_next = 0;
      end else if (cpl_burst_left > 0) begin
        cpl_burst_left--;
        cpl_ready_next = 0;
      end else if (cpl_burst_permille > 0 && $urandom_range(999, 0) < cpl_burst_permille) begin
        cpl_burst_left = $urandom_range(cpl_burst_length, 2) - 1;
        cpl_ready_next = 0;
      end else if (cpl_drop_percent > 0 && $urandom_range(99, 0) < cpl_drop_percent) begin
        cpl_ready_next = 0;
      end else begin
        cpl_ready_next = 1;
      end
    endfunction

    // ---------------------------------------------------------------------------
    // HOST OPERATIONS

    function packet_record_t blank_record(int kind);
      packet_record_t record;
      record.kind = kind;
      record.thread = 0;
      record.register_index = 0;
      record.pc = 0;
      record.budget = 0;
      record.cookie = -1;
      record.value = '0;
      record.program_id = -1;
      record.first_taken = 0;
      record.taken = 0;
      record.dropped = 0;
      record.first_taken_cycle = 0;
      record.taken_cycle = 0;
      record.taken_host = 0;
      record.deadline = 0;
      return record;
    endfunction

    function int push_packet(packet_t packet, packet_record_t record);
      packet_sequence++;
      packet.serial = packet_sequence;
      packets[packet_sequence] = record;
      host_queue.push_back(packet);
      return packet_sequence;
    endfunction

    function void send_store(int address, logic [127:0] word, int delay);
      packet_t packet;
      store_write_t w;
      int s;
      packet = program_packet(address, word, junk128());
      packet.delay = delay;
      s = push_packet(packet, blank_record(KIND_PROGRAM));
      w.address = address;
      w.word = word;
      w.serial = s;
      w.certain = 1;
      store_writes.push_back(w);
      store_known[address] = 1;
    endfunction

    function void send_register(int t, int register_index, logic [63:0] value);
      packet_record_t record;
      int cookie;
      int s;
      cookie = next_cookie();
      record = blank_record(KIND_REGISTER);
      record.thread = t;
      record.register_index = register_index;
      record.cookie = cookie;
      record.value = value;
      s = push_packet(register_packet(t, register_index, cookie, value, junk128()), record);
      if (thread_free(t)) begin
        th_register[t][register_index] = value;
        th_known[t][register_index] = 1;
      end else begin
        expect_error(t, STATUS_REGISTER_REFUSED, cookie, s);
      end
    endfunction

    function void send_launch(int t, int pc, int budget, logic [63:0] r0, int program_id);
      packet_record_t record;
      int cookie;
      int s;
      cookie = next_cookie();
      record = blank_record(KIND_LAUNCH);
      record.thread = t;
      record.pc = pc;
      record.budget = budget;
      record.cookie = cookie;
      record.value = r0;
      record.program_id = program_id;
      s = push_packet(launch_packet(t, pc, budget, cookie, r0, junk128()), record);
      if (thread_free(t))
        model_launch(t, pc, budget, cookie, r0, s, program_id);
      else
        expect_error(t, STATUS_LAUNCH_REFUSED, cookie, s);
    endfunction

    function void send_status();
      packet_record_t record;
      int cookie;
      int s;
      cookie = next_cookie();
      record = blank_record(KIND_STATUS);
      record.cookie = cookie;
      s = push_packet(status_packet(cookie, junk128()), record);
      expect_status(cookie, s, strays_earlier[3]);
    endfunction

    function void send_bad(int kind);
      void'(push_packet(bad_packet(kind, junk128()), blank_record(0)));
      bad_total++;
    endfunction

    function void load_verbs(int base, verb_t verbs [$]);
      foreach (verbs[i])
        send_store(base + i, encode_verb(verbs[i]), 0);
    endfunction

    function void load_library();
      verb_t verbs [$];
      build_independent(PC_INDEPENDENT, verbs);
      load_verbs(PC_INDEPENDENT, verbs);
      build_chase(PC_CHASE, 0, verbs);
      load_verbs(PC_CHASE, verbs);
      build_chase(PC_CHASE_CHAIN, 1, verbs);
      load_verbs(PC_CHASE_CHAIN, verbs);
      build_busy(PC_BUSY, verbs);
      load_verbs(PC_BUSY, verbs);
      build_two_field(PC_TWO_FIELD, verbs);
      load_verbs(PC_TWO_FIELD, verbs);
      build_end_line(verbs);
      load_verbs(PC_END_LINE, verbs);
      build_end_pair(verbs);
      load_verbs(PC_END_PAIR, verbs);
      build_end_field_b(verbs);
      load_verbs(PC_END_FIELD_B, verbs);
      build_end_drain(verbs);
      load_verbs(PC_END_DRAIN, verbs);
      build_loop_exit(PC_LOOP_EXIT, verbs);
      load_verbs(PC_LOOP_EXIT, verbs);
      build_background(PC_BACKGROUND, verbs);
      load_verbs(PC_BACKGROUND, verbs);
      build_keep(verbs);
      load_verbs(PC_KEEP, verbs);
      build_chain_bare(verbs);
      load_verbs(PC_CHAIN_BARE, verbs);
      build_wake_in_x(verbs);
      load_verbs(PC_WAKE_IN_X, verbs);
      build_no_field(PC_NO_FIELD, verbs);
      load_verbs(PC_NO_FIELD, verbs);
      for (int i = 0; i < VERBS - PC_SCRATCH; i++) begin
        verb_t v;
        v = field_verb(0, 'hD00 + 'h40 * i, 1, i, 8);
        v.end_flag = 1;
        send_store(PC_SCRATCH + i, encode_verb(v), 0);
      end
    endfunction

    function void preload(int t, int program_id);
      case (program_id)
        PROGRAM_INDEPENDENT, PROGRAM_LOOPER: begin
          send_register(t, 4, {8'(t), 24'($urandom), 32'($urandom)});
          send_register(t, 5, {48'(0), 16'($urandom)});
          send_register(t, 6, {32'(0), 32'($urandom)});
        end
        PROGRAM_TWO_FIELD:
          for (int r = 1; r < 8; r++)
            send_register(t, r, random64());
        PROGRAM_PAIR_CHASE:
          send_register(t, 1, random64());
        default: ;
      endcase
    endfunction

    function void start_thread(int t, int program_id, int budget);
      preload(t, program_id);
      send_launch(t, program_pc(program_id), budget, random64(), program_id);
    endfunction

    function bit quiet_now();
      if (core_in_reset || host_in_reset || host_queue.size() > 0 || host_busy)
        return 0;
      if (outstanding_reads != 0 || transport_outstanding != 0 || transport_credits != NUM_TAGS)
        return 0;
      for (int t = 0; t < THREADS; t++)
        if (th_state[t] == RUNNING && !th_maybe[t])
          return 0;
      foreach (expected[c])
        if (!expectation_may_be_lost(expected[c]))
          return 0;
      return 1;
    endfunction

    function string pending_summary();
      string text;
      text = $sformatf("outstanding %0d, transport credits %0d, host queue %0d;", outstanding_reads, transport_credits,
                       host_queue.size());
      foreach (expected[c])
        if (!expectation_may_be_lost(expected[c]))
          text = {text, $sformatf(" cookie%0d:kind%0d/thread%0d/ready%0d", c, expected[c].kind, expected[c].thread,
                                  expected[c].ready)};
      return {text, thread_summary()};
    endfunction

    // Completions that a reset may have dropped are written off together with
    // launches that a reset may have lost.
    function void write_off_lost(string phase);
      int lost [$];
      foreach (expected[c])
        if (expectation_may_be_lost(expected[c]))
          lost.push_back(c);
      foreach (lost[i]) begin
        int c;
        c = lost[i];
        if (expected[c].kind == EXPECT_THREAD && th_cookie[expected[c].thread] == c && th_state[expected[c].thread] == ENDED)
          th_state[expected[c].thread] = FREE;
        delete_order(c);
        expected.delete(c);
      end
      for (int t = 0; t < THREADS; t++)
        if (th_maybe[t]) begin
          th_maybe[t] = 0;
          th_state[t] = FREE;
          th_started[t] = 1;
          th_start_deadline[t] = 0;
        end
      if (expected.size() != 0)
        bench_fail($sformatf("cycle %0d: phase %s ended with completions still expected", cycle, phase));
    endfunction


    function string unstarted(int count);
      string text;
      text = "";
      for (int t = 0; t < count; t++)
        if (!th_started[t])
          text = {text, $sformatf(" %0d", t)};
      return text;
    endfunction

    function int random_free_thread();
      int start;
      start = $urandom_range(THREADS - 1, 0);
      for (int i = 0; i < THREADS; i++)
        if (thread_free((start + i) % THREADS))
          return (start + i) % THREADS;
      return -1;
    endfunction

    // A thread that loops without an end verb and has budget left to outlast a
    // packet's trip is surely busy when the packet is carried out.
    function int random_busy_thread();
      int start;
      int t;
      start = $urandom_range(THREADS - 1, 0);
      for (int i = 0; i < THREADS; i++) begin
        t = (start + i) % THREADS;
        if (th_state[t] == RUNNING && !th_maybe[t] && th_started[t] && program_loops_forever(th_program[t]) &&
            th_budget[t] - th_hops[t] > 60)
          return t;
      end
      return -1;
    endfunction

    // TRAFFIC
    int traffic_programs [$];
    int traffic_budget_low;
    int traffic_budget_high;
    int traffic_launch_percent;
    int traffic_extras_percent;
    bit traffic_errors;
    bit traffic_store_writes;

    function void launch_random();
      int t;
      int program_id;
      t = random_free_thread();
      if (t < 0)
        return;
      program_id = traffic_programs[$urandom_range(traffic_programs.size() - 1, 0)];
      start_thread(t, program_id, $urandom_range(traffic_budget_high, traffic_budget_low));
    endfunction

    function void random_extra();
      int choice;
      int t;
      choice = $urandom_range(9, 0);
      if (choice < 3) begin
        send_status();
      end else if (choice < 5 && traffic_errors) begin
        if (host_queue.size() == 0 && !host_busy) begin
          t = random_busy_thread();
          if (t >= 0) begin
            if (choice == 3)
              send_launch(t, PC_END_LINE, 5, random64(), PROGRAM_END_LINE);
            else
              send_register(t, $urandom_range(7, 0), random64());
          end
        end
      end else if (choice == 5 && traffic_errors) begin
        send_bad($urandom_range(1, 0) == 0 ? 0 : $urandom_range(15, 5));
      end else if (choice == 6 && traffic_store_writes) begin
        verb_t v;
        int index;
        index = $urandom_range(VERBS - PC_SCRATCH - 1, 0);
        // any offset, so that the address add carries across every bit
        v = field_verb(0, $urandom & 32'hFFFF_FFC0, 1, $urandom_range(31, 0), $urandom_range(8, 1));
        v.end_flag = 1;
        v.line = $urandom_range(1, 0);
        send_store(PC_SCRATCH + index, encode_verb(v), 0);
        t = random_free_thread();
        if (t >= 0 && $urandom_range(1, 0) == 1)
          send_launch(t, PC_SCRATCH + index, 4, random64(), PROGRAM_END_LINE);
      end
    endfunction

    function void traffic_defaults();
      traffic_programs.delete();
      traffic_budget_low = 5;
      traffic_budget_high = 40;
      traffic_launch_percent = 20;
      traffic_extras_percent = 0;
      traffic_errors = 0;
      traffic_store_writes = 0;
    endfunction

    function void all_programs(bit with_registers);
      traffic_programs.delete();
      traffic_programs = '{PROGRAM_CHASE, PROGRAM_CHASE_CHAIN, PROGRAM_BUSY, PROGRAM_END_LINE, PROGRAM_END_PAIR,
                           PROGRAM_END_FIELD_B, PROGRAM_END_DRAIN, PROGRAM_LOOP_EXIT, PROGRAM_BACKGROUND,
                           PROGRAM_CHAIN_BARE};
      if (with_registers) begin
        traffic_programs.push_back(PROGRAM_INDEPENDENT);
        traffic_programs.push_back(PROGRAM_TWO_FIELD);
      end
    endfunction
  endclass

endpackage
