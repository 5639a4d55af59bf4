module veu_transport_model
  import veu_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         treq_valid,
  output logic         treq_ready,
  input  logic [127:0] treq_data,
  output logic         trsp_valid,
  output logic [7:0]   trsp_tag,
  output logic [255:0] trsp_data,
  input  logic         trsp_credit,
  input  int           round_trip,
  input  int           jitter,
  input  int           ready_drop_percent,
  input  int           ready_burst_permille,
  input  int           ready_burst_length,
  input  bit           ready_hold_low,
  input  int           high_stray_permille,
  input  int           duplicate_percent,
  input  int           idle_stray_requests,
  input  bit           idle_stray_high,
  input  bit           stray_on_first_credit,
  input  int           stray_window_period,   // a window of 8 to 15 cycles opens at each multiple, 0 for none
  input  int           stray_window_percent,  // cycles of a window with a credit and a due response that send a stray in its place
  input  bit           hold_all,              // responses wait for release_tag or release_held
  input  int           hold_thread,           // the same for one thread's requests
  input  bit [31:0]    hold_threads,          // the same for a set of threads
  input  bit [TAG_ENTRIES-1:0] hold_tags,     // the same for the first read on one of these tags from the threads of hold_tag_threads
  input  bit [31:0]    hold_tag_threads,
  input  int           credit_limit,          // cycles from a response to its credit, 0 for no check
  output int           credits,
  output int           outstanding
);

  // STATE
  longint      cycle;
  bit          pending [TAG_ENTRIES];
  bit          held [TAG_ENTRIES];
  bit          exact [TAG_ENTRIES];    // sent in its due cycle ahead of the others
  longint      due [TAG_ENTRIES];
  logic [63:0] address [TAG_ENTRIES];
  bit          port_busy [TAG_ENTRIES];  // taken at the port, response not yet moved
  int          port_count;
  bit          tag_hold_taken;         // a read is held for hold_tags until release_held
  int          burst_left;
  int          idle_strays_done;
  int          stray_window_left;
  bit          duplicate_armed;
  int          duplicate_tag;
  longint      duplicate_cycle;
  logic [255:0] duplicate_data;
  bit          first_credit_armed;
  longint      credit_owed [$];        // cycles of the responses whose credits are still out
  int          credits_returned;

  function automatic logic [255:0] junk_line();
    logic [255:0] line;
    for (int w = 0; w < 8; w++)
      line[32*w +: 32] = $urandom;
    return line;
  endfunction

  function automatic void clear_state();
    for (int i = 0; i < TAG_ENTRIES; i++) begin
      pending[i] = 0;
      held[i] = 0;
      exact[i] = 0;
      due[i] = 0;
      address[i] = '0;
      port_busy[i] = 0;
    end
    port_count = 0;
    tag_hold_taken = 0;
    credits = 0;
    outstanding = 0;
    burst_left = 0;
    duplicate_armed = 0;
    duplicate_tag = 0;
    duplicate_cycle = 0;
    duplicate_data = '0;
    first_credit_armed = stray_on_first_credit;
    stray_window_left = 0;
    credit_owed.delete();
    credits_returned = 0;
  endfunction

  initial begin
    cycle = 0;
    idle_strays_done = 0;
    treq_ready = 0;
    trsp_valid = 0;
    trsp_tag = '0;
    trsp_data = '0;
    clear_state();
  end

  // RESPONSE SELECTION
  // The oldest due response goes first; jitter on the due cycle reorders them.
  function automatic int next_due_tag();
    int best;
    best = -1;
    for (int i = 0; i < TAG_ENTRIES; i++)
      if (pending[i] && !held[i] && due[i] <= cycle + 1)
        if (best < 0 || (exact[i] && !exact[best]) || (exact[i] == exact[best] && due[i] < due[best]))
          best = i;
    return best;
  endfunction

  // HELD RESPONSES
  // A released tag is answered delay cycles from now, in exactly that cycle,
  // so that a test can place two responses a set number of cycles apart.
  function automatic void release_tag(int tag, int delay);
    if (!pending[tag] || !held[tag])
      bench_fail($sformatf("cycle %0d: transport holds no response for tag %0d", cycle, tag));
    held[tag] = 0;
    exact[tag] = 1;
    due[tag] = cycle + delay;
  endfunction

  function automatic void release_held();
    for (int i = 0; i < TAG_ENTRIES; i++)
      if (pending[i] && held[i]) begin
        held[i] = 0;
        due[i] = cycle + 1;
      end
    tag_hold_taken = 0;
  endfunction

  function automatic int free_low_tag();
    int tag;
    for (int attempt = 0; attempt < 4 * TAG_ENTRIES; attempt++) begin
      tag = $urandom_range(TAG_ENTRIES - 1, 0);
      if (!pending[tag])
        return tag;
    end
    return -1;
  endfunction

  // One in seven high strays lands on the first tag past the entries.
  function automatic int high_stray_tag();
    int tag;
    tag = $urandom_range(290, TAG_ENTRIES);
    return tag > 255 ? TAG_ENTRIES : tag;
  endfunction

  always @(posedge clk) begin
    int tag;
    bit sent;
    bit taken;
    cycle = cycle + 1;

    if (!rst_n) begin
      clear_state();
      idle_strays_done = idle_stray_requests;
      treq_ready <= 0;
      trsp_valid <= 0;
    end else begin

      // CREDITS RETURNED
      if (trsp_credit) begin
        credits = credits + 1;
        if (credits > NUM_TAGS)
          bench_fail($sformatf("cycle %0d: block returned a credit beyond NUM_TAGS (%0d held)", cycle, credits));
        credits_returned = credits_returned + 1;
        if (credits_returned > NUM_TAGS && credit_owed.size() > 0)
          void'(credit_owed.pop_front());
      end
      if (credit_limit > 0 && credit_owed.size() > 0 && cycle - credit_owed[0] > credit_limit)
        bench_fail($sformatf("cycle %0d: a credit is still owed %0d cycles after the response at cycle %0d, counting credits in response order",
                             cycle, credit_limit, credit_owed[0]));

      // READS OUTSTANDING AT THE PORT
      // A read counts from the edge at which its request is taken to the edge
      // at which its response moves, both included.
      taken = treq_valid && treq_ready;
      if (treq_valid && port_count >= NUM_TAGS)
        bench_fail($sformatf("cycle %0d: treq_valid is 1 while %0d reads are outstanding at the port", cycle, port_count));
      if (port_count + int'(taken) > NUM_TAGS)
        bench_fail($sformatf("cycle %0d: %0d reads are outstanding at the port, NUM_TAGS is %0d", cycle,
                             port_count + int'(taken), NUM_TAGS));
      if (trsp_valid && int'(trsp_tag) < TAG_ENTRIES && port_busy[trsp_tag]) begin
        port_busy[trsp_tag] = 0;
        port_count = port_count - 1;
      end
      if (taken && int'(treq_data[87:80]) < TAG_ENTRIES) begin
        port_busy[treq_data[87:80]] = 1;
        port_count = port_count + 1;
      end

      // REQUEST TAKEN
      if (treq_valid && treq_ready) begin
        tag = int'(treq_data[87:80]);
        if (tag < TAG_ENTRIES) begin
          if (pending[tag])
            bench_fail($sformatf("cycle %0d: request reuses tag %0d, which is still outstanding", cycle, tag));
          pending[tag] = 1;
          held[tag] = hold_all || int'(treq_data[92:88]) == hold_thread || hold_threads[treq_data[92:88]];
          if (hold_tags[tag] && hold_tag_threads[treq_data[92:88]] && !tag_hold_taken) begin
            held[tag] = 1;
            tag_hold_taken = 1;
          end
          exact[tag] = 0;
          due[tag] = cycle + round_trip + (jitter > 0 ? $urandom_range(jitter, 0) : 0);
          address[tag] = treq_data[63:0];
          outstanding = outstanding + 1;
        end
      end

      // STRAY WINDOWS
      if (stray_window_period > 0) begin
        if (cycle % stray_window_period == 0)
          stray_window_left = $urandom_range(15, 8);
        else if (stray_window_left > 0)
          stray_window_left = stray_window_left - 1;
      end

      // RESPONSE FOR THE NEXT EDGE
      sent = 0;
      trsp_valid <= 0;
      trsp_tag <= 8'($urandom);
      trsp_data <= junk_line();
      if (credits > 0) begin
        if (first_credit_armed) begin
          tag = free_low_tag();
          if (tag >= 0) begin
            trsp_valid <= 1;
            trsp_tag <= 8'(tag);
            sent = 1;
          end
          first_credit_armed = 0;
        end else if (duplicate_armed && duplicate_cycle == cycle + 1) begin
          trsp_valid <= 1;
          trsp_tag <= 8'(duplicate_tag);
          trsp_data <= duplicate_data;
          sent = 1;
        end else if (idle_stray_requests > idle_strays_done && outstanding == 0) begin
          tag = idle_stray_high ? high_stray_tag() : free_low_tag();
          trsp_valid <= 1;
          trsp_tag <= 8'(tag);
          idle_strays_done = idle_strays_done + 1;
          sent = 1;
        end else if (stray_window_left > 0 && next_due_tag() >= 0 && $urandom_range(99, 0) < stray_window_percent) begin
          tag = free_low_tag();
          if (tag >= 0) begin
            trsp_valid <= 1;
            trsp_tag <= 8'(tag);
            sent = 1;
          end
        end else if (high_stray_permille > 0 && $urandom_range(999, 0) < high_stray_permille) begin
          trsp_valid <= 1;
          trsp_tag <= 8'(high_stray_tag());
          sent = 1;
        end else begin
          tag = next_due_tag();
          if (tag >= 0) begin
            trsp_valid <= 1;
            trsp_tag <= 8'(tag);
            trsp_data <= response_line(address[tag]);
            pending[tag] = 0;
            exact[tag] = 0;
            outstanding = outstanding - 1;
            sent = 1;
            // A repeat comes one or two cycles after the first response, before the
            // block can have given the tag to a new request.
            if (!duplicate_armed && duplicate_percent > 0 && $urandom_range(99, 0) < duplicate_percent) begin
              duplicate_armed = 1;
              duplicate_tag = tag;
              duplicate_cycle = cycle + 1 + $urandom_range(2, 1);
              duplicate_data = ~response_line(address[tag]);
            end
          end
        end
        if (sent) begin
          credits = credits - 1;
          credit_owed.push_back(cycle + 1);
        end
      end
      if (duplicate_armed && duplicate_cycle <= cycle + 1)
        duplicate_armed = 0;

      // READY FOR THE NEXT EDGE
      if (ready_hold_low) begin
        treq_ready <= 0;
      end else if (burst_left > 0) begin
        burst_left = burst_left - 1;
        treq_ready <= 0;
      end else if (ready_burst_permille > 0 && $urandom_range(999, 0) < ready_burst_permille) begin
        burst_left = $urandom_range(ready_burst_length, 2) - 1;
        treq_ready <= 0;
      end else if (ready_drop_percent > 0 && $urandom_range(99, 0) < ready_drop_percent) begin
        treq_ready <= 0;
      end else begin
        treq_ready <= 1;
      end
    end
  end

endmodule
