// Asynchronous FIFO with Gray-coded pointers and flop storage written in the write clock.
module veu_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic                     scan_en,

  // WRITE END
  input  logic                     write_clk,
  input  logic                     write_clear,   // pointer held at zero
  input  logic                     write_freeze,  // end closed, reads as full
  input  logic                     write_valid,
  output logic                     write_ready,
  input  logic [WIDTH-1:0]         write_data,
  output logic [$clog2(DEPTH):0]   write_level,   // entries in use as the writer sees them

  // READ END
  input  logic                     read_clk,
  input  logic                     read_clear,
  input  logic                     read_freeze,   // end closed, reads as empty
  output logic                     read_valid,
  input  logic                     read_ready,
  output logic [WIDTH-1:0]         read_data
);

  localparam int ADDR = $clog2(DEPTH);

  logic [ADDR:0]      write_binary;
  logic [ADDR:0]      write_binary_next;
  logic [ADDR:0]      write_gray;
  logic [ADDR:0]      read_gray_synced;
  logic [ADDR:0]      read_binary_synced;
  logic               full;
  logic               push;

  logic [ADDR:0]      read_binary;
  logic [ADDR:0]      read_binary_next;
  logic [ADDR:0]      read_gray;
  logic [ADDR:0]      write_gray_synced;
  logic               empty;
  logic               pop;

  logic [WIDTH-1:0]   entries [DEPTH];
  logic [WIDTH-1:0]   entry_data;

  // WRITE POINTER
  // Full when the pointers differ only in their two top Gray bits
  assign full = write_gray == (read_gray_synced ^ {2'b11, {(ADDR - 1){1'b0}}});
  assign write_ready = !full && !write_freeze;
  assign push = write_valid && write_ready;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  veu_sync #(.WIDTH(ADDR + 1)) u_read_pointer_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  // Fill level seen by the writer
  for (genvar i = 0; i <= ADDR; i++) begin : g_gray_to_binary
    assign read_binary_synced[i] = ^(read_gray_synced >> i);
  end

  assign write_level = write_binary - read_binary_synced;

  // STORAGE
  // Entries load zeros while the write end is cleared. The clear, not the
  // first cycle of the domain reset, opens the gates, because only then is
  // the read end known to have stopped reading.
  assign entry_data = write_clear ? '0 : write_data;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_enable;
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    assign entry_enable = (push && (write_binary[ADDR-1:0] == i)) || write_clear;

    veu_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= entry_data;
    end

    assign entries[i] = value;
  end

  // READ POINTER
  assign empty = read_gray == write_gray_synced;
  assign read_valid = !empty && !read_freeze;
  assign pop = read_valid && read_ready;
  assign read_binary_next = read_binary + 1'b1;
  assign read_data = entries[read_binary[ADDR-1:0]];

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  veu_sync #(.WIDTH(ADDR + 1)) u_write_pointer_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

endmodule
