// Simulation model of the 128 x 64 register-file macro with one read and one write port.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];
  logic [63:0] collision;

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // Bits written in the same cycle as they are read come out undefined.
  assign collision = (wen_in && (waddr_in == raddr_in)) ? wmask_in : '0;

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= (mem[raddr_in] & ~collision) | ({64{1'bx}} & collision);
    end
  end

endmodule
