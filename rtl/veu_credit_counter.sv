// Response credits owed to the transport engine, returned one a cycle.
module veu_credit_counter #(
  parameter int NUM_TAGS = 64
) (
  input  logic clk,
  input  logic core_reset,
  input  logic return_a,
  input  logic return_b,
  input  logic return_c,
  output logic trsp_credit
);

  logic [6:0] owed;
  logic       send;

  assign send = (owed != 7'd0);

  // The count starts at NUM_TAGS, which hands out the initial credits.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      owed <= 7'(NUM_TAGS);
      trsp_credit <= 1'b0;
    end else begin
      owed <= owed - 7'(send) + 7'(return_a) + 7'(return_b) + 7'(return_c);
      trsp_credit <= send;
    end
  end

endmodule
