// One operand-extract lane, which takes a field of up to eight bytes from a 256-bit line.
module veu_extract (
  input  logic [255:0] line,
  input  logic [4:0]   offset,   // first byte, 0 to 31
  input  logic [2:0]   size,     // bytes minus one
  output logic [63:0]  value
);

  // BYTE SHIFTER
  // Each stage keeps only the bytes that later stages can still move into
  // the low eight, so the stages narrow from 32 to 8 bytes.
  logic [22:0][7:0] shift16;
  logic [14:0][7:0] shift8;
  logic [10:0][7:0] shift4;
  logic [8:0][7:0]  shift2;
  logic [7:0][7:0]  shift1;
  logic [7:0][7:0]  aligned;
  logic [31:0][7:0] line_bytes;

  assign line_bytes = line;

  for (genvar i = 0; i < 23; i++) begin : g_shift16
    if (i + 16 < 32) begin : g_in
      assign shift16[i] = offset[4] ? line_bytes[i+16] : line_bytes[i];
    end else begin : g_zero
      assign shift16[i] = offset[4] ? 8'h00 : line_bytes[i];
    end
  end

  for (genvar i = 0; i < 15; i++) begin : g_shift8
    assign shift8[i] = offset[3] ? shift16[i+8] : shift16[i];
  end

  for (genvar i = 0; i < 11; i++) begin : g_shift4
    assign shift4[i] = offset[2] ? shift8[i+4] : shift8[i];
  end

  for (genvar i = 0; i < 9; i++) begin : g_shift2
    assign shift2[i] = offset[1] ? shift4[i+2] : shift4[i];
  end

  for (genvar i = 0; i < 8; i++) begin : g_shift1
    assign shift1[i] = offset[0] ? shift2[i+1] : shift2[i];
  end

  // LENGTH MASK
  assign aligned[0] = shift1[0];

  for (genvar i = 1; i < 8; i++) begin : g_mask
    assign aligned[i] = (3'(i) <= size) ? shift1[i] : 8'h00;
  end

  assign value = aligned;

endmodule
