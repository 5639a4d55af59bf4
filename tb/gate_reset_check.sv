`timescale 1ns/1ps

module gate_reset_check;

  localparam realtime CLOCK_PERIOD = 1.25;
  localparam realtime HOST_PERIOD = 2.0;
  localparam realtime HOST_PHASE = 0.3;    // hq_clk against clk, asynchronous
  localparam int      CORE_RESET_CYCLES = 32;
  localparam int      HOST_RESET_CYCLES = 16;
  localparam int      RELEASE_CYCLES = 40; // the handshake holds core_reset up to 24 cycles after the pin

  logic         clk = 1'b0;
  logic         hq_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hq_rst_n = 1'b0;
  logic         hq_valid = 1'b0;
  logic         hq_ready;
  logic [127:0] hq_data = '0;
  logic         cpl_valid;
  logic         cpl_ready = 1'b1;
  logic [127:0] cpl_data;
  logic         treq_valid;
  logic         treq_ready = 1'b1;
  logic [127:0] treq_data;
  logic         trsp_valid = 1'b0;
  logic [7:0]   trsp_tag = '0;
  logic [255:0] trsp_data = '0;
  logic         trsp_credit;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  shiba_veu dut (.*);

  // CLOCKS
  always #(CLOCK_PERIOD / 2) clk = ~clk;

  initial begin
    #HOST_PHASE;
    forever #(HOST_PERIOD / 2) hq_clk = ~hq_clk;
  end

  // GATED STATE
  // The core reset frees every thread, and a free thread has no verb in
  // flight, which leaves none of its registers pending. The scoreboard is
  // clock-gated, and its gate must open for the reset.
  // The gate enables start unknown, and Icarus takes an unknown gated clock
  // as a rising edge, so the power-up reset clears the scoreboard even
  // without the reset in the enable. The scoreboard is therefore made
  // unknown again before the core reset alone.
  logic [7:0] pending [32];
  event       unknown_again;

  for (genvar thread = 0; thread < 32; thread++) begin : g_thread
    assign pending[thread] = dut.u_sequencer.g_thread[thread].pending_q;

    initial begin
      @(unknown_again);
      force dut.u_sequencer.g_thread[thread].pending_q = 8'hxx;
      #0.1;
      release dut.u_sequencer.g_thread[thread].pending_q;
    end
  end

  int failures = 0;

  task automatic check_gated(input string phase);
    for (int thread = 0; thread < 32; thread++) begin
      if ($isunknown(pending[thread])) begin
        $display("gated register unknown after reset (%s): dut.u_sequencer.g_thread[%0d].pending_q = %b",
                 phase, thread, pending[thread]);
        failures++;
      end
    end
  endtask

  task automatic wait_release(input string phase);
    int cycles = 0;
    while (dut.core_reset !== 1'b0 && cycles < RELEASE_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    if (dut.core_reset !== 1'b0) begin
      $display("core reset not released %0d cycles after rst_n rose (%s): core_reset = %b",
               RELEASE_CYCLES, phase, dut.core_reset);
      failures++;
    end
  endtask

  // The planted unknowns must have landed, or the second phase proves nothing.
  task automatic check_unknown();
    for (int thread = 0; thread < 32; thread++) begin
      if (!$isunknown(pending[thread])) begin
        $display("gate reset check: dut.u_sequencer.g_thread[%0d].pending_q was not made unknown", thread);
        failures++;
      end
    end
  endtask

  // SEQUENCE
  initial begin
    // power-up, both pins low together
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        rst_n <= 1'b1;
      end
      begin
        repeat (HOST_RESET_CYCLES) @(posedge hq_clk);
        hq_rst_n <= 1'b1;
      end
    join
    wait_release("power-up");
    check_gated("power-up");

    // core reset alone, from gated state made unknown again
    repeat (8) @(posedge clk);
    #(CLOCK_PERIOD / 4);
    -> unknown_again;
    #(CLOCK_PERIOD / 4);
    check_unknown();
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    wait_release("core reset alone");
    check_gated("core reset alone");

    if (failures != 0) begin
      $fatal(1, "gate reset check failed: %0d findings", failures);
    end
    $display("gate reset check passed: every scoreboard known after the power-up reset and after the core reset alone");
    $finish;
  end

endmodule
