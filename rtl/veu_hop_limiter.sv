// Per-thread hop count and budget, flagging each thread whose budget is spent.
module veu_hop_limiter (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        launch,
  input  logic [4:0]  launch_thread,
  input  logic [15:0] launch_budget,

  input  logic        issue,
  input  logic [31:0] issue_thread,        // one-hot

  output logic [31:0] spent,               // hop count equals budget

  input  logic [4:0]  report_thread,
  output logic [15:0] report_hops
);

  logic [15:0] hop_count [32];

  // COUNTERS
  for (genvar thread = 0; thread < 32; thread++) begin : g_thread
    logic        launch_here;
    logic        issue_here;
    logic        gate_enable;
    logic        gated_clk;
    logic [15:0] count_next;
    logic        spent_q;
    logic [15:0] count_q;
    logic [15:0] budget_q;

    assign launch_here = launch && (launch_thread == 5'(thread));
    assign issue_here = issue && issue_thread[thread];
    assign gate_enable = launch_here || issue_here || core_reset;
    assign count_next = count_q + 16'd1;

    veu_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (core_reset) begin
        spent_q <= 1'b0;
      end else if (launch_here) begin
        spent_q <= (launch_budget == 16'd0);
      end else if (issue_here) begin
        spent_q <= (count_next == budget_q);
      end
    end

    always_ff @(posedge gated_clk) begin
      if (launch_here) begin
        count_q <= 16'd0;
        budget_q <= launch_budget;
      end else if (issue_here) begin
        count_q <= count_next;
      end
    end

    assign spent[thread] = spent_q;
    assign hop_count[thread] = count_q;
  end

  // REPORT
  assign report_hops = hop_count[report_thread];

endmodule
