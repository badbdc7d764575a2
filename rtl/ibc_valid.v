// ----------------------------------------------------------------------------
// ibc_valid.v : reference region and coded-map check of one lane
// ----------------------------------------------------------------------------

module ibc_valid (
  input              clk,
  input              rst,
  input              scan_en,

  // Ring group, this lane's slot
  input              group_valid,
  input              group_first,
  input              group_last,
  input      [5:0]   group_beat,
  input      [63:0]  group_slot,
  input              group_count_ok,
  input      [12:0]  group_x0,
  input      [12:0]  group_y0,
  input      [1:0]   group_w_log,
  input      [1:0]   group_h_log,

  // Configuration
  input      [1:0]   config_ctu,
  input      [12:0]  config_pic_width,
  input      [12:0]  config_pic_height,

  // Block context, valid with the first group
  input      [1:0]   ctx_generation,
  input      [3:0]   ctx_entered,
  input      [4:0]   ctx_epoch,
  input      [7:0]   ctx_tag,

  // Map copy read port
  output             map_read_enable,
  output     [6:0]   map_read_addr,
  input      [63:0]  map_read_data,

  // Tile state of map_read_addr
  input      [4:0]   tile_read_state,

  // Bypass entries
  input      [15:0]  bypass_visible,
  input      [175:0] bypass_x_first,
  input      [79:0]  bypass_x_last,
  input      [79:0]  bypass_y_first,
  input      [79:0]  bypass_y_last,

  // Last map read of a block
  output reg         read_done,
  output reg [4:0]   read_done_epoch,

  // Result, stage E+5
  output reg         valid_group_valid,
  output reg         valid_group_first,
  output reg         valid_group_last,
  output reg [5:0]   valid_group_beat,
  output reg         valid_ok,
  output reg [27:0]  valid_bv,
  output reg [15:0]  valid_hash,
  output reg [7:0]   valid_tag
);

  // ==========================================================================
  // Stage E+2: reference corners and tile address
  // ==========================================================================

  reg  [18:0] block_hold;
  wire [18:0] block_ctx = group_first ? {ctx_tag, ctx_epoch, ctx_entered, ctx_generation} : block_hold;

  always @(posedge clk) begin
    if (group_valid && group_first) begin
      block_hold <= block_ctx;
    end
  end

  wire [15:0] vector_x   = {{2{group_slot[13]}}, group_slot[13:0]};
  wire [15:0] vector_y   = {{2{group_slot[27]}}, group_slot[27:14]};
  wire [15:0] width_m1   = (16'd8 << group_w_log) - 16'd1;
  wire [15:0] height_m1  = (16'd8 << group_h_log) - 16'd1;
  wire [15:0] ref_x      = {3'd0, group_x0} + vector_x;
  wire [15:0] ref_y      = {3'd0, group_y0} + vector_y;
  wire [15:0] ref_x_end  = {3'd0, group_x0} + width_m1 + vector_x;
  wire [15:0] ref_y_end  = {3'd0, group_y0} + height_m1 + vector_y;

  // Tile row of the bottom-right unit inside the CTU row
  reg  [1:0]  tile_row;

  always @* begin
    case (config_ctu)
      2'd0:    tile_row = 2'd0;
      2'd1:    tile_row = {1'b0, ref_y_end[5]};
      default: tile_row = ref_y_end[6:5];
    endcase
  end

  wire        candidate = group_count_ok && group_slot[44];

  // Stage E+3 registers
  reg         s3_valid;
  reg         s3_first;
  reg         s3_last;
  reg         s3_read;
  reg  [6:0]  s3_addr;
  reg  [5:0]  s3_beat;
  reg  [15:0] s3_ref_x;
  reg  [15:0] s3_ref_y;
  reg  [15:0] s3_ref_x_end;
  reg  [15:0] s3_ref_y_end;
  reg  [12:0] s3_x0;
  reg  [12:0] s3_y0;
  reg  [18:0] s3_block;
  reg         s3_candidate;
  reg  [43:0] s3_slot;

  always @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s3_read  <= 1'b0;
    end else begin
      s3_valid <= group_valid;
      s3_read  <= group_valid && candidate;
    end
  end

  wire s3_clk;

  ibc_clock_gate u_gate_s3 (
    .clk         (clk),
    .enable      (group_valid),
    .test_enable (scan_en),
    .clk_gated   (s3_clk)
  );

  always @(posedge s3_clk) begin
    s3_first     <= group_first;
    s3_last      <= group_last;
    s3_addr      <= {tile_row, ref_x_end[9:5]};
    s3_beat      <= group_beat;
    s3_ref_x     <= ref_x;
    s3_ref_y     <= ref_y;
    s3_ref_x_end <= ref_x_end;
    s3_ref_y_end <= ref_y_end;
    s3_x0        <= group_x0;
    s3_y0        <= group_y0;
    s3_block     <= block_ctx;
    s3_candidate <= candidate;
    s3_slot      <= group_slot[43:0];
  end

  // Flags the cycle of the block's last map read. The write engine sees it
  // in that cycle and writes the next epoch one cycle later at the earliest.
  always @(posedge clk) begin
    if (rst) begin
      read_done       <= 1'b0;
      read_done_epoch <= 5'd0;
    end else begin
      read_done <= group_valid && group_last;
      if (group_valid && group_last) begin
        read_done_epoch <= block_ctx[10:6];
      end
    end
  end

  assign map_read_enable = s3_read;
  assign map_read_addr   = s3_addr;

  // ==========================================================================
  // Stage E+3: region rules, tile state, bypass
  // ==========================================================================

  wire [1:0]  s3_generation = s3_block[1:0];
  wire [3:0]  s3_entered    = s3_block[5:2];

  // Rules V2 to V6 are evaluated as if V1 held, which their AND makes safe
  wire [12:0] xr  = s3_ref_x[12:0];
  wire [12:0] yr  = s3_ref_y[12:0];
  wire [12:0] xe  = s3_ref_x_end[12:0];
  wire [12:0] ye  = s3_ref_y_end[12:0];

  wire rule_picture = !s3_ref_x[15] && !s3_ref_y[15]
                   && (s3_ref_x_end < {3'd0, config_pic_width})
                   && (s3_ref_y_end < {3'd0, config_pic_height});

  reg  [12:0] ctu_mask;
  reg  [7:0]  ref_ctu;
  reg  [7:0]  end_ctu;
  reg  [7:0]  cur_ctu;
  reg  [8:0]  reach;

  always @* begin
    case (config_ctu)
      2'd0: begin
        ctu_mask = 13'h1fe0;
        ref_ctu  = xr[12:5];
        end_ctu  = xe[12:5];
        cur_ctu  = s3_x0[12:5];
        reach    = 9'd15;
      end
      2'd1: begin
        ctu_mask = 13'h1fc0;
        ref_ctu  = {1'b0, xr[12:6]};
        end_ctu  = {1'b0, xe[12:6]};
        cur_ctu  = {1'b0, s3_x0[12:6]};
        reach    = 9'd3;
      end
      default: begin
        ctu_mask = 13'h1f80;
        ref_ctu  = {2'b00, xr[12:7]};
        end_ctu  = {2'b00, xe[12:7]};
        cur_ctu  = {2'b00, s3_x0[12:7]};
        reach    = 9'd1;
      end
    endcase
  end

  wire rule_row   = (((yr ^ s3_y0) & ctu_mask) == 13'd0) && (((ye ^ s3_y0) & ctu_mask) == 13'd0);
  wire rule_left  = ({1'b0, ref_ctu} + reach) >= {1'b0, cur_ctu};
  wire rule_right = (end_ctu <= cur_ctu);

  // Corners in the left CTU against the entered regions, CTU 128 only
  wire left_start = ({1'b0, xr[12:7]} + 7'd1) == {1'b0, s3_x0[12:7]};
  wire left_end   = ({1'b0, xe[12:7]} + 7'd1) == {1'b0, s3_x0[12:7]};
  wire corner_tl  = left_start && s3_entered[{yr[6], xr[6]}];
  wire corner_tr  = left_end && s3_entered[{yr[6], xe[6]}];
  wire corner_bl  = left_start && s3_entered[{ye[6], xr[6]}];
  wire corner_br  = left_end && s3_entered[{ye[6], xe[6]}];
  wire rule_entered = !config_ctu[1] || !(corner_tl || corner_tr || corner_bl || corner_br);

  wire rules = rule_picture && rule_row && rule_left && rule_right && rule_entered;

  // Entries visible to the block that cover the bottom-right unit. An
  // entry's CU lies inside one aligned 128 x 128 square, which the high
  // bits of x compare. A visible entry lies in the block's CTU row, and
  // rule V2 holds the unit to that row, so y needs its low bits alone.
  wire [10:0] unit_x = xe[12:2];
  wire [10:0] unit_y = ye[12:2];
  reg  [15:0] bypass_match;

  always @* begin : bypass_compare
    integer t;

    for (t = 0; t < 16; t = t + 1) begin
      bypass_match[t] = bypass_visible[t]
                     && (unit_x[10:5] == bypass_x_first[t*11+5 +: 6])
                     && (unit_x[4:0] >= bypass_x_first[t*11 +: 5]) && (unit_x[4:0] <= bypass_x_last[t*5 +: 5])
                     && (unit_y[4:0] >= bypass_y_first[t*5 +: 5]) && (unit_y[4:0] <= bypass_y_last[t*5 +: 5]);
    end
  end

  // Stage E+4 registers
  reg         s4_valid;
  reg         s4_first;
  reg         s4_last;
  reg  [5:0]  s4_beat;
  reg         s4_ok;
  reg         s4_bypass;
  reg  [4:0]  s4_tile;
  reg  [5:0]  s4_bit;
  reg  [2:0]  s4_tag;
  reg  [7:0]  s4_block_tag;
  reg  [43:0] s4_slot;

  always @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  wire s4_clk;

  ibc_clock_gate u_gate_s4 (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .clk_gated   (s4_clk)
  );

  always @(posedge s4_clk) begin
    s4_first     <= s3_first;
    s4_last      <= s3_last;
    s4_beat      <= s3_beat;
    s4_ok        <= s3_candidate && rules;
    s4_bypass    <= (bypass_match != 16'd0);
    s4_tile      <= tile_read_state;
    s4_bit       <= {ye[4:2], xe[4:2]};
    s4_tag       <= {s3_generation, xe[10]};
    s4_block_tag <= s3_block[18:11];
    s4_slot      <= s3_slot;
  end

  // ==========================================================================
  // Stage E+4: map bit and tag check
  // ==========================================================================

  wire tile_valid = s4_tile[4];
  wire tile_full  = s4_tile[3];
  wire tile_hit   = tile_valid && (s4_tile[2:0] == s4_tag) && (tile_full || map_read_data[s4_bit]);

  // Framing and result flags are cleared between groups
  always @(posedge clk) begin
    if (rst) begin
      valid_group_valid <= 1'b0;
      valid_group_first <= 1'b0;
      valid_group_last  <= 1'b0;
      valid_ok          <= 1'b0;
    end else begin
      valid_group_valid <= s4_valid;
      valid_group_first <= s4_valid && s4_first;
      valid_group_last  <= s4_valid && s4_last;
      valid_ok          <= s4_valid && s4_ok && (tile_hit || s4_bypass);
    end
  end

  wire s5_clk;

  ibc_clock_gate u_gate_s5 (
    .clk         (clk),
    .enable      (s4_valid),
    .test_enable (scan_en),
    .clk_gated   (s5_clk)
  );

  always @(posedge s5_clk) begin
    valid_group_beat  <= s4_beat;
    valid_bv          <= s4_slot[27:0];
    valid_hash        <= s4_slot[43:28];
    valid_tag         <= s4_block_tag;
  end

endmodule
