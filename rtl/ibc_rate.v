// ----------------------------------------------------------------------------
// ibc_rate.v : top level of the IBC candidate rate estimator
// ----------------------------------------------------------------------------

module ibc_rate (
  input          clk,
  input          rst_n,

  input          in_valid,
  input  [255:0] in_data,
  output         in_ready,

  output         out_valid,
  output [127:0] out_data,
  input          out_ready,

  input          fb_valid,
  input  [63:0]  fb_data,

  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  wire         port_reset;
  wire         core_reset;

  ibc_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_reset (port_reset),
    .core_reset (core_reset)
  );

  // The chains are stitched in the layout, which drives scan_out
  assign scan_out = 16'd0;

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  // Ingress to ring and header queue
  wire         ring_write_valid;
  wire [255:0] ring_write_data;
  wire         ring_write_ready;
  wire         block_written;
  wire         queue_push;
  wire [119:0] queue_push_data;
  wire         queue_ready;
  wire         bad_kind_pulse;

  // Scheduler
  wire         ring_read;
  wire         first_header_known;
  wire         first_header_flag;
  wire         release_pulse;
  wire         bypass_age_ok;
  wire         issue_valid;
  wire         issue_row_start;
  wire [12:0]  issue_x0;
  wire [12:0]  issue_y0;
  wire [1:0]   issue_w_log;
  wire [1:0]   issue_h_log;
  wire [7:0]   issue_tag;
  wire         config_valid;
  wire         config_write;
  wire [7:0]   config_tag;
  wire [7:0]   config_addr;
  wire [31:0]  config_data;

  // Group bus, stage E+2
  wire         group_valid;
  wire         group_first;
  wire         group_last;
  wire [5:0]   group_beat;
  wire [255:0] group_slots;
  wire [3:0]   group_count_ok;
  wire [12:0]  group_x0;
  wire [12:0]  group_y0;
  wire [1:0]   group_w_log;
  wire [1:0]   group_h_log;

  // Header fields of the block's first word, stage E+1
  wire [73:0]  read_fields;

  // Configuration
  wire         config_response_valid;
  wire [127:0] config_response_beat;
  wire [1:0]   config_ctu;
  wire [12:0]  config_pic_width;
  wire [12:0]  config_pic_height;
  wire         feedback_drop_pulse;

  // Feedback to predictor builder and lanes
  wire [139:0] history_bv;
  wire [2:0]   history_count;
  wire [1:0]   ctx_generation;
  wire [3:0]   ctx_entered;
  wire [4:0]   ctx_epoch;
  wire [7:0]   ctx_tag;
  wire         map_write_enable;
  wire [6:0]   map_write_addr;
  wire [63:0]  map_write_data;
  wire [63:0]  map_write_mask;
  wire [27:0]  tile_read_addr;
  wire [19:0]  tile_read_state;
  wire [15:0]  bypass_visible;
  wire [175:0] bypass_x_first;
  wire [79:0]  bypass_x_last;
  wire [79:0]  bypass_y_first;
  wire [79:0]  bypass_y_last;
  wire         read_done;
  wire [4:0]   read_done_epoch;

  // Predictor context
  wire         pred_ctx_valid;
  wire         pred_ctx_pop;
  wire [167:0] pred_ctx_merge;
  wire [59:0]  pred_ctx_round;
  wire [15:0]  pred_ctx_lambda;

  // Lanes to pruning, stage E+5
  wire         valid_group_valid;
  wire         valid_group_first;
  wire         valid_group_last;
  wire [5:0]   valid_group_beat;
  wire [3:0]   valid_ok;
  wire [111:0] valid_bv;
  wire [63:0]  valid_hash;
  wire [7:0]   valid_tag;

  // Pruning to lane cost, stage E+6
  wire         survivor_group_valid;
  wire         survivor_group_first;
  wire         survivor_group_last;
  wire [3:0]   survivor_ok;
  wire [111:0] survivor_bv;
  wire [63:0]  survivor_hash;
  wire [31:0]  survivor_index;
  wire [7:0]   survivor_tag;
  wire [167:0] cost_merge;
  wire [59:0]  cost_round;
  wire [15:0]  cost_lambda;

  // Lane cost to ranker
  wire         cost_group_valid;
  wire         cost_group_first;
  wire         cost_group_last;
  wire [3:0]   cost_ok;
  wire [95:0]  cost_value;
  wire [15:0]  cost_option;
  wire [111:0] cost_bv;
  wire [31:0]  cost_index;
  wire [7:0]   cost_tag;

  // Ranker to egress and scheduler
  wire         rank_push;
  wire [7:0]   rank_present;
  wire [7:0]   rank_tag;
  wire [447:0] rank_result;
  wire         rank_done;
  wire [2:0]   rank_beats;
  wire         egress_beat_sent;

  // ==========================================================================
  // Front end
  // ==========================================================================

  ibc_ingress u_ingress (
    .clk              (clk),
    .rst              (core_reset),
    .port_reset       (port_reset),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_ready         (in_ready),
    .ring_write_valid (ring_write_valid),
    .ring_write_data  (ring_write_data),
    .ring_write_ready (ring_write_ready),
    .block_written    (block_written),
    .queue_push       (queue_push),
    .queue_push_data  (queue_push_data),
    .queue_ready      (queue_ready),
    .bad_kind_pulse   (bad_kind_pulse)
  );

  ibc_cand_buf u_cand_buf (
    .clk         (clk),
    .rst         (core_reset),
    .scan_en     (scan_en),
    .write_valid (ring_write_valid),
    .write_data  (ring_write_data),
    .write_ready (ring_write_ready),
    .read_valid  (ring_read),
    .group_slots (group_slots),
    .read_fields (read_fields)
  );

  ibc_sched u_sched (
    .clk                (clk),
    .rst                (core_reset),
    .scan_en            (scan_en),
    .queue_push         (queue_push),
    .queue_push_data    (queue_push_data),
    .queue_ready        (queue_ready),
    .block_written      (block_written),
    .first_header_known (first_header_known),
    .first_header_flag  (first_header_flag),
    .release_pulse      (release_pulse),
    .bypass_age_ok      (bypass_age_ok),
    .issue_valid        (issue_valid),
    .issue_row_start    (issue_row_start),
    .issue_x0           (issue_x0),
    .issue_y0           (issue_y0),
    .issue_w_log        (issue_w_log),
    .issue_h_log        (issue_h_log),
    .issue_tag          (issue_tag),
    .ring_read          (ring_read),
    .group_valid        (group_valid),
    .group_first        (group_first),
    .group_last         (group_last),
    .group_beat         (group_beat),
    .group_count_ok     (group_count_ok),
    .group_x0           (group_x0),
    .group_y0           (group_y0),
    .group_w_log        (group_w_log),
    .group_h_log        (group_h_log),
    .rank_done          (rank_done),
    .rank_beats         (rank_beats),
    .egress_beat_sent   (egress_beat_sent),
    .config_valid       (config_valid),
    .config_write       (config_write),
    .config_tag         (config_tag),
    .config_addr        (config_addr),
    .config_data        (config_data)
  );

  ibc_cfg u_cfg (
    .clk                   (clk),
    .rst                   (core_reset),
    .scan_en               (scan_en),
    .config_valid          (config_valid),
    .config_write          (config_write),
    .config_tag            (config_tag),
    .config_addr           (config_addr),
    .config_data           (config_data),
    .feedback_drop_pulse   (feedback_drop_pulse),
    .bad_kind_pulse        (bad_kind_pulse),
    .rank_done             (rank_done),
    .config_response_valid (config_response_valid),
    .config_response_beat  (config_response_beat),
    .config_ctu            (config_ctu),
    .config_pic_width      (config_pic_width),
    .config_pic_height     (config_pic_height)
  );

  // ==========================================================================
  // Feedback and predictors
  // ==========================================================================

  ibc_fb u_fb (
    .clk                 (clk),
    .rst                 (core_reset),
    .scan_en             (scan_en),
    .fb_valid            (fb_valid),
    .fb_data             (fb_data),
    .feedback_drop_pulse (feedback_drop_pulse),
    .config_ctu          (config_ctu),
    .first_header_known  (first_header_known),
    .first_header_flag   (first_header_flag),
    .issue_valid         (issue_valid),
    .issue_row_start     (issue_row_start),
    .issue_x0            (issue_x0),
    .issue_y0            (issue_y0),
    .issue_w_log         (issue_w_log),
    .issue_h_log         (issue_h_log),
    .issue_tag           (issue_tag),
    .release_pulse       (release_pulse),
    .bypass_age_ok       (bypass_age_ok),
    .history_bv          (history_bv),
    .history_count       (history_count),
    .group_valid         (group_valid),
    .group_first         (group_first),
    .ctx_generation      (ctx_generation),
    .ctx_entered         (ctx_entered),
    .ctx_epoch           (ctx_epoch),
    .ctx_tag             (ctx_tag),
    .map_write_enable    (map_write_enable),
    .map_write_addr      (map_write_addr),
    .map_write_data      (map_write_data),
    .map_write_mask      (map_write_mask),
    .tile_read_addr      (tile_read_addr),
    .tile_read_state     (tile_read_state),
    .bypass_visible      (bypass_visible),
    .bypass_x_first      (bypass_x_first),
    .bypass_x_last       (bypass_x_last),
    .bypass_y_first      (bypass_y_first),
    .bypass_y_last       (bypass_y_last),
    .read_done           (read_done),
    .read_done_epoch     (read_done_epoch)
  );

  ibc_pred u_pred (
    .clk               (clk),
    .rst               (core_reset),
    .scan_en           (scan_en),
    .issue_valid       (issue_valid),
    .issue_row_start   (issue_row_start),
    .read_fields       (read_fields),
    .history_bv        (history_bv),
    .history_count     (history_count),
    .pred_ctx_pop      (pred_ctx_pop),
    .pred_ctx_valid    (pred_ctx_valid),
    .pred_ctx_merge    (pred_ctx_merge),
    .pred_ctx_round    (pred_ctx_round),
    .pred_ctx_lambda   (pred_ctx_lambda)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // The lanes run in lock step, so the group framing, the map read report
  // and the tags are taken from lane 0.
  ibc_lane u_lane_0 (
    .clk                  (clk),
    .rst                  (core_reset),
    .scan_en              (scan_en),
    .group_valid          (group_valid),
    .group_first          (group_first),
    .group_last           (group_last),
    .group_beat           (group_beat),
    .group_slot           (group_slots[63:0]),
    .group_count_ok       (group_count_ok[0]),
    .group_x0             (group_x0),
    .group_y0             (group_y0),
    .group_w_log          (group_w_log),
    .group_h_log          (group_h_log),
    .config_ctu           (config_ctu),
    .config_pic_width     (config_pic_width),
    .config_pic_height    (config_pic_height),
    .ctx_generation       (ctx_generation),
    .ctx_entered          (ctx_entered),
    .ctx_epoch            (ctx_epoch),
    .ctx_tag              (ctx_tag),
    .map_write_enable     (map_write_enable),
    .map_write_addr       (map_write_addr),
    .map_write_data       (map_write_data),
    .map_write_mask       (map_write_mask),
    .tile_read_addr       (tile_read_addr[6:0]),
    .tile_read_state      (tile_read_state[4:0]),
    .bypass_visible       (bypass_visible),
    .bypass_x_first       (bypass_x_first),
    .bypass_x_last        (bypass_x_last),
    .bypass_y_first       (bypass_y_first),
    .bypass_y_last        (bypass_y_last),
    .read_done            (read_done),
    .read_done_epoch      (read_done_epoch),
    .valid_group_valid    (valid_group_valid),
    .valid_group_first    (valid_group_first),
    .valid_group_last     (valid_group_last),
    .valid_group_beat     (valid_group_beat),
    .valid_ok             (valid_ok[0]),
    .valid_bv             (valid_bv[27:0]),
    .valid_hash           (valid_hash[15:0]),
    .valid_tag            (valid_tag),
    .survivor_group_valid (survivor_group_valid),
    .survivor_group_first (survivor_group_first),
    .survivor_group_last  (survivor_group_last),
    .survivor_ok          (survivor_ok[0]),
    .survivor_bv          (survivor_bv[27:0]),
    .survivor_hash        (survivor_hash[15:0]),
    .survivor_index       (survivor_index[7:0]),
    .survivor_tag         (survivor_tag),
    .cost_merge           (cost_merge),
    .cost_round           (cost_round),
    .cost_lambda          (cost_lambda),
    .cost_group_valid     (cost_group_valid),
    .cost_group_first     (cost_group_first),
    .cost_group_last      (cost_group_last),
    .cost_ok              (cost_ok[0]),
    .cost_value           (cost_value[23:0]),
    .cost_option          (cost_option[3:0]),
    .cost_bv              (cost_bv[27:0]),
    .cost_index           (cost_index[7:0]),
    .cost_tag             (cost_tag)
  );

  ibc_lane u_lane_1 (
    .clk                  (clk),
    .rst                  (core_reset),
    .scan_en              (scan_en),
    .group_valid          (group_valid),
    .group_first          (group_first),
    .group_last           (group_last),
    .group_beat           (group_beat),
    .group_slot           (group_slots[127:64]),
    .group_count_ok       (group_count_ok[1]),
    .group_x0             (group_x0),
    .group_y0             (group_y0),
    .group_w_log          (group_w_log),
    .group_h_log          (group_h_log),
    .config_ctu           (config_ctu),
    .config_pic_width     (config_pic_width),
    .config_pic_height    (config_pic_height),
    .ctx_generation       (ctx_generation),
    .ctx_entered          (ctx_entered),
    .ctx_epoch            (ctx_epoch),
    .ctx_tag              (ctx_tag),
    .map_write_enable     (map_write_enable),
    .map_write_addr       (map_write_addr),
    .map_write_data       (map_write_data),
    .map_write_mask       (map_write_mask),
    .tile_read_addr       (tile_read_addr[13:7]),
    .tile_read_state      (tile_read_state[9:5]),
    .bypass_visible       (bypass_visible),
    .bypass_x_first       (bypass_x_first),
    .bypass_x_last        (bypass_x_last),
    .bypass_y_first       (bypass_y_first),
    .bypass_y_last        (bypass_y_last),
    .read_done            (),
    .read_done_epoch      (),
    .valid_group_valid    (),
    .valid_group_first    (),
    .valid_group_last     (),
    .valid_group_beat     (),
    .valid_ok             (valid_ok[1]),
    .valid_bv             (valid_bv[55:28]),
    .valid_hash           (valid_hash[31:16]),
    .valid_tag            (),
    .survivor_group_valid (survivor_group_valid),
    .survivor_group_first (survivor_group_first),
    .survivor_group_last  (survivor_group_last),
    .survivor_ok          (survivor_ok[1]),
    .survivor_bv          (survivor_bv[55:28]),
    .survivor_hash        (survivor_hash[31:16]),
    .survivor_index       (survivor_index[15:8]),
    .survivor_tag         (survivor_tag),
    .cost_merge           (cost_merge),
    .cost_round           (cost_round),
    .cost_lambda          (cost_lambda),
    .cost_group_valid     (),
    .cost_group_first     (),
    .cost_group_last      (),
    .cost_ok              (cost_ok[1]),
    .cost_value           (cost_value[47:24]),
    .cost_option          (cost_option[7:4]),
    .cost_bv              (cost_bv[55:28]),
    .cost_index           (cost_index[15:8]),
    .cost_tag             ()
  );

  ibc_lane u_lane_2 (
    .clk                  (clk),
    .rst                  (core_reset),
    .scan_en              (scan_en),
    .group_valid          (group_valid),
    .group_first          (group_first),
    .group_last           (group_last),
    .group_beat           (group_beat),
    .group_slot           (group_slots[191:128]),
    .group_count_ok       (group_count_ok[2]),
    .group_x0             (group_x0),
    .group_y0             (group_y0),
    .group_w_log          (group_w_log),
    .group_h_log          (group_h_log),
    .config_ctu           (config_ctu),
    .config_pic_width     (config_pic_width),
    .config_pic_height    (config_pic_height),
    .ctx_generation       (ctx_generation),
    .ctx_entered          (ctx_entered),
    .ctx_epoch            (ctx_epoch),
    .ctx_tag              (ctx_tag),
    .map_write_enable     (map_write_enable),
    .map_write_addr       (map_write_addr),
    .map_write_data       (map_write_data),
    .map_write_mask       (map_write_mask),
    .tile_read_addr       (tile_read_addr[20:14]),
    .tile_read_state      (tile_read_state[14:10]),
    .bypass_visible       (bypass_visible),
    .bypass_x_first       (bypass_x_first),
    .bypass_x_last        (bypass_x_last),
    .bypass_y_first       (bypass_y_first),
    .bypass_y_last        (bypass_y_last),
    .read_done            (),
    .read_done_epoch      (),
    .valid_group_valid    (),
    .valid_group_first    (),
    .valid_group_last     (),
    .valid_group_beat     (),
    .valid_ok             (valid_ok[2]),
    .valid_bv             (valid_bv[83:56]),
    .valid_hash           (valid_hash[47:32]),
    .valid_tag            (),
    .survivor_group_valid (survivor_group_valid),
    .survivor_group_first (survivor_group_first),
    .survivor_group_last  (survivor_group_last),
    .survivor_ok          (survivor_ok[2]),
    .survivor_bv          (survivor_bv[83:56]),
    .survivor_hash        (survivor_hash[47:32]),
    .survivor_index       (survivor_index[23:16]),
    .survivor_tag         (survivor_tag),
    .cost_merge           (cost_merge),
    .cost_round           (cost_round),
    .cost_lambda          (cost_lambda),
    .cost_group_valid     (),
    .cost_group_first     (),
    .cost_group_last      (),
    .cost_ok              (cost_ok[2]),
    .cost_value           (cost_value[71:48]),
    .cost_option          (cost_option[11:8]),
    .cost_bv              (cost_bv[83:56]),
    .cost_index           (cost_index[23:16]),
    .cost_tag             ()
  );

  ibc_lane u_lane_3 (
    .clk                  (clk),
    .rst                  (core_reset),
    .scan_en              (scan_en),
    .group_valid          (group_valid),
    .group_first          (group_first),
    .group_last           (group_last),
    .group_beat           (group_beat),
    .group_slot           (group_slots[255:192]),
    .group_count_ok       (group_count_ok[3]),
    .group_x0             (group_x0),
    .group_y0             (group_y0),
    .group_w_log          (group_w_log),
    .group_h_log          (group_h_log),
    .config_ctu           (config_ctu),
    .config_pic_width     (config_pic_width),
    .config_pic_height    (config_pic_height),
    .ctx_generation       (ctx_generation),
    .ctx_entered          (ctx_entered),
    .ctx_epoch            (ctx_epoch),
    .ctx_tag              (ctx_tag),
    .map_write_enable     (map_write_enable),
    .map_write_addr       (map_write_addr),
    .map_write_data       (map_write_data),
    .map_write_mask       (map_write_mask),
    .tile_read_addr       (tile_read_addr[27:21]),
    .tile_read_state      (tile_read_state[19:15]),
    .bypass_visible       (bypass_visible),
    .bypass_x_first       (bypass_x_first),
    .bypass_x_last        (bypass_x_last),
    .bypass_y_first       (bypass_y_first),
    .bypass_y_last        (bypass_y_last),
    .read_done            (),
    .read_done_epoch      (),
    .valid_group_valid    (),
    .valid_group_first    (),
    .valid_group_last     (),
    .valid_group_beat     (),
    .valid_ok             (valid_ok[3]),
    .valid_bv             (valid_bv[111:84]),
    .valid_hash           (valid_hash[63:48]),
    .valid_tag            (),
    .survivor_group_valid (survivor_group_valid),
    .survivor_group_first (survivor_group_first),
    .survivor_group_last  (survivor_group_last),
    .survivor_ok          (survivor_ok[3]),
    .survivor_bv          (survivor_bv[111:84]),
    .survivor_hash        (survivor_hash[63:48]),
    .survivor_index       (survivor_index[31:24]),
    .survivor_tag         (survivor_tag),
    .cost_merge           (cost_merge),
    .cost_round           (cost_round),
    .cost_lambda          (cost_lambda),
    .cost_group_valid     (),
    .cost_group_first     (),
    .cost_group_last      (),
    .cost_ok              (cost_ok[3]),
    .cost_value           (cost_value[95:72]),
    .cost_option          (cost_option[15:12]),
    .cost_bv              (cost_bv[111:84]),
    .cost_index           (cost_index[31:24]),
    .cost_tag             ()
  );

  // ==========================================================================
  // Pruning, ranker and egress
  // ==========================================================================

  ibc_prune u_prune (
    .clk                  (clk),
    .rst                  (core_reset),
    .scan_en              (scan_en),
    .valid_group_valid    (valid_group_valid),
    .valid_group_first    (valid_group_first),
    .valid_group_last     (valid_group_last),
    .valid_group_beat     (valid_group_beat),
    .valid_ok             (valid_ok),
    .valid_bv             (valid_bv),
    .valid_hash           (valid_hash),
    .valid_tag            (valid_tag),
    .pred_ctx_valid       (pred_ctx_valid),
    .pred_ctx_pop         (pred_ctx_pop),
    .pred_ctx_merge       (pred_ctx_merge),
    .pred_ctx_round       (pred_ctx_round),
    .pred_ctx_lambda      (pred_ctx_lambda),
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
    .cost_lambda          (cost_lambda)
  );

  ibc_rank u_rank (
    .clk              (clk),
    .rst              (core_reset),
    .scan_en          (scan_en),
    .cost_group_valid (cost_group_valid),
    .cost_group_first (cost_group_first),
    .cost_group_last  (cost_group_last),
    .cost_ok          (cost_ok),
    .cost_value       (cost_value),
    .cost_option      (cost_option),
    .cost_bv          (cost_bv),
    .cost_index       (cost_index),
    .cost_tag         (cost_tag),
    .rank_push        (rank_push),
    .rank_present     (rank_present),
    .rank_tag         (rank_tag),
    .rank_result      (rank_result),
    .rank_done        (rank_done),
    .rank_beats       (rank_beats)
  );

  ibc_egress u_egress (
    .clk                   (clk),
    .rst                   (core_reset),
    .port_reset            (port_reset),
    .scan_en               (scan_en),
    .rank_push             (rank_push),
    .rank_present          (rank_present),
    .rank_tag              (rank_tag),
    .rank_result           (rank_result),
    .config_response_valid (config_response_valid),
    .config_response_beat  (config_response_beat),
    .out_valid             (out_valid),
    .out_data              (out_data),
    .out_ready             (out_ready),
    .egress_beat_sent      (egress_beat_sent)
  );

endmodule
