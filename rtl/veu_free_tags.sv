// Free-tag list with one tag fetched ahead, so that allocation needs no search.
module veu_free_tags #(
  parameter int  NUM_ENTRIES = 37,
  localparam int TAG_WIDTH   = $clog2(NUM_ENTRIES),
  localparam int COUNT_WIDTH = $clog2(NUM_ENTRIES + 1)
) (
  input  logic                   clk,
  input  logic                   core_reset,

  input  logic                   allocate,          // next_tag is taken this cycle
  input  logic                   release_valid,
  input  logic [TAG_WIDTH-1:0]   release_tag,

  output logic [TAG_WIDTH-1:0]   next_tag,
  output logic [COUNT_WIDTH-1:0] free_count_next    // includes next_tag
);

  logic                   next_valid;
  logic [COUNT_WIDTH-1:0] free_count;

  logic [NUM_ENTRIES-1:0] free_map;
  logic [NUM_ENTRIES-1:0] free_map_next;
  logic [NUM_ENTRIES-1:0] free_through;
  logic [NUM_ENTRIES-1:0] lowest_free;
  logic [TAG_WIDTH-1:0]   lowest_index;
  logic                   map_empty;
  logic                   refill;
  logic [NUM_ENTRIES-1:0] release_bit;

  // LOWEST FREE TAG
  veu_prefix_or #(
    .WIDTH (NUM_ENTRIES)
  ) u_free_through (
    .in_bits (free_map),
    .through (free_through)
  );

  assign lowest_free = free_map & ~{free_through[NUM_ENTRIES-2:0], 1'b0};
  assign map_empty = !free_through[NUM_ENTRIES-1];

  always_comb begin
    lowest_index = '0;
    for (int tag = 0; tag < NUM_ENTRIES; tag++) begin
      lowest_index = lowest_index | ({TAG_WIDTH{lowest_free[tag]}} & TAG_WIDTH'(tag));
    end
  end

  // REFILL AND RELEASE
  // With the map empty, a tag released in this cycle goes straight to
  // next_tag, so that it can be given out in the next cycle.
  assign refill = allocate || !next_valid;

  for (genvar tag = 0; tag < NUM_ENTRIES; tag++) begin : g_release_bit
    assign release_bit[tag] = release_valid && (release_tag == TAG_WIDTH'(tag));
  end

  always_comb begin
    free_map_next = free_map;
    if (refill && !map_empty) begin
      free_map_next = free_map_next & ~lowest_free;
    end
    if (!(refill && map_empty)) begin
      free_map_next = free_map_next | release_bit;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      free_map <= '1;
      next_valid <= 1'b0;
      next_tag <= '0;
    end else begin
      free_map <= free_map_next;
      if (refill) begin
        if (!map_empty) begin
          next_tag <= lowest_index;
          next_valid <= 1'b1;
        end else if (release_valid) begin
          next_tag <= release_tag;
          next_valid <= 1'b1;
        end else begin
          next_valid <= 1'b0;
        end
      end
    end
  end

  // COUNT
  assign free_count_next = free_count - COUNT_WIDTH'(allocate) + COUNT_WIDTH'(release_valid);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      free_count <= COUNT_WIDTH'(NUM_ENTRIES);
    end else begin
      free_count <= free_count_next;
    end
  end

  // CHECKS
  // The checks start at the first reset, because a simulation may begin from
  // random flop values.
`ifndef SYNTHESIS
  logic [COUNT_WIDTH-1:0] held_free;
  logic                   reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    held_free = COUNT_WIDTH'(next_valid);
    for (int tag = 0; tag < NUM_ENTRIES; tag++) begin
      held_free = held_free + COUNT_WIDTH'(free_map[tag]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !core_reset) begin
      if (allocate && !next_valid) begin
        $fatal(1, "allocation with no free tag");
      end
      if (free_count != held_free) begin
        $fatal(1, "free count %0d, free map and next tag hold %0d", free_count, held_free);
      end
    end
  end
`endif

endmodule
