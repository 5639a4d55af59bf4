// Thread picker that grants the oldest woken thread first and otherwise goes round robin.
module veu_picker (
  input  logic             clk,
  input  logic             core_reset,

  input  logic [31:0]      eligible,
  input  logic [31:0]      round_robin_search,    // threads that round robin may grant
  input  logic [31:0]      idle,                  // eligible, not woken, no read outstanding
  output logic             idle_turn_next,
  input  logic [31:0]      woken_head,            // one-hot, oldest woken thread
  input  logic [5:0]       woken_count,
  input  logic [31:0][8:0] thread_pc,
  input  logic             stop,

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

  // WOKEN CANDIDATE
  logic [31:0] woken_candidate;
  logic        woken_valid;

  assign woken_candidate = woken_head & eligible;
  assign woken_valid = |woken_candidate;

  // STARVATION GUARD
  // A thread with no read outstanding is never woken, so a wake stream that
  // takes every slot would pass it over for as long as responses keep coming.
  // After PASS_LIMIT cycles it may displace the woken thread once, under the
  // same owed-cycle rule as a host slot, and round robin then searches only
  // such threads. After WAIT_LIMIT cycles it goes even with a cycle owed, and
  // so does a host operation: a debt that lasts that long means the wakes
  // alone fill every slot, which only a stream of independent verbs does.
  localparam logic [5:0] PASS_LIMIT = 6'd15;
  localparam logic [5:0] WAIT_LIMIT = 6'd63;

  logic [5:0] passed_over;
  logic [5:0] host_waited;
  logic       owed;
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

  // GRANT
  logic [31:0] candidate;
  logic        candidate_valid;
  logic        use_round_robin;
  logic        host_request;
  logic        host_slot;

  assign host_request = ps_request || wq_request || cpl_request;
  assign host_slot = host_request && (!owed || !woken_valid || (host_waited == WAIT_LIMIT));
  assign use_round_robin = !woken_valid || (idle_turn && round_robin_valid);
  assign candidate = use_round_robin ? round_robin_pick : woken_candidate;
  assign candidate_valid = use_round_robin ? round_robin_valid : 1'b1;
  assign grant_valid = candidate_valid && !host_slot && !stop;
  assign grant = grant_valid ? candidate : 32'd0;
  assign woken_pop = grant_valid && !use_round_robin;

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

  // OWED CYCLE
  // A host slot or idle thread that displaces an eligible woken thread leaves
  // it one cycle late. No second displacement is allowed until the woken
  // backlog has been served, so no woken thread is ever more than one cycle
  // late.
  logic       owed_next;
  logic [5:0] passed_over_next;

  always_comb begin
    owed_next = owed;
    if ((host_slot || (grant_valid && use_round_robin)) && woken_valid) begin
      owed_next = 1'b1;
    end else if ((woken_count == 6'd0) || ((woken_count == 6'd1) && woken_pop)) begin
      owed_next = 1'b0;
    end
  end

  // PASSED-OVER COUNT
  always_comb begin
    passed_over_next = passed_over;
    if ((|(grant & idle)) || !(|idle)) begin
      passed_over_next = 6'd0;
    end else if (passed_over != WAIT_LIMIT) begin
      passed_over_next = passed_over + 6'd1;
    end
  end

  // The sequencer registers the vector that round robin searches next
  // cycle, idle threads in an idle turn and otherwise every thread that is
  // eligible and not woken, so no select sits in front of the search.
  assign idle_turn_next = ((passed_over_next >= PASS_LIMIT) && !owed_next) || (passed_over_next == WAIT_LIMIT);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      owed <= 1'b0;
      passed_over <= '0;
      idle_turn <= 1'b0;
    end else begin
      owed <= owed_next;
      passed_over <= passed_over_next;
      idle_turn <= idle_turn_next;
    end
  end

  // HOST WAIT COUNT
  always_ff @(posedge clk) begin
    if (core_reset) begin
      host_waited <= '0;
    end else if (host_slot || !host_request) begin
      host_waited <= '0;
    end else if (host_waited != WAIT_LIMIT) begin
      host_waited <= host_waited + 6'd1;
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
