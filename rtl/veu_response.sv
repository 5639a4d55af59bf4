// Response path from capture through tag lookup and two-lane extract to register-file writeback.
module veu_response #(
  parameter int  NUM_TAGS    = 32,
  localparam int NUM_ENTRIES = NUM_TAGS + 5,
  localparam int TAG_WIDTH   = $clog2(NUM_ENTRIES),
  localparam int COUNT_WIDTH = $clog2(NUM_ENTRIES + 1)
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_en,

  // transport response port
  input  logic                   trsp_valid,
  input  logic [7:0]             trsp_tag,
  input  logic [255:0]           trsp_data,
  output logic                   trsp_credit,

  // allocation in X
  input  logic                   allocate,
  input  logic [4:0]             allocate_thread,
  input  logic [10:0]            allocate_field_a,   // enable, offset, size, register
  input  logic [10:0]            allocate_field_b,
  input  logic                   allocate_end,
  input  logic                   allocate_line,
  input  logic                   allocate_chain,
  output logic [TAG_WIDTH-1:0]   next_tag,
  output logic [COUNT_WIDTH-1:0] tag_budget,

  // requests taken at the port, and responses that hit them
  input  logic                   request_sent,
  input  logic [TAG_WIDTH-1:0]   request_sent_tag,
  output logic                   response_hit,
  output logic                   aged_read,         // a read outstanding for NUM_TAGS - 1 cycles

  // host register write
  input  logic                   host_write_valid,
  input  logic [4:0]             host_write_thread,
  input  logic [2:0]             host_write_register,
  input  logic [63:0]            host_write_data,
  output logic                   host_write_done,

  // lookup stage, towards the scoreboard and wake logic
  output logic                   lookup_hit,
  output logic [4:0]             lookup_thread,
  output logic [7:0]             lookup_mask,
  output logic                   lookup_chain,

  // extract stage
  output logic                   extract_valid,
  output logic [4:0]             extract_thread,
  output logic [7:0]             extract_mask,
  output logic [1:0]             extract_lane_valid,
  output logic [1:0][1:0]        extract_lane_register,

  // writeback stage
  output logic                   writeback_valid,
  output logic [4:0]             writeback_thread,
  output logic [1:0]             writeback_lane_valid,
  output logic [1:0][1:0]        writeback_lane_register,
  output logic [1:0][63:0]       writeback_lane_data,
  output logic [1:0][63:0]       last_lane_data,

  // register-file write ports, bank 0 (r0 to r3) and bank 1 (r4 to r7)
  output logic [1:0]             rf_write_enable,
  output logic [1:0][6:0]        rf_write_address,
  output logic [1:0][63:0]       rf_write_data,

  // response buffer write port
  output logic                   rb_write_enable,
  output logic [5:0]             rb_write_address,
  output logic [255:0]           rb_write_data,

  output logic [15:0]            stray_count
);

  localparam int ENTRY_WIDTH = 30;

  // CAPTURE
  logic         capture_valid;
  logic [255:0] capture_data;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= trsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= trsp_data;
  end

  // TAG TABLE
  logic [ENTRY_WIDTH-1:0] allocate_entry;
  logic [ENTRY_WIDTH-1:0] lookup_entry;
  logic [10:0]            lookup_field_a;
  logic [10:0]            lookup_field_b;
  logic                   lookup_end;
  logic                   lookup_line;
  logic [TAG_WIDTH-1:0]   lookup_tag;
  logic                   stray;

  assign allocate_entry = {allocate_chain, allocate_line, allocate_end, allocate_field_b, allocate_field_a, allocate_thread};

  veu_tag_table #(
    .NUM_ENTRIES (NUM_ENTRIES),
    .ENTRY_WIDTH (ENTRY_WIDTH),
    .OLD_AGE     (NUM_TAGS - 1)
  ) u_tag_table (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .allocate       (allocate),
    .allocate_tag   (next_tag),
    .allocate_entry (allocate_entry),
    .sent           (request_sent),
    .sent_tag       (request_sent_tag),
    .response_valid (trsp_valid),
    .response_tag   (trsp_tag),
    .response_hit   (response_hit),
    .aged_read      (aged_read),
    .lookup_hit     (lookup_hit),
    .lookup_index   (lookup_tag),
    .lookup_entry   (lookup_entry)
  );

  assign lookup_thread = lookup_entry[4:0];
  assign lookup_field_a = lookup_entry[15:5];
  assign lookup_field_b = lookup_entry[26:16];
  assign lookup_end = lookup_entry[27];
  assign lookup_line = lookup_entry[28];
  assign lookup_chain = lookup_hit && lookup_entry[29];
  assign stray = capture_valid && !lookup_hit;

  assign lookup_mask = ((lookup_hit && lookup_field_a[10]) ? (8'h01 << {1'b0, lookup_field_a[1:0]}) : 8'h00)
                     | ((lookup_hit && lookup_field_b[10]) ? (8'h01 << {1'b1, lookup_field_b[1:0]}) : 8'h00);

  // RESPONSE BUFFER WRITE
  // Only an end verb's line is kept, at its thread's entry, because the tag
  // is released at writeback and may carry another read before the
  // completion reads the line.
  assign rb_write_enable = lookup_hit && lookup_end && lookup_line;
  assign rb_write_address = {1'b0, lookup_thread};
  assign rb_write_data = capture_data;

  // EXTRACT STAGE
  logic [TAG_WIDTH-1:0] extract_tag;
  logic [10:0]          extract_field_a;
  logic [10:0]          extract_field_b;
  logic [255:0]         extract_line;
  logic [63:0]          lane_a_value;
  logic [63:0]          lane_b_value;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      extract_valid <= 1'b0;
    end else begin
      extract_valid <= lookup_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_hit) begin
      extract_thread <= lookup_thread;
      extract_tag <= lookup_tag;
      extract_field_a <= lookup_field_a;
      extract_field_b <= lookup_field_b;
      extract_mask <= lookup_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      extract_line <= capture_data;
    end
  end

  assign extract_lane_valid[0] = extract_valid && extract_field_a[10];
  assign extract_lane_valid[1] = extract_valid && extract_field_b[10];
  assign extract_lane_register[0] = extract_field_a[1:0];
  assign extract_lane_register[1] = extract_field_b[1:0];

  veu_extract u_lane_a (
    .line   (extract_line),
    .offset (extract_field_a[9:5]),
    .size   (extract_field_a[4:2]),
    .value  (lane_a_value)
  );

  veu_extract u_lane_b (
    .line   (extract_line),
    .offset (extract_field_b[9:5]),
    .size   (extract_field_b[4:2]),
    .value  (lane_b_value)
  );

  // WRITEBACK STAGE
  logic [TAG_WIDTH-1:0] writeback_tag;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      writeback_valid <= 1'b0;
      writeback_lane_valid <= 2'b00;
    end else begin
      writeback_valid <= extract_valid;
      writeback_lane_valid <= extract_lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (extract_valid) begin
      writeback_thread <= extract_thread;
      writeback_tag <= extract_tag;
      writeback_lane_register <= extract_lane_register;
      writeback_lane_data[0] <= lane_a_value;
      writeback_lane_data[1] <= lane_b_value;
    end
  end

  // LAST WRITTEN FIELDS
  // A verb that read a register in the cycle of its write got undefined
  // data from the macro, so X takes the value from here instead.
  always_ff @(posedge clk) begin
    if (writeback_valid) begin
      last_lane_data <= writeback_lane_data;
    end
  end

  // REGISTER-FILE WRITE PORTS
  logic host_bank;

  assign host_bank = host_write_register[2];
  assign host_write_done = host_write_valid && !writeback_lane_valid[host_bank];

  for (genvar bank = 0; bank < 2; bank++) begin : g_write_port
    logic host_here;

    assign host_here = host_write_valid && (host_bank == 1'(bank));
    assign rf_write_enable[bank] = writeback_lane_valid[bank] || host_here;
    assign rf_write_address[bank] = writeback_lane_valid[bank] ? {writeback_thread, writeback_lane_register[bank]} : {host_write_thread, host_write_register[1:0]};
    assign rf_write_data[bank] = writeback_lane_valid[bank] ? writeback_lane_data[bank] : host_write_data;
  end

  // TAG RELEASE AND BUDGET
  // Every tag is released at writeback. The budget counts the tags released
  // in this cycle and the next, which the writeback and extract stages
  // already show one cycle ahead.
  logic [COUNT_WIDTH-1:0] free_count_next;

  veu_free_tags #(
    .NUM_ENTRIES (NUM_ENTRIES)
  ) u_free_tags (
    .clk             (clk),
    .core_reset      (core_reset),
    .allocate        (allocate),
    .release_valid   (writeback_valid),
    .release_tag     (writeback_tag),
    .next_tag        (next_tag),
    .free_count_next (free_count_next)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tag_budget <= '0;
    end else begin
      tag_budget <= free_count_next + COUNT_WIDTH'(extract_valid) + COUNT_WIDTH'(lookup_hit);
    end
  end

  // CREDITS
  veu_credit_counter #(
    .NUM_TAGS (NUM_TAGS)
  ) u_credits (
    .clk         (clk),
    .core_reset  (core_reset),
    .return_a    (stray),
    .return_b    (writeback_valid),
    .trsp_credit (trsp_credit)
  );

  // STRAY COUNTER
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stray_count <= '0;
    end else if (stray && (stray_count != 16'hffff)) begin
      stray_count <= stray_count + 16'd1;
    end
  end

endmodule
