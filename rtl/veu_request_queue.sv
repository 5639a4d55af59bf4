// Four-entry request queue whose head register drives the transport request port.
module veu_request_queue #(
  parameter int  NUM_TAGS     = 32,
  localparam int COUNT_WIDTH  = $clog2(NUM_TAGS + 1),
  localparam int BUDGET_WIDTH = $clog2(NUM_TAGS + 8)
) (
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    enqueue,
  input  logic [127:0]            enqueue_data,
  input  logic                    response_hit,    // a response for an outstanding read is captured at this edge
  input  logic                    lookup_hit,      // the response captured at the last edge hit
  input  logic                    aged_read,       // a read outstanding for NUM_TAGS - 1 cycles
  input  logic                    treq_ready,
  output logic                    treq_valid,
  output logic [127:0]            treq_data,
  output logic [2:0]              count,           // head plus waiting entries
  output logic [BUDGET_WIDTH-1:0] port_budget      // requests the port can take in the next cycles
);

  logic [127:0] entry [3];
  logic [1:0]   read_pointer;
  logic [1:0]   write_pointer;
  logic [1:0]   waiting;
  logic         head_full;
  logic         head_load;
  logic         taken;
  logic         from_queue;
  logic         bypass;
  logic [127:0] next_data;
  logic         next_valid;
  logic [1:0]   waiting_next;

  // READS OUTSTANDING AT THE PORT
  // The register counts reads taken and not yet looked up, so it is fed
  // from flops. A read stops being outstanding at the edge that captures
  // its response, one cycle before its look-up, so the count at the port
  // is the register less the look-up in this cycle. The limit tests for the
  // count after this edge are formed from flops, so treq_ready and the
  // response hit each meet a mux only.
  logic [COUNT_WIDTH-1:0] sent_count;
  logic [COUNT_WIDTH-1:0] port_count;
  logic                   room_if_taken;
  logic                   room_if_kept;
  logic                   room_hit;
  logic                   room_miss;

  assign taken = treq_valid && treq_ready;
  assign port_count = sent_count - COUNT_WIDTH'(lookup_hit);
  assign room_if_taken = (port_count < COUNT_WIDTH'(NUM_TAGS - 1));
  assign room_if_kept = (port_count < COUNT_WIDTH'(NUM_TAGS));

  assign room_hit = !taken || room_if_kept;
  assign room_miss = taken ? room_if_taken : room_if_kept;

  // HEAD REGISTER
  // treq_ready selects the load directly. The candidate word is formed from
  // flops and the X stage beforehand, so the ready input meets one mux. A
  // request that the port limit holds stays in the head, which is full but
  // not valid, and is not loaded again. The valid flop takes one of two
  // values formed beforehand, and the response hit, the latest input,
  // selects between them.
  assign head_load = !head_full || taken;
  assign from_queue = (waiting != 2'd0);
  assign next_data = from_queue ? entry[read_pointer] : enqueue_data;
  assign next_valid = from_queue || enqueue;
  assign bypass = head_load && !from_queue;

  logic valid_if_hit;
  logic valid_if_miss;

  assign valid_if_hit = head_load ? (next_valid && room_hit) : room_hit;
  assign valid_if_miss = head_load ? (next_valid && room_miss) : room_miss;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_full <= 1'b0;
      treq_valid <= 1'b0;
    end else begin
      if (head_load) begin
        head_full <= next_valid;
      end
      treq_valid <= response_hit ? valid_if_hit : valid_if_miss;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      treq_data <= next_data;
    end
  end

  // PORT BUDGET
  // A request granted now reaches the head three cycles later, and while
  // every outstanding read is younger than NUM_TAGS - 1 cycles, which holds
  // whenever the round trip is below NUM_TAGS, it may count on the five
  // responses due by the time it can leave, so that the spare tags keep one
  // verb per cycle. Once a read is older, the grants stay within the port,
  // so that none of them waits at the head ahead of a woken thread's
  // request. The budget is NUM_TAGS plus that allowance, less the reads
  // outstanding and the requests in the queue. A response counts only from
  // the cycle after its capture, so that the port slot it frees goes to the
  // thread that it wakes.
  localparam int SUM_WIDTH = BUDGET_WIDTH + 2;
  localparam int ALLOWANCE = 5;

  logic                   old_read;
  logic [COUNT_WIDTH-1:0] old_lately;
  logic [2:0]             count_if_load;
  logic [2:0]             count_if_hold;
  logic [2:0]             count_kept;
  logic [SUM_WIDTH-1:0]   budget_base;
  logic [SUM_WIDTH-1:0]   budget_taken;
  logic [SUM_WIDTH-1:0]   budget_kept;

  function automatic logic [BUDGET_WIDTH-1:0] clamp(input logic [SUM_WIDTH-1:0] value);
    clamp = value[SUM_WIDTH-1] ? '0 : BUDGET_WIDTH'(value);
  endfunction

  // The allowance stays off for NUM_TAGS cycles after an old read, because
  // a round trip that varies around NUM_TAGS would otherwise switch it on
  // and off, and each switch on commits grants that wait at the head.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      old_read <= 1'b0;
      old_lately <= '0;
    end else begin
      old_read <= aged_read;
      if (old_read) begin
        old_lately <= COUNT_WIDTH'(NUM_TAGS);
      end else if (old_lately != '0) begin
        old_lately <= old_lately - COUNT_WIDTH'(1);
      end
    end
  end

  assign count_if_load = 3'(waiting + 2'(enqueue && from_queue) - 2'(from_queue)) + 3'(next_valid);
  assign count_if_hold = 3'(waiting + 2'(enqueue)) + 3'(head_full);
  assign count_kept = head_full ? count_if_hold : count_if_load;
  assign budget_base = SUM_WIDTH'(NUM_TAGS) + ((old_read || (old_lately != '0)) ? SUM_WIDTH'(0) : SUM_WIDTH'(ALLOWANCE)) - SUM_WIDTH'(port_count);
  assign budget_taken = budget_base - SUM_WIDTH'(1) - SUM_WIDTH'(count_if_load);
  assign budget_kept = budget_base - SUM_WIDTH'(count_kept);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sent_count <= '0;
      port_budget <= '0;
    end else begin
      sent_count <= sent_count + COUNT_WIDTH'(taken) - COUNT_WIDTH'(lookup_hit);
      port_budget <= taken ? clamp(budget_taken) : clamp(budget_kept);
    end
  end

  // WAITING ENTRIES
  // The entry at the write pointer is written on every enqueue, and the
  // pointer only moves when the word did not go straight to the head. The
  // picker's stop keeps that entry free.
  always_ff @(posedge clk) begin
    if (enqueue) begin
      entry[write_pointer] <= enqueue_data;
    end
  end

  assign waiting_next = waiting + 2'(enqueue && !bypass) - 2'(head_load && from_queue);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      waiting <= '0;
      count <= '0;
    end else begin
      if (enqueue && !bypass) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      if (head_load && from_queue) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
      waiting <= waiting_next;
      count <= 3'(waiting_next) + 3'(head_load ? next_valid : head_full);
    end
  end

endmodule
