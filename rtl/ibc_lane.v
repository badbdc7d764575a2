// ----------------------------------------------------------------------------
// ibc_lane.v : rate lane with map copy, validity and cost
// ----------------------------------------------------------------------------

module ibc_lane (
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

  // Block context
  input      [1:0]   ctx_generation,
  input      [3:0]   ctx_entered,
  input      [4:0]   ctx_epoch,
  input      [7:0]   ctx_tag,

  // Map write port
  input              map_write_enable,
  input      [6:0]   map_write_addr,
  input      [63:0]  map_write_data,
  input      [63:0]  map_write_mask,

  // Tile state lookup
  output     [6:0]   tile_read_addr,
  input      [4:0]   tile_read_state,

  // Bypass entries
  input      [15:0]  bypass_visible,
  input      [175:0] bypass_x_first,
  input      [79:0]  bypass_x_last,
  input      [79:0]  bypass_y_first,
  input      [79:0]  bypass_y_last,

  // Last map read of a block
  output             read_done,
  output     [4:0]   read_done_epoch,

  // Validity result
  output             valid_group_valid,
  output             valid_group_first,
  output             valid_group_last,
  output     [5:0]   valid_group_beat,
  output             valid_ok,
  output     [27:0]  valid_bv,
  output     [15:0]  valid_hash,
  output     [7:0]   valid_tag,

  // Survivor and cost context
  input              survivor_group_valid,
  input              survivor_group_first,
  input              survivor_group_last,
  input              survivor_ok,
  input      [27:0]  survivor_bv,
  input      [15:0]  survivor_hash,
  input      [7:0]   survivor_index,
  input      [7:0]   survivor_tag,
  input      [167:0] cost_merge,
  input      [59:0]  cost_round,
  input      [15:0]  cost_lambda,

  // Cost result
  output             cost_group_valid,
  output             cost_group_first,
  output             cost_group_last,
  output             cost_ok,
  output     [23:0]  cost_value,
  output     [3:0]   cost_option,
  output     [27:0]  cost_bv,
  output     [7:0]   cost_index,
  output     [7:0]   cost_tag
);

  wire        map_read_enable;
  wire [6:0]  map_read_addr;
  wire [63:0] map_read_data;

  ibc_sram_tp_128x64 u_map (
    .clk          (clk),
    .read_enable  (map_read_enable),
    .read_addr    (map_read_addr),
    .read_data    (map_read_data),
    .write_enable (map_write_enable),
    .write_addr   (map_write_addr),
    .write_data   (map_write_data),
    .write_mask   (map_write_mask)
  );

  assign tile_read_addr = map_read_addr;

  ibc_valid u_valid (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .group_valid       (group_valid),
    .group_first       (group_first),
    .group_last        (group_last),
    .group_beat        (group_beat),
    .group_slot        (group_slot),
    .group_count_ok    (group_count_ok),
    .group_x0          (group_x0),
    .group_y0          (group_y0),
    .group_w_log       (group_w_log),
    .group_h_log       (group_h_log),
    .config_ctu        (config_ctu),
    .config_pic_width  (config_pic_width),
    .config_pic_height (config_pic_height),
    .ctx_generation    (ctx_generation),
    .ctx_entered       (ctx_entered),
    .ctx_epoch         (ctx_epoch),
    .ctx_tag           (ctx_tag),
    .map_read_enable   (map_read_enable),
    .map_read_addr     (map_read_addr),
    .map_read_data     (map_read_data),
    .tile_read_state   (tile_read_state),
    .bypass_visible    (bypass_visible),
    .bypass_x_first    (bypass_x_first),
    .bypass_x_last     (bypass_x_last),
    .bypass_y_first    (bypass_y_first),
    .bypass_y_last     (bypass_y_last),
    .read_done         (read_done),
    .read_done_epoch   (read_done_epoch),
    .valid_group_valid (valid_group_valid),
    .valid_group_first (valid_group_first),
    .valid_group_last  (valid_group_last),
    .valid_group_beat  (valid_group_beat),
    .valid_ok          (valid_ok),
    .valid_bv          (valid_bv),
    .valid_hash        (valid_hash),
    .valid_tag         (valid_tag)
  );

  ibc_cost u_cost (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .survivor_group_valid (survivor_group_valid),
    .survivor_group_first (survivor_group_first),
    .survivor_group_last  (survivor_group_last),
    .survivor_ok          (survivor_ok),
    .survivor_bv          (survivor_bv),
    .survivor_hash        (survivor_hash),
    .survivor_index       (survivor_index),
    .survivor_tag         (survivor_tag),
    .cost_merge           (cost_merge),
    .cost_round           (cost_round),
    .cost_lambda          (cost_lambda),
    .cost_group_valid     (cost_group_valid),
    .cost_group_first     (cost_group_first),
    .cost_group_last      (cost_group_last),
    .cost_ok              (cost_ok),
    .cost_value           (cost_value),
    .cost_option          (cost_option),
    .cost_bv              (cost_bv),
    .cost_index           (cost_index),
    .cost_tag             (cost_tag)
  );

endmodule
