// ----------------------------------------------------------------------------
// ibc_cost.v : option bins and cost of one lane
// ----------------------------------------------------------------------------

module ibc_cost (
  input          clk,
  input          rst,
  input          scan_en,

  // survivor of this lane's slot
  input          survivor_group_valid,
  input          survivor_group_first,
  input          survivor_group_last,
  input          survivor_ok,
  input  [27:0]  survivor_bv,
  input  [15:0]  survivor_hash,
  input  [7:0]   survivor_index,
  input  [7:0]   survivor_tag,

  // block context
  input  [167:0] cost_merge,
  input  [59:0]  cost_round,
  input  [15:0]  cost_lambda,

  // result to the ranker
  output         cost_group_valid,
  output         cost_group_first,
  output         cost_group_last,
  output         cost_ok,
  output [23:0]  cost_value,
  output [3:0]   cost_option,
  output [27:0]  cost_bv,
  output [7:0]   cost_index,
  output [7:0]   cost_tag
);

  // ----------------------------------------------------------------------------
  // Helpers
  // ----------------------------------------------------------------------------

  // magnitude of a 15-bit two's complement value
  function [14:0] magnitude;
    input [14:0] value;
    begin
      if (value[14]) begin
        magnitude = ~value + 15'd1;
      end else begin
        magnitude = value;
      end
    end
  endfunction

  // Bins of one difference component. For |d| >= 1 the count 3 + e(|d| - 2)
  // equals 3 + 2 * floor(log2 |d|), so only the leading one is needed.
  function [4:0] component_bins;
    input [14:0] value;
    reg   [14:0] size;
    reg   [3:0]  lead;
    integer      bit_index;
    begin
      size = magnitude(value);
      lead = 4'd0;
      for (bit_index = 1; bit_index < 15; bit_index = bit_index + 1) begin
        if (size[bit_index]) begin
          lead = bit_index[3:0];
        end
      end
      if (size == 15'd0) begin
        component_bins = 5'd1;
      end else begin
        component_bins = {lead, 1'b1} + 5'd2;
      end
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Stage E+7: differences and merge match
  // ----------------------------------------------------------------------------

  wire [13:0] vector_x = survivor_bv[13:0];
  wire [13:0] vector_y = survivor_bv[27:14];
  wire [14:0] vector_x_wide = {vector_x[13], vector_x};
  wire [14:0] vector_y_wide = {vector_y[13], vector_y};

  wire [13:0] p0_x = cost_merge[13:0];
  wire [13:0] p0_y = cost_merge[27:14];
  wire [13:0] p1_x = cost_merge[41:28];
  wire [13:0] p1_y = cost_merge[55:42];
  wire [14:0] r0_x = cost_round[14:0];
  wire [14:0] r0_y = cost_round[29:15];
  wire [14:0] r1_x = cost_round[44:30];
  wire [14:0] r1_y = cost_round[59:45];

  // 1-pel differences
  wire [14:0] diff_p0_x_next = vector_x_wide - {p0_x[13], p0_x};
  wire [14:0] diff_p0_y_next = vector_y_wide - {p0_y[13], p0_y};
  wire [14:0] diff_p1_x_next = vector_x_wide - {p1_x[13], p1_x};
  wire [14:0] diff_p1_y_next = vector_y_wide - {p1_y[13], p1_y};

  // 4-pel differences, exact when both operands are multiples of 4
  wire [15:0] diff_r0_x_full = {vector_x_wide[14], vector_x_wide} - {r0_x[14], r0_x};
  wire [15:0] diff_r0_y_full = {vector_y_wide[14], vector_y_wide} - {r0_y[14], r0_y};
  wire [15:0] diff_r1_x_full = {vector_x_wide[14], vector_x_wide} - {r1_x[14], r1_x};
  wire [15:0] diff_r1_y_full = {vector_y_wide[14], vector_y_wide} - {r1_y[14], r1_y};

  wire        quarter_grid = (vector_x[1:0] == 2'd0) && (vector_y[1:0] == 2'd0);
  wire        equal_r0 = (vector_x_wide == r0_x) && (vector_y_wide == r0_y);
  wire        equal_r1 = (vector_x_wide == r1_x) && (vector_y_wide == r1_y);

  // merge entries equal to the vector
  wire [5:0]  merge_match;

  genvar merge_entry;
  generate
    for (merge_entry = 0; merge_entry < 6; merge_entry = merge_entry + 1) begin : match
      assign merge_match[merge_entry] = (survivor_bv == cost_merge[merge_entry * 28 +: 28]);
    end
  endgenerate

  // lowest matching index, which also has the fewest bins
  reg  [2:0]  merge_code_next;
  integer     pick;

  always @(*) begin
    merge_code_next = 3'd0;
    for (pick = 5; pick >= 0; pick = pick - 1) begin
      if (merge_match[pick]) begin
        merge_code_next = pick[2:0];
      end
    end
  end

  reg         diff_valid;
  reg         diff_ok;
  reg         diff_first;
  reg         diff_last;
  reg  [7:0]  diff_tag;
  reg  [14:0] diff_p0_x;
  reg  [14:0] diff_p0_y;
  reg  [14:0] diff_p1_x;
  reg  [14:0] diff_p1_y;
  reg  [13:0] diff_r0_x;
  reg  [13:0] diff_r0_y;
  reg  [13:0] diff_r1_x;
  reg  [13:0] diff_r1_y;
  reg         diff_p0_exact;
  reg         diff_p1_exact;
  reg         diff_r0_avail;
  reg         diff_r1_avail;
  reg         diff_merge_found;
  reg  [2:0]  diff_merge_code;
  reg  [27:0] diff_bv;
  reg  [15:0] diff_hash;
  reg  [7:0]  diff_index;
  reg  [15:0] diff_lambda;

  wire        diff_clk;

  ibc_clock_gate u_gate_diff (
    .clk         (clk),
    .enable      (survivor_group_valid),
    .test_enable (scan_en),
    .clk_gated   (diff_clk)
  );

  always @(posedge clk) begin
    if (rst) begin
      diff_valid <= 1'b0;
      diff_ok <= 1'b0;
    end else begin
      diff_valid <= survivor_group_valid;
      diff_ok <= survivor_group_valid & survivor_ok;
    end
  end

  always @(posedge diff_clk) begin
    diff_first <= survivor_group_first;
    diff_last <= survivor_group_last;
    diff_tag <= survivor_tag;
    diff_p0_x <= diff_p0_x_next;
    diff_p0_y <= diff_p0_y_next;
    diff_p1_x <= diff_p1_x_next;
    diff_p1_y <= diff_p1_y_next;
    diff_r0_x <= diff_r0_x_full[15:2];
    diff_r0_y <= diff_r0_y_full[15:2];
    diff_r1_x <= diff_r1_x_full[15:2];
    diff_r1_y <= diff_r1_y_full[15:2];
    diff_p0_exact <= merge_match[0];
    diff_p1_exact <= merge_match[1];
    diff_r0_avail <= quarter_grid & ~equal_r0;
    diff_r1_avail <= quarter_grid & ~equal_r1;
    diff_merge_found <= |merge_match;
    diff_merge_code <= merge_code_next;
    diff_bv <= survivor_bv;
    diff_hash <= survivor_hash;
    diff_index <= survivor_index;
    diff_lambda <= cost_lambda;
  end

  // ----------------------------------------------------------------------------
  // Stage E+8: bins of every option
  // ----------------------------------------------------------------------------

  wire [5:0]  bins_p0_next = component_bins(diff_p0_x) + component_bins(diff_p0_y) + {5'd0, ~diff_p0_exact} + 6'd2;
  wire [5:0]  bins_p1_next = component_bins(diff_p1_x) + component_bins(diff_p1_y) + {5'd0, ~diff_p1_exact} + 6'd2;
  wire [5:0]  bins_r0_next = component_bins({diff_r0_x[13], diff_r0_x}) + component_bins({diff_r0_y[13], diff_r0_y}) + 6'd3;
  wire [5:0]  bins_r1_next = component_bins({diff_r1_x[13], diff_r1_x}) + component_bins({diff_r1_y[13], diff_r1_y}) + 6'd3;

  reg         bins_valid;
  reg         bins_ok;
  reg         bins_first;
  reg         bins_last;
  reg  [7:0]  bins_tag;
  reg  [5:0]  bins_p0;
  reg  [5:0]  bins_p1;
  reg  [5:0]  bins_r0;
  reg  [5:0]  bins_r1;
  reg         bins_r0_avail;
  reg         bins_r1_avail;
  reg         bins_merge_found;
  reg  [2:0]  bins_merge_code;
  reg  [27:0] bins_bv;
  reg  [15:0] bins_hash;
  reg  [7:0]  bins_index;
  reg  [15:0] bins_lambda;

  wire        bins_clk;

  ibc_clock_gate u_gate_bins (
    .clk         (clk),
    .enable      (diff_valid),
    .test_enable (scan_en),
    .clk_gated   (bins_clk)
  );

  always @(posedge clk) begin
    if (rst) begin
      bins_valid <= 1'b0;
      bins_ok <= 1'b0;
    end else begin
      bins_valid <= diff_valid;
      bins_ok <= diff_ok;
    end
  end

  always @(posedge bins_clk) begin
    bins_first <= diff_first;
    bins_last <= diff_last;
    bins_tag <= diff_tag;
    bins_p0 <= bins_p0_next;
    bins_p1 <= bins_p1_next;
    bins_r0 <= bins_r0_next;
    bins_r1 <= bins_r1_next;
    bins_r0_avail <= diff_r0_avail;
    bins_r1_avail <= diff_r1_avail;
    bins_merge_found <= diff_merge_found;
    bins_merge_code <= diff_merge_code;
    bins_bv <= diff_bv;
    bins_hash <= diff_hash;
    bins_index <= diff_index;
    bins_lambda <= diff_lambda;
  end

  // ----------------------------------------------------------------------------
  // Stage E+9: least bins and its option
  // ----------------------------------------------------------------------------

  // Lower codes win ties, so a later option replaces an earlier one only
  // with strictly fewer bins, and a merge index wins every tie.
  wire        pel_pick_p1 = (bins_p1 < bins_p0);
  wire [5:0]  pel_bins = pel_pick_p1 ? bins_p1 : bins_p0;
  wire [3:0]  pel_option = pel_pick_p1 ? 4'd9 : 4'd8;

  wire        quarter_pick_r1 = bins_r1_avail && (!bins_r0_avail || (bins_r1 < bins_r0));
  wire        quarter_avail = bins_r0_avail | bins_r1_avail;
  wire [5:0]  quarter_bins = quarter_pick_r1 ? bins_r1 : bins_r0;
  wire [3:0]  quarter_option = quarter_pick_r1 ? 4'd11 : 4'd10;

  wire        amvp_pick_quarter = quarter_avail && (quarter_bins < pel_bins);
  wire [5:0]  amvp_bins = amvp_pick_quarter ? quarter_bins : pel_bins;
  wire [3:0]  amvp_option = amvp_pick_quarter ? quarter_option : pel_option;

  // merge index m costs 1 + min(m + 1, 5) bins
  wire [5:0]  merge_bins = (bins_merge_code == 3'd5) ? 6'd6 : {3'd0, bins_merge_code} + 6'd2;
  wire        pick_merge = bins_merge_found && (merge_bins <= amvp_bins);

  reg         least_valid;
  reg         least_ok;
  reg         least_first;
  reg         least_last;
  reg  [7:0]  least_tag;
  reg  [5:0]  least_bins;
  reg  [3:0]  least_option;
  reg  [27:0] least_bv;
  reg  [15:0] least_hash;
  reg  [7:0]  least_index;
  reg  [15:0] least_lambda;

  wire        least_clk;

  ibc_clock_gate u_gate_least (
    .clk         (clk),
    .enable      (bins_valid),
    .test_enable (scan_en),
    .clk_gated   (least_clk)
  );

  always @(posedge clk) begin
    if (rst) begin
      least_valid <= 1'b0;
      least_ok <= 1'b0;
    end else begin
      least_valid <= bins_valid;
      least_ok <= bins_ok;
    end
  end

  always @(posedge least_clk) begin
    least_first <= bins_first;
    least_last <= bins_last;
    least_tag <= bins_tag;
    least_bins <= pick_merge ? merge_bins : amvp_bins;
    least_option <= pick_merge ? {1'b0, bins_merge_code} : amvp_option;
    least_bv <= bins_bv;
    least_hash <= bins_hash;
    least_index <= bins_index;
    least_lambda <= bins_lambda;
  end

  // ----------------------------------------------------------------------------
  // Stage E+10: lambda x bins plus hash cost
  // ----------------------------------------------------------------------------

  // The hash cost enters the product as hash x 256, so one multiply-add and
  // a shift give floor(lambda x bins / 256) + hash. The result stays below
  // 2^17 (at most 81,150), so the upper seven bits of the cost are zero and
  // the saturation of the specification never acts.
  wire [24:0] cost_scaled = least_lambda * least_bins + {1'b0, least_hash, 8'd0};

  reg         result_valid;
  reg         result_ok;
  reg         result_first;
  reg         result_last;
  reg  [7:0]  result_tag;
  reg  [16:0] result_cost;
  reg  [3:0]  result_option;
  reg  [27:0] result_bv;
  reg  [7:0]  result_index;

  wire        result_clk;

  ibc_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (least_valid),
    .test_enable (scan_en),
    .clk_gated   (result_clk)
  );

  always @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_ok <= 1'b0;
    end else begin
      result_valid <= least_valid;
      result_ok <= least_ok;
    end
  end

  always @(posedge result_clk) begin
    result_first <= least_first;
    result_last <= least_last;
    result_tag <= least_tag;
    result_cost <= cost_scaled[24:8];
    result_option <= least_option;
    result_bv <= least_bv;
    result_index <= least_index;
  end

  assign cost_group_valid = result_valid;
  assign cost_group_first = result_first;
  assign cost_group_last = result_last;
  assign cost_ok = result_ok;
  assign cost_value = {7'd0, result_cost};
  assign cost_option = result_option;
  assign cost_bv = result_bv;
  assign cost_index = result_index;
  assign cost_tag = result_tag;

endmodule
