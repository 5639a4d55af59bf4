// Outstanding-read table, one flop entry per tag, read by the tag of each response.
module veu_tag_table #(
  parameter int  NUM_ENTRIES = 37,
  parameter int  ENTRY_WIDTH = 30,
  localparam int INDEX_WIDTH = $clog2(NUM_ENTRIES)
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

  output logic                   lookup_hit,
  output logic [INDEX_WIDTH-1:0] lookup_index,
  output logic [ENTRY_WIDTH-1:0] lookup_entry
);

  logic [NUM_ENTRIES-1:0] outstanding_next;
  logic [ENTRY_WIDTH-1:0] entry [NUM_ENTRIES];
  logic                   tag_in_range;
  logic [INDEX_WIDTH-1:0] response_index;

  // HIT AT CAPTURE
  // A tag is outstanding from the edge at which its request is taken to the
  // look-up of its response. The hit is decided from the port, so that the
  // look-up starts from flops and the request port's count of outstanding
  // reads falls at the capture edge. A response for a request taken at the
  // same edge is a stray.
  assign tag_in_range = (response_tag < 8'(NUM_ENTRIES));
  assign response_index = response_tag[INDEX_WIDTH-1:0];
  assign response_hit = response_valid && tag_in_range && outstanding_next[response_index];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lookup_hit <= 1'b0;
    end else begin
      lookup_hit <= response_hit;
    end
  end

  always_ff @(posedge clk) begin
    lookup_index <= response_index;
  end

  assign lookup_entry = entry[lookup_index];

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
    assign clear_here = lookup_hit && (lookup_index == INDEX_WIDTH'(tag));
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
  end

endmodule
