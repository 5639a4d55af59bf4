// Four-entry request queue whose head register drives the transport request port.
module veu_request_queue (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         enqueue,
  input  logic [127:0] enqueue_data,
  input  logic         treq_ready,
  output logic         treq_valid,
  output logic [127:0] treq_data,
  output logic [2:0]   count            // head plus waiting entries
);

  logic [127:0] entry [3];
  logic [1:0]   read_pointer;
  logic [1:0]   write_pointer;
  logic [1:0]   waiting;
  logic         head_load;
  logic         from_queue;
  logic         bypass;
  logic [127:0] next_data;
  logic         next_valid;
  logic [1:0]   waiting_next;

  // HEAD REGISTER
  // treq_ready selects the load directly. The candidate word is formed from
  // flops and the X stage beforehand, so the ready input meets one mux.
  assign head_load = !treq_valid || treq_ready;
  assign from_queue = (waiting != 2'd0);
  assign next_data = from_queue ? entry[read_pointer] : enqueue_data;
  assign next_valid = from_queue || enqueue;
  assign bypass = head_load && !from_queue;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      treq_valid <= 1'b0;
    end else if (head_load) begin
      treq_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      treq_data <= next_data;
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
      count <= 3'(waiting_next) + 3'(head_load ? next_valid : treq_valid);
    end
  end

endmodule
