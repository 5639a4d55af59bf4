// Response credits owed to the transport engine, returned one a cycle.
module veu_credit_counter #(
  parameter int  NUM_TAGS    = 32,
  localparam int COUNT_WIDTH = $clog2(NUM_TAGS + 1)
) (
  input  logic clk,
  input  logic core_reset,
  input  logic return_a,
  input  logic return_b,
  output logic trsp_credit
);

  logic [COUNT_WIDTH-1:0] owed;
  logic                   send;

  assign send = (owed != '0);

  // The count starts at NUM_TAGS, which hands out the initial credits.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      owed <= COUNT_WIDTH'(NUM_TAGS);
      trsp_credit <= 1'b0;
    end else begin
      owed <= owed - COUNT_WIDTH'(send) + COUNT_WIDTH'(return_a) + COUNT_WIDTH'(return_b);
      trsp_credit <= send;
    end
  end

endmodule
