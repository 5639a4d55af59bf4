// Completion unit that builds header and line beats for the completion FIFO.
module veu_completion (
  input  logic                 clk,
  input  logic                 core_reset,

  // threads that have drained
  input  logic [31:0]          thread_done,
  output logic                 take,
  output logic [4:0]           take_thread,
  output logic                 free,
  output logic [4:0]           free_thread,

  // context of the thread being completed
  output logic [4:0]           info_thread,
  input  logic                 info_killed,
  input  logic [15:0]          info_cookie,
  input  logic [15:0]          info_hops,
  input  logic                 info_field_a_enable,
  input  logic [1:0]           info_field_a_register,
  input  logic                 info_line,

  // field A read from register-file copy A in a host slot
  output logic                 read_request,
  output logic [4:0]           read_thread,
  output logic [1:0]           read_register,
  input  logic                 read_slot,
  input  logic [63:0]          read_data,

  // end verb's line in the response buffer
  output logic                 rb_read_enable,
  output logic [5:0]           rb_read_address,
  input  logic [255:0]         rb_read_data,

  // error and status completions from ingress
  input  logic                 host_completion_valid,
  input  logic [127:0]         host_completion_header,
  output logic                 host_completion_ready,

  // beats towards the host link
  output logic                 cbeat_valid,
  output logic [127:0]         cbeat_data,
  output logic                 cbeat_last,
  input  logic                 cbeat_ready,
  input  logic                 cpl_flush
);

  typedef enum logic [3:0] {
    IDLE,
    INFO,
    READ_SLOT,
    READ_ADDRESS,
    READ_DATA,
    HEADER,
    LINE_ADDRESS,
    LINE_LOAD,
    LINE_SEND,
    FINISH
  } completion_state_t;

  completion_state_t state;

  logic        host_buffer_valid;
  logic [127:0] host_buffer;
  logic        host_turn;
  logic        from_host;
  logic        started;
  logic        second_half;
  logic        beat_valid;
  logic        beat_taken;
  logic        abort;
  logic [4:0]  thread;
  logic        killed;
  logic        line;
  logic [15:0] cookie;
  logic [15:0] hops;
  logic [1:0]  field_a_register;
  logic        field_a_read;

  // HOST COMPLETION BUFFER
  assign host_completion_ready = !host_buffer_valid;

  // THREAD SELECT
  logic [31:0] round_robin_mask;
  logic [31:0] masked;
  logic [31:0] masked_through;
  logic [31:0] done_through;
  logic [31:0] pick;
  logic [31:0] pick_through;
  logic        choose_host;
  logic        choose_thread;

  assign masked = thread_done & round_robin_mask;

  veu_prefix_or #(
    .WIDTH (32)
  ) u_masked_through (
    .in_bits (masked),
    .through (masked_through)
  );

  veu_prefix_or #(
    .WIDTH (32)
  ) u_done_through (
    .in_bits (thread_done),
    .through (done_through)
  );

  veu_prefix_or #(
    .WIDTH (32)
  ) u_pick_through (
    .in_bits (pick),
    .through (pick_through)
  );

  assign pick = masked_through[31] ? (masked & ~{masked_through[30:0], 1'b0}) : (thread_done & ~{done_through[30:0], 1'b0});

  always_comb begin
    take_thread = '0;
    for (int index = 0; index < 32; index++) begin
      take_thread = take_thread | ({5{pick[index]}} & 5'(index));
    end
  end

  assign choose_host = (state == IDLE) && host_buffer_valid && (host_turn || !done_through[31]);
  assign choose_thread = (state == IDLE) && !choose_host && done_through[31];
  assign take = choose_thread;

  // BEAT HANDSHAKE
  // No beat is offered while the host side is flushed. A completion that
  // has already sent a beat is dropped, and its thread is freed.
  // One not yet started is offered again after the flush.
  assign cbeat_valid = beat_valid && !cpl_flush;
  assign beat_taken = cbeat_valid && cbeat_ready;
  assign abort = cpl_flush && started;

  // HEADER
  logic [3:0]   status;
  logic [127:0] thread_header;
  logic [63:0]  header_value;

  assign status = killed ? 4'd1 : 4'd0;
  assign header_value = field_a_read ? read_data : 64'd0;
  assign thread_header = {header_value, 16'd0, cookie, hops, 3'd0, thread, 3'd0, line, status};

  // REQUESTS TO OTHER UNITS
  assign info_thread = thread;
  assign read_request = (state == READ_SLOT);
  assign read_thread = thread;
  assign read_register = field_a_register;
  assign rb_read_enable = (state == LINE_ADDRESS);
  assign rb_read_address = {1'b0, thread};
  assign free = (state == FINISH) && !from_host;
  assign free_thread = thread;

  // CONTROL
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= IDLE;
      host_buffer_valid <= 1'b0;
      host_turn <= 1'b0;
      from_host <= 1'b0;
      started <= 1'b0;
      second_half <= 1'b0;
      beat_valid <= 1'b0;
      round_robin_mask <= '0;
      line <= 1'b0;
    end else begin
      if (host_completion_valid && host_completion_ready) begin
        host_buffer_valid <= 1'b1;
      end

      if (beat_taken) begin
        beat_valid <= 1'b0;
        started <= 1'b1;
      end

      case (state)
        IDLE: begin
          started <= 1'b0;
          second_half <= 1'b0;
          if (choose_host) begin
            line <= 1'b0;
            host_buffer_valid <= 1'b0;
            host_turn <= 1'b0;
            from_host <= 1'b1;
            beat_valid <= 1'b1;
            state <= HEADER;
          end else if (choose_thread) begin
            host_turn <= 1'b1;
            from_host <= 1'b0;
            round_robin_mask <= pick_through & ~pick;
            state <= INFO;
          end
        end

        INFO: begin
          line <= !info_killed && info_line;
          if (!info_killed && info_field_a_enable) begin
            state <= READ_SLOT;
          end else begin
            state <= READ_DATA;
          end
        end

        READ_SLOT: begin
          if (read_slot) begin
            state <= READ_ADDRESS;
          end
        end

        READ_ADDRESS: begin
          state <= READ_DATA;
        end

        READ_DATA: begin
          beat_valid <= 1'b1;
          state <= HEADER;
        end

        HEADER: begin
          if (abort) begin
            beat_valid <= 1'b0;
            state <= FINISH;
          end else if (beat_taken && line) begin
            state <= LINE_ADDRESS;
          end else if (beat_taken) begin
            state <= FINISH;
          end
        end

        LINE_ADDRESS: begin
          if (abort) begin
            state <= FINISH;
          end else begin
            state <= LINE_LOAD;
          end
        end

        LINE_LOAD: begin
          if (abort) begin
            state <= FINISH;
          end else begin
            beat_valid <= 1'b1;
            state <= LINE_SEND;
          end
        end

        LINE_SEND: begin
          if (abort) begin
            beat_valid <= 1'b0;
            state <= FINISH;
          end else if (beat_taken && second_half) begin
            state <= FINISH;
          end else if (beat_taken) begin
            second_half <= 1'b1;
            state <= LINE_ADDRESS;
          end
        end

        FINISH: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (host_completion_valid && host_completion_ready) begin
      host_buffer <= host_completion_header;
    end
  end

  always_ff @(posedge clk) begin
    if (choose_thread) begin
      thread <= take_thread;
    end
  end

  always_ff @(posedge clk) begin
    if (state == INFO) begin
      killed <= info_killed;
      cookie <= info_cookie;
      hops <= info_hops;
      field_a_register <= info_field_a_register;
      field_a_read <= !info_killed && info_field_a_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (choose_host) begin
      cbeat_data <= host_buffer;
      cbeat_last <= 1'b1;
    end else if (state == READ_DATA) begin
      cbeat_data <= thread_header;
      cbeat_last <= !line;
    end else if (state == LINE_LOAD) begin
      cbeat_data <= second_half ? rb_read_data[255:128] : rb_read_data[127:0];
      cbeat_last <= second_half;
    end
  end

endmodule
