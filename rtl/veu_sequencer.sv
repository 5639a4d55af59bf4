// Thread contexts, scoreboard and the three-stage issue pipeline of pick, fetch and execute.
module veu_sequencer #(
  parameter int  NUM_TAGS    = 32,
  localparam int NUM_ENTRIES = NUM_TAGS + 5,
  localparam int TAG_WIDTH   = $clog2(NUM_ENTRIES),
  localparam int COUNT_WIDTH = $clog2(NUM_ENTRIES + 1),
  localparam int BUDGET_WIDTH = $clog2(NUM_TAGS + 8)
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_en,

  // program store
  output logic [7:0]             ps_address,
  output logic [1:0]             ps_enable,
  output logic                   ps_write,
  output logic [127:0]           ps_write_data,
  input  logic [127:0]           ps_read_data_0,
  input  logic [127:0]           ps_read_data_1,

  // register-file reads, copy A and copy B, two banks each
  output logic [6:0]             rf_a_read_address,
  output logic [1:0]             rf_a_read_enable,
  input  logic [63:0]            rf_a_read_data_0,
  input  logic [63:0]            rf_a_read_data_1,
  output logic [6:0]             rf_b_read_address,
  output logic [1:0]             rf_b_read_enable,
  input  logic [63:0]            rf_b_read_data_0,
  input  logic [63:0]            rf_b_read_data_1,

  // ingress
  input  logic                   ps_request,
  input  logic [8:0]             ps_request_address,
  input  logic [127:0]           ps_request_data,
  output logic                   ps_slot,
  input  logic                   wq_request,
  input  logic                   launch,
  input  logic [4:0]             launch_thread,
  input  logic [8:0]             launch_pc,
  input  logic [15:0]            launch_budget,
  input  logic [15:0]            launch_cookie,
  input  logic                   run,
  input  logic [4:0]             run_thread,
  output logic [31:0]            thread_free,

  // response path
  input  logic                   lookup_hit,
  input  logic [4:0]             lookup_thread,
  input  logic [7:0]             lookup_mask,
  input  logic                   lookup_chain,
  input  logic                   extract_valid,
  input  logic [4:0]             extract_thread,
  input  logic [7:0]             extract_mask,
  input  logic [1:0]             extract_lane_valid,
  input  logic [1:0][1:0]        extract_lane_register,
  input  logic                   writeback_valid,
  input  logic [4:0]             writeback_thread,
  input  logic [1:0]             writeback_lane_valid,
  input  logic [1:0][1:0]        writeback_lane_register,
  input  logic [1:0][63:0]       writeback_lane_data,
  input  logic [1:0][63:0]       last_lane_data,
  input  logic [TAG_WIDTH-1:0]   next_tag,
  input  logic [COUNT_WIDTH-1:0] tag_budget,
  output logic                   allocate,
  output logic [4:0]             allocate_thread,
  output logic [10:0]            allocate_field_a,
  output logic [10:0]            allocate_field_b,
  output logic                   allocate_end,
  output logic                   allocate_line,
  output logic                   allocate_chain,

  // request queue
  input  logic [2:0]             queue_count,
  input  logic [BUDGET_WIDTH-1:0] port_budget,
  output logic                   request_valid,
  output logic [127:0]           request_data,

  // completion unit
  output logic [31:0]            thread_done,
  input  logic                   take,
  input  logic [4:0]             take_thread,
  input  logic                   free,
  input  logic [4:0]             free_thread,
  input  logic [4:0]             info_thread,
  output logic                   info_killed,
  output logic [15:0]            info_cookie,
  output logic [15:0]            info_hops,
  output logic                   info_field_a_enable,
  output logic [1:0]             info_field_a_register,
  output logic                   info_line,
  input  logic                   read_request,
  input  logic [4:0]             read_thread,
  input  logic [1:0]             read_register,
  output logic                   read_slot
);

  localparam logic [2:0] STATE_FREE = 3'd0;
  localparam logic [2:0] STATE_LAUNCH = 3'd1;
  localparam logic [2:0] STATE_RUN = 3'd2;
  localparam logic [2:0] STATE_DRAIN = 3'd3;
  localparam logic [2:0] STATE_COMPLETE = 3'd4;

  // THREAD CONTEXTS
  logic [2:0]           state [32];
  logic [6:0]           outstanding [32];
  logic [7:0]           pending [32];
  logic [31:0]          parked;
  logic [31:0]          killed;
  logic [31:0]          woken;             // in the wake queue
  logic [31:0]          round_robin_search;
  logic [31:0]          unknown_search;    // eligible, next verb not known, reads outstanding
  logic [31:0]          idle;              // eligible, not woken, no read outstanding
  logic                 idle_turn_next;
  logic [8:0]           pc [32];
  logic [15:0]          cookie [32];
  logic [31:0]          end_field_a_enable;
  logic [1:0]           end_field_a_register [32];
  logic [31:0]          end_line;
  logic [31:0][8:0]     thread_pc;

  // PICK STAGE
  logic        f_valid;
  logic        x_valid;
  logic [31:0] grant;
  logic        grant_valid;
  logic [8:0]  grant_pc;
  logic [4:0]  grant_thread;
  logic        woken_pop;
  logic        woken_leave;
  logic [31:0] woken_head;
  logic        woken_valid;
  logic        woken_fresh;
  logic        woken_late;
  logic        woken_checked;
  logic        woken_hold;
  logic        woken_skip;
  logic        wake;
  logic        wake_check;
  logic        wake_hold;
  logic        stop;
  logic        queue_stop;
  logic        tag_stop;
  logic        others_stop;
  logic [5:0]  woken_count;
  logic [6:0]  port_need;
  logic        tag_spare;
  logic [2:0]  in_flight;
  logic        cpl_slot;

  // The stops use registered counts and the stage valids, so they gate the
  // grant late without entering the selection path. Port slots are kept for
  // the woken threads, but for a head that fails its check and leaves. The
  // head of the wake queue needs no port slot, because the response that
  // woke it freed one and the request queue holds the request if another
  // took it. Other grants take only the slots beyond those kept.
  assign in_flight = 3'(f_valid) + 3'(x_valid) + 3'd1;
  assign queue_stop = (queue_count + in_flight) > 3'd4;
  assign tag_stop = tag_budget < COUNT_WIDTH'(in_flight);
  assign port_need = 7'(in_flight) + 7'(woken_count) - 7'(woken_skip);
  assign others_stop = 7'(port_budget) < port_need;
  assign stop = queue_stop || tag_stop;

  // SPARE TAG
  // While a thread is woken, a grant to another thread needs a tag beyond
  // its own, or it takes the tag that the woken thread's response frees.
  // The picker asks for one in the cycle in which the head is held.
  assign tag_spare = tag_budget > COUNT_WIDTH'(in_flight);

  for (genvar thread = 0; thread < 32; thread++) begin : g_thread_pc
    assign thread_pc[thread] = pc[thread];
  end

  veu_picker u_picker (
    .clk                  (clk),
    .core_reset           (core_reset),
    .round_robin_search   (round_robin_search),
    .unknown_search       (unknown_search),
    .idle                 (idle),
    .idle_turn_next       (idle_turn_next),
    .woken_head           (woken_head),
    .woken_valid          (woken_valid),
    .woken_fresh          (woken_fresh),
    .woken_late           (woken_late),
    .woken_hold           (woken_hold),
    .woken_skip           (woken_skip),
    .thread_pc            (thread_pc),
    .stop                 (stop),
    .others_stop          (others_stop),
    .tag_spare            (tag_spare),
    .ps_request           (ps_request),
    .wq_request           (wq_request),
    .cpl_request          (read_request),
    .grant                (grant),
    .grant_valid          (grant_valid),
    .grant_pc             (grant_pc),
    .woken_pop            (woken_pop),
    .ps_slot              (ps_slot),
    .cpl_slot             (cpl_slot)
  );

  veu_wake_queue u_wake_queue (
    .clk         (clk),
    .core_reset  (core_reset),
    .push        (wake),
    .push_thread (lookup_thread),
    .push_check  (wake_check),
    .push_hold   (wake_hold),
    .pop         (woken_leave),
    .head        (woken_head),
    .head_valid  (woken_valid),
    .head_fresh  (woken_fresh),
    .head_hold   (woken_hold),
    .head_check  (woken_checked),
    .late        (woken_late),
    .count       (woken_count)
  );

  assign read_slot = cpl_slot;

  always_comb begin
    grant_thread = '0;
    for (int thread = 0; thread < 32; thread++) begin
      grant_thread = grant_thread | ({5{grant[thread]}} & 5'(thread));
    end
  end

  // A program-store write takes the slot in which no thread is granted.
  assign ps_address = ps_slot ? ps_request_address[7:0] : grant_pc[7:0];
  assign ps_enable[0] = (grant_valid && !grant_pc[8]) || (ps_slot && !ps_request_address[8]);
  assign ps_enable[1] = (grant_valid && grant_pc[8]) || (ps_slot && ps_request_address[8]);
  assign ps_write = ps_slot;
  assign ps_write_data = ps_request_data;

  // FETCH STAGE REGISTERS
  logic [31:0] f_onehot;
  logic [4:0]  f_thread;
  logic [8:0]  f_pc;
  logic        f_completion_read;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      f_valid <= 1'b0;
      f_onehot <= '0;
      f_completion_read <= 1'b0;
    end else begin
      f_valid <= grant_valid;
      f_onehot <= grant;
      f_completion_read <= cpl_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      f_thread <= grant_thread;
      f_pc <= grant_pc;
    end
  end

  // DECODE
  logic [127:0] verb;
  logic [2:0]   f_register_a;
  logic [2:0]   f_register_b;
  logic         f_length_from_b;
  logic [2:0]   f_compare;
  logic         f_end;
  logic         f_chain;
  logic         f_uses_b;
  logic [10:0]  f_field_a;
  logic [10:0]  f_field_b;
  logic [7:0]   f_destination_mask;
  logic [7:0]   f_need;
  logic [8:0]   f_target;
  logic [8:0]   f_pc_next;
  logic         f_guess_target;
  logic         f_target_is_next;

  assign verb = f_pc[8] ? ps_read_data_1 : ps_read_data_0;
  assign f_register_a = verb[82:80];
  assign f_register_b = verb[85:83];
  assign f_length_from_b = verb[86];
  assign f_compare = verb[89:87];
  assign f_end = verb[90];
  assign f_chain = verb[91];
  assign f_uses_b = f_length_from_b || ((f_compare >= 3'd2) && (f_compare <= 3'd5));
  assign f_field_a = verb[112:102];
  assign f_field_b = verb[123:113];
  assign f_target = verb[101:93];
  assign f_pc_next = f_pc + 9'd1;

  // The next PC as the need cache is read for it in X, guessed from the
  // verb alone: an always branch and a backward conditional branch go to
  // the target, anything else to PC + 1.
  assign f_guess_target = (f_compare == 3'd1) || ((f_compare >= 3'd2) && (f_compare <= 3'd5) && (f_target < f_pc_next));
  assign f_target_is_next = (f_target == f_pc_next);

  assign f_destination_mask = (f_field_a[0] ? (8'h01 << {1'b0, f_field_a[10:9]}) : 8'h00)
                            | (f_field_b[0] ? (8'h01 << {1'b1, f_field_b[10:9]}) : 8'h00);

  always_comb begin
    f_need = f_destination_mask;
    f_need[f_register_a] = 1'b1;
    if (f_uses_b) begin
      f_need[f_register_b] = 1'b1;
    end
  end

  // SCOREBOARD CHECK
  // A register whose field is in the extract stage counts as written. The
  // field enters the writeback register at this edge and X bypasses it.
  logic [7:0] f_pending;
  logic       f_spent;
  logic [31:0] spent;
  logic       f_extract_here;
  logic [7:0] f_stop;
  logic       f_kill;
  logic       f_accept;

  always_comb begin
    f_pending = 8'h00;
    for (int thread = 0; thread < 32; thread++) begin
      f_pending = f_pending | (pending[thread] & {8{f_onehot[thread]}});
    end
  end

  assign f_spent = |(spent & f_onehot);
  assign f_extract_here = extract_valid && (extract_thread == f_thread);
  assign f_stop = f_need & f_pending & ~(f_extract_here ? extract_mask : 8'h00);
  assign f_kill = f_valid && f_spent;
  assign f_accept = f_valid && !f_spent && !(|f_stop);

  // REGISTER-FILE READ
  // The completion unit reads copy A bank 0 in the fetch cycle of its slot,
  // when no verb is in F.
  assign rf_a_read_address = f_completion_read ? {read_thread, read_register} : {f_thread, f_register_a[1:0]};
  assign rf_a_read_enable[0] = (f_valid && !f_register_a[2]) || f_completion_read;
  assign rf_a_read_enable[1] = f_valid && f_register_a[2];
  assign rf_b_read_address = {f_thread, f_register_b[1:0]};
  assign rf_b_read_enable[0] = f_valid && f_uses_b && !f_register_b[2];
  assign rf_b_read_enable[1] = f_valid && f_uses_b && f_register_b[2];

  // BYPASS SELECT
  // One-hot operand select for X, from register-file bank 0 or 1, writeback
  // lane A or B (the field now in extract) or last-written lane A or B (the
  // field being written now, whose read returns undefined data).
  function automatic logic [5:0] operand_select(input logic [2:0] register);
    logic lane;
    logic from_writeback;
    logic from_last;
    lane = register[2];
    from_writeback = extract_lane_valid[lane] && (extract_thread == f_thread) && (extract_lane_register[lane] == register[1:0]);
    from_last = writeback_lane_valid[lane] && (writeback_thread == f_thread) && (writeback_lane_register[lane] == register[1:0]);
    operand_select = 6'b000000;
    if (from_writeback) begin
      operand_select[2 + 32'(lane)] = 1'b1;
    end else if (from_last) begin
      operand_select[4 + 32'(lane)] = 1'b1;
    end else begin
      operand_select[32'(lane)] = 1'b1;
    end
  endfunction

  // EXECUTE STAGE REGISTERS
  logic [31:0] x_onehot;
  logic [4:0]  x_thread;
  logic [31:0] x_offset;
  logic [31:0] x_compare_immediate;
  logic [15:0] x_length_immediate;
  logic        x_length_from_b;
  logic [2:0]  x_compare;
  logic        x_end;
  logic        x_chain;
  logic        x_line;
  logic [8:0]  x_target;
  logic [8:0]  x_pc_next;
  logic [8:0]  x_guess_pc;
  logic        x_guess_target;
  logic        x_target_is_next;
  logic [10:0] x_field_a;
  logic [10:0] x_field_b;
  logic [7:0]  x_destination_mask;
  logic [5:0]  x_select_a;
  logic [5:0]  x_select_b;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      x_valid <= 1'b0;
      x_onehot <= '0;
    end else begin
      x_valid <= f_accept;
      x_onehot <= f_accept ? f_onehot : 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (f_accept) begin
      x_thread <= f_thread;
      x_offset <= verb[31:0];
      x_compare_immediate <= verb[63:32];
      x_length_immediate <= verb[79:64];
      x_length_from_b <= f_length_from_b;
      x_compare <= f_compare;
      x_end <= f_end;
      x_chain <= f_chain;
      x_line <= verb[92];
      x_target <= f_target;
      x_pc_next <= f_pc_next;
      x_guess_pc <= f_guess_target ? f_target : f_pc_next;
      x_guess_target <= f_guess_target;
      x_target_is_next <= f_target_is_next;
      x_field_a <= {f_field_a[0], f_field_a[5:1], f_field_a[8:6], f_field_a[10:9]};
      x_field_b <= {f_field_b[0], f_field_b[5:1], f_field_b[8:6], f_field_b[10:9]};
      x_destination_mask <= f_destination_mask;
      x_select_a <= operand_select(f_register_a);
      x_select_b <= operand_select(f_register_b);
    end
  end

  // OPERANDS
  logic [63:0] operand_a;
  logic [63:0] operand_b;
  logic [63:0] address;
  logic [15:0] length;
  logic        branch_taken;
  logic [8:0]  next_pc;

  assign operand_a = ({64{x_select_a[0]}} & rf_a_read_data_0)
                   | ({64{x_select_a[1]}} & rf_a_read_data_1)
                   | ({64{x_select_a[2]}} & writeback_lane_data[0])
                   | ({64{x_select_a[3]}} & writeback_lane_data[1])
                   | ({64{x_select_a[4]}} & last_lane_data[0])
                   | ({64{x_select_a[5]}} & last_lane_data[1]);

  assign operand_b = ({64{x_select_b[0]}} & rf_b_read_data_0)
                   | ({64{x_select_b[1]}} & rf_b_read_data_1)
                   | ({64{x_select_b[2]}} & writeback_lane_data[0])
                   | ({64{x_select_b[3]}} & writeback_lane_data[1])
                   | ({64{x_select_b[4]}} & last_lane_data[0])
                   | ({64{x_select_b[5]}} & last_lane_data[1]);

  veu_alu u_alu (
    .operand_a         (operand_a),
    .operand_b         (operand_b),
    .offset            (x_offset),
    .compare_immediate (x_compare_immediate),
    .length_immediate  (x_length_immediate),
    .length_from_b     (x_length_from_b),
    .compare           (x_compare),
    .address           (address),
    .length            (length),
    .branch_taken      (branch_taken)
  );

  assign next_pc = branch_taken ? x_target : x_pc_next;

  // REQUEST AND TAG ALLOCATION
  assign request_valid = x_valid;
  assign request_data = {35'd0, x_thread, 8'(next_tag), length, address};
  assign allocate = x_valid;
  assign allocate_thread = x_thread;
  assign allocate_field_a = x_field_a;
  assign allocate_field_b = x_field_b;
  assign allocate_end = x_end;
  assign allocate_line = x_line;
  assign allocate_chain = x_chain;

  // NEED CACHE
  // The registers touched by recently fetched verbs, direct mapped by the
  // low PC bits with the high PC bits as the tag. It is read in X at the
  // guessed next PC. A wrong guess is seen one cycle later, off the ALU
  // path, and the cache is then read again at the PC from the ALU.
  localparam int NEED_INDEX = 5;
  localparam int NEED_ENTRIES = 1 << NEED_INDEX;

  logic [NEED_ENTRIES-1:0] need_valid;
  logic [8:NEED_INDEX]     need_tag [NEED_ENTRIES];
  logic [7:0]              need_mask [NEED_ENTRIES];
  logic                    guess_hit;
  logic [7:0]              guess_need;
  logic [31:0]             issued_onehot;
  logic [8:0]              issued_pc;
  logic [NEED_INDEX-1:0]   retry_index;
  logic                    guess_wrong;
  logic                    retry_hit;
  logic [7:0]              retry_need;

  // A program-store write clears the entry of its address, as the verb
  // there changes.
  for (genvar entry = 0; entry < NEED_ENTRIES; entry++) begin : g_need
    logic fill_here;
    logic clear_here;
    logic entry_enable;
    logic entry_clk;
    logic valid_q;
    logic [8:NEED_INDEX] tag_q;
    logic [7:0] mask_q;

    assign fill_here = f_valid && (f_pc[NEED_INDEX-1:0] == NEED_INDEX'(entry));
    assign clear_here = ps_slot && (ps_request_address[NEED_INDEX-1:0] == NEED_INDEX'(entry));
    assign entry_enable = fill_here || clear_here || core_reset;

    veu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (core_reset) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= !clear_here;
      end
    end

    always_ff @(posedge entry_clk) begin
      tag_q <= f_pc[8:NEED_INDEX];
      mask_q <= f_need;
    end

    assign need_valid[entry] = valid_q;
    assign need_tag[entry] = tag_q;
    assign need_mask[entry] = mask_q;
  end

  assign guess_hit = need_valid[x_guess_pc[NEED_INDEX-1:0]] && (need_tag[x_guess_pc[NEED_INDEX-1:0]] == x_guess_pc[8:NEED_INDEX]);
  assign guess_need = need_mask[x_guess_pc[NEED_INDEX-1:0]];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      issued_onehot <= '0;
    end else begin
      issued_onehot <= x_onehot;
    end
  end

  // RETRY AFTER A WRONG GUESS
  // The guess is wrong when the branch went the other way and the two PCs
  // differ, which is known one gate after the ALU's compare. The need cache
  // is read again through a second copy of the PC's index bits, loaded in
  // every cycle so that synthesis keeps it apart, because one register
  // driving both reads slowed the wake path (design review row D5).
  always_ff @(posedge clk) begin
    if (x_valid) begin
      issued_pc <= next_pc;
      guess_wrong <= !x_target_is_next && (branch_taken != x_guess_target);
    end
  end

  always_ff @(posedge clk) begin
    retry_index <= next_pc[NEED_INDEX-1:0];
  end

  assign retry_hit = need_valid[issued_pc[NEED_INDEX-1:0]] && (need_tag[issued_pc[NEED_INDEX-1:0]] == issued_pc[8:NEED_INDEX]);
  assign retry_need = need_mask[retry_index];

  // HOP LIMITER
  veu_hop_limiter u_hop_limiter (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .launch        (launch),
    .launch_thread (launch_thread),
    .launch_budget (launch_budget),
    .issue         (x_valid),
    .issue_thread  (x_onehot),
    .spent         (spent),
    .report_thread (info_thread),
    .report_hops   (info_hops)
  );

  // PER-THREAD NEXT STATE
  logic [31:0] wake_thread;
  logic [31:0] keep_thread;
  logic        woken_keep;

  for (genvar thread = 0; thread < 32; thread++) begin : g_thread
    logic                 launch_here;
    logic                 run_here;
    logic                 take_here;
    logic                 free_here;
    logic                 fetch_here;
    logic                 issue_here;
    logic                 lookup_here;
    logic                 extract_here;
    logic                 writeback_here;
    logic [2:0]           state_now;
    logic                 parked_now;
    logic [2:0]           state_next;
    logic [6:0]           outstanding_next;
    logic [7:0]           pending_next;
    logic                 parked_next;
    logic [7:0]           arriving_mask;
    logic                 eligible_base;
    logic                 retry_here;
    logic [7:0]           need_held;
    logic                 known_held;
    logic [7:0]           need_now;
    logic                 known_now;
    logic                 ready_state;
    logic                 free_held;
    logic                 free_guess;
    logic [7:0]           need_wake;
    logic [7:0]           guess_wake;
    logic [7:0]           extract_field;
    logic                 wake_waiting;
    logic                 wake_fetched;
    logic                 wake_issued;
    logic                 rewake_here;
    logic                 unknown_wait;
    logic                 round_robin_next;
    logic                 woken_next;
    logic                 idle_next;
    logic                 context_enable;
    logic                 context_clk;
    logic                 scoreboard_enable;
    logic                 scoreboard_clk;
    logic [7:0]           pending_q;
    logic [7:0]           next_need_q;
    logic                 next_known_q;
    logic [8:0]           pc_q;
    logic [15:0]          cookie_q;
    logic                 end_field_a_enable_q;
    logic                 end_line_q;
    logic [1:0]           end_field_a_register_q;

    assign launch_here = launch && (launch_thread == 5'(thread));
    assign run_here = run && (run_thread == 5'(thread));
    assign take_here = take && (take_thread == 5'(thread));
    assign free_here = free && (free_thread == 5'(thread));
    assign fetch_here = f_onehot[thread];
    assign issue_here = x_onehot[thread];
    assign lookup_here = lookup_hit && (lookup_thread == 5'(thread));
    assign extract_here = extract_valid && (extract_thread == 5'(thread));
    assign writeback_here = writeback_valid && (writeback_thread == 5'(thread));

    assign state_now = state[thread];
    assign parked_now = parked[thread];

    always_comb begin
      state_next = state_now;
      if (launch_here) begin
        state_next = STATE_LAUNCH;
      end else if (run_here) begin
        state_next = STATE_RUN;
      end else if (fetch_here && f_kill) begin
        state_next = STATE_DRAIN;
      end else if (issue_here && x_end) begin
        state_next = STATE_DRAIN;
      end else if (take_here) begin
        state_next = STATE_COMPLETE;
      end else if (free_here) begin
        state_next = STATE_FREE;
      end
    end

    assign outstanding_next = outstanding[thread] + 7'(issue_here) - 7'(writeback_here);

    always_comb begin
      pending_next = pending_q;
      if (extract_here) begin
        pending_next = pending_next & ~extract_mask;
      end
      if (issue_here) begin
        pending_next = pending_next | x_destination_mask;
      end
      if (launch_here) begin
        pending_next = 8'h00;
      end
    end

    always_comb begin
      parked_next = parked_now;
      if (lookup_here && lookup_chain) begin
        parked_next = 1'b0;
      end
      if (issue_here && x_chain) begin
        parked_next = 1'b1;
      end
      if (launch_here) begin
        parked_next = 1'b0;
      end
    end

    // NEXT VERB NEED
    // The registers that the thread's next verb touches: from the verb
    // itself when it is refused at F, and from the need cache when the
    // previous verb issues or one cycle later after a wrong guess. After a
    // miss, a launch or a program-store write the mask is not known.
    assign retry_here = issued_onehot[thread] && guess_wrong;
    assign need_held = fetch_here ? f_need : (retry_here ? retry_need : next_need_q);
    assign known_held = fetch_here || (retry_here ? retry_hit : next_known_q);
    assign need_now = issue_here ? guess_need : need_held;
    assign known_now = issue_here ? guess_hit : known_held;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        next_known_q <= 1'b0;
      end else if (launch_here || ps_slot) begin
        next_known_q <= 1'b0;
      end else begin
        next_known_q <= known_now;
      end
    end

    always_ff @(posedge clk) begin
      if (fetch_here || issue_here || retry_here) begin
        next_need_q <= need_now;
      end
    end


    // ELIGIBILITY
    // Computed one cycle ahead, so the picker starts from a flop. A thread
    // whose next verb touches a pending register is not picked, so it loses
    // no slot at F. The response in lookup now is in extract next cycle,
    // which counts as written for this test. A next verb that is not known
    // is taken as free, and F refuses it if it is not.
    assign arriving_mask = lookup_here ? lookup_mask : 8'h00;
    assign ready_state = (state_next == STATE_RUN) && !parked_next && !(fetch_here && f_accept);
    assign free_held = !(known_held && (|(need_held & pending_next & ~arriving_mask)));
    assign free_guess = !(guess_hit && (|(guess_need & pending_next & ~arriving_mask)));
    assign eligible_base = ready_state && (issue_here ? free_guess : free_held);

    // WAKE
    // A thread is woken by a response with a field that its next verb
    // touches (any field when that is not known) and after which the verb
    // is free, or by the response of its chain verb. Every other thread
    // stays in round robin, because nothing it sends waits for the
    // response. A thread picked now meets the field in extract at F, so it
    // is not woken. A thread whose verb is accepted at F or is in X has no
    // known next verb yet, so any field wakes it, and it is checked once
    // that verb has been in X (below).
    // A head that fails its check in this cycle can be woken again by the
    // response in lookup now, which the check made in X could not see. It
    // goes back into the queue behind the others.
    assign rewake_here = issued_onehot[thread] && woken_skip;
    assign need_wake = known_held ? need_held : 8'hff;
    assign wake_waiting = ready_state && free_held && !issue_here && (lookup_chain || (|(need_wake & lookup_mask)));
    assign wake_fetched = fetch_here && f_accept && !f_end && !f_chain && (|lookup_mask);
    assign wake_issued = issue_here && ready_state && (|lookup_mask);
    assign wake_thread[thread] = lookup_here && (!woken[thread] || rewake_here) && !grant[thread] && (wake_waiting || wake_fetched || wake_issued);
    assign woken_next = (woken[thread] && !grant[thread] && !(issued_onehot[thread] && woken_skip)) || wake_thread[thread];

    // The need cache's guess in X tells whether the next verb uses the
    // field and is free. The field arrives in lookup for a thread woken in
    // X and is in extract for one woken in F.
    assign guess_wake = guess_hit ? guess_need : 8'hff;
    assign extract_field = extract_here ? extract_mask : 8'h00;
    assign keep_thread[thread] = issue_here && free_guess && (|(guess_wake & (arriving_mask | extract_field)));
    assign idle_next = eligible_base && !grant[thread] && !woken_next && (outstanding_next == 7'd0);

    // A thread whose next verb is not known and that has reads outstanding
    // is picked only when round robin has nobody, because F would likely
    // refuse the verb and lose the slot. Its next field response wakes it.
    assign unknown_wait = !known_now && (outstanding_next != 7'd0);
    assign round_robin_next = eligible_base && !grant[thread] && !woken_next && !unknown_wait;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        state[thread] <= STATE_FREE;
        outstanding[thread] <= '0;
        parked[thread] <= 1'b0;
        killed[thread] <= 1'b0;
        round_robin_search[thread] <= 1'b0;
        unknown_search[thread] <= 1'b0;
        idle[thread] <= 1'b0;
        woken[thread] <= 1'b0;
        thread_done[thread] <= 1'b0;
      end else begin
        state[thread] <= state_next;
        outstanding[thread] <= launch_here ? 7'd0 : outstanding_next;
        parked[thread] <= parked_next;
        woken[thread] <= woken_next;
        round_robin_search[thread] <= idle_turn_next ? idle_next : round_robin_next;
        unknown_search[thread] <= eligible_base && !grant[thread] && !woken_next && unknown_wait;
        idle[thread] <= idle_next;
        thread_done[thread] <= (state_next == STATE_DRAIN) && (outstanding_next == 7'd0);
        if (launch_here) begin
          killed[thread] <= 1'b0;
        end else if (fetch_here && f_kill) begin
          killed[thread] <= 1'b1;
        end
      end
    end

    // SCOREBOARD
    assign scoreboard_enable = launch_here || fetch_here || issue_here || extract_here || core_reset;

    veu_clock_gate u_scoreboard_gate (
      .clk         (clk),
      .enable      (scoreboard_enable),
      .test_enable (scan_en),
      .gated_clk   (scoreboard_clk)
    );

    always_ff @(posedge scoreboard_clk) begin
      if (core_reset) begin
        pending_q <= 8'h00;
      end else begin
        pending_q <= pending_next;
      end
    end

    assign pending[thread] = pending_q;

    // CONTEXT
    assign context_enable = launch_here || issue_here || core_reset;

    veu_clock_gate u_context_gate (
      .clk         (clk),
      .enable      (context_enable),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk) begin
      if (launch_here) begin
        pc_q <= launch_pc;
        cookie_q <= launch_cookie;
      end else if (issue_here) begin
        pc_q <= next_pc;
      end
    end

    always_ff @(posedge context_clk) begin
      if (core_reset) begin
        end_field_a_enable_q <= 1'b0;
        end_line_q <= 1'b0;
      end else if (issue_here && x_end) begin
        end_field_a_enable_q <= x_field_a[10];
        end_line_q <= x_line;
      end
    end

    always_ff @(posedge context_clk) begin
      if (issue_here && x_end) begin
        end_field_a_register_q <= x_field_a[1:0];
      end
    end

    assign pc[thread] = pc_q;
    assign cookie[thread] = cookie_q;
    assign end_field_a_enable[thread] = end_field_a_enable_q;
    assign end_line[thread] = end_line_q;
    assign end_field_a_register[thread] = end_field_a_register_q;

    assign thread_free[thread] = (state[thread] == STATE_FREE);
  end

  // At most one response is looked up per cycle, so at most one thread wakes.
  assign wake = |wake_thread;
  assign wake_check = |(wake_thread & x_onehot);
  assign wake_hold = f_accept && (|(wake_thread & f_onehot));

  // CHECK OF A HEAD WOKEN IN F OR X
  // The check uses the guess made in X and, in the next cycle, whether that
  // guess was right. A head that fails it leaves the queue without a grant
  // and goes back to round robin, so F does not refuse its verb and lose
  // the slot. After a wrong guess the test was made for another verb, so
  // the head is granted. A head woken in F is still in X in its first
  // cycle in the queue, where its PC is not yet written, so the picker
  // holds it for that cycle and checks it in the next, its due cycle.
  always_ff @(posedge clk) begin
    woken_keep <= |keep_thread;
  end

  assign woken_skip = woken_checked && !woken_keep && !guess_wrong;
  assign woken_leave = woken_pop || woken_skip;

  // COMPLETION INFO
  assign info_killed = killed[info_thread];
  assign info_cookie = cookie[info_thread];
  assign info_field_a_enable = end_field_a_enable[info_thread];
  assign info_field_a_register = end_field_a_register[info_thread];
  assign info_line = end_line[info_thread];

endmodule
