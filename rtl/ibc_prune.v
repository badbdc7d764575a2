// ----------------------------------------------------------------------------
// ibc_prune.v : pruning list of unique block vectors
// ----------------------------------------------------------------------------

module ibc_prune (
  input              clk,
  input              rst,
  input              scan_en,

  // valid candidates from the lanes
  input              valid_group_valid,
  input              valid_group_first,
  input              valid_group_last,
  input      [5:0]   valid_group_beat,
  input      [3:0]   valid_ok,
  input      [111:0] valid_bv,
  input      [63:0]  valid_hash,
  input      [7:0]   valid_tag,

  // block context from the predictor builder
  input              pred_ctx_valid,
  output             pred_ctx_pop,
  input      [167:0] pred_ctx_merge,
  input      [59:0]  pred_ctx_round,
  input      [15:0]  pred_ctx_lambda,

  // survivors to the lanes
  output reg         survivor_group_valid,
  output reg         survivor_group_first,
  output reg         survivor_group_last,
  output reg [3:0]   survivor_ok,
  output reg [111:0] survivor_bv,
  output reg [63:0]  survivor_hash,
  output reg [31:0]  survivor_index,
  output reg [7:0]   survivor_tag,

  // block context to the lanes
  output reg [167:0] cost_merge,
  output reg [59:0]  cost_round,
  output reg [15:0]  cost_lambda
);

  genvar slot;
  genvar copy;
  genvar entry;
  genvar bank;

  // ----------------------------------------------------------------------------
  // Group register
  // ----------------------------------------------------------------------------

  // The lanes' group is registered again at the end of E+5, with the vectors
  // four times over. Copy b feeds only the eight entries of bank b, to split
  // the broadcast to the 32 entries, and copies 0 to 2 also take the compare
  // within the group, the compare with the survivors and the survivor
  // register. Synthesis must keep the copies apart.
  reg          group_valid;
  reg          group_first;
  reg          group_last;
  reg  [5:0]   group_beat;
  reg  [3:0]   group_ok;
  reg  [63:0]  group_hash;
  reg  [7:0]   group_tag;
  wire [447:0] group_bv_copy;

  wire         group_clk;

  ibc_clock_gate u_gate_group (
    .clk         (clk),
    .enable      (valid_group_valid),
    .test_enable (scan_en),
    .clk_gated   (group_clk)
  );

  always @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= valid_group_valid;
    end
  end

  always @(posedge group_clk) begin
    group_first <= valid_group_first;
    group_last <= valid_group_last;
    group_beat <= valid_group_beat;
    group_ok <= valid_ok;
    group_hash <= valid_hash;
    group_tag <= valid_tag;
  end

  generate
    for (copy = 0; copy < 4; copy = copy + 1) begin : group_copy
      reg [111:0] bv;

      always @(posedge group_clk) begin
        bv <= valid_bv;
      end

      assign group_bv_copy[copy * 112 +: 112] = bv;
    end
  endgenerate

  // ----------------------------------------------------------------------------
  // List entries
  // ----------------------------------------------------------------------------

  // Entry p sits in bank p mod 4 at row p / 4, so the survivors of a group,
  // which take consecutive positions, write at most one entry per bank.
  reg  [31:0]  list_valid;
  reg  [31:0]  insert_entry;
  reg  [15:0]  insert_select;
  wire [895:0] list_bv;
  wire [111:0] bank_data;

  // bank write data from the survivor register
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : bank_mux
      assign bank_data[bank * 28 +: 28] =
          ({28{insert_select[bank * 4 + 0]}} & survivor_bv[0 +: 28]) |
          ({28{insert_select[bank * 4 + 1]}} & survivor_bv[28 +: 28]) |
          ({28{insert_select[bank * 4 + 2]}} & survivor_bv[56 +: 28]) |
          ({28{insert_select[bank * 4 + 3]}} & survivor_bv[84 +: 28]);
    end
  endgenerate

  generate
    for (entry = 0; entry < 32; entry = entry + 1) begin : list_entry
      reg  [27:0] bv;
      wire        entry_clk;

      ibc_clock_gate u_gate_entry (
        .clk         (clk),
        .enable      (insert_entry[entry]),
        .test_enable (scan_en),
        .clk_gated   (entry_clk)
      );

      always @(posedge entry_clk) begin
        bv <= bank_data[(entry % 4) * 28 +: 28];
      end

      assign list_bv[entry * 28 +: 28] = bv;
    end
  endgenerate

  // ----------------------------------------------------------------------------
  // Duplicate compare, stage E+6
  // ----------------------------------------------------------------------------

  wire [127:0] list_hit;
  wire [15:0]  pending_hit;
  wire [3:0]   list_dup;
  wire [3:0]   pending_dup;
  wire [3:0]   group_dup;

  // against every list entry
  generate
    for (entry = 0; entry < 32; entry = entry + 1) begin : compare_entry
      for (slot = 0; slot < 4; slot = slot + 1) begin : compare_slot
        assign list_hit[slot * 32 + entry] = list_valid[entry] &
            (group_bv_copy[(entry % 4) * 112 + slot * 28 +: 28] == list_bv[entry * 28 +: 28]);
      end
    end
  endgenerate

  // against the previous group's survivors, which are not yet inserted
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : compare_pending
      for (copy = 0; copy < 4; copy = copy + 1) begin : compare_survivor
        assign pending_hit[slot * 4 + copy] = survivor_ok[copy] &
            (group_bv_copy[112 + slot * 28 +: 28] == survivor_bv[copy * 28 +: 28]);
      end
      assign list_dup[slot] = |list_hit[slot * 32 +: 32];
      assign pending_dup[slot] = ~group_first & (|pending_hit[slot * 4 +: 4]);
    end
  endgenerate

  // within the group, the earlier slot wins
  wire [27:0] slot_bv_0 = group_bv_copy[0 +: 28];
  wire [27:0] slot_bv_1 = group_bv_copy[28 +: 28];
  wire [27:0] slot_bv_2 = group_bv_copy[56 +: 28];
  wire [27:0] slot_bv_3 = group_bv_copy[84 +: 28];

  assign group_dup[0] = 1'b0;
  assign group_dup[1] = group_ok[0] & (slot_bv_1 == slot_bv_0);
  assign group_dup[2] = (group_ok[0] & (slot_bv_2 == slot_bv_0)) |
                        (group_ok[1] & (slot_bv_2 == slot_bv_1));
  assign group_dup[3] = (group_ok[0] & (slot_bv_3 == slot_bv_0)) |
                        (group_ok[1] & (slot_bv_3 == slot_bv_1)) |
                        (group_ok[2] & (slot_bv_3 == slot_bv_2));

  // ----------------------------------------------------------------------------
  // Survivors, full check and count
  // ----------------------------------------------------------------------------

  // The count includes the survivors still waiting in the survivor register.
  reg  [5:0] list_count;

  wire [5:0] base = group_first ? 6'd0 : list_count;
  wire [3:0] room;
  wire [3:0] candidate = {4{group_valid}} & group_ok & ~list_dup & ~pending_dup & ~group_dup;
  wire [3:0] survive;

  assign room[0] = (base <= 6'd31);
  assign room[1] = (base <= 6'd30);
  assign room[2] = (base <= 6'd29);
  assign room[3] = (base <= 6'd28);

  // earlier candidates of the group
  wire [1:0] earlier_1 = {1'b0, candidate[0]};
  wire [1:0] earlier_2 = {1'b0, candidate[0]} + {1'b0, candidate[1]};
  wire [1:0] earlier_3 = {1'b0, candidate[0]} + {1'b0, candidate[1]} + {1'b0, candidate[2]};
  wire [7:0] earlier = {earlier_3, earlier_2, earlier_1, 2'd0};

  // A candidate that meets a full list is dropped. Its earlier candidates
  // all survive, so its position is base plus their number.
  assign survive[0] = candidate[0] & room[0];
  assign survive[1] = candidate[1] & room[earlier_1];
  assign survive[2] = candidate[2] & room[earlier_2];
  assign survive[3] = candidate[3] & room[earlier_3];

  wire [2:0] survive_count = {2'd0, survive[0]} + {2'd0, survive[1]} + {2'd0, survive[2]} + {2'd0, survive[3]};

  // bank of each new position, and the survivor rank that lands there
  wire [15:0] select_next;
  wire [31:0] entry_next;

  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : insert_bank
      wire [1:0] target = bank[1:0] - base[1:0];
      wire [5:0] position = base + {4'd0, target};
      wire [2:0] row = position[4:2];
      wire       write = |select_next[bank * 4 +: 4];

      for (slot = 0; slot < 4; slot = slot + 1) begin : insert_slot
        assign select_next[bank * 4 + slot] = survive[slot] & (earlier[slot * 2 +: 2] == target);
      end

      for (entry = bank; entry < 32; entry = entry + 4) begin : insert_row
        localparam [31:0] POSITION = entry;

        assign entry_next[entry] = write & (row == POSITION[4:2]);
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      list_count <= 6'd0;
      list_valid <= 32'd0;
      insert_entry <= 32'd0;
    end else begin
      if (group_valid) begin
        list_count <= base + {3'd0, survive_count};
      end

      // A new block clears the list when its first group is registered, and
      // the previous block's last survivors are then never inserted.
      if ((valid_group_valid & valid_group_first) | (group_valid & group_first)) begin
        list_valid <= 32'd0;
      end else begin
        list_valid <= list_valid | insert_entry;
      end

      insert_entry <= entry_next;
    end
  end

  always @(posedge clk) begin
    insert_select <= select_next;
  end

  // ----------------------------------------------------------------------------
  // Survivor register, list insert in E+7
  // ----------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst) begin
      survivor_group_valid <= 1'b0;
      survivor_ok <= 4'd0;
    end else begin
      survivor_group_valid <= group_valid;
      survivor_ok <= survive;
    end
  end

  wire survivor_clk;

  ibc_clock_gate u_gate_survivor (
    .clk         (clk),
    .enable      (group_valid),
    .test_enable (scan_en),
    .clk_gated   (survivor_clk)
  );

  always @(posedge survivor_clk) begin
    survivor_group_first <= group_first;
    survivor_group_last <= group_last;
    survivor_bv <= group_bv_copy[224 +: 112];
    survivor_hash <= group_hash;
    survivor_index <= {group_beat, 2'd3, group_beat, 2'd2, group_beat, 2'd1, group_beat, 2'd0};
    survivor_tag <= group_tag;
  end

  // ----------------------------------------------------------------------------
  // Cost context
  // ----------------------------------------------------------------------------

  wire context_clk;

  assign pred_ctx_pop = group_valid & group_first & pred_ctx_valid;

  ibc_clock_gate u_gate_context (
    .clk         (clk),
    .enable      (pred_ctx_pop),
    .test_enable (scan_en),
    .clk_gated   (context_clk)
  );

  always @(posedge context_clk) begin
    cost_merge <= pred_ctx_merge;
    cost_round <= pred_ctx_round;
    cost_lambda <= pred_ctx_lambda;
  end

endmodule
