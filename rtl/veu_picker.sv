// Thread picker that serves woken threads by their deadlines, then host slots and round robin.
module veu_picker (
  input  logic             clk,
  input  logic             core_reset,

  input  logic [31:0]      round_robin_search,    // threads that round robin may grant
  input  logic [31:0]      unknown_search,        // threads granted only when round robin has none
  input  logic [31:0]      idle,                  // eligible, not woken, no read outstanding
  output logic             idle_turn_next,
  input  logic [31:0]      woken_head,            // one-hot, oldest woken thread
  input  logic             woken_valid,
  input  logic             woken_fresh,           // woken in the previous cycle
  input  logic             woken_late,            // three or more woken threads waiting
  input  logic             woken_hold,            // head is still in X
  input  logic             woken_skip,            // head fails its check and leaves
  input  logic [31:0][8:0] thread_pc,
  input  logic             stop,
  input  logic             others_stop,           // stops every grant but the woken head's
  input  logic             tag_spare,             // a tag beyond this grant's

  input  logic             ps_request,
  input  logic             wq_request,
  input  logic             cpl_request,

  output logic [31:0]      grant,
  output logic             grant_valid,
  output logic [8:0]       grant_pc,
  output logic             woken_pop,
  output logic             ps_slot,
  output logic             cpl_slot
);

  // DEADLINE
  // A woken thread is fresh in the cycle after its wake and due in the
  // next one. A due thread is granted in that cycle, whatever else waits,
  // so at most one other grant comes between a wake and its grant. A queue
  // of three or more has its head at least two cycles late, and nothing in
  // it can still be on time, so it protects nothing until it has drained.
  logic protect;

  assign protect = woken_valid && !woken_fresh && !woken_late;

  // IDLE TURNS
  // Idle threads that round robin has passed over for PASS_LIMIT cycles go
  // ahead of round robin and the host, but only in a cycle in which no woken
  // thread can be granted. A launched thread that joined a loop with a wake
  // in every cycle would leave a due thread in every later cycle, and
  // nothing else could be granted until a thread of the loop ends.
  localparam logic [3:0] PASS_LIMIT = 4'd15;

  logic [3:0] passed_over;
  logic       idle_turn;

  // ROUND ROBIN
  // The pointer is kept as a mask of the threads after the last round-robin
  // grant, so the two searches start straight from flops. Woken threads are
  // left to the wake queue.
  logic [31:0] round_robin_mask;
  logic [31:0] masked;
  logic [31:0] masked_through;
  logic [31:0] waiting_through;
  logic [31:0] masked_first;
  logic [31:0] waiting_first;
  logic [31:0] round_robin_pick;
  logic        round_robin_valid;
  logic [31:0] pick_through;

  assign masked = round_robin_search & round_robin_mask;

  veu_prefix_or #(
    .WIDTH (32)
  ) u_masked_through (
    .in_bits (masked),
    .through (masked_through)
  );

  veu_prefix_or #(
    .WIDTH (32)
  ) u_waiting_through (
    .in_bits (round_robin_search),
    .through (waiting_through)
  );

  assign masked_first = masked & ~{masked_through[30:0], 1'b0};
  assign waiting_first = round_robin_search & ~{waiting_through[30:0], 1'b0};
  assign round_robin_pick = masked_through[31] ? masked_first : waiting_first;
  assign round_robin_valid = waiting_through[31];

  // FALLBACK
  // Lowest thread number first. These threads are woken by their next
  // field response in any case, so the fixed order starves nobody.
  logic [31:0] unknown_through;
  logic [31:0] unknown_pick;
  logic        unknown_valid;

  veu_prefix_or #(
    .WIDTH (32)
  ) u_unknown_through (
    .in_bits (unknown_search),
    .through (unknown_through)
  );

  assign unknown_pick = unknown_search & ~{unknown_through[30:0], 1'b0};
  assign unknown_valid = unknown_through[31];

  // GRANT
  // Order: a due woken thread, an idle turn where no woken thread can go, a
  // host slot, any other woken thread, round robin, fallback. A host slot
  // taken ahead of a fresh woken thread makes it due, and the next cycle
  // without a wake undoes that. While the head is held in X, another grant
  // would take the tag that the head's own response may have freed, so it
  // needs a spare tag.
  logic        host_request;
  logic        host_slot;
  logic        idle_go;
  logic        use_woken;
  logic        use_round_robin;
  logic [31:0] candidate;
  logic        candidate_valid;

  assign host_request = ps_request || wq_request || cpl_request;
  assign idle_go = idle_turn && round_robin_valid && (!woken_valid || woken_hold);
  assign use_woken = woken_valid && !woken_hold && !woken_skip;
  assign host_slot = host_request && ((!protect && !idle_go) || stop || (others_stop && !use_woken));
  assign use_round_robin = !use_woken && round_robin_valid;
  assign candidate = use_woken ? woken_head : (round_robin_valid ? round_robin_pick : unknown_pick);
  assign candidate_valid = use_woken || round_robin_valid || unknown_valid;
  assign grant_valid = candidate_valid && !host_slot && !stop && (use_woken || !others_stop) && (!woken_hold || tag_spare);
  assign grant = grant_valid ? candidate : 32'd0;
  assign woken_pop = grant_valid && use_woken;

  always_comb begin
    grant_pc = '0;
    for (int thread = 0; thread < 32; thread++) begin
      grant_pc = grant_pc | (thread_pc[thread] & {9{candidate[thread]}});
    end
  end

  // POINTER
  // The threads after the pick are those of the searched vector at or
  // above it, less the pick, so the search trees are reused.
  assign pick_through = masked_through[31] ? masked_through : waiting_through;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      round_robin_mask <= '0;
    end else if (grant_valid && use_round_robin) begin
      round_robin_mask <= pick_through & ~round_robin_pick;
    end
  end

  // PASSED-OVER COUNT
  logic [3:0] passed_over_next;

  always_comb begin
    passed_over_next = passed_over;
    if ((|(grant & idle)) || !(|idle)) begin
      passed_over_next = 4'd0;
    end else if (passed_over != PASS_LIMIT) begin
      passed_over_next = passed_over + 4'd1;
    end
  end

  // The sequencer registers the vector that round robin searches next
  // cycle, idle threads in an idle turn and otherwise the eligible threads
  // that are not woken and not left to the fallback, so no select sits in
  // front of the search.
  assign idle_turn_next = (passed_over_next == PASS_LIMIT);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      passed_over <= '0;
      idle_turn <= 1'b0;
    end else begin
      passed_over <= passed_over_next;
      idle_turn <= idle_turn_next;
    end
  end

  // HOST SLOT ARBITER
  // Rotating priority over program-store write, register write and
  // completion read. A slot given to a register write only leaves a gap
  // in the issue stream.
  logic [1:0] host_first;
  logic       wq_slot;
  logic [2:0] host_requests;
  logic [2:0] host_grant;

  assign host_requests = {cpl_request, wq_request, ps_request};

  always_comb begin
    host_grant = 3'b000;
    for (int step = 2; step >= 0; step--) begin
      if (host_requests[(int'(host_first) + step) % 3]) begin
        host_grant = 3'b001 << ((int'(host_first) + step) % 3);
      end
    end
  end

  assign ps_slot = host_slot && host_grant[0];
  assign wq_slot = host_slot && host_grant[1];
  assign cpl_slot = host_slot && host_grant[2];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      host_first <= 2'd0;
    end else if (ps_slot) begin
      host_first <= 2'd1;
    end else if (wq_slot) begin
      host_first <= 2'd2;
    end else if (cpl_slot) begin
      host_first <= 2'd0;
    end
  end

endmodule
