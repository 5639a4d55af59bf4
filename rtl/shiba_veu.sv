// Top level of Shiba-VEU with the host link, the core units and the ten memory macros.
module shiba_veu #(
  parameter int NUM_TAGS = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hq_clk,
  input  logic         hq_rst_n,

  // host queue
  input  logic         hq_valid,
  output logic         hq_ready,
  input  logic [127:0] hq_data,

  // completions
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [127:0] cpl_data,

  // transport request
  output logic         treq_valid,
  input  logic         treq_ready,
  output logic [127:0] treq_data,

  // transport response
  input  logic         trsp_valid,
  input  logic [7:0]   trsp_tag,
  input  logic [255:0] trsp_data,
  output logic         trsp_credit,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int NUM_ENTRIES = NUM_TAGS + 5;
  localparam int TAG_WIDTH = $clog2(NUM_ENTRIES);
  localparam int COUNT_WIDTH = $clog2(NUM_ENTRIES + 1);

  // SCAN
  // The chains are stitched by the flow, which also connects scan_in.
  assign scan_out = 8'h00;

  // HOST LINK
  logic         core_reset;
  logic         pkt_valid;
  logic [2:0]   pkt_kind;
  logic [8:0]   pkt_addr;
  logic [127:0] pkt_payload;
  logic         pkt_pop;
  logic         cbeat_valid;
  logic [127:0] cbeat_data;
  logic         cbeat_last;
  logic         cbeat_ready;
  logic         cpl_flush;

  veu_host_link u_host_link (
    .clk         (clk),
    .rst_n       (rst_n),
    .hq_clk      (hq_clk),
    .hq_rst_n    (hq_rst_n),
    .scan_en     (scan_en),
    .hq_valid    (hq_valid),
    .hq_ready    (hq_ready),
    .hq_data     (hq_data),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (cpl_ready),
    .cpl_data    (cpl_data),
    .core_reset  (core_reset),
    .pkt_valid   (pkt_valid),
    .pkt_kind    (pkt_kind),
    .pkt_addr    (pkt_addr),
    .pkt_payload (pkt_payload),
    .pkt_pop     (pkt_pop),
    .cbeat_valid (cbeat_valid),
    .cbeat_data  (cbeat_data),
    .cbeat_last  (cbeat_last),
    .cbeat_ready (cbeat_ready),
    .cpl_flush   (cpl_flush)
  );

  // INGRESS
  logic [31:0]  thread_free;
  logic [15:0]  stray_count;
  logic         ps_request;
  logic [8:0]   ps_request_address;
  logic [127:0] ps_request_data;
  logic         ps_slot;
  logic         wq_request;
  logic         host_write_valid;
  logic [4:0]   host_write_thread;
  logic [2:0]   host_write_register;
  logic [63:0]  host_write_data;
  logic         host_write_done;
  logic         launch;
  logic [4:0]   launch_thread;
  logic [8:0]   launch_pc;
  logic [15:0]  launch_budget;
  logic [15:0]  launch_cookie;
  logic         run;
  logic [4:0]   run_thread;
  logic         host_completion_valid;
  logic [127:0] host_completion_header;
  logic         host_completion_ready;

  veu_ingress u_ingress (
    .clk                    (clk),
    .core_reset             (core_reset),
    .pkt_valid              (pkt_valid),
    .pkt_kind               (pkt_kind),
    .pkt_addr               (pkt_addr),
    .pkt_payload            (pkt_payload),
    .pkt_pop                (pkt_pop),
    .thread_free            (thread_free),
    .stray_count            (stray_count),
    .ps_request             (ps_request),
    .ps_address             (ps_request_address),
    .ps_data                (ps_request_data),
    .ps_slot                (ps_slot),
    .wq_request             (wq_request),
    .host_write_valid       (host_write_valid),
    .host_write_thread      (host_write_thread),
    .host_write_register    (host_write_register),
    .host_write_data        (host_write_data),
    .host_write_done        (host_write_done),
    .launch                 (launch),
    .launch_thread          (launch_thread),
    .launch_pc              (launch_pc),
    .launch_budget          (launch_budget),
    .launch_cookie          (launch_cookie),
    .run                    (run),
    .run_thread             (run_thread),
    .host_completion_valid  (host_completion_valid),
    .host_completion_header (host_completion_header),
    .host_completion_ready  (host_completion_ready)
  );

  // SEQUENCER
  logic [7:0]             ps_address;
  logic [1:0]             ps_enable;
  logic                   ps_write;
  logic [127:0]           ps_write_data;
  logic [127:0]           ps_read_data_0;
  logic [127:0]           ps_read_data_1;
  logic [6:0]             rf_a_read_address;
  logic [1:0]             rf_a_read_enable;
  logic [63:0]            rf_a_read_data_0;
  logic [63:0]            rf_a_read_data_1;
  logic [6:0]             rf_b_read_address;
  logic [1:0]             rf_b_read_enable;
  logic [63:0]            rf_b_read_data_0;
  logic [63:0]            rf_b_read_data_1;
  logic                   lookup_hit;
  logic [4:0]             lookup_thread;
  logic [7:0]             lookup_mask;
  logic                   lookup_chain;
  logic                   extract_valid;
  logic [4:0]             extract_thread;
  logic [7:0]             extract_mask;
  logic [1:0]             extract_lane_valid;
  logic [1:0][1:0]        extract_lane_register;
  logic                   writeback_valid;
  logic [4:0]             writeback_thread;
  logic [1:0]             writeback_lane_valid;
  logic [1:0][1:0]        writeback_lane_register;
  logic [1:0][63:0]       writeback_lane_data;
  logic [1:0][63:0]       last_lane_data;
  logic [TAG_WIDTH-1:0]   next_tag;
  logic [COUNT_WIDTH-1:0] tag_budget;
  logic [$clog2(NUM_TAGS + 8)-1:0] port_budget;
  logic                   allocate;
  logic [4:0]             allocate_thread;
  logic [10:0]            allocate_field_a;
  logic [10:0]            allocate_field_b;
  logic                   allocate_end;
  logic                   allocate_line;
  logic                   allocate_chain;
  logic [2:0]             queue_count;
  logic                   request_valid;
  logic [127:0]           request_data;
  logic [31:0]            thread_done;
  logic                   take;
  logic [4:0]             take_thread;
  logic                   free;
  logic [4:0]             free_thread;
  logic [4:0]             info_thread;
  logic                   info_killed;
  logic [15:0]            info_cookie;
  logic [15:0]            info_hops;
  logic                   info_field_a_enable;
  logic [1:0]             info_field_a_register;
  logic                   info_line;
  logic                   read_request;
  logic [4:0]             read_thread;
  logic [1:0]             read_register;
  logic                   read_slot;

  veu_sequencer #(
    .NUM_TAGS (NUM_TAGS)
  ) u_sequencer (
    .clk                     (clk),
    .core_reset              (core_reset),
    .scan_en                 (scan_en),
    .ps_address              (ps_address),
    .ps_enable               (ps_enable),
    .ps_write                (ps_write),
    .ps_write_data           (ps_write_data),
    .ps_read_data_0          (ps_read_data_0),
    .ps_read_data_1          (ps_read_data_1),
    .rf_a_read_address       (rf_a_read_address),
    .rf_a_read_enable        (rf_a_read_enable),
    .rf_a_read_data_0        (rf_a_read_data_0),
    .rf_a_read_data_1        (rf_a_read_data_1),
    .rf_b_read_address       (rf_b_read_address),
    .rf_b_read_enable        (rf_b_read_enable),
    .rf_b_read_data_0        (rf_b_read_data_0),
    .rf_b_read_data_1        (rf_b_read_data_1),
    .ps_request              (ps_request),
    .ps_request_address      (ps_request_address),
    .ps_request_data         (ps_request_data),
    .ps_slot                 (ps_slot),
    .wq_request              (wq_request),
    .launch                  (launch),
    .launch_thread           (launch_thread),
    .launch_pc               (launch_pc),
    .launch_budget           (launch_budget),
    .launch_cookie           (launch_cookie),
    .run                     (run),
    .run_thread              (run_thread),
    .thread_free             (thread_free),
    .lookup_hit              (lookup_hit),
    .lookup_thread           (lookup_thread),
    .lookup_mask             (lookup_mask),
    .lookup_chain            (lookup_chain),
    .extract_valid           (extract_valid),
    .extract_thread          (extract_thread),
    .extract_mask            (extract_mask),
    .extract_lane_valid      (extract_lane_valid),
    .extract_lane_register   (extract_lane_register),
    .writeback_valid         (writeback_valid),
    .writeback_thread        (writeback_thread),
    .writeback_lane_valid    (writeback_lane_valid),
    .writeback_lane_register (writeback_lane_register),
    .writeback_lane_data     (writeback_lane_data),
    .last_lane_data          (last_lane_data),
    .next_tag                (next_tag),
    .tag_budget              (tag_budget),
    .allocate                (allocate),
    .allocate_thread         (allocate_thread),
    .allocate_field_a        (allocate_field_a),
    .allocate_field_b        (allocate_field_b),
    .allocate_end            (allocate_end),
    .allocate_line           (allocate_line),
    .allocate_chain          (allocate_chain),
    .queue_count             (queue_count),
    .port_budget             (port_budget),
    .request_valid           (request_valid),
    .request_data            (request_data),
    .thread_done             (thread_done),
    .take                    (take),
    .take_thread             (take_thread),
    .free                    (free),
    .free_thread             (free_thread),
    .info_thread             (info_thread),
    .info_killed             (info_killed),
    .info_cookie             (info_cookie),
    .info_hops               (info_hops),
    .info_field_a_enable     (info_field_a_enable),
    .info_field_a_register   (info_field_a_register),
    .info_line               (info_line),
    .read_request            (read_request),
    .read_thread             (read_thread),
    .read_register           (read_register),
    .read_slot               (read_slot)
  );

  // REQUEST QUEUE
  logic response_hit;
  logic aged_read;

  veu_request_queue #(
    .NUM_TAGS (NUM_TAGS)
  ) u_request_queue (
    .clk           (clk),
    .core_reset    (core_reset),
    .enqueue       (request_valid),
    .enqueue_data  (request_data),
    .response_hit  (response_hit),
    .aged_read     (aged_read),
    .lookup_hit    (lookup_hit),
    .treq_ready    (treq_ready),
    .treq_valid    (treq_valid),
    .treq_data     (treq_data),
    .count         (queue_count),
    .port_budget   (port_budget)
  );

  // RESPONSE PATH
  logic                 request_sent;
  logic [1:0]           rf_write_enable;
  logic [1:0][6:0]      rf_write_address;
  logic [1:0][63:0]     rf_write_data;
  logic                 rb_write_enable;
  logic [5:0]           rb_write_address;
  logic [255:0]         rb_write_data;

  assign request_sent = treq_valid && treq_ready;

  veu_response #(
    .NUM_TAGS (NUM_TAGS)
  ) u_response (
    .clk                     (clk),
    .core_reset              (core_reset),
    .scan_en                 (scan_en),
    .trsp_valid              (trsp_valid),
    .trsp_tag                (trsp_tag),
    .trsp_data               (trsp_data),
    .trsp_credit             (trsp_credit),
    .allocate                (allocate),
    .allocate_thread         (allocate_thread),
    .allocate_field_a        (allocate_field_a),
    .allocate_field_b        (allocate_field_b),
    .allocate_end            (allocate_end),
    .allocate_line           (allocate_line),
    .allocate_chain          (allocate_chain),
    .next_tag                (next_tag),
    .tag_budget              (tag_budget),
    .request_sent            (request_sent),
    .request_sent_tag        (treq_data[80 +: TAG_WIDTH]),
    .response_hit            (response_hit),
    .aged_read               (aged_read),
    .host_write_valid        (host_write_valid),
    .host_write_thread       (host_write_thread),
    .host_write_register     (host_write_register),
    .host_write_data         (host_write_data),
    .host_write_done         (host_write_done),
    .lookup_hit              (lookup_hit),
    .lookup_thread           (lookup_thread),
    .lookup_mask             (lookup_mask),
    .lookup_chain            (lookup_chain),
    .extract_valid           (extract_valid),
    .extract_thread          (extract_thread),
    .extract_mask            (extract_mask),
    .extract_lane_valid      (extract_lane_valid),
    .extract_lane_register   (extract_lane_register),
    .writeback_valid         (writeback_valid),
    .writeback_thread        (writeback_thread),
    .writeback_lane_valid    (writeback_lane_valid),
    .writeback_lane_register (writeback_lane_register),
    .writeback_lane_data     (writeback_lane_data),
    .last_lane_data          (last_lane_data),
    .rf_write_enable         (rf_write_enable),
    .rf_write_address        (rf_write_address),
    .rf_write_data           (rf_write_data),
    .rb_write_enable         (rb_write_enable),
    .rb_write_address        (rb_write_address),
    .rb_write_data           (rb_write_data),
    .stray_count             (stray_count)
  );

  // COMPLETION UNIT
  logic         rb_read_enable;
  logic [5:0]   rb_read_address;
  logic [255:0] rb_read_data;

  veu_completion u_completion (
    .clk                    (clk),
    .core_reset             (core_reset),
    .thread_done            (thread_done),
    .take                   (take),
    .take_thread            (take_thread),
    .free                   (free),
    .free_thread            (free_thread),
    .info_thread            (info_thread),
    .info_killed            (info_killed),
    .info_cookie            (info_cookie),
    .info_hops              (info_hops),
    .info_field_a_enable    (info_field_a_enable),
    .info_field_a_register  (info_field_a_register),
    .info_line              (info_line),
    .read_request           (read_request),
    .read_thread            (read_thread),
    .read_register          (read_register),
    .read_slot              (read_slot),
    .read_data              (rf_a_read_data_0),
    .rb_read_enable         (rb_read_enable),
    .rb_read_address        (rb_read_address),
    .rb_read_data           (rb_read_data),
    .host_completion_valid  (host_completion_valid),
    .host_completion_header (host_completion_header),
    .host_completion_ready  (host_completion_ready),
    .cbeat_valid            (cbeat_valid),
    .cbeat_data             (cbeat_data),
    .cbeat_last             (cbeat_last),
    .cbeat_ready            (cbeat_ready),
    .cpl_flush              (cpl_flush)
  );

  // PROGRAM STORE
  // Two banks by PC bit 8, sharing the address and write data.
  veu_sram_sp256x128 u_program_store_0 (
    .clk    (clk),
    .enable (ps_enable[0]),
    .write  (ps_write),
    .addr   (ps_address),
    .wdata  (ps_write_data),
    .rdata  (ps_read_data_0)
  );

  veu_sram_sp256x128 u_program_store_1 (
    .clk    (clk),
    .enable (ps_enable[1]),
    .write  (ps_write),
    .addr   (ps_address),
    .wdata  (ps_write_data),
    .rdata  (ps_read_data_1)
  );

  // REGISTER FILE
  // Copies A and B take every write. Bank 0 holds r0 to r3 and bank 1 r4 to r7.
  veu_sram_rf128x64 u_register_file_a0 (
    .clk          (clk),
    .read_enable  (rf_a_read_enable[0]),
    .read_addr    (rf_a_read_address),
    .read_data    (rf_a_read_data_0),
    .write_enable (rf_write_enable[0]),
    .write_addr   (rf_write_address[0]),
    .write_data   (rf_write_data[0])
  );

  veu_sram_rf128x64 u_register_file_a1 (
    .clk          (clk),
    .read_enable  (rf_a_read_enable[1]),
    .read_addr    (rf_a_read_address),
    .read_data    (rf_a_read_data_1),
    .write_enable (rf_write_enable[1]),
    .write_addr   (rf_write_address[1]),
    .write_data   (rf_write_data[1])
  );

  veu_sram_rf128x64 u_register_file_b0 (
    .clk          (clk),
    .read_enable  (rf_b_read_enable[0]),
    .read_addr    (rf_b_read_address),
    .read_data    (rf_b_read_data_0),
    .write_enable (rf_write_enable[0]),
    .write_addr   (rf_write_address[0]),
    .write_data   (rf_write_data[0])
  );

  veu_sram_rf128x64 u_register_file_b1 (
    .clk          (clk),
    .read_enable  (rf_b_read_enable[1]),
    .read_addr    (rf_b_read_address),
    .read_data    (rf_b_read_data_1),
    .write_enable (rf_write_enable[1]),
    .write_addr   (rf_write_address[1]),
    .write_data   (rf_write_data[1])
  );

  // RESPONSE BUFFER
  // One macro per 64-bit quarter of the line, addressed by thread.
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_response_buffer
    veu_sram_rb64x64 u_response_buffer (
      .clk          (clk),
      .read_enable  (rb_read_enable),
      .read_addr    (rb_read_address),
      .read_data    (rb_read_data[64*quarter +: 64]),
      .write_enable (rb_write_enable),
      .write_addr   (rb_write_address),
      .write_data   (rb_write_data[64*quarter +: 64])
    );
  end

endmodule
