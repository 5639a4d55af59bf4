// Core side of ingress with packet decode, the host write queue and the bad-packet counter.
module veu_ingress (
  input  logic         clk,
  input  logic         core_reset,

  // packets from the host link
  input  logic         pkt_valid,
  input  logic [2:0]   pkt_kind,
  input  logic [8:0]   pkt_addr,
  input  logic [127:0] pkt_payload,
  output logic         pkt_pop,

  input  logic [31:0]  thread_free,
  input  logic [15:0]  stray_count,

  // program-store write
  output logic         ps_request,
  output logic [8:0]   ps_address,
  output logic [127:0] ps_data,
  input  logic         ps_slot,

  // register-file host write
  output logic         wq_request,
  output logic         host_write_valid,
  output logic [4:0]   host_write_thread,
  output logic [2:0]   host_write_register,
  output logic [63:0]  host_write_data,
  input  logic         host_write_done,

  // thread launch
  output logic         launch,
  output logic [4:0]   launch_thread,
  output logic [8:0]   launch_pc,
  output logic [15:0]  launch_budget,
  output logic [15:0]  launch_cookie,
  output logic         run,
  output logic [4:0]   run_thread,

  // error and status completions
  output logic         host_completion_valid,
  output logic [127:0] host_completion_header,
  input  logic         host_completion_ready
);

  localparam logic [2:0] KIND_PROGRAM = 3'd1;
  localparam logic [2:0] KIND_LAUNCH = 3'd2;
  localparam logic [2:0] KIND_REGISTER = 3'd3;
  localparam logic [2:0] KIND_STATUS = 3'd4;

  localparam logic [3:0] STATUS_LAUNCH_REFUSED = 4'd2;
  localparam logic [3:0] STATUS_WRITE_REFUSED = 4'd3;
  localparam logic [3:0] STATUS_STATUS = 4'd4;

  // PACKET REGISTER
  logic         packet_valid;
  logic [2:0]   packet_kind;
  logic [8:0]   packet_address;
  logic [127:0] packet_payload;
  logic         consume;

  assign pkt_pop = pkt_valid && (!packet_valid || consume);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      packet_valid <= 1'b0;
    end else if (!packet_valid || consume) begin
      packet_valid <= pkt_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pkt_pop) begin
      packet_kind <= pkt_kind;
      packet_address <= pkt_addr;
      packet_payload <= pkt_payload;
    end
  end

  // DECODE
  logic [4:0]  packet_thread;
  logic [15:0] packet_cookie;
  logic        target_free;
  logic        is_program;
  logic        is_launch;
  logic        is_register;
  logic        is_status;
  logic        is_bad;
  logic        queue_space;
  logic        accept_write;
  logic        refuse_write;
  logic        send_status;
  logic [15:0] bad_count;

  assign packet_thread = packet_payload[12:8];
  assign packet_cookie = packet_payload[63:48];
  assign target_free = thread_free[packet_thread];

  assign is_program = packet_valid && (packet_kind == KIND_PROGRAM);
  assign is_launch = packet_valid && (packet_kind == KIND_LAUNCH);
  assign is_register = packet_valid && (packet_kind == KIND_REGISTER);
  assign is_status = packet_valid && (packet_kind == KIND_STATUS);
  assign is_bad = packet_valid && !is_program && !is_launch && !is_register && !is_status;

  assign accept_write = (is_launch || is_register) && target_free && queue_space;
  assign refuse_write = (is_launch || is_register) && !target_free && host_completion_ready;
  assign send_status = is_status && host_completion_ready;
  assign consume = (is_program && ps_slot) || accept_write || refuse_write || send_status || is_bad;

  // PROGRAM-STORE WRITE
  assign ps_request = is_program;
  assign ps_address = packet_address;
  assign ps_data = packet_payload;

  // LAUNCH
  // The context is set at decode and the thread runs once r0 is written.
  assign launch = is_launch && accept_write;
  assign launch_thread = packet_thread;
  assign launch_pc = packet_payload[24:16];
  assign launch_budget = packet_payload[47:32];
  assign launch_cookie = packet_cookie;

  // ERROR AND STATUS COMPLETIONS
  logic [3:0]  host_status;
  logic [63:0] host_value;
  logic [7:0]  host_thread;

  assign host_completion_valid = refuse_write || send_status;
  assign host_status = is_status ? STATUS_STATUS : (is_launch ? STATUS_LAUNCH_REFUSED : STATUS_WRITE_REFUSED);
  assign host_value = is_status ? {32'd0, bad_count, stray_count} : 64'd0;
  assign host_thread = is_status ? 8'd0 : {3'd0, packet_thread};
  assign host_completion_header = {host_value, 16'd0, packet_cookie, 16'd0, host_thread, 4'd0, host_status};

  // BAD PACKETS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      bad_count <= '0;
    end else if (is_bad && (bad_count != 16'hffff)) begin
      bad_count <= bad_count + 16'd1;
    end
  end

  // WRITE QUEUE
  // Two entries, entry 0 at the head. The head writes both register-file
  // copies in the first cycle in which no field is written to its bank.
  // While it waits it asks the picker for issue slots, because each slot
  // given up removes one response, and so one field write, a round trip later.
  logic [1:0]  entry_valid;
  logic [1:0]  entry_launch;
  logic [4:0]  entry_thread [2];
  logic [2:0]  entry_register [2];
  logic [63:0] entry_value [2];
  logic        pop_head;
  logic [1:0]  kept_valid;
  logic        write_to_0;
  logic        write_to_1;

  assign pop_head = host_write_done;
  assign queue_space = pop_head || !entry_valid[1];
  assign wq_request = entry_valid[0];

  assign host_write_valid = entry_valid[0];
  assign host_write_thread = entry_thread[0];
  assign host_write_register = entry_register[0];
  assign host_write_data = entry_value[0];

  assign run = pop_head && entry_launch[0];
  assign run_thread = entry_thread[0];

  // Entries left after this cycle's pop, before the push.
  assign kept_valid[0] = pop_head ? entry_valid[1] : entry_valid[0];
  assign kept_valid[1] = pop_head ? 1'b0 : entry_valid[1];
  assign write_to_0 = accept_write && !kept_valid[0];
  assign write_to_1 = accept_write && kept_valid[0];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      entry_valid <= 2'b00;
    end else begin
      entry_valid[0] <= kept_valid[0] || write_to_0;
      entry_valid[1] <= kept_valid[1] || write_to_1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_to_0) begin
      entry_launch[0] <= is_launch;
      entry_thread[0] <= packet_thread;
      entry_register[0] <= is_launch ? 3'd0 : packet_payload[18:16];
      entry_value[0] <= packet_payload[127:64];
    end else if (pop_head) begin
      entry_launch[0] <= entry_launch[1];
      entry_thread[0] <= entry_thread[1];
      entry_register[0] <= entry_register[1];
      entry_value[0] <= entry_value[1];
    end
  end

  always_ff @(posedge clk) begin
    if (write_to_1) begin
      entry_launch[1] <= is_launch;
      entry_thread[1] <= packet_thread;
      entry_register[1] <= is_launch ? 3'd0 : packet_payload[18:16];
      entry_value[1] <= packet_payload[127:64];
    end
  end

endmodule
