module shiba_veu_tb;
  import veu_tb_pkg::*;
  import veu_tb_model_pkg::*;

  veu_tb_model model;

  // CLOCKS, RESETS AND PORTS
  logic         clk;
  logic         rst_n;
  logic         hq_clk;
  logic         hq_rst_n;
  logic         hq_valid;
  logic         hq_ready;
  logic [127:0] hq_data;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [127:0] cpl_data;
  logic         treq_valid;
  logic         treq_ready;
  logic [127:0] treq_data;
  logic         trsp_valid;
  logic [7:0]   trsp_tag;
  logic [255:0] trsp_data;
  logic         trsp_credit;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  real clock_period;
  real host_period;
  real host_ratio;

  // TRANSPORT SETTINGS
  int round_trip;
  int jitter;
  int ready_drop_percent;
  int ready_burst_permille;
  int ready_burst_length;
  bit ready_hold_low;
  int high_stray_permille;
  int duplicate_percent;
  int idle_stray_requests;
  bit idle_stray_high;
  bit stray_on_first_credit;
  int stray_window_period;
  int stray_window_percent;
  bit hold_all;
  int hold_thread;
  bit [31:0] hold_threads;
  bit [TAG_ENTRIES-1:0] hold_tags;
  bit [31:0] hold_tag_threads;
  int credit_limit;
  int transport_credits;
  int transport_outstanding;

  // DESIGN
