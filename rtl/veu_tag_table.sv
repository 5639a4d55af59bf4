// Outstanding-read table, one flop entry per tag, read by the tag of each response.
module veu_tag_table #(
  parameter int  NUM_ENTRIES = 37,
  parameter int  ENTRY_WIDTH = 30,
  parameter int  OLD_AGE     = 31,
  localparam int INDEX_WIDTH = $clog2(NUM_ENTRIES),
  localparam int AGE_WIDTH   = $clog2(OLD_AGE + 1)
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_en,

  input  logic                   allocate,
  input  logic [INDEX_WIDTH-1:0] allocate_tag,
  input  logic [ENTRY_WIDTH-1:0] allocate_entry,

  input  logic                   sent,              // request taken at the port at this edge
  input  logic [INDEX_WIDTH-1:0] sent_tag,

  input  logic                   response_valid,    // at the port, captured at this edge
  input  logic [7:0]             response_tag,
  output logic                   response_hit,
  output logic                   aged_read,         // a read outstanding for OLD_AGE cycles

  output logic                   lookup_hit,
  output logic [INDEX_WIDTH-1:0] lookup_index,
  output logic [ENTRY_WIDTH-1:0] lookup_entry
);

  localparam int GROUPS = (NUM_ENTRIES + 7) / 8;

  logic [GROUPS*8-1:0]    outstanding_next;
  logic [ENTRY_WIDTH-1:0] entry [NUM_ENTRIES];
  logic [7:0]             low_select;
  logic [GROUPS-1:0]      group_select;
  logic [GROUPS-1:0]      group_hit;
  logic [NUM_ENTRIES-1:0] response_select;
  logic [NUM_ENTRIES-1:0] lookup_select;
  logic [NUM_ENTRIES-1:0] aged;

  // HIT AT CAPTURE
  // A tag is outstanding from the edge at which its request is taken to the
  // look-up of its response. The hit is decided from the port, so that the
  // look-up starts from flops and the request port's limit sees the
  // response at its capture edge. A response for a request taken at the
  // same edge is a stray. The tag arrives late, so it is decoded in two
  // parts, bits 2:0 and bits 7:3, and each tag bit drives only those
  // decoders. A tag beyond the last entry selects none.
  for (genvar low = 0; low < 8; low++) begin : g_low_select
    assign low_select[low] = (response_tag[2:0] == 3'(low));
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group_select
    assign group_select[group] = (response_tag[7:3] == 5'(group));
    assign group_hit[group] = group_select[group] && (|(outstanding_next[8*group +: 8] & low_select));
  end

  for (genvar tag = 0; tag < NUM_ENTRIES; tag++) begin : g_response_select
    assign response_select[tag] = group_select[tag / 8] && low_select[tag % 8];
  end

  assign response_hit = response_valid && (|group_hit);

  // LOOK-UP
  // The decoded tag is registered, so that each entry's select drives only
  // its own entry. A binary index of the same tag goes to the free list.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      lookup_hit <= 1'b0;
      lookup_select <= '0;
    end else begin
      lookup_hit <= response_hit;
      lookup_select <= response_valid ? response_select : '0;
    end
  end

  always_ff @(posedge clk) begin
    lookup_index <= response_tag[INDEX_WIDTH-1:0];
  end

  always_comb begin
    lookup_entry = '0;
    for (int tag = 0; tag < NUM_ENTRIES; tag++) begin
      lookup_entry = lookup_entry | (entry[tag] & {ENTRY_WIDTH{lookup_select[tag]}});
    end
  end

  // ENTRIES
  // The look-up clears the outstanding bit, so a second response for the
  // tag is a stray.
  for (genvar tag = 0; tag < NUM_ENTRIES; tag++) begin : g_entry
    logic write_here;
    logic sent_here;
    logic clear_here;
    logic gate_enable;
    logic gated_clk;
    logic outstanding_q;
    logic [ENTRY_WIDTH-1:0] entry_q;

    assign write_here = allocate && (allocate_tag == INDEX_WIDTH'(tag));
    assign sent_here = sent && (sent_tag == INDEX_WIDTH'(tag));
    assign clear_here = lookup_hit && lookup_select[tag];
    assign gate_enable = write_here || core_reset;

    veu_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge clk) begin
      if (core_reset) begin
        outstanding_q <= 1'b0;
      end else if (sent_here) begin
        outstanding_q <= 1'b1;
      end else if (clear_here) begin
        outstanding_q <= 1'b0;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (write_here) begin
        entry_q <= allocate_entry;
      end
    end

    assign outstanding_next[tag] = outstanding_q && !clear_here;
    assign entry[tag] = entry_q;

    // Age since the request was taken, held at OLD_AGE
    logic [AGE_WIDTH-1:0] age_q;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        age_q <= AGE_WIDTH'(OLD_AGE);
      end else if (sent_here) begin
        age_q <= '0;
      end else if (age_q != AGE_WIDTH'(OLD_AGE)) begin
        age_q <= age_q + AGE_WIDTH'(1);
      end
    end

    assign aged[tag] = outstanding_next[tag] && (age_q == AGE_WIDTH'(OLD_AGE));
  end

  assign aged_read = |aged;

  if (GROUPS * 8 > NUM_ENTRIES) begin : g_pad
    assign outstanding_next[GROUPS*8-1:NUM_ENTRIES] = '0;
  end

endmodule
