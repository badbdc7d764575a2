// ----------------------------------------------------------------------------
// ibc_rank.v : eight lowest costs of each block
// ----------------------------------------------------------------------------

module ibc_rank (
  input              clk,
  input              rst,
  input              scan_en,

  // costed survivors from the lanes
  input              cost_group_valid,
  input              cost_group_first,
  input              cost_group_last,
  input      [3:0]   cost_ok,
  input      [95:0]  cost_value,
  input      [15:0]  cost_option,
  input      [111:0] cost_bv,
  input      [31:0]  cost_index,
  input      [7:0]   cost_tag,

  // block results to the egress
  output             rank_push,
  output     [7:0]   rank_present,
  output     [7:0]   rank_tag,
  output     [447:0] rank_result,
  output reg         rank_done,
  output reg [2:0]   rank_beats
);

  // An entry is {bv, option, cost, index}. Its low 25 bits are the sort key,
  // cost first and candidate index second, so ties go to the earlier
  // candidate. Costs stay below 2^17, so only 17 cost bits are kept.
  localparam WIDTH = 57;
  localparam KEY = 25;

  genvar slot;
  genvar first;
  genvar second;
  genvar place;

  // ----------------------------------------------------------------------------
  // Stage E+11: sort the new four
  // ----------------------------------------------------------------------------

  wire [4 * WIDTH - 1:0] new_entry;
  wire [3:0]             new_valid = {4{cost_group_valid}} & cost_ok;

  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : new_slot
      assign new_entry[slot * WIDTH +: WIDTH] = {cost_bv[slot * 28 +: 28],
                                                 cost_option[slot * 4 +: 4],
                                                 cost_value[slot * 24 +: 17],
                                                 cost_index[slot * 8 +: 8]};
    end
  endgenerate

  // For each pair, whether the later slot goes first. Empty slots go last,
  // in slot order, so the positions are always a permutation.
  function later_first;
    input               earlier_valid;
    input [KEY - 1:0]   earlier_key;
    input               later_valid;
    input [KEY - 1:0]   later_key;
    begin
      later_first = later_valid & (~earlier_valid | (later_key < earlier_key));
    end
  endfunction

  wire swap_01 = later_first(new_valid[0], new_entry[0 +: KEY], new_valid[1], new_entry[WIDTH +: KEY]);
  wire swap_02 = later_first(new_valid[0], new_entry[0 +: KEY], new_valid[2], new_entry[2 * WIDTH +: KEY]);
  wire swap_03 = later_first(new_valid[0], new_entry[0 +: KEY], new_valid[3], new_entry[3 * WIDTH +: KEY]);
  wire swap_12 = later_first(new_valid[1], new_entry[WIDTH +: KEY], new_valid[2], new_entry[2 * WIDTH +: KEY]);
  wire swap_13 = later_first(new_valid[1], new_entry[WIDTH +: KEY], new_valid[3], new_entry[3 * WIDTH +: KEY]);
  wire swap_23 = later_first(new_valid[2], new_entry[2 * WIDTH +: KEY], new_valid[3], new_entry[3 * WIDTH +: KEY]);

  wire [1:0] position_0 = {1'b0, swap_01} + {1'b0, swap_02} + {1'b0, swap_03};
  wire [1:0] position_1 = {1'b0, ~swap_01} + {1'b0, swap_12} + {1'b0, swap_13};
  wire [1:0] position_2 = {1'b0, ~swap_02} + {1'b0, ~swap_12} + {1'b0, swap_23};
  wire [1:0] position_3 = {1'b0, ~swap_03} + {1'b0, ~swap_13} + {1'b0, ~swap_23};
  wire [7:0] position = {position_3, position_2, position_1, position_0};

  wire [4 * WIDTH - 1:0] sorted_next;

  generate
    for (place = 0; place < 4; place = place + 1) begin : sort_place
      assign sorted_next[place * WIDTH +: WIDTH] =
          ({WIDTH{position[1:0] == place}} & new_entry[0 +: WIDTH]) |
          ({WIDTH{position[3:2] == place}} & new_entry[WIDTH +: WIDTH]) |
          ({WIDTH{position[5:4] == place}} & new_entry[2 * WIDTH +: WIDTH]) |
          ({WIDTH{position[7:6] == place}} & new_entry[3 * WIDTH +: WIDTH]);
    end
  endgenerate

  wire [2:0] new_count = {2'd0, new_valid[0]} + {2'd0, new_valid[1]} + {2'd0, new_valid[2]} + {2'd0, new_valid[3]};
  wire [3:0] sorted_present_next = {new_count == 3'd4, new_count >= 3'd3, new_count >= 3'd2, new_count != 3'd0};

  reg                    sort_valid;
  reg  [3:0]             sort_present;
  reg                    sort_first;
  reg                    sort_last;
  reg  [7:0]             sort_tag;
  reg  [4 * WIDTH - 1:0] sort_entry;

  wire                   sort_clk;

  ibc_clock_gate u_gate_sort (
    .clk         (clk),
    .enable      (cost_group_valid),
    .test_enable (scan_en),
    .clk_gated   (sort_clk)
  );

  always @(posedge clk) begin
    if (rst) begin
      sort_valid <= 1'b0;
      sort_present <= 4'd0;
    end else begin
      sort_valid <= cost_group_valid;
      sort_present <= sorted_present_next;
    end
  end

  always @(posedge sort_clk) begin
    sort_first <= cost_group_first;
    sort_last <= cost_group_last;
    sort_tag <= cost_tag;
    sort_entry <= sorted_next;
  end

  // ----------------------------------------------------------------------------
  // Stage E+12: merge with the kept eight
  // ----------------------------------------------------------------------------

  reg  [7:0]             kept_valid;
  reg  [7:0]             kept_tag;
  reg  [8 * WIDTH - 1:0] kept_entry;

  // a block's first group starts from an empty set
  wire [7:0]  kept_live = sort_first ? 8'd0 : kept_valid;

  // kept entry j below new entry i, for all 32 pairs
  wire [31:0] kept_less;

  generate
    for (first = 0; first < 4; first = first + 1) begin : compare_new
      for (second = 0; second < 8; second = second + 1) begin : compare_kept
        assign kept_less[first * 8 + second] =
            kept_entry[second * WIDTH +: KEY] < sort_entry[first * WIDTH +: KEY];
      end
    end
  endgenerate

  // Both sets are sorted, so for new entry i the live kept entries below it
  // form a run from 0, and for kept entry j the new entries below it do too.
  // Each rank is then read at the end of its run.
  wire [31:0] kept_below;
  wire [31:0] new_below;

  generate
    for (first = 0; first < 4; first = first + 1) begin : run_new
      for (second = 0; second < 8; second = second + 1) begin : run_kept
        assign kept_below[first * 8 + second] = kept_live[second] & kept_less[first * 8 + second];
        assign new_below[first * 8 + second] = sort_present[first] & ~kept_less[first * 8 + second];
      end
    end
  endgenerate

  wire [8 * WIDTH - 1:0] merged;
  wire [7:0]             merged_valid;

  generate
    for (place = 0; place < 8; place = place + 1) begin : merge_place
      wire [11:0]        take;
      wire [WIDTH - 1:0] pick_new [0:3];
      wire [WIDTH - 1:0] pick_kept [0:7];

      // new entry i lands at i plus the kept entries below it
      for (first = 0; first < 4; first = first + 1) begin : from_new
        if (first <= place) begin : reach
          if (first == place) begin : lowest
            assign take[first] = sort_present[first] & ~kept_below[first * 8];
          end else begin : higher
            assign take[first] = sort_present[first] &
                kept_below[first * 8 + place - first - 1] &
                ~kept_below[first * 8 + place - first];
          end
        end else begin : beyond
          assign take[first] = 1'b0;
        end
        assign pick_new[first] = {WIDTH{take[first]}} & sort_entry[first * WIDTH +: WIDTH];
      end

      // kept entry j lands at j plus the new entries below it
      for (second = 0; second < 8; second = second + 1) begin : from_kept
        if ((second <= place) && (place - second <= 4)) begin : reach
          if (place == second) begin : lowest
            assign take[4 + second] = kept_live[second] & ~new_below[second];
          end else if (place - second == 4) begin : highest
            assign take[4 + second] = kept_live[second] & new_below[3 * 8 + second];
          end else begin : middle
            assign take[4 + second] = kept_live[second] &
                new_below[(place - second - 1) * 8 + second] &
                ~new_below[(place - second) * 8 + second];
          end
        end else begin : beyond
          assign take[4 + second] = 1'b0;
        end
        assign pick_kept[second] = {WIDTH{take[4 + second]}} & kept_entry[second * WIDTH +: WIDTH];
      end

      assign merged[place * WIDTH +: WIDTH] = pick_new[0] | pick_new[1] | pick_new[2] | pick_new[3] |
                                              pick_kept[0] | pick_kept[1] | pick_kept[2] | pick_kept[3] |
                                              pick_kept[4] | pick_kept[5] | pick_kept[6] | pick_kept[7];
      assign merged_valid[place] = |take;
    end
  endgenerate

  reg  flush;
  wire kept_clk;

  ibc_clock_gate u_gate_kept (
    .clk         (clk),
    .enable      (sort_valid),
    .test_enable (scan_en),
    .clk_gated   (kept_clk)
  );

  // The results of a block are pushed in the cycle after its last merge,
  // while the next block's first group may already merge into the same
  // registers.
  always @(posedge clk) begin
    if (rst) begin
      kept_valid <= 8'd0;
      flush <= 1'b0;
      rank_done <= 1'b0;
    end else begin
      if (sort_valid) begin
        kept_valid <= merged_valid;
      end
      flush <= sort_valid & sort_last;
      rank_done <= flush;
    end
  end

  // beats of the block just pushed, for the return of unused reservations
  always @(posedge clk) begin
    if (flush) begin
      rank_beats <= 3'd1 + {2'd0, kept_valid[2]} + {2'd0, kept_valid[4]} + {2'd0, kept_valid[6]};
    end
  end

  always @(posedge kept_clk) begin
    kept_tag <= sort_tag;
    kept_entry <= merged;
  end

  // ----------------------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------------------

  generate
    for (place = 0; place < 8; place = place + 1) begin : result
      assign rank_result[place * 56 +: 56] = {kept_entry[place * WIDTH + 25 +: 4],
                                              7'd0,
                                              kept_entry[place * WIDTH + 8 +: 17],
                                              kept_entry[place * WIDTH + 29 +: 28]};
    end
  endgenerate

  assign rank_push = flush;
  assign rank_present = kept_valid;
  assign rank_tag = kept_tag;

endmodule
