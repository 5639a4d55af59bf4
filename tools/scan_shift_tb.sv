`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 1 << 16;

  logic         clk = 1'b0;
  logic         hq_clk = 1'b0;
  logic         rst_n;
  logic         hq_rst_n;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  // Functional ports stay idle while shifting
  logic         hq_valid = 1'b0;
  logic [127:0] hq_data = '0;
  logic         hq_ready;
  logic         cpl_ready = 1'b0;
  logic         cpl_valid;
  logic [127:0] cpl_data;
  logic         treq_ready = 1'b0;
  logic         treq_valid;
  logic [127:0] treq_data;
  logic         trsp_valid = 1'b0;
  logic [7:0]   trsp_tag = '0;
  logic [255:0] trsp_data = '0;
  logic         trsp_credit;

  logic [9:0]   stimulus [MAX_CYCLES]; // {hq_rst_n, rst_n, scan_in}
  string        stimulus_file;
  string        response_file;
  int           cycles;
  int           response;

  shiba_veu dut (.*);

  // SHIFT CLOCKS
  // Both clock ports take the same 100 MHz tester clock, in phase.
  always #5 begin
    clk = ~clk;
    hq_clk = ~hq_clk;
  end

  // SETUP
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)
        || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb: needs +stimulus=FILE +response=FILE +cycles=N");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift_tb: cycles must be 1 to %0d", MAX_CYCLES);
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", response_file);
    end

    fork
      drive();
      sample();
    join

    $fclose(response);
    $finish;
  end

  // STIMULUS
  // Scan inputs and both reset pins change 3 ns after the rising edge.
  task automatic drive();
    {hq_rst_n, rst_n, scan_in} = stimulus[0];
    for (int cycle = 1; cycle < cycles; cycle++) begin
      @(posedge clk);
      #3;
      {hq_rst_n, rst_n, scan_in} = stimulus[cycle];
    end
  endtask

  // RESPONSE
  // Scan outputs are sampled 3 ns before the next rising edge.
  task automatic sample();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #7;
      $fwrite(response, "%b\n", scan_out);
    end
  endtask

endmodule