`ifdef VEU_TB_NUM_TAGS
  shiba_veu #(
    .NUM_TAGS (NUM_TAGS)
  ) dut (
`else
  shiba_veu dut (
`endif
    .clk         (clk),
    .rst_n       (rst_n),
    .hq_clk      (hq_clk),
    .hq_rst_n    (hq_rst_n),
    .hq_valid    (hq_valid),
    .hq_ready    (hq_ready),
    .hq_data     (hq_data),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (cpl_ready),
    .cpl_data    (cpl_data),
    .treq_valid  (treq_valid),
    .treq_ready  (treq_ready),
    .treq_data   (treq_data),
    .trsp_valid  (trsp_valid),
    .trsp_tag    (trsp_tag),
    .trsp_data   (trsp_data),
    .trsp_credit (trsp_credit),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  veu_transport_model transport (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .treq_valid            (treq_valid),
    .treq_ready            (treq_ready),
    .treq_data             (treq_data),
    .trsp_valid            (trsp_valid),
    .trsp_tag              (trsp_tag),
    .trsp_data             (trsp_data),
    .trsp_credit           (trsp_credit),
    .round_trip            (round_trip),
    .jitter                (jitter),
    .ready_drop_percent    (ready_drop_percent),
    .ready_burst_permille  (ready_burst_permille),
    .ready_burst_length    (ready_burst_length),
    .ready_hold_low        (ready_hold_low),
    .high_stray_permille   (high_stray_permille),
    .duplicate_percent     (duplicate_percent),
    .idle_stray_requests   (idle_stray_requests),
    .idle_stray_high       (idle_stray_high),
    .stray_on_first_credit (stray_on_first_credit),
    .stray_window_period   (stray_window_period),
    .stray_window_percent  (stray_window_percent),
    .hold_all              (hold_all),
    .hold_thread           (hold_thread),
    .hold_threads          (hold_threads),
    .hold_tags             (hold_tags),
    .hold_tag_threads      (hold_tag_threads),
    .credit_limit          (credit_limit),
    .credits               (transport_credits),
    .outstanding           (transport_outstanding)
  );

  string  test_name;
  int     seed;

  // MONITORS
  always @(posedge clk) begin
    scan_in <= 8'($urandom);
    model.host_slot_bound = round_trip + jitter + HOST_SLOT_MARGIN;
    model.transport_credits = transport_credits;
    model.transport_outstanding = transport_outstanding;
    model.core_edge(rst_n, treq_valid, treq_ready, treq_data, trsp_valid, trsp_tag, trsp_credit);
  end

  always @(posedge hq_clk) begin
    logic         valid_next;
    logic [127:0] data_next;
    logic         ready_next;
    model.host_edge(hq_rst_n, hq_valid, hq_ready, cpl_valid, cpl_ready, cpl_data, $realtime, valid_next, data_next,
                    ready_next);
    hq_valid <= valid_next;
    hq_data <= data_next;
    cpl_ready <= ready_next;
  end

  // ---------------------------------------------------------------------------
  // WAITING

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_host_idle();
    while (model.host_queue.size() > 0 || model.host_busy)
      @(posedge clk);
  endtask

  // Completions and launches that a reset may have lost are given time to
  // arrive before they are written off.
  task automatic wait_quiet(int limit, string phase);
    longint deadline;
    deadline = model.cycle + limit;
    forever begin
      while (!model.quiet_now()) begin
        @(posedge clk);
        if (model.cycle > deadline)
          bench_fail($sformatf("cycle %0d: phase %s did not drain in %0d cycles: %s", model.cycle, phase, limit,
                               model.pending_summary()));
      end
      wait_cycles(SETTLE_CYCLES);
      if (model.quiet_now())
        break;
    end
    model.write_off_lost(phase);
  endtask

  task automatic wait_started(int t, int limit);
    longint deadline;
    deadline = model.cycle + limit;
    while (!model.th_started[t]) begin
      @(posedge clk);
      if (model.cycle > deadline)
        bench_fail($sformatf("cycle %0d: thread %0d did not start", model.cycle, t));
    end
  endtask

  // Waits up to limit cycles for the first count threads to start, and no longer.
  task automatic wait_all_started(int count, int limit);
    longint deadline;
    deadline = model.cycle + limit;
    while (model.unstarted(count) != "" && model.cycle < deadline)
      @(posedge clk);
  endtask

  task automatic wait_ready(int cookie, int limit);
    longint deadline;
    deadline = model.cycle + limit;
    while (!(model.expected.exists(cookie) && model.expected[cookie].ready)) begin
      @(posedge clk);
      if (model.cycle > deadline)
        bench_fail($sformatf("cycle %0d: cookie %0d never became ready", model.cycle, cookie));
    end
  endtask

  // ---------------------------------------------------------------------------
  // RESETS

  task automatic pulse_core_reset(int length);
    @(negedge clk);
    rst_n = 0;
    repeat (length) @(negedge clk);
    rst_n = 1;
  endtask

  task automatic pulse_host_reset(int length);
    @(negedge hq_clk);
    hq_rst_n = 0;
    repeat (length) @(negedge hq_clk);
    hq_rst_n = 1;
  endtask

  // kind 0 core, 1 host, 2 both; offset delays the host reset in core cycles
  task automatic apply_reset(int kind, int offset);
    case (kind)
      0: pulse_core_reset(CORE_RESET_CYCLES);
      1: pulse_host_reset(HOST_RESET_CYCLES);
      default:
        fork
          pulse_core_reset(CORE_RESET_CYCLES);
          begin
            repeat (offset) @(posedge clk);
            pulse_host_reset(HOST_RESET_CYCLES);
          end
        join
    endcase
  endtask

  // A core reset of a quiet block, ended once the initial credits are back.
  task automatic restart_core();
    pulse_core_reset(CORE_RESET_CYCLES);
    while (model.core_in_reset || model.credit_phase != 2)
      @(posedge clk);
  endtask

  // The packet is offered while the port is closed, so it moves in the first
  // cycle that the port reopens.
  task automatic reset_with_first_access(int kind, int offset);
    fork
      apply_reset(kind, offset);
      begin
        repeat (6) @(posedge hq_clk);
        model.send_status();
      end
    join
  endtask

  task automatic power_up();
    rst_n = 0;
    hq_rst_n = 0;
    hq_valid = 0;
    hq_data = '0;
    cpl_ready = 0;
    scan_en = 0;
    scan_in = '0;
    repeat (CORE_RESET_CYCLES + 4) @(negedge clk);
    fork
      begin
        @(negedge clk);
        rst_n = 1;
      end
      begin
        @(negedge hq_clk);
        hq_rst_n = 1;
      end
    join
    while (model.core_reset_release == 0 || model.credit_phase != 2)
      @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // TRAFFIC

  task automatic run_traffic(int length);
    longint stop;
    stop = model.cycle + length;
    while (model.cycle < stop) begin
      @(posedge clk);
      if (model.host_queue.size() < 6 && $urandom_range(99, 0) < model.traffic_launch_percent)
        model.launch_random();
      if (model.traffic_extras_percent > 0 && model.host_queue.size() < 6 && $urandom_range(999, 0) < model.traffic_extras_percent)
        model.random_extra();
    end
  endtask

  function automatic void transport_defaults();
    round_trip = 20;
    jitter = 0;
    ready_drop_percent = 0;
    ready_burst_permille = 0;
    ready_burst_length = 2;
    ready_hold_low = 0;
    high_stray_permille = 0;
    duplicate_percent = 0;
    idle_stray_high = 0;
    stray_window_period = 0;
    stray_window_percent = 0;
    hold_all = 0;
    hold_thread = -1;
    hold_threads = '0;
    hold_tags = '0;
    hold_tag_threads = '0;
    credit_limit = 0;
  endfunction

  // A window must carry one request a cycle, less the cycles that may go to
  // verbs picked before their registers are written and to kills.
  task automatic measure_window(int length, output int requests, output int required);
    model.window_requests = 0;
    model.window_start = model.cycle;
    model.window_end = model.cycle + length;
    while (model.cycle <= model.window_end)
      @(posedge clk);
    requests = model.window_requests;
    required = length - model.window_losses(model.window_start, model.window_end);
    $display("window of %0d cycles: %0d requests, %0d cycles may go to early picks and kills", length, requests, length - required);
    model.window_start = -1;
  endtask

  // ---------------------------------------------------------------------------
  // TESTS

  // 32 threads of independent one-field verbs, and a window once all have
  // started. The verbs must be in the program store.
  //
  // A loop through verbs 2, 4 and 6 writes r2 again two verbs later, about
  // 64 cycles with 32 threads. Once the round trip comes near that, at 64
  // tags, the rewrite waits for the response, and the early picks that the
  // interface notes allow cost up to 130 cycles of a window, which hid the
  // shortfall of release 1.0 at round trips 59 to 62. There every thread
  // gets r6 from 0x4000_0000 to 0x7FFF_FFFF, so that its loop runs verbs 0
  // to 4, 6 and 7 and writes a field register again three verbs later at
  // the earliest, and the window starts two round trips later, once the
  // threads have spread out.
  task automatic independent_window(int length, output int requests, output int required, output string started_before);
    longint stop;
    bit long_paths;
    long_paths = round_trip + 8 > 2 * THREADS;
    for (int t = 0; t < THREADS; t++) begin
      model.preload(t, PROGRAM_INDEPENDENT);
      if (long_paths)
        model.send_register(t, 6, {32'd0, 2'b01, 30'($urandom)});
    end
    wait_host_idle();
    for (int t = 0; t < THREADS; t++)
      model.send_launch(t, PC_INDEPENDENT, 130 + 2 * t, model.random64(), PROGRAM_INDEPENDENT);
    model.launch_deadlines = 0;
    wait_all_started(THREADS, 600);
    started_before = model.unstarted(THREADS);
    wait_cycles(long_paths ? 64 + 2 * round_trip : 64);

    // Status queries keep the ingress and completion paths busy; they take no issue slot.
    fork
      measure_window(length, requests, required);
      begin
        stop = model.cycle + length - 100;
        while (model.cycle < stop) begin
          wait_cycles(97);
          model.send_status();
        end
      end
    join
  endtask

  // 32 threads looping on one verb without fields, and a window once all
  // have started. No register of theirs is ever pending, so no pick can be
  // lost and the window must carry one verb a cycle. The budget outlasts the
  // window, so that no thread is killed in it.
  task automatic no_field_window(int length, output int requests, output int allowed);
    int required;
    for (int t = 0; t < THREADS; t++)
      model.send_launch(t, PC_NO_FIELD, 60 + (length + 64 + 2 * round_trip) / 24, model.random64(), PROGRAM_NO_FIELD);
    model.launch_deadlines = 0;
    wait_all_started(THREADS, 600);
    wait_cycles(64 + 2 * round_trip);
    measure_window(length, requests, required);
    allowed = length - required;
    model.launch_deadlines = 1;
    wait_quiet(8000, $sformatf("verbs without fields at round trip %0d", round_trip));
  endtask

  // 32 threads of independent one-field verbs at a 20-cycle round trip. At a
  // round trip from NUM_TAGS - 5 to NUM_TAGS - 1, where fewer than NUM_TAGS
  // reads are outstanding, a window of verbs without fields follows.
  task automatic test_workload();
    verb_t verbs [$];
    string started_before;
    int requests;
    int required;
    int figure;
    // +round_trip=N measures the rate at another round trip
    void'($value$plusargs("round_trip=%d", round_trip));
    build_independent(PC_INDEPENDENT, verbs);
    model.load_verbs(PC_INDEPENDENT, verbs);
    independent_window(2000, requests, required, started_before);
    figure = requests * 1000 / 2000;
    $display("FIGURE verbs_per_kcycle %0d", figure);
    if (requests < required)
      bench_fail($sformatf("workload: %0d verbs in 2000 cycles, %0d required", requests, required));
    if (started_before != "")
      bench_fail($sformatf("workload: the window ran without threads%s, which had not started 600 cycles after their launches",
                           started_before));
    model.launch_deadlines = 1;
    wait_quiet(8000, "workload");

    // retiring threads for the completion path
    build_end_line(verbs);
    model.load_verbs(PC_END_LINE, verbs);
    build_end_pair(verbs);
    model.load_verbs(PC_END_PAIR, verbs);
    for (int t = 0; t < 16; t++)
      model.send_launch(t, t % 2 == 0 ? PC_END_LINE : PC_END_PAIR, 4, model.random64(), PROGRAM_END_LINE);
    wait_quiet(3000, "workload retire");

    if (round_trip >= NUM_TAGS - 5 && round_trip < NUM_TAGS) begin
      int allowed;
      build_no_field(PC_NO_FIELD, verbs);
      model.load_verbs(PC_NO_FIELD, verbs);
      wait_host_idle();
      no_field_window(2000, requests, allowed);
      $display("workload: %0d verbs without fields in 2000 cycles at round trip %0d", requests, round_trip);
      if (requests < 2000)
        bench_fail($sformatf("workload: %0d verbs without fields in 2000 cycles at round trip %0d, one a cycle required below the port limit of %0d reads (%0d cycles were early picks or kills)",
                             requests, round_trip, NUM_TAGS, allowed));
    end
  endtask

  // Dependent chains with all 32 threads busy, across round trips around 28.
  task automatic chain_phase(int rtt, int program_a, int program_b, int program_c, int threads, int budget, string name);
    round_trip = rtt;
    for (int t = 0; t < threads; t++)
      model.start_thread(t, t % 3 == 0 ? program_a : (t % 3 == 1 ? program_b : program_c), budget);
    wait_quiet(20000, name);
  endtask

  // Sixteen threads chase at an 11-cycle round trip, so a response and a
  // wake come in every cycle and only host slots break in. A thread outside
  // the ring starts first on one end verb whose response is held. Once the
  // ring is full, program-store writes move the offsets of the ring's own
  // verbs and back, so that a write that misses its host slot shows in the
  // ring's requests. Then register writes to the free threads queue up for
  // the few host slots, the held response is released among them, and the
  // thread's completion read must take its turn with them.
  task automatic full_ring_phase(int ring_first, int store_writes, int register_writes);
    int outside;
    int free_thread;
    int cookie;
    longint ready_at;
    longint ready_host;
    verb_t chase [$];
    verb_t v;
    round_trip = 11;
    outside = (ring_first + 16) % THREADS;
    hold_thread = outside;
    model.send_launch(outside, PC_END_LINE, 2, model.random64(), PROGRAM_END_LINE);
    cookie = model.th_cookie[outside];
    wait_started(outside, 1000);
    for (int t = ring_first; t < ring_first + 16; t++)
      model.start_thread(t, PROGRAM_CHASE, 90);
    wait_host_idle();
    wait_cycles(100);

    build_chase(PC_CHASE, 0, chase);
    for (int i = 0; i < store_writes; i++) begin
      v = chase[i % chase.size()];
      if ((i / chase.size()) % 2 == 0)
        v.offset = v.offset + 'h40;
      model.send_store(PC_CHASE + i % chase.size(), encode_verb(v), 0);
    end
    wait_host_idle();
    wait_cycles(60);

    for (int i = 0; i < register_writes; i++) begin
      free_thread = (outside + 1 + i % 15) % THREADS;
      model.send_register(free_thread, 1 + i % 7, model.random64());
    end
    wait_cycles(40);
    hold_thread = -1;
    transport.release_held();

    // The completion read takes turns with the register writes, so it waits
    // for at most two other host slots.
    wait_ready(cookie, 2000);
    ready_at = model.cycle;
    ready_host = model.host_clock;
    while (model.expected.exists(cookie)) begin
      @(posedge clk);
      if (model.host_clock > ready_host + 3 * model.host_slot_bound + COMPLETION_CROSSING)
        bench_fail($sformatf("cycle %0d: full ring: no completion for thread %0d %0d cycles after its last response, behind register writes",
                             model.cycle, outside, model.cycle - ready_at));
    end
    $display("full ring: completion of thread %0d %0d cycles after its last response, %0d host packets still queued",
             outside, model.cycle - ready_at, model.host_queue.size());
    wait_quiet(20000, $sformatf("full ring from thread %0d", ring_first));
  endtask

  // Sixteen threads chase at an 11-cycle round trip, so a wake comes in every
  // cycle. A launch of thread 17 on one end verb takes its host slot ahead of
  // a fresh woken thread, and its first verb then waits for a cycle without a
  // woken thread, which comes once a thread of the ring has ended. Had it
  // joined earlier, a chasing thread in its place would have left a due
  // thread in every cycle.
  //
  // Then seventeen threads chase at a 30-cycle round trip, which drops to 11.
  // Once a host slot has gone ahead of a fresh woken thread, the ring has a
  // due thread in every cycle, and nothing may displace it. A launch of
  // thread 18 and a program-store write wait until a thread of the ring
  // ends. The run must outlast 255 cycles, so that a wait limit of that
  // length would act in it.
  task automatic due_run_phase();
    int hops_left;
    longint launched;
    longint ring_end;
    longint started;
    longint allowance;
    verb_t v;
    round_trip = 11;
    for (int t = 0; t < 16; t++)
      model.start_thread(t, PROGRAM_CHASE, 80);
    for (int t = 0; t < 16; t++)
      wait_started(t, 1000);
    wait_host_idle();
    wait_cycles(60);

    model.send_launch(17, PC_END_LINE, 2, model.random64(), PROGRAM_END_LINE);
    launched = model.cycle;
    ring_end = 0;
    while (!model.th_started[17]) begin
      @(posedge clk);
      for (int t = 0; t < 16; t++)
        if (ring_end == 0 && model.th_state[t] != RUNNING)
          ring_end = model.cycle;
      if (model.cycle > launched + 5000)
        bench_fail($sformatf("cycle %0d: due run: thread 17 did not start", model.cycle));
    end
    started = model.cycle;
    allowance = 2 * (round_trip + DEPENDENT_LIMIT) + DUE_RUN_SLACK;
    if (ring_end > 0 && started > ring_end + allowance)
      bench_fail($sformatf("cycle %0d: due run: thread 17 started %0d cycles after the first thread of the full ring ended, %0d allowed",
                           model.cycle, started - ring_end, allowance));
    $display("due run: thread 17 started %0d cycles after the first thread of the full ring ended", started - (ring_end > 0 ? ring_end : started));
    wait_quiet(8000, "due run, full ring");

    round_trip = 30;
    for (int t = 0; t < 17; t++)
      model.start_thread(t, PROGRAM_CHASE, 60);
    for (int t = 0; t < 17; t++)
      wait_started(t, 1000);
    wait_host_idle();
    wait_cycles(40);
    round_trip = 11;
    wait_cycles(100);
    model.due_run_longest = 0;
    hops_left = 1000000;
    for (int t = 0; t < 17; t++)
      if (model.th_budget[t] - model.th_hops[t] < hops_left)
        hops_left = model.th_budget[t] - model.th_hops[t];
    model.send_launch(18, PC_END_LINE, 2, model.random64(), PROGRAM_END_LINE);
    v = field_verb(0, 'h7400, 1, 0, 8);
    v.end_flag = 1;
    model.send_store(PC_SCRATCH, encode_verb(v), 0);
    wait_started(18, 5000);
    $display("due run: longest run of due requests %0d cycles", model.due_run_longest);
    if (model.due_run_longest <= DUE_RUN_CASE)
      bench_fail($sformatf("cycle %0d: due run: the longest run of due requests lasted %0d cycles, the case needs more than %0d",
                           model.cycle, model.due_run_longest, DUE_RUN_CASE));
    if (model.due_run_longest > (hops_left + 2) * (round_trip + DEPENDENT_LIMIT) + 1)
      bench_fail($sformatf("cycle %0d: due run: a run of due requests lasted %0d cycles while a ring thread had %0d hops left, limit %0d",
                           model.cycle, model.due_run_longest, hops_left, (hops_left + 2) * (round_trip + DEPENDENT_LIMIT) + 1));
    $display("due run: the ring thread with the fewest hops had %0d left, so the run is limited to %0d cycles", hops_left,
             (hops_left + 2) * (round_trip + DEPENDENT_LIMIT) + 1);
    wait_quiet(8000, "due run, over-full ring");
  endtask

  // Sixteen threads chase at an 11-cycle round trip, so host slots are scarce,
  // and program-store writes to the ring's own verbs queue up for them. The
  // response that ends thread 16 is released while they wait. The host kinds
  // rotate, so its completion read waits for one program-store write at most.
  // A write shows in the first request that fetches its verb, a few cycles
  // later, and the header leaves the crossing within COMPLETION_CROSSING
  // cycles of the read. Writes seen between the response and that point were
  // carried out while the read waited.
  task automatic host_rotation_phase();
    int outside;
    int cookie;
    int passed;
    int later;
    longint deadline;
    longint released;
    longint header;
    verb_t chase [$];
    verb_t v;
    round_trip = 11;
    outside = 16;
    hold_thread = outside;
    model.send_launch(outside, PC_END_LINE, 2, model.random64(), PROGRAM_END_LINE);
    cookie = model.th_cookie[outside];
    wait_started(outside, 1000);
    for (int t = 0; t < 16; t++)
      model.start_thread(t, PROGRAM_CHASE, 90);
    wait_host_idle();
    wait_cycles(100);

    // Only the verbs that every loop fetches are written.
    build_chase(PC_CHASE, 0, chase);
    model.store_seen.delete();
    for (int i = 0; i < ROTATION_STORE_WRITES; i++) begin
      int index;
      index = ROTATION_VERBS[i % 4];
      v = chase[index];
      if ((i / 4) % 2 == 0)
        v.offset = v.offset + 'h40;
      model.send_store(PC_CHASE + index, encode_verb(v), 0);
    end
    deadline = model.cycle + 2000;
    while (model.store_seen.size() < 4) begin
      @(posedge clk);
      if (model.cycle > deadline)
        bench_fail($sformatf("cycle %0d: host rotation: only %0d program-store writes were seen", model.cycle, model.store_seen.size()));
    end
    hold_thread = -1;
    transport.release_held();

    wait_ready(cookie, 2000);
    released = model.expected[cookie].ready_cycle;
    while (model.expected.exists(cookie)) begin
      @(posedge clk);
      if (model.cycle > released + 5000)
        bench_fail($sformatf("cycle %0d: host rotation: no completion for thread %0d", model.cycle, outside));
    end
    header = model.last_header_cycle;
    deadline = model.cycle + 4000;
    while (model.store_seen.size() < ROTATION_STORE_WRITES) begin
      @(posedge clk);
      if (model.cycle > deadline)
        bench_fail($sformatf("cycle %0d: host rotation: only %0d of %0d program-store writes were seen", model.cycle,
                             model.store_seen.size(), ROTATION_STORE_WRITES));
    end
    passed = 0;
    later = 0;
    foreach (model.store_seen[i]) begin
      if (model.store_seen[i] > released && model.store_seen[i] <= header - COMPLETION_CROSSING)
        passed++;
      if (model.store_seen[i] > header)
        later++;
    end
    $display("host rotation: completion header %0d cycles after the response, %0d program-store writes seen in between and %0d later",
             header - released, passed, later);
    if (passed > ROTATION_PASSED)
      bench_fail($sformatf("cycle %0d: host rotation: %0d program-store writes were carried out while the completion read of thread %0d waited, at most %0d allowed",
                           model.cycle, passed, outside, ROTATION_PASSED));
    else if (later < 4)
      bench_fail($sformatf("cycle %0d: host rotation: only %0d program-store writes were still waiting after the completion, the case needs 4",
                           model.cycle, later));
    wait_quiet(20000, "host rotation");
  endtask

  // Twenty threads chase at a 16-cycle round trip, which leaves one cycle in
  // each round of 21 without a woken thread. Idle threads have then been
  // passed over for 20 cycles, so every such cycle is an idle turn. Two threads
  // loop on a verb without fields and are idle in it. A thread launched among
  // them takes its turn with them, so at most two of their requests come
  // between its launch's register write and its first request, and at most
  // two more while the launch waits for its host slot and for a cycle in which
  // no field is written to bank 0. Every thread is launched this way once.
  task automatic idle_pick_group(int first_test);
    int chasers [$];
    int loopers [$];
    int test;
    int others;
    int seen;
    longint deadline;
    round_trip = 16;
    for (int i = 8; i < 28; i++)
      chasers.push_back((first_test + i) % THREADS);
    for (int i = 28; i < 30; i++)
      loopers.push_back((first_test + i) % THREADS);
    foreach (chasers[i])
      model.start_thread(chasers[i], PROGRAM_CHASE, 100);
    foreach (loopers[i])
      model.start_thread(loopers[i], PROGRAM_NO_FIELD, 60);
    wait_host_idle();
    wait_cycles(150);

    for (int i = 0; i < 8; i++) begin
      test = (first_test + i) % THREADS;
      model.send_launch(test, PC_NO_FIELD, 1, model.random64(), PROGRAM_NO_FIELD);
      deadline = model.cycle + 3000;
      while (model.th_launch_taken[test] == 0)
        @(posedge clk);
      seen = 0;
      foreach (loopers[j])
        seen += model.th_hops[loopers[j]];
      while (!model.th_started[test]) begin
        @(posedge clk);
        others = -seen;
        foreach (loopers[j])
          others += model.th_hops[loopers[j]];
        if (others > IDLE_PICK_OTHERS)
          bench_fail($sformatf("cycle %0d: idle pick: threads %0d and %0d sent %0d requests after the launch of thread %0d left the host queue and before its first request, at most %0d allowed",
                               model.cycle, loopers[0], loopers[1], others, test, IDLE_PICK_OTHERS));
        if (model.cycle > deadline)
          bench_fail($sformatf("cycle %0d: idle pick: thread %0d did not start", model.cycle, test));
      end
      $display("idle pick: thread %0d first request %0d cycles after its launch left the host queue, %0d requests of the looping threads before it",
               test, model.cycle - model.th_launch_taken[test], others);
      while (model.th_state[test] != FREE) begin
        @(posedge clk);
        if (model.cycle > deadline)
          bench_fail($sformatf("cycle %0d: idle pick: thread %0d did not complete", model.cycle, test));
      end
    end
    foreach (chasers[i])
      loopers.push_back(chasers[i]);
    foreach (loopers[i])
      if (model.th_state[loopers[i]] != RUNNING) begin
        bench_fail($sformatf("idle pick: thread %0d ended before the last launch", loopers[i]));
        break;
      end
    wait_quiet(20000, $sformatf("idle pick from thread %0d", first_test));
  endtask

  task automatic idle_pick_phase();
    for (int first_test = 0; first_test < THREADS; first_test += 8)
      idle_pick_group(first_test);
  endtask

  // Chain verbs without fields and with field B alone, each followed by a
  // verb. The bench model fails any request of the thread that comes before
  // the chain verb's response has been taken.
  task automatic chain_bare_phase();
    int checks;
    checks = model.chain_bare_checks;
    for (int rtt = 20; rtt >= 4; rtt -= 16) begin
      round_trip = rtt;
      for (int t = 0; t < 8; t++)
        model.start_thread(t, PROGRAM_CHAIN_BARE, t == 7 ? 1 : 8);
      wait_quiet(4000, $sformatf("chain verbs without fields, round trip %0d", rtt));
    end
    if (model.chain_bare_checks - checks < 12)
      bench_fail($sformatf("chain without fields: only %0d verbs followed a chain verb without fields",
                           model.chain_bare_checks - checks));
  endtask

  // Tags run out while an idle thread has waited for its turn, and a woken
  // thread needs the tag that its own response frees. Every response is
  // held, thread 0 chases, eight threads take all the other tags, and thread
  // 31 is launched idle. Then only thread 0's response is sent.
  task automatic idle_turn_phase(int idle_wait);
    int serial;
    int tag;
    longint deadline;
    hold_all = 1;
    round_trip = 30;
    model.start_thread(0, PROGRAM_CHASE, 4);
    wait_started(0, 1000);
    tag = model.th_pending_tag[0][1];
    for (int t = 1; t <= 8; t++)
      model.start_thread(t, PROGRAM_NO_FIELD, 24);
    deadline = model.cycle + 2000;
    while (model.outstanding_reads < NUM_TAGS) begin
      @(posedge clk);
      if (model.cycle > deadline)
        bench_fail($sformatf("idle turn: only %0d of %0d tags were taken", model.outstanding_reads, NUM_TAGS));
    end

    model.send_launch(31, PC_END_LINE, 2, model.random64(), PROGRAM_END_LINE);
    serial = model.packet_sequence;
    while (!model.packets[serial].taken)
      @(posedge clk);
    wait_cycles(idle_wait);
    transport.release_tag(tag, 2);
    wait_cycles(30);
    hold_all = 0;
    transport.release_held();
    wait_quiet(4000, $sformatf("idle turn after %0d cycles with tags exhausted", idle_wait));
  endtask

  // Sixteen threads chase at an 11-cycle round trip, so a wake comes in every
  // cycle, and thread 16 loops on verbs without fields beside them. Once the
  // ring is full its reads come back, it is idle, and its idle turn comes due
  // with a woken thread in every cycle. It must wait until a thread of the
  // ring ends. Had it gone ahead of a fresh woken thread, a chasing thread in
  // its place would have joined the loop and left a due thread in every
  // cycle.
  localparam int IDLE_RING_SETTLE = 200;

  task automatic idle_ring_phase();
    int outside;
    int sent;
    longint watched;
    longint ring_end;
    outside = 16;
    round_trip = 11;
    model.start_thread(outside, PROGRAM_NO_FIELD, 1200);
    wait_started(outside, 1000);
    for (int t = 0; t < 16; t++)
      model.start_thread(t, PROGRAM_CHASE, 80);
    for (int t = 0; t < 16; t++)
      wait_started(t, 1000);
    wait_host_idle();
    wait_cycles(IDLE_RING_SETTLE);

    watched = model.cycle;
    sent = model.th_hops[outside];
    ring_end = 0;
    while (ring_end == 0) begin
      @(posedge clk);
      for (int t = 0; t < 16; t++)
        if (model.th_state[t] != RUNNING)
          ring_end = model.cycle;
      if (model.cycle > watched + 5000)
        bench_fail($sformatf("cycle %0d: idle ring: no thread of the ring ended", model.cycle));
    end
    sent = model.th_hops[outside] - sent;
    $display("idle ring: thread %0d sent %0d requests in the %0d cycles from cycle %0d until the first thread of the full ring ended",
             outside, sent, ring_end - watched, watched);
    if (model.th_state[outside] != RUNNING)
      bench_fail($sformatf("idle ring: thread %0d ended before the ring, so it was never idle", outside));
    if (sent != 0)
      bench_fail($sformatf("cycle %0d: idle ring: thread %0d sent %0d requests while a woken thread waited in every cycle",
                           model.cycle, outside, sent));
    wait_quiet(8000, "idle ring");
  endtask

  // A thread's verb that reads r2 is woken by the response for r2 and granted
  // two cycles later. The response for r1 follows by one of these gaps, so
  // that the verb is in X, F or past X when it is looked up. The next verb
  // reads r1. The other 31 threads loop on verbs without fields, so round
  // robin is full. Every thread takes the test role once, with gap 3 (X)
  // and one other gap.
  localparam int WAKE_GAPS [3] = '{2, 4, 5};

  task automatic wake_in_x_trial(int test, int gap);
    longint deadline;
    hold_thread = test;
    model.start_thread(test, PROGRAM_WAKE_IN_X, 8);
    deadline = model.cycle + 1000;
    while (model.th_outstanding[test] < 2) begin
      @(posedge clk);
      if (model.cycle > deadline)
        bench_fail($sformatf("wake in X: thread %0d did not send its first two requests", test));
    end
    wait_cycles(10);
    transport.release_tag(model.th_pending_tag[test][2], 2);
    transport.release_tag(model.th_pending_tag[test][1], 2 + gap);
    wait_cycles(40);
    hold_thread = -1;
    transport.release_held();
    while (model.th_state[test] != FREE) begin
      @(posedge clk);
      if (model.cycle > deadline + 2000)
        bench_fail($sformatf("wake in X: thread %0d did not complete", test));
    end
  endtask

  task automatic wake_in_x_phase();
    int late;
    longint deadline;
    round_trip = 12;
    late = model.dependent_late_checks;

    // A first pass fills the need cache for the program. Without it the
    // thread's next verb is unknown after each verb, and with a read held
    // outstanding the thread would wait behind round robin.
    model.start_thread(0, PROGRAM_WAKE_IN_X, 8);
    wait_quiet(2000, "wake in X first pass");

    for (int test = 0; test < THREADS; test++) begin
      for (int t = 0; t < THREADS; t++)
        if (t != test)
          model.start_thread(t, PROGRAM_NO_FIELD, 24);
      for (int t = 0; t < THREADS; t++)
        if (t != test)
          wait_started(t, 1000);
      wake_in_x_trial(test, 3);
      wake_in_x_trial(test, WAKE_GAPS[test % 3]);
      for (int t = 0; t < THREADS; t++)
        if (t != test && model.th_state[t] != RUNNING)
          bench_fail($sformatf("wake in X: thread %0d ended before thread %0d's last trial, so fewer than 32 threads were busy",
                               t, test));
      wait_quiet(4000, $sformatf("wake in X, thread %0d", test));
    end
    if (model.dependent_late_checks - late < THREADS)
      bench_fail($sformatf("wake in X: only %0d requests were timed after a verb that left after their response",
                           model.dependent_late_checks - late));
  endtask

  // A thread is woken at F while two or three other woken threads wait.
  // treq_ready is held low until the picker stops, and responses then wake
  // the test thread, whose verb reads r2, and the others behind it. Once
  // ready returns the test thread is granted first, and the response for its
  // r1 is sent at each offset in turn, so that in one trial it arrives in the
  // cycle of that grant. The next verb does not touch r1, so that wake gives
  // the thread nothing to wait for. Every thread must complete.
  task automatic late_wake_trial(int test, int others, int offset);
    int wakers [$];
    int fillers [$];
    longint deadline;
    bit waiting;
    round_trip = 12;
    for (int i = 1; i <= others; i++)
      wakers.push_back((test + i) % THREADS);
    for (int i = others + 1; i <= others + 3; i++)
      fillers.push_back((test + i) % THREADS);

    // reads held
    hold_threads = 32'd1 << test;
    foreach (wakers[i])
      hold_threads[wakers[i]] = 1'b1;
    model.start_thread(test, PROGRAM_WAKE_IN_F, 8);
    foreach (wakers[i])
      model.start_thread(wakers[i], PROGRAM_END_PAIR, 4);
    deadline = model.cycle + 2000;
    do begin
      @(posedge clk);
      if (model.cycle > deadline)
        bench_fail($sformatf("late wake: thread %0d or the threads after it did not send their first reads", test));
      waiting = model.th_outstanding[test] < 2;
      foreach (wakers[i])
        waiting |= model.th_outstanding[wakers[i]] < 1;
    end while (waiting);

    // request queue full
    foreach (fillers[i])
      model.start_thread(fillers[i], PROGRAM_NO_FIELD, 80);
    foreach (fillers[i])
      wait_started(fillers[i], 1000);
    ready_hold_low = 1;
    wait_cycles(12);

    // wakes while the picker is stopped
    transport.release_tag(model.th_pending_tag[test][2], 2);
    foreach (wakers[i])
      transport.release_tag(model.th_pending_tag[wakers[i]][1], 3 + i);
    wait_cycles(others + 8);

    ready_hold_low = 0;
    transport.release_tag(model.th_pending_tag[test][1], offset);
    hold_threads = '0;
    wait_quiet(4000, $sformatf("late wake, thread %0d ahead of %0d woken threads, offset %0d", test, others, offset));
  endtask

  // The program is loaded here, so that the other runs keep their random
  // draws. A first pass fills the need cache, so that the test thread's next
  // verb is known when it is woken at F.
  task automatic late_wake_phase();
    verb_t verbs [$];
    build_wake_in_f(verbs);
    model.load_verbs(PC_WAKE_IN_F, verbs);
    wait_host_idle();
    model.start_thread(0, PROGRAM_WAKE_IN_F, 8);
    wait_quiet(2000, "late wake first pass");
    for (int others = 2; others <= 3; others++)
      for (int offset = 1; offset <= 8; offset++)
        late_wake_trial((5 * offset + others) % THREADS, others, offset);
  endtask

  // Fillers on verbs without fields take every other thread, so that round
  // robin is full and a thread that loses its wake waits far past the limit.
  task automatic start_fillers(int test, int budget);
    for (int t = 0; t < THREADS; t++)
      if (t != test)
        model.start_thread(t, PROGRAM_NO_FIELD, budget);
    for (int t = 0; t < THREADS; t++)
      if (t != test)
        wait_started(t, 1000);
  endtask

  task automatic check_fillers(int test, string name);
    for (int t = 0; t < THREADS; t++)
      if (t != test && model.th_state[t] != RUNNING)
        bench_fail($sformatf("%s: thread %0d ended before thread %0d's last trial, so fewer than 32 threads were busy",
                             name, t, test));
  endtask

  task automatic wait_free(int t, longint limit, string name);
    while (model.th_state[t] != FREE) begin
      @(posedge clk);
      if (model.cycle > limit)
        bench_fail($sformatf("%s: thread %0d did not complete", name, t));
    end
  endtask

  // The response for r2 wakes the thread's fourth verb. The responses for r1
  // and r5, which the last verb needs, follow it by first_gap and then by
  // second_gap cycles, so that they meet the fourth verb in F or X, in the
  // cycle after, or long after it has left.
  task automatic two_wake_trial(int test, int first_gap, int second_gap);
    longint deadline;
    hold_thread = test;
    model.start_thread(test, PROGRAM_TWO_WAKE, 8);
    deadline = model.cycle + 1000;
    while (model.th_outstanding[test] < 3) begin
      @(posedge clk);
      if (model.cycle > deadline)
        bench_fail($sformatf("two wakes: thread %0d did not send its first three requests", test));
    end
    wait_cycles(10);
    transport.release_tag(model.th_pending_tag[test][2], 2);
    transport.release_tag(model.th_pending_tag[test][1], 2 + first_gap);
    transport.release_tag(model.th_pending_tag[test][5], 2 + first_gap + second_gap);
    wait_cycles(40);
    hold_thread = -1;
    transport.release_held();
    wait_free(test, deadline + 2000, "two wakes");
  endtask

  task automatic two_wake_phase();
    verb_t verbs [$];
    int checks;
    int trials;
    round_trip = 12;
    build_two_wake(verbs);
    model.load_verbs(PC_TWO_WAKE, verbs);
    wait_host_idle();
    model.start_thread(0, PROGRAM_TWO_WAKE, 8);
    wait_quiet(2000, "two wakes first pass");
    checks = model.dependent_checks;
    trials = 0;
    for (int test = 0; test < THREADS; test++) begin
      start_fillers(test, 80);
      if (test % 11 == 0) begin
        for (int first_gap = 1; first_gap <= 5; first_gap++)
          for (int second_gap = 1; second_gap <= 2; second_gap++) begin
            two_wake_trial(test, first_gap, second_gap);
            trials++;
          end
        two_wake_trial(test, 12, 1);
        trials++;
      end else begin
        // the check in the cycle after X, and the check of a held head
        two_wake_trial(test, 3, 1);
        two_wake_trial(test, 2, 2);
        trials += 2;
      end
      check_fillers(test, "two wakes");
      wait_quiet(6000, $sformatf("two wakes, thread %0d", test));
    end
    if (model.dependent_checks - checks < 2 * trials)
      bench_fail($sformatf("two wakes: only %0d requests were timed in %0d trials", model.dependent_checks - checks, trials));
  endtask

  // The response for r2 wakes the branch, and the response for r1 follows by
  // gap cycles. With gap 4 it arrives while the branch is in X and is looked
  // up in the cycle in which the wrong guess is found.
  task automatic wrong_guess_trial(int test, int gap);
    longint deadline;
    hold_thread = test;
    model.send_launch(test, PC_WRONG_GUESS, 8, model.random64() | 64'd1, PROGRAM_WRONG_GUESS);
    deadline = model.cycle + 1000;
    while (model.th_outstanding[test] < 2) begin
      @(posedge clk);
      if (model.cycle > deadline)
        bench_fail($sformatf("wrong guess: thread %0d did not send its first two requests", test));
    end
    wait_cycles(10);
    transport.release_tag(model.th_pending_tag[test][2], 2);
    transport.release_tag(model.th_pending_tag[test][1], 2 + gap);
    wait_cycles(40);
    hold_thread = -1;
    transport.release_held();
    wait_free(test, deadline + 2000, "wrong guess");
  endtask

  // Two first passes, one down each way of the branch, fill the need cache
  // for both of its successors.
  task automatic wrong_guess_phase();
    verb_t verbs [$];
    int checks;
    int trials;
    round_trip = 12;
    build_wrong_guess(verbs);
    model.load_verbs(PC_WRONG_GUESS, verbs);
    wait_host_idle();
    model.send_launch(0, PC_WRONG_GUESS, 8, 64'd0, PROGRAM_WRONG_GUESS);
    wait_quiet(2000, "wrong guess, first pass not taken");
    model.send_launch(0, PC_WRONG_GUESS, 8, 64'd1, PROGRAM_WRONG_GUESS);
    wait_quiet(2000, "wrong guess, first pass taken");
    checks = model.dependent_checks;
    trials = 0;
    for (int test = 0; test < THREADS; test += 11) begin
      start_fillers(test, 60);
      for (int gap = 2; gap <= 6; gap++) begin
        wrong_guess_trial(test, gap);
        trials++;
      end
      check_fillers(test, "wrong guess");
      wait_quiet(6000, $sformatf("wrong guess, thread %0d", test));
    end
    if (model.dependent_checks - checks < 2 * trials)
      bench_fail($sformatf("wrong guess: only %0d requests were timed in %0d trials", model.dependent_checks - checks, trials));
  endtask

  // Thread test is woken at F by its response for r1 and held, and fails its
  // check because r5 comes later. The partner, picked in the cycle of that
  // wake, is woken at F and again in X by responses for r3 and r6, while
  // it waits behind the failing head. It must enter the wake queue once,
  // or it is granted twice and sends one verb twice. The partner's phase in
  // round robin is not known, so each pair runs at three offsets.
  task automatic partner_wake_trial(int test, int partner, int offset);
    longint deadline;
    hold_threads = (32'd1 << test) | (32'd1 << partner);
    model.start_thread(test, PROGRAM_TWO_WAKE, 8);
    model.start_thread(partner, PROGRAM_PARTNER, 30);
    deadline = model.cycle + 1000;
    while (model.th_outstanding[test] < 3 || model.th_outstanding[partner] < 2) begin
      @(posedge clk);
      if (model.cycle > deadline)
        bench_fail($sformatf("partner wake: thread %0d or %0d did not send its first requests", test, partner));
    end
    hold_threads = 32'd1 << test;
    wait_cycles(10);
    transport.release_tag(model.th_pending_tag[test][2], 2 + offset);
    transport.release_tag(model.th_pending_tag[test][1], 4 + offset);
    transport.release_tag(model.th_pending_tag[partner][3], 5 + offset);
    transport.release_tag(model.th_pending_tag[partner][6], 6 + offset);
    transport.release_tag(model.th_pending_tag[test][5], 8 + offset);
    wait_cycles(40);
    hold_threads = '0;
    transport.release_held();
    wait_free(test, deadline + 2000, "partner wake");
    wait_free(partner, deadline + 3000, "partner wake");
  endtask

  task automatic partner_wake_phase();
    verb_t verbs [$];
    round_trip = 12;
    build_two_wake(verbs);
    model.load_verbs(PC_TWO_WAKE, verbs);
    build_partner(verbs);
    model.load_verbs(PC_PARTNER, verbs);
    wait_host_idle();
    model.start_thread(0, PROGRAM_TWO_WAKE, 8);
    model.start_thread(1, PROGRAM_PARTNER, 12);
    wait_quiet(2000, "partner wake first pass");
    for (int partner = 0; partner < THREADS; partner++)
      for (int offset = 0; offset < 3; offset++)
        partner_wake_trial((partner + 5) % THREADS, partner, offset);
    wait_quiet(4000, "partner wake");
  endtask

  // Three threads issue verbs without fields and thread 4 chases at an
  // 8-cycle round trip. treq_ready is low for two cycles, which leaves
  // requests waiting behind the head register. Once the port has been empty,
  // or 20 cycles after the stall, every dependent request of the chasing
  // thread must leave within six cycles of its response again.
  task automatic backlog_trial(int stall);
    longint deadline;
    round_trip = 8;
    for (int t = 1; t <= 3; t++)
      model.start_thread(t, PROGRAM_NO_FIELD, 250);
    model.start_thread(4, PROGRAM_CHASE, 40);
    for (int t = 1; t <= 4; t++)
      wait_started(t, 1000);
    wait_host_idle();
    wait_cycles(30);
    ready_hold_low = 1;
    wait_cycles(stall);
    ready_hold_low = 0;
    wait_cycles(20);
    model.settled_from = model.cycle;
    model.settled_worst = 0;
    deadline = model.cycle + 2000;
    while (model.th_state[4] == RUNNING && model.cycle < deadline)
      @(posedge clk);
    $display("backlog: after a stall of %0d cycles the chasing thread's requests left at most %0d cycles after their responses",
             stall, model.settled_worst);
    if (model.settled_worst > DEPENDENT_LIMIT)
      bench_fail($sformatf("backlog: after a stall of %0d cycles a dependent request left %0d cycles after its response, limit %0d",
                           stall, model.settled_worst, DEPENDENT_LIMIT));
    model.settled_from = -1;
    wait_quiet(4000, $sformatf("backlog after a stall of %0d cycles", stall));
  endtask

  task automatic backlog_phase();
    for (int stall = 1; stall <= 4; stall++)
      backlog_trial(stall);
  endtask

  // +case=NAME runs one directed case alone.
  task automatic test_chains();
    string case_name;
    case_name = "";
    void'($value$plusargs("case=%s", case_name));
    model.load_library();
    wait_host_idle();
    if (case_name == "" || case_name == "chain_bare")
      chain_bare_phase();
    if (case_name == "" || case_name == "idle_turn") begin
      idle_turn_phase(20);
      idle_turn_phase(60);
    end
    if (case_name == "" || case_name == "wake_in_x")
      wake_in_x_phase();
    if (case_name == "due_run")
      due_run_phase();
    if (case_name == "late_wake")
      late_wake_phase();
    if (case_name == "host_rotation")
      host_rotation_phase();
    if (case_name == "idle_pick")
      idle_pick_phase();
    if (case_name == "two_wake")
      two_wake_phase();
    if (case_name == "wrong_guess")
      wrong_guess_phase();
    if (case_name == "backlog")
      backlog_phase();
    if (case_name == "partner_wake")
      partner_wake_phase();
    if (case_name == "port_full")
      port_full_phase();
    if (case_name == "held_head")
      held_head_phase();
    if (case_name == "idle_ring")
      idle_ring_phase();
    if (case_name != "")
      return;
    // case: dependent verb without the chain flag, 32 threads, 28-cycle round trip
    chain_phase(28, PROGRAM_CHASE, PROGRAM_CHASE, PROGRAM_CHASE, 32, 30, "chase rtt 28");
    chain_phase(27, PROGRAM_CHASE, PROGRAM_CHASE, PROGRAM_CHASE, 32, 24, "chase rtt 27");
    chain_phase(29, PROGRAM_CHASE, PROGRAM_CHASE, PROGRAM_CHASE, 32, 24, "chase rtt 29");
    chain_phase(30, PROGRAM_CHASE, PROGRAM_CHASE, PROGRAM_CHASE, 32, 24, "chase rtt 30");
    chain_phase(28, PROGRAM_CHASE_CHAIN, PROGRAM_CHASE_CHAIN, PROGRAM_CHASE_CHAIN, 32, 24, "chain rtt 28");
    chain_phase(26, PROGRAM_CHASE, PROGRAM_CHASE_CHAIN, PROGRAM_BUSY, 32, 24, "mixed rtt 26");
    chain_phase(31, PROGRAM_BUSY, PROGRAM_CHASE_CHAIN, PROGRAM_CHASE, 32, 24, "mixed rtt 31");
    chain_phase(24, PROGRAM_BUSY, PROGRAM_BUSY, PROGRAM_BUSY, 32, 24, "busy rtt 24");
    chain_phase(12, PROGRAM_BUSY, PROGRAM_CHASE, PROGRAM_CHASE_CHAIN, 4, 60, "four threads rtt 12");
    chain_phase(3, PROGRAM_BUSY, PROGRAM_CHASE, PROGRAM_LOOP_EXIT, 5, 80, "five threads rtt 3");
    full_ring_phase(0, 12, 60);
    full_ring_phase(16, 12, 60);
    due_run_phase();
    idle_ring_phase();
    host_rotation_phase();
    idle_pick_phase();
    two_wake_phase();
    wrong_guess_phase();
    partner_wake_phase();

    // case: wake at F behind two or more woken threads
    // It holds treq_ready low, after which the bench times no request, so it runs last.
    late_wake_phase();
    if (model.dependent_checks < 2000)
      bench_fail($sformatf("chains: only %0d dependent requests were timed", model.dependent_checks));
    if (model.dependent_chain_checks < 200)
      bench_fail($sformatf("chains: only %0d chained requests were timed", model.dependent_chain_checks));

    // case: dependent chains while the port limit holds requests at the head
    // The six-cycle bound needs treq_ready at 1 since the core reset, which
    // the late wake case broke, so the core is reset first.
    restart_core();
    port_full_phase();
    held_head_phase();
  endtask

  // Independent threads fill the port at a round trip of NUM_TAGS - 2 with up
  // to 8 cycles of jitter (30 to 38 at 32 tags), so that the port limit holds
  // requests at the head, while the other threads chase under the six-cycle
  // bound. A third of the threads first loop on verbs without fields, which
  // never wait for a register, because the one-field loop rewrites r2 within
  // the round trip at 64 tags and left the port one read short of full.
  task automatic port_full_phase();
    int checks;
    int peak;
    checks = model.dependent_checks;
    model.outstanding_peak = 0;
    jitter = 8;
    chain_phase(NUM_TAGS - 2, PROGRAM_NO_FIELD, PROGRAM_INDEPENDENT, PROGRAM_CHASE, 32, 60, "port full, chase");
    chain_phase(NUM_TAGS - 2, PROGRAM_INDEPENDENT, PROGRAM_CHASE_CHAIN, PROGRAM_BUSY, 32, 60, "port full, chain and busy");
    peak = model.outstanding_peak;
    jitter = 0;
    $display("port full: %0d dependent requests timed, at most %0d reads outstanding at the port",
             model.dependent_checks - checks, model.outstanding_peak);
    if (peak != NUM_TAGS)
      bench_fail($sformatf("port full: at most %0d reads were outstanding at the port, the case needs %0d", peak, NUM_TAGS));
    if (model.dependent_checks - checks < 500)
      bench_fail($sformatf("port full: only %0d dependent requests were timed", model.dependent_checks - checks));
  endtask

  // The port fills with 31 independent threads and one chasing thread while
  // the transport holds every response, so that the picker's allowance puts
  // grants in the request queue that the port limit then holds. The chaser's
  // response comes first and two others follow, after which the responses
  // pause for gap cycles. The chaser's response comes with the port full, so
  // its next request is timed by the port-full exception, from the later of
  // the response and the fifth response for an outstanding read after it.
  task automatic held_head_trial(int chaser, int gap);
    int chase_tag;
    int delay;
    int others;
    int distance;
    int edges;
    bit answered;
    longint deadline;
    longint released;
    longint requested;
    longint timed_from;
    round_trip = 20;
    for (int t = 0; t < THREADS; t++)
      model.start_thread(t, t == chaser ? PROGRAM_CHASE : PROGRAM_INDEPENDENT, 24);
    wait_all_started(THREADS, 600);
    wait_cycles(60);

    // fill the port
    hold_all = 1;
    deadline = model.cycle + 200;
    while (transport.port_count < NUM_TAGS || transport.outstanding != transport.port_count) begin
      @(posedge clk);
      if (model.cycle > deadline)
        bench_fail($sformatf("held head: %0d reads outstanding at the port %0d cycles after the transport began to hold responses, %0d needed",
                             transport.port_count, 200, NUM_TAGS));
    end
    wait_cycles(8);
    chase_tag = -1;
    for (int tag = 0; tag < TAG_ENTRIES; tag++)
      if (model.tag_busy[tag] && model.tag_thread[tag] == chaser)
        chase_tag = tag;
    if (chase_tag < 0)
      bench_fail($sformatf("held head: thread %0d has no read outstanding with the port full", chaser));

    // release in order
    transport.release_tag(chase_tag, 2);
    delay = 3;
    others = 0;
    for (int tag = 0; tag < TAG_ENTRIES; tag++)
      if (tag != chase_tag && transport.pending[tag] && transport.held[tag]) begin
        others++;
        transport.release_tag(tag, delay);
        delay = delay + (others == 2 ? 1 + gap : 1);
      end
    hold_all = 0;

    // chaser's next request
    answered = 0;
    edges = 0;
    distance = -1;
    others = 0;
    deadline = model.cycle + 200;
    while (distance < 0) begin
      @(posedge clk);
      if (answered)
        edges++;
      if (trsp_valid && int'(trsp_tag) == chase_tag)
        answered = 1;
      if (answered && treq_valid && treq_ready) begin
        if (int'(treq_data[92:88]) == chaser)
          distance = edges;
        else
          others++;
      end
      if (model.cycle > deadline)
        bench_fail($sformatf("held head: no response for thread %0d and request after it within 200 cycles of the release", chaser));
    end

    // timing by the exception
    // The model may see the request's edge after this task does, so its
    // figures are read one edge later.
    wait_cycles(1);
    released = model.th_responses[chaser][0];
    requested = model.th_previous_request[chaser];
    if (!model.late_response(released, requested, timed_from))
      bench_fail($sformatf("held head: the response for thread %0d at cycle %0d does not fall under the port-full exception, so the case was not set up",
                           chaser, released));
    $display("held head: thread %0d request %0d cycles after its response with the port full and %0d cycles after the fifth response that followed it, %0d requests of other threads between",
             chaser, requested - released, requested - timed_from, others);
    if (requested - timed_from > DEPENDENT_LIMIT)
      bench_fail($sformatf("held head: thread %0d request %0d cycles after its response with the port full and %0d cycles after the fifth response for an outstanding read that followed it (limit %0d)",
                           chaser, requested - released, requested - timed_from, DEPENDENT_LIMIT));
    wait_quiet(20000, $sformatf("held head, thread %0d", chaser));
  endtask

  task automatic held_head_phase();
    for (int chaser = 0; chaser < THREADS; chaser += 9)
      held_head_trial(chaser, 2);
  endtask

  // Both fields in every verb at full rate.
  task automatic test_two_field();
    string started_before;
    int requests;
    int required;
    int figure;
    model.load_library();
    wait_host_idle();
    for (int t = 0; t < THREADS; t++)
      model.preload(t, PROGRAM_TWO_FIELD);
    wait_host_idle();
    for (int t = 0; t < THREADS; t++)
      model.send_launch(t, PC_TWO_FIELD, 90, model.random64(), PROGRAM_TWO_FIELD);
    model.launch_deadlines = 0;
    wait_all_started(THREADS, 600);
    started_before = model.unstarted(THREADS);
    wait_cycles(64);
    measure_window(1000, requests, required);
    figure = requests;
    $display("FIGURE two_field_verbs_per_kcycle %0d", figure);
    if (requests < required)
      bench_fail($sformatf("two-field: %0d verbs per 1000 cycles, %0d required", figure, required));
    if (started_before != "")
      bench_fail($sformatf("two-field: the window ran without threads%s, which had not started 600 cycles after their launches",
                           started_before));
    model.launch_deadlines = 1;
    wait_quiet(8000, "two-field rate");

    model.traffic_defaults();
    model.traffic_programs = '{PROGRAM_LOOP_EXIT, PROGRAM_END_PAIR, PROGRAM_END_FIELD_B, PROGRAM_CHASE, PROGRAM_TWO_FIELD};
    model.traffic_launch_percent = 30;
    run_traffic(2500);
    wait_quiet(8000, "two-field mix");
    three_thread_rate();
  endtask

  // Three ready threads keep one verb per cycle, because a thread can be
  // picked again three cycles after its last pick. Every thread takes part.
  task automatic three_thread_rate();
    int requests;
    int required;
    int group [3];
    round_trip = 20;
    for (int first = 0; first < THREADS; first += 3) begin
      for (int i = 0; i < 3; i++) begin
        group[i] = (first + i) % THREADS;
        model.send_launch(group[i], PC_NO_FIELD, 70, model.random64(), PROGRAM_NO_FIELD);
      end
      for (int i = 0; i < 3; i++)
        wait_started(group[i], 1000);
      wait_cycles(20);
      measure_window(150, requests, required);
      if (requests < required)
        bench_fail($sformatf("three threads %0d, %0d and %0d sent %0d requests in 150 cycles, %0d required",
                             group[0], group[1], group[2], requests, required));
      wait_quiet(2000, $sformatf("three threads from %0d", first));
    end
  endtask

  // Host writes and launches while 16 threads loop through verbs 0 to 255.
  task automatic test_host_mix();
    int requests;
    int required;
    verb_t v;
    for (int i = 0; i < 256; i++)
      model.send_store(i, encode_verb(looper_verb(i)), 0);
    model.load_library();
    wait_host_idle();
    for (int t = 0; t < 16; t++)
      model.preload(t, PROGRAM_LOOPER);
    for (int t = 0; t < 16; t++)
      model.send_launch(t, 0, 320, model.random64(), PROGRAM_LOOPER);
    for (int t = 0; t < 16; t++)
      wait_started(t, 10000);
    wait_cycles(100);
    measure_window(500, requests, required);
    $display("FIGURE looper_verbs_per_kcycle %0d", requests * 2);
    if (requests < required)
      bench_fail($sformatf("host mix: 16 looping threads sent %0d requests in 500 cycles, %0d required", requests, required));

    // case: program-store write to verb 200, then launches of free threads
    v = looper_verb(200);
    v.offset = v.offset + 32'h1000_0000;
    model.send_store(200, encode_verb(v), 0);
    for (int t = 16; t < 20; t++)
      model.preload(t, PROGRAM_LOOPER);
    for (int t = 16; t < 20; t++)
      model.send_launch(t, 200, 12, model.random64(), PROGRAM_LOOPER);
    wait_host_idle();
    for (int t = 16; t < 20; t++)
      wait_started(t, 10000);
    wait_cycles(200);

    // register writes and launches of free threads, errors to busy ones
    for (int t = 20; t < 28; t++)
      model.start_thread(t, t % 2 == 0 ? PROGRAM_CHASE : PROGRAM_END_DRAIN, 20);
    wait_host_idle();
    for (int i = 0; i < 4; i++) begin
      model.send_launch(i, PC_END_LINE, 3, model.random64(), PROGRAM_END_LINE);
      model.send_register(i + 4, i + 1, model.random64());
      model.send_status();
      model.send_bad(i == 0 ? 0 : 11 + i);
    end
    wait_host_idle();

    // more program-store writes into both banks while the loops run
    for (int i = 0; i < 6; i++) begin
      int address;
      address = i < 4 ? 40 + 37 * i : PC_SCRATCH + i;
      v = i < 4 ? looper_verb(address) : field_verb(0, 'hF000 + 'h40 * i, 1, i, 8);
      v.offset = v.offset + 32'h2000_0000;
      if (i >= 4)
        v.end_flag = 1;
      model.send_store(address, encode_verb(v), 0);
      wait_cycles(40);
    end
    for (int t = 28; t < 30; t++)
      model.send_launch(t, PC_SCRATCH + 4 + (t - 28), 3, model.random64(), PROGRAM_END_LINE);
    wait_host_idle();
    wait_quiet(12000, "host mix");
    $display("host mix: worst launch wait %0d cycles, worst program-store wait %0d cycles", model.launch_wait_worst,
             model.store_wait_worst);
  endtask

  // treq_ready is held low while a program-store write leaves every
  // next-verb mask unknown, so each field response that arrives meanwhile may
  // wake its thread. Eight threads at a time keep about four reads each in
  // flight, so most threads see several responses in one hold.
  task automatic held_ready_phase(int holds);
    round_trip = 30;
    jitter = 8;
    for (int group = 0; group < THREADS / 8; group++) begin
      for (int t = 8 * group; t < 8 * group + 8; t++)
        model.start_thread(t, PROGRAM_INDEPENDENT, 60);
      wait_host_idle();
      wait_cycles(40);
      for (int i = 0; i < holds; i++) begin
        ready_hold_low = 1;
        model.send_store(i, encode_verb(looper_verb(i)), 0);
        wait_cycles(45);
        ready_hold_low = 0;
        wait_cycles(25);
      end
      wait_quiet(8000, $sformatf("held ready threads %0d to %0d", 8 * group, 8 * group + 7));
    end
    jitter = 0;
  endtask

  // Ready dropped for single cycles and in bursts on both sending ports.
  task automatic test_stalls();
    model.load_library();
    wait_host_idle();
    ready_drop_percent = 8;
    ready_burst_permille = 15;
    ready_burst_length = 40;
    model.cpl_drop_percent = 15;
    model.cpl_burst_permille = 20;
    model.cpl_burst_length = 30;
    model.host_gap_percent = 20;
    jitter = 12;
    model.traffic_defaults();
    model.all_programs(1);
    model.traffic_launch_percent = 25;
    model.traffic_extras_percent = 30;
    model.traffic_errors = 1;
    run_traffic(3000);

    // completions held back long enough to fill the completion path
    model.cpl_hold_low = 1;
    run_traffic(400);
    model.cpl_hold_low = 0;
    ready_drop_percent = 50;
    run_traffic(800);
    ready_drop_percent = 1;
    ready_burst_permille = 0;
    model.cpl_drop_percent = 60;
    run_traffic(800);
    wait_quiet(20000, "stalls");

    transport_defaults();
    model.cpl_drop_percent = 0;
    model.cpl_burst_permille = 0;
    model.host_gap_percent = 0;
    held_ready_phase(4);
    line_hold_phase();
    line_stall_phase();
  endtask

  // A round trip longer than NUM_TAGS cycles.
  task automatic test_long_round_trip();
    int requests;
    int required;
    int floor_rate;
    model.load_library();
    wait_host_idle();
    round_trip = 100;
    for (int t = 0; t < 24; t++)
      model.preload(t, PROGRAM_INDEPENDENT);
    for (int t = 0; t < 24; t++)
      model.send_launch(t, PC_INDEPENDENT, 70, model.random64(), PROGRAM_INDEPENDENT);
    for (int t = 24; t < 32; t++)
      model.start_thread(t, t % 2 == 0 ? PROGRAM_CHASE : PROGRAM_CHASE_CHAIN, 20);
    for (int t = 0; t < THREADS; t++)
      wait_started(t, 10000);
    wait_cycles(200);
    measure_window(1000, requests, required);
    floor_rate = NUM_TAGS * 1000 / (round_trip + 12);
    $display("FIGURE long_round_trip_verbs_per_kcycle %0d", requests);
    if (requests < floor_rate)
      bench_fail($sformatf("long round trip: %0d verbs per 1000 cycles, at least %0d expected with %0d tags",
                           requests, floor_rate, NUM_TAGS));
    if (model.outstanding_peak < NUM_TAGS - 6)
      bench_fail($sformatf("long round trip: at most %0d reads were outstanding, NUM_TAGS is %0d", model.outstanding_peak, NUM_TAGS));
    if (model.outstanding_peak != NUM_TAGS)
      bench_fail($sformatf("long round trip: at most %0d reads were outstanding at the port with more waiting, the port limit is %0d",
                           model.outstanding_peak, NUM_TAGS));
    wait_quiet(20000, "long round trip");

    // reordered responses with tags exhausted
    round_trip = 90;
    jitter = 60;
    duplicate_percent = 5;
    model.traffic_defaults();
    model.all_programs(1);
    model.traffic_launch_percent = 40;
    run_traffic(2500);
    wait_quiet(20000, "long round trip reordered");

    jitter = 0;
    duplicate_percent = 0;
    port_limit_rates();
    line_round_trip_phase(NUM_TAGS - 1, 4000);
  endtask

  // Fewer than NUM_TAGS reads are outstanding at every round trip up to
  // NUM_TAGS - 1, so the block owes one verb a cycle. Verbs without fields
  // must carry exactly that, and independent verbs with fields that less the
  // early picks that the interface notes allow. Every round trip is measured
  // before the run fails, so that one run shows them all.
  task automatic port_limit_rates();
    int requests;
    int required;
    int allowed;
    int worst;
    string started_before;
    string misses;
    worst = 1000;
    misses = "";
    for (int rtt = NUM_TAGS - 5; rtt < NUM_TAGS; rtt++) begin
      round_trip = rtt;
      independent_window(2000, requests, required, started_before);
      $display("port limit: round trip %0d, %0d independent verbs in 2000 cycles, %0d required", rtt, requests, required);
      if (requests < required)
        misses = {misses, $sformatf(" %0d independent verbs of %0d required at round trip %0d;", requests, required, rtt)};
      if (started_before != "")
        bench_fail($sformatf("port limit: the window at round trip %0d ran without threads%s, which had not started 600 cycles after their launches",
                             rtt, started_before));
      model.launch_deadlines = 1;
      wait_quiet(8000, $sformatf("port limit, round trip %0d", rtt));

      no_field_window(2000, requests, allowed);
      $display("port limit: round trip %0d, %0d verbs without fields in 2000 cycles", rtt, requests);
      if (requests < 2000)
        misses = {misses, $sformatf(" %0d verbs without fields at round trip %0d;", requests, rtt)};
      if (requests * 1000 / 2000 < worst)
        worst = requests * 1000 / 2000;
    end
    $display("FIGURE port_limit_verbs_per_kcycle %0d", worst);
    if (misses != "")
      bench_fail($sformatf("port limit: fewer than one verb per cycle in 2000 cycles with %0d tags:%s", NUM_TAGS, misses));
  endtask

  // End verbs with the line flag among 24 readers at a round trip at which
  // the port is nearly full, so that every tag entry, those at and above
  // NUM_TAGS too, comes round to an end verb. The completion monitor checks
  // every line beat against the response line, and the transport the credit
  // of every response, which an end verb's tag must not hold back.
  localparam int LINE_PROGRAMS [3] = '{PROGRAM_END_LINE, PROGRAM_END_FIELD_B, PROGRAM_LOOP_EXIT};
  localparam int LINE_BUDGETS [3] = '{2, 3, 400};

  task automatic line_round_trip_phase(int rtt, int length);
    int high;
    int lines;
    longint stop;
    round_trip = rtt;
    credit_limit = CREDIT_LIMIT;
    high = model.line_high_tags;
    lines = model.line_completions_seen;
    for (int t = 8; t < THREADS; t++)
      model.start_thread(t, PROGRAM_INDEPENDENT, 40 + length / 24);
    stop = model.cycle + length;
    while (model.cycle < stop) begin
      @(posedge clk);
      for (int t = 0; t < 8; t++)
        if (model.thread_free(t) && model.host_queue.size() < 4)
          model.start_thread(t, LINE_PROGRAMS[t % 3], LINE_BUDGETS[t % 3]);
    end
    wait_quiet(20000, $sformatf("end verbs with the line flag at round trip %0d", rtt));
    credit_limit = 0;
    $display("line round trip: %0d completions with a line at round trip %0d, %0d of their end verbs on tags at or above NUM_TAGS",
             model.line_completions_seen - lines, rtt, model.line_high_tags - high);
    if (model.line_high_tags == high)
      bench_fail($sformatf("line round trip: no end verb with the line flag took a tag at or above NUM_TAGS (%0d) at round trip %0d",
                           NUM_TAGS, rtt));
  endtask

  // Round trip NUM_TAGS - 1 unless +round_trip=N names another.
  task automatic test_line_round_trip();
    int rtt;
    rtt = NUM_TAGS - 1;
    void'($value$plusargs("round_trip=%d", rtt));
    model.load_library();
    wait_host_idle();
    line_round_trip_phase(rtt, 6000);
  endtask

  // Eight threads end on verbs with the line flag while cpl_ready is held low
  // for 200 host cycles, and 24 threads read at a round trip of 4 meanwhile,
  // so that the tags of the end verbs go to new reads long before their
  // completions can leave. Each group of eight threads takes the role once.
  task automatic line_hold_group(int first);
    int lines;
    longint deadline;
    round_trip = 4;
    credit_limit = CREDIT_LIMIT;
    lines = model.line_completions_seen;
    for (int t = 0; t < THREADS; t++)
      if (t < first || t >= first + 8)
        model.start_thread(t, t % 2 == 0 ? PROGRAM_INDEPENDENT : PROGRAM_BUSY, 80);
    for (int t = 0; t < THREADS; t++)
      if (t < first || t >= first + 8)
        wait_started(t, 1000);
    wait_host_idle();

    model.cpl_hold_low = 1;
    for (int t = first; t < first + 8; t++)
      model.start_thread(t, t % 2 == 0 ? PROGRAM_END_LINE : PROGRAM_END_FIELD_B, 3);
    deadline = model.cycle + 1000;
    for (int t = first; t < first + 8; t++)
      while (model.th_state[t] == RUNNING) begin
        @(posedge clk);
        if (model.cycle > deadline)
          bench_fail($sformatf("line hold: thread %0d did not end while completions were held", t));
      end
    repeat (200) @(posedge hq_clk);
    for (int t = 0; t < THREADS; t++)
      if ((t < first || t >= first + 8) && model.th_state[t] != RUNNING)
        bench_fail($sformatf("line hold: thread %0d ended before cpl_ready returned, so fewer than 24 threads were reading", t));
    model.cpl_hold_low = 0;
    wait_quiet(8000, $sformatf("line hold, threads %0d to %0d", first, first + 7));
    credit_limit = 0;
    if (model.line_completions_seen - lines < 8)
      bench_fail($sformatf("line hold: %0d completions with a line for threads %0d to %0d, 8 expected",
                           model.line_completions_seen - lines, first, first + 7));
  endtask

  task automatic line_hold_phase();
    int reuses;
    reuses = model.line_tag_reuses;
    for (int first = 0; first < THREADS; first += 8)
      line_hold_group(first);
    $display("line hold: %0d tags of end verbs with the line flag went to new reads before the completion was seen",
             model.line_tag_reuses - reuses);
    if (model.line_tag_reuses == reuses)
      bench_fail("line hold: no tag of an end verb with the line flag went to a new read before its completion, so the case did not arise");
  endtask

  // With cpl_ready held low, a status completion of one beat goes ahead of
  // eight completions with a line, so that the completion path fills in
  // the middle of a line and the completion unit waits with a line beat.
  task automatic line_stall_phase();
    int lines;
    longint deadline;
    round_trip = 4;
    lines = model.line_completions_seen;
    model.cpl_hold_low = 1;
    model.send_status();
    wait_host_idle();
    for (int t = 0; t < 8; t++)
      model.start_thread(t, t % 2 == 0 ? PROGRAM_END_LINE : PROGRAM_END_FIELD_B, 3);
    deadline = model.cycle + 1000;
    for (int t = 0; t < 8; t++)
      while (model.th_state[t] == RUNNING) begin
        @(posedge clk);
        if (model.cycle > deadline)
          bench_fail($sformatf("line stall: thread %0d did not end while completions were held", t));
      end
    repeat (100) @(posedge hq_clk);
    model.cpl_hold_low = 0;
    wait_quiet(8000, "line stall");
    if (model.line_completions_seen - lines != 8)
      bench_fail($sformatf("line stall: %0d completions with a line, 8 expected", model.line_completions_seen - lines));
  endtask

  task automatic test_line_hold();
    model.load_library();
    wait_host_idle();
    line_hold_phase();
  endtask

  // Hop budgets of 0, 1, exact, one short, and large.
  task automatic hop_cases(int rtt);
    round_trip = rtt;
    model.send_launch(0, PC_END_LINE, 0, model.random64(), PROGRAM_END_LINE);
    model.send_launch(1, PC_BACKGROUND, 1, model.random64(), PROGRAM_BACKGROUND);
    model.send_launch(2, PC_END_LINE, 1, model.random64(), PROGRAM_END_LINE);
    model.send_launch(3, PC_END_PAIR, 2, model.random64(), PROGRAM_END_PAIR);
    model.send_launch(4, PC_END_PAIR, 1, model.random64(), PROGRAM_END_PAIR);
    model.send_launch(5, PC_END_DRAIN, 4, model.random64(), PROGRAM_END_DRAIN);
    model.send_launch(6, PC_END_DRAIN, 3, model.random64(), PROGRAM_END_DRAIN);
    model.send_launch(7, PC_LOOP_EXIT, 65535, model.random64(), PROGRAM_LOOP_EXIT);
    model.send_launch(8, PC_LOOP_EXIT, 65534, model.random64(), PROGRAM_LOOP_EXIT);
    model.send_launch(9, PC_BACKGROUND, rtt > 30 ? 40 : 257, model.random64(), PROGRAM_BACKGROUND);
    model.send_launch(10, PC_END_FIELD_B, 2, model.random64(), PROGRAM_END_FIELD_B);
    model.send_launch(11, PC_BUSY, 3, model.random64(), PROGRAM_BUSY);
    model.send_launch(12, PC_CHASE, 5, model.random64(), PROGRAM_CHASE);
    model.send_launch(13, PC_CHASE_CHAIN, 2, model.random64(), PROGRAM_CHASE_CHAIN);
    model.send_launch(14, PC_END_PAIR, 0, model.random64(), PROGRAM_END_PAIR);
    model.send_launch(15, PC_LOOP_EXIT, 65535, model.random64(), PROGRAM_LOOP_EXIT);
    wait_quiet(6000, $sformatf("hops rtt %0d", rtt));
    // registers kept from the earlier run of threads 3 (r2, r5) and 5
    model.send_launch(3, PC_KEEP, 3, model.random64(), PROGRAM_KEEP);
    wait_quiet(2000, "hops keep");
  endtask

  task automatic test_hops();
    model.load_library();
    wait_host_idle();
    hop_cases(20);
    hop_cases(60);
    hop_cases(4);
    round_trip = 40;
    for (int t = 0; t < THREADS; t++)
      model.send_launch(t, PC_BACKGROUND, 1 + t * 3, model.random64(), PROGRAM_BACKGROUND);
    wait_quiet(6000, "hops spread");

    // relaunch as soon as the completion header is seen
    for (int i = 0; i < 4; i++)
      relaunch_on_completion(i, i % 2 == 0 ? PC_END_LINE : PC_END_PAIR);

    compare_cases();
  endtask

  // Register B with one bit of its upper half set, below and at the
  // immediate, then with the upper half clear around the immediate.
  task automatic compare_cases();
    verb_t verbs [$];
    logic [31:0] immediate;
    immediate = 32'($urandom_range(32'hFFFF_FFF0, 32'h10));
    build_compare(PC_COMPARE, immediate, verbs);
    model.load_verbs(PC_COMPARE, verbs);
    wait_host_idle();
    for (int below = 0; below < 2; below++) begin
      for (int t = 0; t < THREADS; t++)
        model.send_launch(t, PC_COMPARE, 8, (64'd1 << (32 + t)) | 64'(immediate - 32'(below)), PROGRAM_COMPARE);
      wait_quiet(4000, $sformatf("compare upper bits, low half %0d below the immediate", below));
    end
    for (int t = 0; t < 6; t++)
      model.send_launch(t, PC_COMPARE, 8, 64'(immediate + 32'(t) - 32'd3), PROGRAM_COMPARE);
    wait_quiet(4000, "compare around the immediate");
  endtask

  task automatic relaunch_on_completion(int t, int pc);
    model.send_launch(t, pc, 5, model.random64(), PROGRAM_END_LINE);
    model.cpl_trigger_gap = 0;
    model.cpl_trigger_hit = 0;
    model.cpl_trigger_cookie = model.th_cookie[t];
    while (!model.cpl_trigger_hit)
      @(posedge hq_clk);
    model.send_launch(t, pc, 5, model.random64(), PROGRAM_END_LINE);
    wait_quiet(2000, "relaunch on completion");
  endtask

  // Threads 0 to 7 loop on a verb without fields and threads 8 to 29 chase
  // on two verbs that each wait for the read before them, at a round trip
  // of NUM_TAGS - 3. Every 150 cycles, for 8 to 15 cycles, strays take the
  // place of half the due responses, so the port fills. In each trial a
  // looping thread's read is held. Once it has been outstanding for
  // NUM_TAGS - 1 cycles and NUM_TAGS cycles more, the port-full exception
  // no longer applies, and every dependent request must leave within six
  // cycles of its response.
  //
  // Each tag entry counts the age of its own read, so the trials hold reads
  // on three low entries (the first, one in the middle and one near the
  // top) and on each of the five from NUM_TAGS up, one entry each, in one
  // run of the threads. A trial holds the first read on an entry not yet
  // tried. A chaser's read is not held, because the chaser would stop and
  // need its whole budget after the release.
  //
  // The five high entries are given out only while more than NUM_TAGS
  // entries are in use, and the last two mostly while grants wait at the
  // head under the allowance. Until one of them is held the round trip is
  // therefore NUM_TAGS - 1, and the windows come every 170 cycles, because
  // at 150 the chasers at 32 tags fall into step with them and the same few
  // chasers take those entries.
  localparam int OLD_READ_TRIALS = 8;
  localparam int OLD_READ_WAIT = 40 * NUM_TAGS;   // cycles for looping threads to take the tags, all trials together
  localparam int OLD_READ_HOLD = 18 * NUM_TAGS;
  localparam int OLD_READ_TIMED = 150;            // dependent requests timed without the exception that a trial needs

  task automatic old_read_trial(ref bit [TAG_ENTRIES-1:0] untried, ref longint waited);
    int tag;
    int timed;
    int strays;
    int full;
    bit lapsed;
    longint start;
    longint held_from;

    // read held
    start = model.cycle;
    if ((untried >> NUM_TAGS) != '0) begin
      round_trip = NUM_TAGS - 1;
      stray_window_period = 170;
    end
    hold_tags = untried;
    hold_tag_threads = 32'h0000_00FF;
    tag = -1;
    while (tag < 0) begin
      @(posedge clk);
      for (int i = 0; i < TAG_ENTRIES; i++)
        if (untried[i] && transport.held[i] && model.tag_busy[i])
          tag = i;
      if (waited + model.cycle - start > OLD_READ_WAIT)
        bench_fail($sformatf("old read: looping threads took %0d of the %0d tags of the trials in %0d cycles",
                             OLD_READ_TRIALS - $countones(untried), OLD_READ_TRIALS, OLD_READ_WAIT));
    end
    hold_tags = '0;
    untried[tag] = 0;
    round_trip = NUM_TAGS - 3;
    stray_window_period = 150;
    held_from = model.tag_taken_cycle[tag];
    waited += held_from - start;

    // exception lapsed
    lapsed = 0;
    timed = 0;
    strays = 0;
    full = 0;
    while (model.cycle < held_from + OLD_READ_HOLD) begin
      @(posedge clk);
      if (!lapsed && model.cycle > held_from + 2 * NUM_TAGS && model.old_since >= 0 && model.cycle - model.old_since > NUM_TAGS) begin
        lapsed = 1;
        timed = model.exception_checks - model.dependent_checks;
        strays = -model.strays_total;
      end
      if (lapsed && model.outstanding_reads == NUM_TAGS)
        full++;
    end
    timed += model.dependent_checks - model.exception_checks;
    strays += model.strays_total;
    $display("old read on tag %0d: %0d dependent requests timed and %0d strays after the port-full exception lapsed while thread %0d's read was held for %0d cycles after a wait of %0d, %0d edges with %0d reads outstanding",
             tag, timed, strays, model.tag_thread[tag], OLD_READ_HOLD, held_from - start, full, NUM_TAGS);
    for (int t = 0; t < 30; t++)
      if (model.th_state[t] != RUNNING)
        bench_fail($sformatf("old read: thread %0d ended before the read on tag %0d was answered", t, tag));
    if (timed < OLD_READ_TIMED || strays == 0)
      bench_fail($sformatf("old read: %0d dependent requests timed and %0d strays once the read on tag %0d was old, so the case did not arise",
                           timed, strays, tag));
    transport.release_held();
  endtask

  task automatic old_read_strays_phase();
    verb_t verbs [$];
    bit [TAG_ENTRIES-1:0] untried;
    int span;
    int loop_budget;
    int chase_budget;
    longint waited;
    build_pair_chase(verbs);
    model.load_verbs(PC_PAIR_CHASE, verbs);
    wait_host_idle();

    // The budgets last a little beyond the waits and the holds. A chaser
    // sends one verb in about NUM_TAGS + 4 cycles, and the eight looping
    // threads share the rest of about 0.95 verbs a cycle.
    span = OLD_READ_WAIT + OLD_READ_TRIALS * OLD_READ_HOLD;
    chase_budget = span / (NUM_TAGS + 4) + 4;
    loop_budget = int'(span * (0.95 - 22.0 / (NUM_TAGS + 4)) / 8.0) + 8;
    for (int t = 8; t < 30; t++)
      model.preload(t, PROGRAM_PAIR_CHASE);
    round_trip = NUM_TAGS - 3;
    stray_window_period = 150;
    stray_window_percent = 50;
    for (int t = 0; t < 8; t++)
      model.send_launch(t, PC_NO_FIELD, loop_budget, model.random64(), PROGRAM_NO_FIELD);
    for (int t = 8; t < 30; t++)
      model.send_launch(t, PC_PAIR_CHASE, chase_budget, model.random64(), PROGRAM_PAIR_CHASE);

    untried = '0;
    untried[0] = 1;
    untried[NUM_TAGS / 2 + 1] = 1;
    untried[NUM_TAGS - 8] = 1;
    for (int tag = NUM_TAGS; tag < TAG_ENTRIES; tag++)
      untried[tag] = 1;
    waited = 0;
    for (int trial = 0; trial < OLD_READ_TRIALS; trial++)
      old_read_trial(untried, waited);
    stray_window_period = 0;
    wait_quiet(20000, "old read with strays");
    model.send_status();
    wait_quiet(2000, "old read status");
  endtask

  // Stray and repeated responses, counted by status queries and credits.
  // +case=old_read runs the held old read alone.
  task automatic test_strays();
    string case_name;
    case_name = "";
    void'($value$plusargs("case=%s", case_name));
    model.load_library();
    wait_host_idle();
    if (case_name == "old_read") begin
      old_read_strays_phase();
      return;
    end
    wait_quiet(2000, "strays start");
    model.send_status();
    wait_quiet(2000, "strays first status");

    idle_stray_high = 0;
    idle_stray_requests = idle_stray_requests + 5;
    wait_cycles(40);
    idle_stray_high = 1;
    idle_stray_requests = idle_stray_requests + 5;
    wait_cycles(40);
    model.send_status();
    wait_quiet(2000, "idle strays");

    for (int kind = 0; kind < 16; kind++)
      if (kind < 1 || kind > 4)
        model.send_bad(kind);
    model.send_status();
    wait_quiet(2000, "bad packets");

    high_stray_permille = 40;
    duplicate_percent = 25;
    model.traffic_defaults();
    model.all_programs(1);
    model.traffic_launch_percent = 30;
    model.traffic_extras_percent = 20;
    run_traffic(3000);
    high_stray_permille = 0;
    duplicate_percent = 0;
    wait_quiet(10000, "strays in traffic");
    model.send_status();
    wait_quiet(2000, "strays final status");

    // repeats with all tags in use
    round_trip = 100;
    duplicate_percent = 50;
    for (int t = 0; t < THREADS; t++)
      model.start_thread(t, t % 2 == 0 ? PROGRAM_BACKGROUND : PROGRAM_BUSY, 30);
    wait_quiet(10000, "repeats at a long round trip");
    duplicate_percent = 0;
    model.send_status();
    wait_quiet(2000, "strays last status");
    old_read_strays_phase();
  endtask

  // Reset of each domain and both, swept over a completion's crossing.
  int reset_outcome_kept [3];
  int reset_outcome_lost [3];

  task automatic background_threads(int count);
    for (int i = 0; i < count; i++)
      model.send_launch(24 + i, PC_BACKGROUND, $urandom_range(30, 10), model.random64(), PROGRAM_BACKGROUND);
  endtask

  task automatic completion_sweep_trial(int kind, int offset);
    int cookie;
    background_threads(4);
    model.send_launch(31, PC_END_LINE, 5, model.random64(), PROGRAM_END_LINE);
    cookie = model.th_cookie[31];
    wait_ready(cookie, 2000);
    wait_cycles(offset);
    stray_on_first_credit = 1;
    reset_with_first_access(kind, $urandom_range(3, 0));
    stray_on_first_credit = 0;
    if (model.expected.exists(cookie))
      reset_outcome_lost[kind]++;
    else
      reset_outcome_kept[kind]++;
    wait_quiet(4000, $sformatf("completion sweep kind %0d offset %0d", kind, offset));
  endtask

  task automatic mid_completion_trial(int kind, int gap);
    int cookie;
    model.send_launch(31, PC_END_LINE, 5, model.random64(), PROGRAM_END_LINE);
    cookie = model.th_cookie[31];
    background_threads(3);
    model.cpl_trigger_gap = gap;
    model.cpl_trigger_hit = 0;
    model.cpl_trigger_cookie = cookie;
    while (!model.cpl_trigger_hit)
      @(posedge hq_clk);
    if (kind == 1)
      pulse_host_reset(HOST_RESET_CYCLES);
    else
      apply_reset(kind, 0);

    // The thread whose completion was cut is free again at once.
    model.send_launch(31, PC_END_PAIR, 5, model.random64(), PROGRAM_END_PAIR);
    wait_quiet(4000, $sformatf("mid-completion kind %0d gap %0d", kind, gap));
  endtask

  // The host reset pin falls at quarter-cycle steps across a completion
  // with a line, so that the flush reaches the completion unit in each of
  // its line states. Either the whole completion arrives or none of it, and
  // the thread then takes a new launch.
  task automatic line_flush_trial(int step, ref int kept, ref int lost);
    int cookie;
    int lines;
    lines = model.line_completions_seen;
    model.send_launch(31, PC_END_LINE, 5, model.random64(), PROGRAM_END_LINE);
    cookie = model.th_cookie[31];
    wait_ready(cookie, 2000);
    #(step * clock_period / 4);

    // The pin falls between host edges, so one more edge keeps the reset at
    // its minimum length.
    hq_rst_n = 0;
    repeat (HOST_RESET_CYCLES + 1) @(negedge hq_clk);
    hq_rst_n = 1;
    wait_quiet(4000, $sformatf("line flush step %0d", step));
    if (model.line_completions_seen > lines)
      kept++;
    else
      lost++;
    model.send_launch(31, PC_END_PAIR, 5, model.random64(), PROGRAM_END_PAIR);
    wait_quiet(4000, $sformatf("launch after line flush step %0d", step));
  endtask

  task automatic line_flush_phase();
    int kept;
    int lost;
    kept = 0;
    lost = 0;
    for (int step = 0; step < 24; step++)
      line_flush_trial(step, kept, lost);
    $display("line flush: completion kept %0d, lost %0d", kept, lost);
    if (kept == 0 || lost == 0)
      bench_fail($sformatf("line flush: completion kept %0d times and lost %0d times, so the resets did not cross the completion",
                           kept, lost));
  endtask

  task automatic test_reset_completion();
    longint start;
    int latency;
    int cookie;
    string case_name;
    case_name = "";
    void'($value$plusargs("case=%s", case_name));
    model.load_library();
    wait_host_idle();
    if (case_name == "line_flush") begin
      line_flush_phase();
      return;
    end

    // crossing latency without a reset
    model.send_launch(31, PC_END_LINE, 5, model.random64(), PROGRAM_END_LINE);
    cookie = model.th_cookie[31];
    wait_ready(cookie, 2000);
    start = model.cycle;
    while (model.expected.exists(cookie))
      @(posedge clk);
    latency = int'(model.last_header_cycle - start);
    $display("reset sweep: response to completion header takes %0d core cycles", latency);
    wait_quiet(2000, "latency");

    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset <= latency + 4; offset += (kind == 2 ? 2 : 1))
        completion_sweep_trial(kind, offset);
    for (int kind = 0; kind < 3; kind++)
      for (int gap = 0; gap < 4; gap++)
        mid_completion_trial(kind, gap);
    for (int kind = 0; kind < 3; kind++)
      $display("reset sweep kind %0d: completion kept %0d, lost %0d", kind, reset_outcome_kept[kind], reset_outcome_lost[kind]);
    line_flush_phase();
  endtask

  // Reset of each domain and both, swept over a packet's crossing, and at random.
  task automatic packet_sweep_trial(int kind, int offset);
    int serial;
    background_threads(4);
    wait_host_idle();
    model.send_launch(30, PC_END_LINE, 5, model.random64(), PROGRAM_END_LINE);
    serial = model.packet_sequence;
    while (!model.packets[serial].taken)
      @(posedge clk);
    wait_cycles(offset);
    stray_on_first_credit = 1;
    reset_with_first_access(kind, $urandom_range(2, 0));
    stray_on_first_credit = 0;
    wait_quiet(4000, $sformatf("packet sweep kind %0d offset %0d", kind, offset));
  endtask

  // The header beat is taken before the reset and the verb beat after it. A
  // core reset keeps the packet; a host reset drops it with the host.
  task automatic split_store_trial(int kind);
    verb_t v;
    logic [127:0] old_word;
    int serial;
    int address;
    address = PC_SCRATCH + kind;
    old_word = model.store_word[address];
    v = field_verb(0, 'h5_0000 + 'h100 * kind + $urandom_range(255, 0), 1, 3, 8);
    v.end_flag = 1;
    model.send_store(address, encode_verb(v), 40);
    serial = model.packet_sequence;
    while (!model.packets[serial].first_taken)
      @(posedge clk);
    apply_reset(kind, 0);
    wait_host_idle();
    if (kind == 0) begin
      if (!model.packets[serial].taken)
        bench_fail("split store: verb beat was not taken after the core reset");
    end else if (!model.packets[serial].dropped) begin
      bench_fail("split store: bench host did not drop the verb beat at its reset");
    end
    wait_cycles(200);
    model.send_launch(29, address, 2, model.random64(), PROGRAM_END_LINE);
    wait_started(29, 1000);
    if (kind == 0 && model.store_word[address] === old_word)
      bench_fail("split store: verb kept across the core reset was not written");
    if (kind != 0 && model.store_word[address] !== old_word)
      bench_fail("split store: verb dropped by the host reset was written");
    wait_quiet(4000, $sformatf("split store kind %0d", kind));
  endtask

  task automatic random_reset_trial();
    int kind;
    model.traffic_defaults();
    model.traffic_programs = '{PROGRAM_CHASE, PROGRAM_CHASE_CHAIN, PROGRAM_BUSY, PROGRAM_END_LINE, PROGRAM_END_PAIR,
                         PROGRAM_END_FIELD_B, PROGRAM_END_DRAIN, PROGRAM_LOOP_EXIT, PROGRAM_BACKGROUND};
    model.traffic_launch_percent = 30;
    jitter = $urandom_range(20, 0);
    model.cpl_drop_percent = $urandom_range(30, 0);
    kind = $urandom_range(2, 0);
    run_traffic($urandom_range(600, 100));
    stray_on_first_credit = $urandom_range(1, 0);
    fork
      reset_with_first_access(kind, $urandom_range(10, 0));
      run_traffic(60);
    join
    stray_on_first_credit = 0;
    run_traffic($urandom_range(300, 50));
    jitter = 0;
    model.cpl_drop_percent = 0;
    wait_quiet(8000, $sformatf("random reset kind %0d", kind));
  endtask

  // cpl_ready is held low, so that status completions fill the completion
  // path, the next status query waits in the core side, and the host queue
  // fills behind it. Three bad packets go first, so that every status query
  // counts them. Packets go one at a time until hq_ready stays low after
  // one has been taken, which the host queue then holds whole. Status
  // queries go from the first packet on and launches from packet
  // launch_from on.
  localparam int FRAMER_BAD_PACKETS = 3;
  localparam int FRAMER_HELD_CYCLES = 40;   // host cycles of hq_ready low that show a held packet
  localparam int FRAMER_WAITS [2] = '{437, 40};   // cycles from the held packet's beat to the core reset, beyond and within UNCERTAIN_WINDOW

  task automatic framer_fill(int launch_from, int limit, output int taken, output int last_serial, output bit held);
    int low;
    longint deadline;
    for (int i = 0; i < FRAMER_BAD_PACKETS; i++)
      model.send_bad(i == 0 ? 0 : 12 + i);
    wait_host_idle();
    taken = FRAMER_BAD_PACKETS;
    held = 0;
    last_serial = model.packet_sequence;
    while (!held && taken < limit) begin
      if (taken >= launch_from)
        model.send_launch(taken - launch_from, PC_END_LINE, 2, model.random64(), PROGRAM_END_LINE);
      else
        model.send_status();
      last_serial = model.packet_sequence;
      deadline = model.cycle + 2000;
      while (!model.packets[last_serial].taken) begin
        @(posedge hq_clk);
        if (model.cycle > deadline)
          bench_fail($sformatf("cycle %0d: reset framer: packet %0d was not taken although hq_ready had not stayed low", model.cycle, taken));
      end
      taken++;
      repeat (2) @(posedge hq_clk);
      low = 0;
      while (!hq_ready && low < FRAMER_HELD_CYCLES) begin
        @(posedge hq_clk);
        low++;
      end
      held = low >= FRAMER_HELD_CYCLES;
    end
  endtask

  // The host goes on with one more status query, which waits at the port
  // and is carried out after the reset. The core reset comes delay cycles
  // after the last beat taken. Only the completions that the host side
  // holds whole survive it, at most four beats, and of the packets taken
  // before it none is carried out after it, which the bench model checks.
  task automatic framer_reset(int last_serial, int delay, string name);
    int survivors;
    survivors = model.core_lost_seen;
    model.send_status();
    while (model.cycle < model.packets[last_serial].taken_cycle + delay)
      @(posedge clk);
    pulse_core_reset(CORE_RESET_CYCLES);
    model.cpl_hold_low = 0;
    model.send_status();
    wait_quiet(4000, name);
    model.launch_deadlines = 1;
    survivors = model.core_lost_seen - survivors;
    $display("%s: %0d completions from before the core reset arrived after it", name, survivors);
    if (survivors > 4)
      bench_fail($sformatf("%s: %0d status completions from before the core reset arrived after it, the host side holds four beats",
                           name, survivors));
  endtask

  // The packet held is a status query in the first trial and a launch in the
  // second, which starts the launches four packets before the first trial's
  // count. In the third the host queue is one packet short of that count
  // when the header beat of a program-store write is taken, and its verb
  // beat follows the core reset, which keeps the write.
  task automatic framer_phase();
    int full_count;
    int taken;
    int last_serial;
    int address;
    bit held;
    logic [127:0] word;
    verb_t v;
    restart_core();

    // status query held
    model.cpl_hold_low = 1;
    framer_fill(1000, 64, full_count, last_serial, held);
    if (!held || model.packets[last_serial].kind != KIND_STATUS)
      bench_fail($sformatf("reset framer: hq_ready did not stay low after %0d status queries and bad packets", full_count));
    $display("reset framer: hq_ready stayed low after %0d packets, the last a status query", full_count);
    framer_reset(last_serial, FRAMER_WAITS[0], "reset framer, status query held");

    // launch held
    model.cpl_hold_low = 1;
    model.launch_deadlines = 0;
    framer_fill(full_count - 4, full_count + 4, taken, last_serial, held);
    if (!held || model.packets[last_serial].kind != KIND_LAUNCH)
      bench_fail($sformatf("reset framer: the launch case was not set up (%0d packets taken, hq_ready %s)", taken,
                           held ? "low after a status query" : "not low"));
    $display("reset framer: hq_ready stayed low after %0d packets, the last a launch of thread %0d", taken,
             model.packets[last_serial].thread);
    framer_reset(last_serial, FRAMER_WAITS[1], "reset framer, launch held");

    // header beat alone
    model.cpl_hold_low = 1;
    framer_fill(1000, full_count - 1, taken, last_serial, held);
    if (held)
      bench_fail($sformatf("reset framer: hq_ready stayed low after %0d packets, %0d expected", taken, full_count));
    address = PC_SCRATCH + 7;
    v = field_verb(0, 'h6_0000 + $urandom_range(255, 0), 1, 5, 8);
    v.end_flag = 1;
    word = encode_verb(v);
    model.send_store(address, word, 40);
    last_serial = model.packet_sequence;
    while (!model.packets[last_serial].first_taken) begin
      @(posedge clk);
      if (model.cycle > model.packets[last_serial - 1].taken_cycle + 2000)
        bench_fail("reset framer: the header beat of the program-store write was not taken");
    end
    pulse_core_reset(CORE_RESET_CYCLES);
    model.cpl_hold_low = 0;
    wait_host_idle();
    if (!model.packets[last_serial].taken)
      bench_fail("reset framer: the verb beat was not taken after the core reset");
    model.send_launch(28, address, 2, model.random64(), PROGRAM_END_LINE);
    wait_started(28, 1000);
    if (model.store_word[address] !== word)
      bench_fail("reset framer: the program-store write whose header beat alone was taken before the core reset was not carried out");
    $display("reset framer: a program-store write whose header beat alone was taken after %0d packets, with the host queue full, was carried out after the core reset",
             taken);
    wait_quiet(4000, "reset framer, header beat alone");
  endtask

  // +case=framer runs the host queue full at a core reset alone.
  task automatic test_reset_packet();
    string case_name;
    case_name = "";
    void'($value$plusargs("case=%s", case_name));
    model.load_library();
    wait_host_idle();
    if (case_name == "framer") begin
      framer_phase();
      return;
    end
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset <= (kind == 0 ? 14 : 10); offset++)
        packet_sweep_trial(kind, offset);
    for (int kind = 0; kind < 3; kind++)
      split_store_trial(kind);
    for (int kind = 0; kind < 3; kind++)
      deep_reset_trial(kind);
    for (int i = 0; i < 12; i++)
      random_reset_trial();
    framer_phase();
  endtask

  // Reset with most tags outstanding and a stray in the first credit cycle after it.
  task automatic deep_reset_trial(int kind);
    longint deadline;
    round_trip = 100;
    for (int t = 0; t < THREADS; t++)
      model.send_launch(t, t % 2 == 0 ? PC_BUSY : PC_BACKGROUND, 9, model.random64(),
                        t % 2 == 0 ? PROGRAM_BUSY : PROGRAM_BACKGROUND);
    deadline = model.cycle + 2000;
    while (model.outstanding_reads < NUM_TAGS * 5 / 8) begin
      @(posedge clk);
      if (model.cycle > deadline)
        bench_fail($sformatf("deep reset: only %0d reads outstanding", model.outstanding_reads));
    end
    $display("deep reset kind %0d with %0d reads outstanding", kind, model.outstanding_reads);
    stray_on_first_credit = 1;
    reset_with_first_access(kind, 0);
    stray_on_first_credit = 0;
    round_trip = 20;
    wait_quiet(8000, $sformatf("deep reset kind %0d", kind));
  endtask

  // Random mix; with_resets keeps to programs that need only r0.
  task automatic test_random(bit with_resets);
    model.load_library();
    wait_host_idle();
    for (int phase = 0; phase < 6; phase++) begin
      round_trip = $urandom_range(1, 0) ? $urandom_range(40, 8) : $urandom_range(130, 40);
      jitter = $urandom_range(1, 0) ? 0 : $urandom_range(40, 1);
      ready_drop_percent = $urandom_range(2, 0) == 0 ? 0 : $urandom_range(20, 0);
      ready_burst_permille = $urandom_range(20, 0);
      ready_burst_length = $urandom_range(30, 2);
      model.cpl_drop_percent = $urandom_range(30, 0);
      model.cpl_burst_permille = $urandom_range(20, 0);
      model.cpl_burst_length = $urandom_range(30, 2);
      model.host_gap_percent = $urandom_range(40, 0);
      high_stray_permille = $urandom_range(20, 0);
      duplicate_percent = $urandom_range(20, 0);
      model.traffic_defaults();
      model.all_programs(!with_resets);
      model.traffic_launch_percent = $urandom_range(50, 5);
      model.traffic_extras_percent = $urandom_range(40, 0);
      model.traffic_errors = !with_resets;
      model.traffic_store_writes = !with_resets;
      model.traffic_budget_high = $urandom_range(80, 10);
      run_traffic($urandom_range(1200, 400));
      if (with_resets) begin
        stray_on_first_credit = $urandom_range(1, 0);
        fork
          reset_with_first_access($urandom_range(2, 0), $urandom_range(12, 0));
          run_traffic(80);
        join
        stray_on_first_credit = 0;
        run_traffic($urandom_range(400, 50));
      end
      high_stray_permille = 0;
      duplicate_percent = 0;
      wait_quiet(30000, $sformatf("random phase %0d", phase));
      transport_defaults();
      model.cpl_drop_percent = 0;
      model.cpl_burst_permille = 0;
    end
    model.send_status();
    wait_quiet(2000, "random final status");
  endtask

  // ---------------------------------------------------------------------------
  // RUN

  initial begin
    test_name = "workload";
    seed = 1;
    for (int kind = 0; kind < 3; kind++) begin
      reset_outcome_kept[kind] = 0;
      reset_outcome_lost[kind] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    transport_defaults();
    idle_stray_requests = 0;
    stray_on_first_credit = 0;
    model = new();
    void'($value$plusargs("max_cycles=%d", model.watchdog_cycles));
    model.trace = $test$plusargs("trace");
    model.cookie_counter = $urandom_range(65535, 0);

    // CLOCKS
    clock_period = 1.25;
    host_ratio = 1.6;
    void'($value$plusargs("period_ns=%f", clock_period));
    void'($value$plusargs("host_ratio=%f", host_ratio));
    host_period = clock_period * host_ratio;
    model.clock_period = clock_period;
    model.host_period = host_period;
    clk = 0;
    hq_clk = 0;
    fork
      forever #(clock_period / 2.0) clk = ~clk;
      begin
        #(host_period * 0.37);
        forever #(host_period / 2.0) hq_clk = ~hq_clk;
      end
    join_none

    power_up();

    case (test_name)
      "workload":      test_workload();
      "chains":        test_chains();
      "two_field":     test_two_field();
      "host_mix":      test_host_mix();
      "stalls":        test_stalls();
      "long_rtt":      test_long_round_trip();
      "hops":          test_hops();
      "strays":        test_strays();
      "reset_cpl":     test_reset_completion();
      "reset_hq":      test_reset_packet();
      "random":        test_random(0);
      "random_resets": test_random(1);
      "line_hold":     test_line_hold();
      "line_rtt":      test_line_round_trip();
      default:         bench_fail($sformatf("unknown test %s", test_name));
    endcase

    if (model.expected.size() != 0)
      bench_fail($sformatf("%0d completions never arrived", model.expected.size()));
    $display("%s: %0d requests, %0d completions (%0d with a line), %0d core and %0d host resets",
             test_name, model.requests_total, model.completions_seen, model.line_completions_seen, model.core_resets, model.host_resets);
    $display("%s: %0d dependent requests timed (%0d after a chained verb), worst %0d cycles outside the port-full exception", test_name,
             model.dependent_checks, model.dependent_chain_checks, model.dependent_worst);
    $display("%s: %0d dependent requests timed under the port-full exception, worst %0d cycles after the response (%0d beyond %0d) and %0d cycles after the fifth response that followed it",
             test_name, model.exception_checks, model.exception_worst, model.exception_beyond, DEPENDENT_LIMIT,
             model.exception_checks > 0 ? model.exception_margin : 0);
    $display("%s: at most %0d reads outstanding at the port", test_name, model.outstanding_peak);
    if (model.dependent_checks > 0)
      $display("%s: dependent delay histogram 4:%0d 5:%0d 6:%0d", test_name, model.dependent_histogram[4],
               model.dependent_histogram[5], model.dependent_histogram[6]);
    $display("FIGURE cycles %0d", model.cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
