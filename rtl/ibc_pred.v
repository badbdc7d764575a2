// ----------------------------------------------------------------------------
// ibc_pred.v : merge list and AMVP predictors of a block
// ----------------------------------------------------------------------------

module ibc_pred (
  input              clk,
  input              rst,
  input              scan_en,

  // Issue, and the header fields of the block's first word a cycle later
  input              issue_valid,
  input              issue_row_start,
  input      [73:0]  read_fields,

  // History snapshot, entry 0 oldest
  input      [139:0] history_bv,
  input      [2:0]   history_count,

  // Block context FIFO
  input              pred_ctx_pop,
  output             pred_ctx_valid,
  output     [167:0] pred_ctx_merge,
  output     [59:0]  pred_ctx_round,
  output     [15:0]  pred_ctx_lambda
);

  genvar i;

  // ==========================================================================
  // Snapshot at issue, newest history entry first
  // ==========================================================================

  // A block that starts a CTU row sees an empty table
  wire [2:0] snapshot_count = issue_row_start ? 3'd0 : history_count;
  reg  [27:0] snapshot_recent [0:4];

  always @* begin : snapshot_order
    integer t;
    integer k;

    for (t = 0; t < 5; t = t + 1) begin
      snapshot_recent[t] = 28'd0;
      for (k = 0; k < 5; k = k + 1) begin
        if (k + t + 1 == history_count) begin
          snapshot_recent[t] = history_bv[k*28 +: 28];
        end
      end
    end
  end

  // The snapshot holds through E+2, because the next block issues at E+2
  // at the earliest and loads it at the end of that cycle.
  reg         s1_valid;
  reg  [2:0]  s1_count;
  reg  [27:0] s1_recent [0:4];
  wire        s1_clk;

  always @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue_valid;
    end
  end

  ibc_clock_gate u_gate_s1 (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .clk_gated   (s1_clk)
  );

  always @(posedge s1_clk) begin : snapshot_load
    integer t;

    s1_count <= snapshot_count;
    for (t = 0; t < 5; t = t + 1) begin
      s1_recent[t] <= snapshot_recent[t];
    end
  end

`ifndef SYNTHESIS
  // A block issued in the cycle after another would load the snapshot before
  // stage E+2 has read it.
  always @(posedge clk) begin
    if (!rst && issue_valid && s1_valid) begin
      $error("ibc_pred: blocks issued in consecutive cycles at %m");
    end
  end
`endif

  // ==========================================================================
  // Stage E+1: header fields from the ring
  // ==========================================================================

  reg         s2_valid;
  reg         s2_left_avail;
  reg         s2_above_avail;
  reg  [27:0] s2_left;
  reg  [27:0] s2_above;
  reg  [15:0] s2_lambda;
  wire        s2_clk;

  always @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  ibc_clock_gate u_gate_s2 (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .clk_gated   (s2_clk)
  );

  always @(posedge s2_clk) begin
    s2_left_avail  <= read_fields[0];
    s2_above_avail <= read_fields[1];
    s2_left        <= read_fields[29:2];
    s2_above       <= read_fields[57:30];
    s2_lambda      <= read_fields[73:58];
  end

  // ==========================================================================
  // Stage E+2: candidate flags
  // ==========================================================================

  wire       left_used  = s2_left_avail;
  wire       above_used = s2_above_avail && !(s2_left_avail && (s2_above == s2_left));
  reg  [4:0] recent_used;

  // Only the newest history entry is pruned against the spatial ones
  always @* begin : recent_flags
    integer t;

    for (t = 0; t < 5; t = t + 1) begin
      recent_used[t] = (t < s1_count);
    end
    if ((left_used && (s1_recent[0] == s2_left)) || (above_used && (s1_recent[0] == s2_above))) begin
      recent_used[0] = 1'b0;
    end
  end

  reg         s3_valid;
  reg  [6:0]  s3_used;
  reg  [27:0] s3_candidate [0:6];
  reg  [15:0] s3_lambda;
  wire        s3_clk;

  always @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  ibc_clock_gate u_gate_s3 (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .clk_gated   (s3_clk)
  );

  always @(posedge s3_clk) begin : candidate_load
    integer t;

    s3_used         <= {recent_used, above_used, left_used};
    s3_candidate[0] <= s2_left;
    s3_candidate[1] <= s2_above;
    for (t = 0; t < 5; t = t + 1) begin
      s3_candidate[t+2] <= s1_recent[t];
    end
    s3_lambda <= s2_lambda;
  end

  // ==========================================================================
  // Stage E+3: merge list
  // ==========================================================================

  // Entry m takes the used candidate with m used ones before it, else zero
  reg  [2:0]   used_before [0:6];
  reg  [167:0] merge_list;

  always @* begin : merge_select
    integer t;
    integer k;

    used_before[0] = 3'd0;
    for (t = 1; t < 7; t = t + 1) begin
      used_before[t] = used_before[t-1] + {2'd0, s3_used[t-1]};
    end
    merge_list = 168'd0;
    for (k = 0; k < 6; k = k + 1) begin
      for (t = 0; t < 7; t = t + 1) begin
        if (s3_used[t] && (used_before[t] == k)) begin
          merge_list[k*28 +: 28] = s3_candidate[t];
        end
      end
    end
  end

  // AMVP predictors rounded to the 4-pel grid. Halves round toward zero, so a
  // non-negative value adds 1 and a negative one adds 2 before the floor.
  reg  [59:0]  merge_round;

  always @* begin : predictor_round
    integer    t;
    reg [13:0] component;
    reg [14:0] biased;

    for (t = 0; t < 4; t = t + 1) begin
      component = merge_list[(t/2)*28 + (t%2)*14 +: 14];
      biased    = {component[13], component} + (component[13] ? 15'd2 : 15'd1);
      merge_round[t*15 +: 15] = {biased[14:2], 2'b00};
    end
  end

  // ==========================================================================
  // Context FIFO, four blocks
  // ==========================================================================

  reg  [1:0]   fifo_write_ptr;
  reg  [1:0]   fifo_read_ptr;
  reg  [2:0]   fifo_count;
  wire [243:0] fifo_flat [0:3];
  wire         fifo_pop = pred_ctx_pop && (fifo_count != 3'd0);

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_fifo
      wire         entry_clk;
      reg  [243:0] entry;

      ibc_clock_gate u_gate (
        .clk         (clk),
        .enable      (s3_valid && (fifo_write_ptr == i)),
        .test_enable (scan_en),
        .clk_gated   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= {s3_lambda, merge_round, merge_list};
      end

      assign fifo_flat[i] = entry;
    end
  endgenerate

  // A push meets a full FIFO only in the cycle of a pop, at one block a cycle
  always @(posedge clk) begin
    if (rst) begin
      fifo_write_ptr <= 2'd0;
      fifo_read_ptr  <= 2'd0;
      fifo_count     <= 3'd0;
    end else begin
      if (s3_valid) begin
        fifo_write_ptr <= fifo_write_ptr + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read_ptr <= fifo_read_ptr + 2'd1;
      end
      fifo_count <= fifo_count + {2'd0, s3_valid} - {2'd0, fifo_pop};
    end
  end

  wire [243:0] fifo_head = fifo_flat[fifo_read_ptr];

  assign pred_ctx_valid  = (fifo_count != 3'd0);
  assign pred_ctx_merge  = fifo_head[167:0];
  assign pred_ctx_round  = fifo_head[227:168];
  assign pred_ctx_lambda = fifo_head[243:228];

endmodule
