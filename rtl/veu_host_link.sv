// Host side of the block: packet framer, completion buffer and both clock-crossing FIFOs.
module veu_host_link (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hq_clk,
  input  logic         hq_rst_n,
  input  logic         scan_en,

  // HOST QUEUE
  input  logic         hq_valid,
  output logic         hq_ready,
  input  logic [127:0] hq_data,

  // COMPLETIONS
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [127:0] cpl_data,

  // CORE SIDE
  output logic         core_reset,
  output logic         pkt_valid,
  output logic [2:0]   pkt_kind,
  output logic [8:0]   pkt_addr,
  output logic [127:0] pkt_payload,
  input  logic         pkt_pop,
  input  logic         cbeat_valid,
  input  logic [127:0] cbeat_data,
  input  logic         cbeat_last,
  output logic         cbeat_ready,
  output logic         cpl_flush
);

  localparam int PACKET_WIDTH = 140;   // kind, verb address, payload
  localparam int BEAT_WIDTH = 129;     // last flag, data
  localparam int FIFO_DEPTH = 8;
  localparam int BUFFER_BEATS = 4;

  logic                    core_freeze;
  logic                    core_clear;
  logic                    core_closed;
  logic                    host_reset;
  logic                    host_freeze;
  logic                    host_clear;
  logic                    host_closed;
  logic                    host_closed_next;

  logic                    beat_valid;       // host-queue beat held for the framer
  logic [127:0]            beat_data;
  logic                    beat_valid_next;
  logic                    header_held;      // program-store write waiting for its verb
  logic [8:0]              header_address;
  logic                    store_header;
  logic [3:0]              beat_code;        // packet kind field of a header
  logic [8:0]              beat_address;
  logic [2:0]              header_kind;
  logic                    beat_needs_push;
  logic                    beat_taken;
  logic                    beat_dropped;
  logic                    packet_push;
  logic [PACKET_WIDTH-1:0] packet_entry;
  logic                    packet_ready;
  logic [3:0]              packet_level;
  logic                    fifo_has_room;
  logic [PACKET_WIDTH-1:0] packet_head;
  logic [3:0]              completion_level_unused;

  logic                    completion_valid;
  logic                    completion_pop;
  logic [BEAT_WIDTH-1:0]   completion_head;
  logic                    completion_last;
  logic [127:0]            slot_data [BUFFER_BEATS];
  logic [2:0]              slot_count;       // beats in the buffer
  logic [2:0]              whole_count;      // beats up to the last complete completion
  logic [2:0]              count_after_pop;
  logic [2:0]              whole_after_pop;
  logic [2:0]              whole_count_next;
  logic                    slot_push;
  logic                    slot_pop;

  // RESET AND CLEAR HANDSHAKE
  veu_reset_ctrl u_reset_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .hq_clk           (hq_clk),
    .hq_rst_n         (hq_rst_n),
    .core_reset       (core_reset),
    .core_freeze      (core_freeze),
    .core_clear       (core_clear),
    .host_reset       (host_reset),
    .host_freeze      (host_freeze),
    .host_clear       (host_clear),
    .host_closed_next (host_closed_next)
  );

  assign core_closed = core_reset || core_freeze;
  assign host_closed = host_reset || host_freeze;
  assign cpl_flush = core_freeze;

  // HOST-QUEUE FRAMER
  // A program-store write crosses as one entry, so that a core reset can
  // never separate its header from its verb.
  assign beat_code = beat_data[3:0];
  assign beat_address = beat_data[24:16];
  assign store_header = !header_held && (beat_code == 4'd1);
  assign beat_needs_push = !store_header;

  always_comb begin
    case (beat_code)
      4'd1: header_kind = 3'd1;
      4'd2: header_kind = 3'd2;
      4'd3: header_kind = 3'd3;
      4'd4: header_kind = 3'd4;
      default: header_kind = 3'd0;
    endcase
  end

  assign packet_entry = header_held ? {3'd1, header_address, beat_data} : {header_kind, beat_address, beat_data};

  assign packet_push = beat_valid && beat_needs_push && !host_closed;
  assign beat_taken = beat_valid && !host_closed && (packet_ready || !beat_needs_push);
  assign beat_valid_next = (beat_valid && !beat_taken) || (hq_valid && hq_ready);

  // A core reset loses every whole packet on the host side, so the framer
  // drops one that it holds along with the FIFO entries. A store header
  // whose verb has not arrived is kept, because the host sends that verb
  // after the reset.
  assign beat_dropped = host_freeze && beat_valid && beat_needs_push;

  // Ready is registered, so it is raised only when a held beat is sure to
  // leave in the next cycle. The level can only fall until then.
  assign fifo_has_room = ({1'b0, packet_level} + {4'd0, packet_push}) < 5'(FIFO_DEPTH);

  always_ff @(posedge hq_clk) begin
    if (host_reset) begin
      beat_valid <= 1'b0;
      header_held <= 1'b0;
      hq_ready <= 1'b0;
    end else begin
      beat_valid <= beat_valid_next && !beat_dropped;
      hq_ready <= !host_closed_next && (!beat_valid_next || fifo_has_room);
      if (beat_dropped) begin
        header_held <= 1'b0;
      end else if (beat_taken && store_header) begin
        header_held <= 1'b1;
      end else if (beat_taken) begin
        header_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge hq_clk) begin
    if (hq_valid && hq_ready) begin
      beat_data <= hq_data;
    end
    if (beat_taken && store_header) begin
      header_address <= beat_address;
    end
  end

  // INGRESS FIFO
  veu_async_fifo #(
    .WIDTH (PACKET_WIDTH),
    .DEPTH (FIFO_DEPTH)
  ) u_ingress_fifo (
    .scan_en      (scan_en),
    .write_clk    (hq_clk),
    .write_clear  (host_clear),
    .write_freeze (host_closed),
    .write_valid  (packet_push),
    .write_ready  (packet_ready),
    .write_data   (packet_entry),
    .write_level  (packet_level),
    .read_clk     (clk),
    .read_clear   (core_clear),
    .read_freeze  (core_closed),
    .read_valid   (pkt_valid),
    .read_ready   (pkt_pop),
    .read_data    (packet_head)
  );

  assign pkt_kind = packet_head[139:137];
  assign pkt_addr = packet_head[136:128];
  assign pkt_payload = packet_head[127:0];

  // COMPLETION FIFO
  veu_async_fifo #(
    .WIDTH (BEAT_WIDTH),
    .DEPTH (FIFO_DEPTH)
  ) u_completion_fifo (
    .scan_en      (scan_en),
    .write_clk    (clk),
    .write_clear  (core_clear),
    .write_freeze (core_closed),
    .write_valid  (cbeat_valid),
    .write_ready  (cbeat_ready),
    .write_data   ({cbeat_last, cbeat_data}),
    .write_level  (completion_level_unused),
    .read_clk     (hq_clk),
    .read_clear   (host_clear),
    .read_freeze  (host_closed),
    .read_valid   (completion_valid),
    .read_ready   (completion_pop),
    .read_data    (completion_head)
  );

  // COMPLETION BUFFER
  // Slot 0 drives cpl_data. A completion is offered only once its last beat
  // is in, and a freeze for a core reset drops the beats behind the last
  // whole completion.
  assign completion_last = completion_head[128];
  assign completion_pop = slot_count < 3'(BUFFER_BEATS);
  assign slot_push = completion_valid && completion_pop;
  assign slot_pop = cpl_valid && cpl_ready;
  assign count_after_pop = slot_count - {2'd0, slot_pop};
  assign whole_after_pop = whole_count - {2'd0, slot_pop};

  always_comb begin
    if (host_reset) begin
      whole_count_next = 3'd0;
    end else if (slot_push && completion_last) begin
      whole_count_next = count_after_pop + 3'd1;
    end else begin
      whole_count_next = whole_after_pop;
    end
  end

  always_ff @(posedge hq_clk) begin
    whole_count <= whole_count_next;
    cpl_valid <= !host_closed_next && (whole_count_next != 3'd0);
    if (host_reset) begin
      slot_count <= 3'd0;
    end else if (host_freeze) begin
      slot_count <= whole_after_pop;
    end else begin
      slot_count <= count_after_pop + {2'd0, slot_push};
    end
  end

  for (genvar i = 0; i < BUFFER_BEATS; i++) begin : g_slot
    logic [127:0] shifted;
    logic [127:0] value;

    if (i < BUFFER_BEATS - 1) begin : g_shift
      assign shifted = slot_pop ? slot_data[i+1] : slot_data[i];
    end else begin : g_end
      assign shifted = slot_data[i];
    end

    always_ff @(posedge hq_clk) begin
      if (slot_push && (count_after_pop == 3'(i))) begin
        value <= completion_head[127:0];
      end else begin
        value <= shifted;
      end
    end

    assign slot_data[i] = value;
  end

  assign cpl_data = slot_data[0];

endmodule
