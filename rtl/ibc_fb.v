// ----------------------------------------------------------------------------
// ibc_fb.v : feedback queue, history, bypass and map writes
// ----------------------------------------------------------------------------

module ibc_fb (
  input              clk,
  input              rst,
  input              scan_en,

  // Feedback port
  input              fb_valid,
  input      [63:0]  fb_data,
  output reg         feedback_drop_pulse,

  // Configuration
  input      [1:0]   config_ctu,

  // Scheduler
  input              first_header_known,
  input              first_header_flag,
  input              issue_valid,
  input              issue_row_start,
  input      [12:0]  issue_x0,
  input      [12:0]  issue_y0,
  input      [1:0]   issue_w_log,
  input      [1:0]   issue_h_log,
  input      [7:0]   issue_tag,
  output             release_pulse,
  output reg         bypass_age_ok,

  // History snapshot, entry 0 oldest
  output     [139:0] history_bv,
  output     [2:0]   history_count,

  // Block context, popped at the first group
  input              group_valid,
  input              group_first,
  output     [1:0]   ctx_generation,
  output     [3:0]   ctx_entered,
  output     [4:0]   ctx_epoch,
  output     [7:0]   ctx_tag,

  // Map write port of all copies
  output             map_write_enable,
  output     [6:0]   map_write_addr,
  output     [63:0]  map_write_data,
  output     [63:0]  map_write_mask,

  // Tile state lookup of each lane
  input      [27:0]  tile_read_addr,
  output     [19:0]  tile_read_state,

  // Bypass entries
  output reg [15:0]  bypass_visible,
  output     [175:0] bypass_x_first,
  output     [79:0]  bypass_x_last,
  output     [79:0]  bypass_y_first,
  output     [79:0]  bypass_y_last,

  // Last map read of a block
  input              read_done,
  input      [4:0]   read_done_epoch
);

  genvar i;

  // ==========================================================================
  // Port register and queue
  // ==========================================================================

  // Word layout in the queue
  localparam X_LSB       = 0;
  localparam Y_LSB       = 11;
  localparam W_LOG_LSB   = 22;
  localparam H_LOG_LSB   = 25;
  localparam BV_LSB      = 28;
  localparam IBC_BIT     = 56;
  localparam ROW_BIT     = 57;
  localparam RELEASE_BIT = 58;
  localparam CTU_LSB     = 59;
  localparam WORD_BITS   = 61;

  reg                  port_valid;
  reg [CTU_LSB-1:0]    port_word;

  // No logic ahead of the port flops, because the input budget leaves little
  always @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= fb_valid;
    end
  end

  always @(posedge clk) begin
    port_word <= {fb_data[62:60], fb_data[59:32], fb_data[31:29], fb_data[28:26], fb_data[25:15], fb_data[12:2]};
  end

  // CTU size of the word's picture, taken at the picture's first word
  reg                  picture_seen;
  reg  [1:0]           picture_ctu;
  wire                 port_picture = port_word[ROW_BIT] && (port_word[X_LSB +: 11] == 11'd0) && (port_word[Y_LSB +: 11] == 11'd0);
  wire [1:0]           port_ctu     = (port_picture || !picture_seen) ? config_ctu : picture_ctu;

  always @(posedge clk) begin
    if (rst) begin
      picture_seen <= 1'b0;
      picture_ctu  <= 2'd0;
    end else if (port_valid && port_picture) begin
      picture_seen <= 1'b1;
      picture_ctu  <= config_ctu;
    end
  end

  reg  [3:0]            queue_write_ptr;
  reg  [15:0]           queue_read_sel;
  reg  [4:0]            queue_count;
  wire [16*WORD_BITS-1:0] queue_flat;
  wire                  queue_push;
  wire                  queue_pop;
  wire                  row_hold;

  assign queue_push = port_valid && (queue_count != 5'd16);

  generate
    for (i = 0; i < 16; i = i + 1) begin : g_queue
      wire                 entry_clk;
      reg [WORD_BITS-1:0]  entry_word;

      ibc_clock_gate u_gate (
        .clk         (clk),
        .enable      (queue_push && (queue_write_ptr == i)),
        .test_enable (scan_en),
        .clk_gated   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_word <= {port_ctu, port_word};
      end

      assign queue_flat[i*WORD_BITS +: WORD_BITS] = entry_word;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      queue_write_ptr     <= 4'd0;
      queue_read_sel      <= 16'd1;
      queue_count         <= 5'd0;
      feedback_drop_pulse <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write_ptr <= queue_write_ptr + 4'd1;
      end
      if (queue_pop) begin
        queue_read_sel <= {queue_read_sel[14:0], queue_read_sel[15]};
      end
      queue_count         <= queue_count + {4'd0, queue_push} - {4'd0, queue_pop};
      feedback_drop_pulse <= port_valid && (queue_count == 5'd16);
    end
  end

  // Head word, one-hot read select
  reg  [WORD_BITS-1:0] head_word;

  always @* begin : head_select
    integer t;

    head_word = {WORD_BITS{1'b0}};
    for (t = 0; t < 16; t = t + 1) begin
      head_word = head_word | ({WORD_BITS{queue_read_sel[t]}} & queue_flat[t*WORD_BITS +: WORD_BITS]);
    end
  end

  wire [10:0] head_x_unit  = head_word[X_LSB +: 11];
  wire [10:0] head_y_unit  = head_word[Y_LSB +: 11];
  wire [2:0]  head_w_log   = head_word[W_LOG_LSB +: 3];
  wire [2:0]  head_h_log   = head_word[H_LOG_LSB +: 3];
  wire [27:0] head_bv      = head_word[BV_LSB +: 28];
  wire        head_ibc     = head_word[IBC_BIT];
  wire        head_row     = head_word[ROW_BIT];
  wire        head_release = head_word[RELEASE_BIT];
  wire [1:0]  head_ctu     = head_word[CTU_LSB +: 2];

  // ==========================================================================
  // Epochs and pop
  // ==========================================================================

  reg  [4:0] next_block;
  reg  [4:0] release_count;
  reg  [4:0] bypass_count;
  reg  [4:0] done_epoch;

  // The head word belongs to epoch release_count + 1 + F. It may leave once
  // the block before that epoch has issued, at the latest in this cycle.
  wire [4:0] head_epoch      = release_count + {4'd0, first_header_flag} + 5'd1;
  wire [4:0] next_block_plus = next_block + 5'd1;
  wire       epoch_open      = (next_block == head_epoch) || (issue_valid && (next_block_plus == head_epoch));

  assign queue_pop = (queue_count != 5'd0) && first_header_known && (bypass_count != 5'd16) && epoch_open && !row_hold;

  // The scheduler counts this pulse in a register, so the word has taken
  // effect before any block can issue on it
  assign release_pulse = queue_pop && head_release;

  always @(posedge clk) begin
    if (rst) begin
      next_block    <= 5'd1;
      release_count <= 5'd0;
      done_epoch    <= 5'd0;
    end else begin
      if (issue_valid) begin
        next_block <= next_block_plus;
      end
      if (queue_pop && head_release) begin
        release_count <= release_count + 5'd1;
      end
      if (read_done) begin
        done_epoch <= read_done_epoch;
      end
    end
  end

  // ==========================================================================
  // Generation and entered regions
  // ==========================================================================

  reg  [1:0] generation;
  reg  [7:0] region_tag;
  reg  [3:0] region_bits;

  wire [1:0] head_generation = generation + {1'b0, head_row};
  wire [7:0] head_region_tag = {head_generation, head_x_unit[10:5]};

  // Regions of the 128 CTU whose top-left unit the CU covers
  wire [7:0] head_width      = 8'd4 << head_w_log;
  wire [7:0] head_height     = 8'd4 << head_h_log;
  wire [6:0] head_x_offset   = {head_x_unit[4:0], 2'b00};
  wire [6:0] head_y_offset   = {head_y_unit[4:0], 2'b00};
  wire       head_left_col   = (head_x_offset == 7'd0);
  wire       head_right_col  = (head_x_offset <= 7'd64) && (({1'b0, head_x_offset} + head_width) > 8'd64);
  wire       head_top_row    = (head_y_offset == 7'd0);
  wire       head_bottom_row = (head_y_offset <= 7'd64) && (({1'b0, head_y_offset} + head_height) > 8'd64);
  wire [3:0] head_regions    = {head_bottom_row && head_right_col, head_bottom_row && head_left_col,
                                head_top_row && head_right_col, head_top_row && head_left_col};

  always @(posedge clk) begin
    if (rst) begin
      generation  <= 2'd0;
      region_tag  <= 8'd0;
      region_bits <= 4'd0;
    end else if (queue_pop) begin
      generation <= head_generation;
      region_tag <= head_region_tag;
      if (region_tag == head_region_tag) begin
        region_bits <= region_bits | head_regions;
      end else begin
        region_bits <= head_regions;
      end
    end
  end

  // ==========================================================================
  // History table
  // ==========================================================================

  reg  [27:0] history_entry [0:4];
  reg  [2:0]  history_size;

  wire [2:0]  history_base = head_row ? 3'd0 : history_size;
  reg  [4:0]  history_match;
  reg  [4:0]  history_shift;
  reg         history_remove;
  reg  [2:0]  history_new_size;

  // Drop the equal entry, or the oldest of a full table, and append
  always @* begin : history_logic
    integer t;

    for (t = 0; t < 5; t = t + 1) begin
      history_match[t] = (t < history_base) && (history_entry[t] == head_bv);
    end
    history_remove = (|history_match) || (history_base == 3'd5);
    history_shift[0] = history_match[0] || (history_remove && !(|history_match));
    for (t = 1; t < 5; t = t + 1) begin
      history_shift[t] = history_shift[t-1] || history_match[t];
    end
    history_new_size = history_remove ? history_base : history_base + 3'd1;
  end

  // A 4 x 4 CU does not enter the table, even when it is IBC-coded
  wire        head_history = head_ibc && ((head_w_log != 3'd0) || (head_h_log != 3'd0));

  always @(posedge clk) begin
    if (rst) begin
      history_size <= 3'd0;
    end else if (queue_pop) begin
      if (head_history) begin
        history_size <= history_new_size;
      end else begin
        history_size <= history_base;
      end
    end
  end

  generate
    for (i = 0; i < 5; i = i + 1) begin : g_history
      if (i < 4) begin : g_shift
        always @(posedge clk) begin
          if (queue_pop && head_history) begin
            if (history_new_size == i + 1) begin
              history_entry[i] <= head_bv;
            end else if (history_shift[i]) begin
              history_entry[i] <= history_entry[i+1];
            end
          end
        end
      end else begin : g_newest
        always @(posedge clk) begin
          if (queue_pop && head_history && (history_new_size == i + 1)) begin
            history_entry[i] <= head_bv;
          end
        end
      end

      assign history_bv[i*28 +: 28] = history_entry[i];
    end
  endgenerate

  assign history_count = history_size;

  // ==========================================================================
  // Block context FIFO
  // ==========================================================================

  // The block lies in a region when it overlaps it
  wire [1:0] issue_generation = generation + {1'b0, issue_row_start};
  wire [7:0] issue_width      = 8'd8 << issue_w_log;
  wire [7:0] issue_height     = 8'd8 << issue_h_log;
  wire       issue_right_col  = issue_x0[6] || (({2'b00, issue_x0[5:0]} + issue_width) > 8'd64);
  wire       issue_bottom_row = issue_y0[6] || (({2'b00, issue_y0[5:0]} + issue_height) > 8'd64);
  wire       issue_left_col   = !issue_x0[6];
  wire       issue_top_row    = !issue_y0[6];
  wire [3:0] issue_own        = {issue_bottom_row && issue_right_col, issue_bottom_row && issue_left_col,
                                 issue_top_row && issue_right_col, issue_top_row && issue_left_col};
  wire       issue_region_hit = (region_tag == {issue_generation, issue_x0[12:7]});
  wire [3:0] issue_entered    = (issue_region_hit ? region_bits : 4'd0) | issue_own;

  reg  [18:0] ctx_entry [0:3];
  reg  [1:0]  ctx_write_ptr;
  reg  [1:0]  ctx_read_ptr;
  wire        ctx_pop = group_valid && group_first;

  always @(posedge clk) begin
    if (issue_valid) begin
      ctx_entry[ctx_write_ptr] <= {issue_tag, next_block, issue_entered, issue_generation};
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      ctx_write_ptr <= 2'd0;
      ctx_read_ptr  <= 2'd0;
    end else begin
      if (issue_valid) begin
        ctx_write_ptr <= ctx_write_ptr + 2'd1;
      end
      if (ctx_pop) begin
        ctx_read_ptr <= ctx_read_ptr + 2'd1;
      end
    end
  end

  assign ctx_generation = ctx_entry[ctx_read_ptr][1:0];
  assign ctx_entered    = ctx_entry[ctx_read_ptr][5:2];
  assign ctx_epoch      = ctx_entry[ctx_read_ptr][10:6];
  assign ctx_tag        = ctx_entry[ctx_read_ptr][18:11];

  // ==========================================================================
  // Bypass entries
  // ==========================================================================

  reg  [3:0]  bypass_insert_ptr;
  reg  [3:0]  bypass_free_ptr;
  wire        bypass_free;

  // A CU lies inside one aligned 128 x 128 square, so its last unit
  // differs from its first in the five low bits alone
  wire [10:0] head_width_units  = (11'd1 << head_w_log) - 11'd1;
  wire [10:0] head_height_units = (11'd1 << head_h_log) - 11'd1;
  wire [10:0] head_x_last       = head_x_unit + head_width_units;
  wire [10:0] head_y_last       = head_y_unit + head_height_units;

  // Picture start, the row start at (0, 0)
  wire        head_picture = head_row && (head_x_unit == 11'd0) && (head_y_unit == 11'd0);
  reg  [15:0] bypass_valid;
  wire [31:0] bypass_generation;
  wire [79:0] bypass_epoch;
  wire [15:0] bypass_picture;
  wire [31:0] bypass_ctu;

  generate
    for (i = 0; i < 16; i = i + 1) begin : g_bypass
      wire        entry_clk;
      reg  [10:0] entry_x_first;
      reg  [4:0]  entry_x_last;
      reg  [4:0]  entry_y_first;
      reg  [4:0]  entry_y_last;
      reg  [1:0]  entry_generation;
      reg  [4:0]  entry_epoch;
      reg         entry_picture;
      reg  [1:0]  entry_ctu;

      ibc_clock_gate u_gate (
        .clk         (clk),
        .enable      (queue_pop && (bypass_insert_ptr == i)),
        .test_enable (scan_en),
        .clk_gated   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_x_first    <= head_x_unit;
        entry_x_last     <= head_x_last[4:0];
        entry_y_first    <= head_y_unit[4:0];
        entry_y_last     <= head_y_last[4:0];
        entry_generation <= head_generation;
        entry_epoch      <= head_epoch;
        entry_picture    <= head_picture;
        entry_ctu        <= head_ctu;
      end

      assign bypass_x_first[i*11 +: 11]  = entry_x_first;
      assign bypass_x_last[i*5 +: 5]     = entry_x_last;
      assign bypass_y_first[i*5 +: 5]    = entry_y_first;
      assign bypass_y_last[i*5 +: 5]     = entry_y_last;
      assign bypass_generation[i*2 +: 2] = entry_generation;
      assign bypass_epoch[i*5 +: 5]      = entry_epoch;
      assign bypass_picture[i]           = entry_picture;
      assign bypass_ctu[i*2 +: 2]        = entry_ctu;
    end
  endgenerate

  always @(posedge clk) begin : bypass_state
    integer t;

    if (rst) begin
      bypass_valid      <= 16'd0;
      bypass_insert_ptr <= 4'd0;
      bypass_free_ptr   <= 4'd0;
      bypass_count      <= 5'd0;
    end else begin
      for (t = 0; t < 16; t = t + 1) begin
        if (queue_pop && (bypass_insert_ptr == t)) begin
          bypass_valid[t] <= 1'b1;
        end else if (bypass_free && (bypass_free_ptr == t)) begin
          bypass_valid[t] <= 1'b0;
        end
      end
      if (queue_pop) begin
        bypass_insert_ptr <= bypass_insert_ptr + 4'd1;
      end
      if (bypass_free) begin
        bypass_free_ptr <= bypass_free_ptr + 4'd1;
      end
      bypass_count <= bypass_count + {4'd0, queue_pop} - {4'd0, bypass_free};
    end
  end

  // Age of the bypass against the block that may issue next cycle
  wire [4:0] age_block = issue_valid ? next_block_plus : next_block;
  reg  [15:0] bypass_aged;

  // A block issues only while no entry is fifteen or more epochs older than
  // it: the age is taken against the block after it. The write engine starts
  // an entry of epoch e only while the last block to make its last map read
  // is at most e + 14, so an unwritten entry of epoch e now holds block
  // e + 15, and that block's last map read can no longer close the engine's
  // window on the entry (DR-33). An entry is never later than the block, so
  // the compare holds for every age that can occur.
  wire [4:0] age_limit = age_block + 5'd1;

  always @* begin : age_check
    integer t;

    for (t = 0; t < 16; t = t + 1) begin
      bypass_aged[t] = bypass_valid[t] && ((age_limit - bypass_epoch[t*5 +: 5]) >= 5'd16);
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      bypass_age_ok <= 1'b1;
    end else begin
      bypass_age_ok <= (bypass_aged == 16'd0);
    end
  end

  // Entries that the block in the lanes' stage E+3 may see: its generation,
  // and an epoch no later than its own. The lanes read the block context in
  // the same way.
  reg  [6:0]  visible_hold;
  reg  [6:0]  visible_stage;
  wire [6:0]  visible_block = group_first ? {ctx_epoch, ctx_generation} : visible_hold;

  always @(posedge clk) begin
    if (group_valid && group_first) begin
      visible_hold <= visible_block;
    end
    if (group_valid) begin
      visible_stage <= visible_block;
    end
  end

  always @* begin : visible_check
    integer t;

    for (t = 0; t < 16; t = t + 1) begin
      bypass_visible[t] = bypass_valid[t]
                       && (bypass_generation[t*2 +: 2] == visible_stage[1:0])
                       && ((visible_stage[6:2] - bypass_epoch[t*5 +: 5]) < 5'd16);
    end
  end

  // ==========================================================================
  // Write engine, tile pick
  // ==========================================================================

  reg  [15:0] pick_sel;
  reg  [15:0] pick_done;

  // Entry being written, one-hot select
  reg         pick_valid;
  reg  [10:0] pick_x_first;
  reg  [4:0]  pick_x_last;
  reg  [4:0]  pick_y_first;
  reg  [4:0]  pick_y_last;
  reg  [1:0]  pick_generation;
  reg  [4:0]  pick_epoch;
  reg         pick_picture;
  reg  [1:0]  pick_ctu;

  always @* begin : pick_select
    integer t;

    pick_valid      = 1'b0;
    pick_x_first    = 11'd0;
    pick_x_last     = 5'd0;
    pick_y_first    = 5'd0;
    pick_y_last     = 5'd0;
    pick_generation = 2'd0;
    pick_epoch      = 5'd0;
    pick_picture    = 1'b0;
    pick_ctu        = 2'd0;
    for (t = 0; t < 16; t = t + 1) begin
      pick_valid      = pick_valid | (pick_sel[t] & bypass_valid[t]);
      pick_x_first    = pick_x_first | ({11{pick_sel[t]}} & bypass_x_first[t*11 +: 11]);
      pick_x_last     = pick_x_last | ({5{pick_sel[t]}} & bypass_x_last[t*5 +: 5]);
      pick_y_first    = pick_y_first | ({5{pick_sel[t]}} & bypass_y_first[t*5 +: 5]);
      pick_y_last     = pick_y_last | ({5{pick_sel[t]}} & bypass_y_last[t*5 +: 5]);
      pick_generation = pick_generation | ({2{pick_sel[t]}} & bypass_generation[t*2 +: 2]);
      pick_epoch      = pick_epoch | ({5{pick_sel[t]}} & bypass_epoch[t*5 +: 5]);
      pick_picture    = pick_picture | (pick_sel[t] & bypass_picture[t]);
      pick_ctu        = pick_ctu | ({2{pick_sel[t]}} & bypass_ctu[t*2 +: 2]);
    end
  end

  // Epoch k waits for the last map read of block k - 1
  wire [4:0]  pick_lag  = done_epoch + 5'd1 - pick_epoch;
  wire        pick_go   = pick_valid && (pick_lag < 5'd16);

  // Tile rows of the map window follow the CTU size of the word's picture
  reg  [1:0]  pick_row_first;
  reg  [1:0]  pick_row_last;

  always @* begin
    case (pick_ctu)
      2'd0: begin
        pick_row_first = 2'd0;
        pick_row_last  = 2'd0;
      end
      2'd1: begin
        pick_row_first = {1'b0, pick_y_first[3]};
        pick_row_last  = {1'b0, pick_y_last[3]};
      end
      default: begin
        pick_row_first = pick_y_first[4:3];
        pick_row_last  = pick_y_last[4:3];
      end
    endcase
  end

  wire [4:0]  pick_col_first = pick_x_first[7:3];
  wire [1:0]  pick_col_count = pick_x_last[4:3] - pick_x_first[4:3];
  wire [1:0]  pick_row_count = pick_row_last - pick_row_first;
  wire        pick_col_lo    = (pick_x_first[2:0] == 3'd0);
  wire        pick_col_hi    = (pick_x_last[2:0] == 3'd7);
  wire        pick_row_lo    = (pick_y_first[2:0] == 3'd0);
  wire        pick_row_hi    = (pick_y_last[2:0] == 3'd7);

  reg  [3:0]  pick_cols;
  reg  [3:0]  pick_rows;
  reg  [3:0]  pick_full_cols;
  reg  [3:0]  pick_full_rows;
  reg  [15:0] pick_partial;

  // Covered and wholly covered tiles, relative to the first tile
  always @* begin : pick_geometry
    integer t;

    for (t = 0; t < 4; t = t + 1) begin
      pick_cols[t]      = (t <= pick_col_count);
      pick_rows[t]      = (t <= pick_row_count);
      pick_full_cols[t] = pick_cols[t] && ((t != 0) || pick_col_lo) && ((t != pick_col_count) || pick_col_hi);
      pick_full_rows[t] = pick_rows[t] && ((t != 0) || pick_row_lo) && ((t != pick_row_count) || pick_row_hi);
    end
    for (t = 0; t < 16; t = t + 1) begin
      pick_partial[t] = pick_rows[t/4] && pick_cols[t%4] && !(pick_full_rows[t/4] && pick_full_cols[t%4]);
    end
  end

  wire [15:0] pick_remaining = pick_partial & ~pick_done;
  wire [15:0] pick_onehot    = pick_remaining & (~pick_remaining + 16'd1);
  wire        pick_last      = ((pick_remaining & ~pick_onehot) == 16'd0);
  wire        pick_first     = (pick_done == 16'd0);
  reg  [1:0]  pick_col;
  reg  [1:0]  pick_row;

  always @* begin : pick_position
    integer t;

    pick_col = 2'd0;
    pick_row = 2'd0;
    for (t = 15; t >= 0; t = t - 1) begin
      if (pick_remaining[t]) begin
        pick_col = t % 4;
        pick_row = t / 4;
      end
    end
  end

  // Units of the CU inside the picked tile
  wire [2:0]  pick_unit_x_first = (pick_col == 2'd0) ? pick_x_first[2:0] : 3'd0;
  wire [2:0]  pick_unit_x_last  = (pick_col == pick_col_count) ? pick_x_last[2:0] : 3'd7;
  wire [2:0]  pick_unit_y_first = (pick_row == 2'd0) ? pick_y_first[2:0] : 3'd0;
  wire [2:0]  pick_unit_y_last  = (pick_row == pick_row_count) ? pick_y_last[2:0] : 3'd7;
  reg  [7:0]  pick_unit_cols;
  reg  [7:0]  pick_unit_rows;
  reg  [63:0] pick_mask;

  always @* begin : pick_units
    integer t;

    for (t = 0; t < 8; t = t + 1) begin
      pick_unit_cols[t] = (t >= pick_unit_x_first) && (t <= pick_unit_x_last);
      pick_unit_rows[t] = (t >= pick_unit_y_first) && (t <= pick_unit_y_last);
    end
    for (t = 0; t < 64; t = t + 1) begin
      pick_mask[t] = pick_unit_rows[t/8] && pick_unit_cols[t%8];
    end
  end

  // Wholly covered tiles as row and column sets of the window
  wire [31:0] pick_col_window = {28'd0, pick_full_cols} << pick_col_first;
  wire [3:0]  pick_row_window = pick_full_rows << pick_row_first;

  always @(posedge clk) begin
    if (rst) begin
      pick_sel  <= 16'd1;
      pick_done <= 16'd0;
    end else if (pick_go) begin
      if (pick_last) begin
        pick_sel  <= {pick_sel[14:0], pick_sel[15]};
        pick_done <= 16'd0;
      end else begin
        pick_done <= pick_done | pick_onehot;
      end
    end
  end

  // ==========================================================================
  // Write engine, map and tile state write
  // ==========================================================================

  reg         write_valid;
  reg         write_word;
  reg         write_last;
  reg         write_clear;
  reg  [6:0]  write_addr;
  reg  [63:0] write_units;
  reg  [2:0]  write_tag;
  reg  [31:0] write_full_cols;
  reg  [3:0]  write_full_rows;

  // A row-start word leaves the queue only while the write engine has no
  // entry left to start, or the entry that it started last holds the current
  // generation. The entries that it has still to write are then of this
  // generation or the one before, so the entries and tiles that a block can
  // see span at most four generations and the two-bit tag cannot wrap
  // (DR-21). The generation of the last start is reset with the generation
  // counter, so the rule holds nothing before the first start.
  assign row_hold = head_row && pick_valid && (write_tag[2:1] != generation);

  always @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= pick_go;
    end
  end

  always @(posedge clk) begin
    if (pick_go) begin
      write_word  <= (pick_remaining != 16'd0);
      write_last  <= pick_last;
      write_addr  <= {pick_row_first + pick_row, pick_col_first + {3'd0, pick_col}};
      write_units <= pick_mask;
      write_tag   <= {pick_generation, pick_x_first[8]};
      write_clear <= pick_first && pick_picture;
      if (pick_first) begin
        write_full_cols <= pick_col_window;
        write_full_rows <= pick_row_window;
      end else begin
        write_full_cols <= 32'd0;
        write_full_rows <= 4'd0;
      end
    end
    if (rst) begin
      write_tag[2:1] <= 2'd0;
    end
  end

  reg  [127:0] tile_valid;
  reg  [127:0] tile_full;
  reg  [383:0] tile_tag;

  // Keep the word when the tile holds this tag, else start it afresh. The
  // first write of a picture start sees every tile as cleared, because the
  // clear lands at the end of that same cycle.
  wire        write_keep = tile_valid[write_addr] && !write_clear && (tile_tag[write_addr*3 +: 3] == write_tag);
  wire        write_tile = write_valid && write_word;

  assign map_write_enable = write_tile;
  assign map_write_addr   = write_addr;
  assign map_write_data   = write_keep ? {64{1'b1}} : write_units;
  assign map_write_mask   = write_keep ? write_units : {64{1'b1}};
  assign bypass_free      = write_valid && write_last;

  always @(posedge clk) begin : tile_valid_state
    integer t;

    if (rst) begin
      tile_valid <= 128'd0;
    end else begin
      for (t = 0; t < 128; t = t + 1) begin
        if (write_valid && write_full_rows[t/32] && write_full_cols[t%32]) begin
          tile_valid[t] <= 1'b1;
        end else if (write_tile && (write_addr == t)) begin
          tile_valid[t] <= 1'b1;
        end else if (write_valid && write_clear) begin
          tile_valid[t] <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin : tile_data_state
    integer t;

    for (t = 0; t < 128; t = t + 1) begin
      if (write_valid && write_full_rows[t/32] && write_full_cols[t%32]) begin
        tile_full[t]       <= 1'b1;
        tile_tag[t*3 +: 3] <= write_tag;
      end else if (write_tile && (write_addr == t) && !write_keep) begin
        tile_full[t]       <= 1'b0;
        tile_tag[t*3 +: 3] <= write_tag;
      end
    end
  end

  // ==========================================================================
  // Tile state lookup
  // ==========================================================================

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_lookup
      wire [6:0] lookup_addr = tile_read_addr[i*7 +: 7];

      assign tile_read_state[i*5 +: 5] = {tile_valid[lookup_addr], tile_full[lookup_addr], tile_tag[lookup_addr*3 +: 3]};
    end
  endgenerate

endmodule
