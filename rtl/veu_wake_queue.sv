// Threads woken by responses, in the order of their wakes.
module veu_wake_queue (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        push,
  input  logic [4:0]  push_thread,
  input  logic        push_check,      // pushed thread is in X
  input  logic        push_hold,       // pushed thread is in F
  input  logic        pop,
  output logic [31:0] head,            // one-hot, zero when empty
  output logic        head_valid,
  output logic        head_fresh,      // head was pushed in the previous cycle
  output logic        head_hold,       // head is in X
  output logic        head_check,      // head left X in the previous cycle
  output logic        late,            // three or more waiting
  output logic [5:0]  count
);

  logic [4:0] entry [32];
  logic [4:0] read_pointer;
  logic [4:0] write_pointer;
  logic [5:0] remaining;
  logic [5:0] count_next;
  logic [4:0] head_thread_next;
  logic       head_valid_next;
  logic       popped;

  // A thread is in the queue at most once, because the sequencer keeps a
  // woken flag for each thread and pushes only threads without one.
  assign popped = pop && head_valid;
  assign remaining = count - 6'(popped);
  assign count_next = remaining + 6'(push);

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_thread;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      read_pointer <= read_pointer + 5'(popped);
      write_pointer <= write_pointer + 5'(push);
      count <= count_next;
    end
  end

  // HEAD
  always_comb begin
    head_valid_next = 1'b1;
    if (remaining == 6'd0) begin
      head_thread_next = push_thread;
      head_valid_next = push;
    end else if (popped) begin
      head_thread_next = entry[read_pointer + 5'd1];
    end else begin
      head_thread_next = entry[read_pointer];
    end
  end

  // At most one push a cycle, so with three or more waiting the head was
  // pushed at least three cycles ago.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      head <= '0;
      head_valid <= 1'b0;
      head_fresh <= 1'b0;
      head_hold <= 1'b0;
      head_check <= 1'b0;
      late <= 1'b0;
    end else begin
      head <= head_valid_next ? (32'd1 << head_thread_next) : 32'd0;
      head_valid <= head_valid_next;
      head_fresh <= push && (remaining == 6'd0);
      head_hold <= push && push_hold && (remaining == 6'd0);
      head_check <= (push && push_check && (remaining == 6'd0)) || head_hold;
      late <= (count_next >= 6'd3);
    end
  end

endmodule
