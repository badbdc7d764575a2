// ----------------------------------------------------------------------------
// ibc_sched.v : header queue, block issue and group framing
// ----------------------------------------------------------------------------

module ibc_sched (
  input              clk,
  input              rst,
  input              scan_en,

  input              queue_push,
  input      [119:0] queue_push_data,
  output             queue_ready,
  input              block_written,

  output reg         first_header_known,
  output reg         first_header_flag,
  input              release_pulse,
  input              bypass_age_ok,

  output             issue_valid,
  output             issue_row_start,
  output     [12:0]  issue_x0,
  output     [12:0]  issue_y0,
  output     [1:0]   issue_w_log,
  output     [1:0]   issue_h_log,
  output reg [7:0]   issue_tag,

  output             ring_read,

  output reg         group_valid,
  output reg         group_first,
  output reg         group_last,
  output reg [5:0]   group_beat,
  output reg [3:0]   group_count_ok,
  output reg [12:0]  group_x0,
  output reg [12:0]  group_y0,
  output reg [1:0]   group_w_log,
  output reg [1:0]   group_h_log,

  input              rank_done,
  input      [2:0]   rank_beats,
  input              egress_beat_sent,

  output             config_valid,
  output             config_write,
  output     [7:0]   config_tag,
  output     [7:0]   config_addr,
  output     [31:0]  config_data
);

  localparam EGRESS_DEPTH = 6'd20;

  genvar entry;

  // ==========================================================================
  // Header queue
  // ==========================================================================

  // Headers and configuration packets in stream order. Sixteen hold the
  // short headers that pace rule 1 lets come between two long blocks, and
  // the second long one. A header's neighbour fields and lambda travel in
  // the ring, and the first flag is taken at the push.
  reg  [3:0]   queue_write_pointer;
  reg  [3:0]   queue_read_pointer;
  reg  [4:0]   queue_count;
  reg          issue_reg;
  reg          config_reg;

  wire         queue_pop;
  wire [799:0] queue_flat;
  wire [49:0]  push_entry;
  wire [49:0]  head;

  assign queue_pop = issue_reg | config_reg;
  assign queue_ready = ~queue_count[4];

  // Kind and tag or count in both forms, then the packet's address and data
  // or the header's position and size
  assign push_entry[9:0] = {queue_push_data[15:8], queue_push_data[1:0]};
  assign push_entry[49:10] = queue_push_data[1]
                           ? {queue_push_data[63:32], queue_push_data[23:16]}
                           : {9'd0, queue_push_data[45:42], queue_push_data[41:16], queue_push_data[4]};

  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_queue
      reg  [49:0]  data;
      wire         load;
      wire         entry_clk;

      assign load = queue_push & (queue_write_pointer == entry);

      ibc_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .clk_gated   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= push_entry;
      end

      assign queue_flat[entry*50 +: 50] = data;
    end
  endgenerate

  assign head = queue_flat[queue_read_pointer*50 +: 50];

  always @(posedge clk) begin
    if (rst) begin
      queue_write_pointer <= 4'd0;
      queue_read_pointer <= 4'd0;
      queue_count <= 5'd0;
    end else begin
      if (queue_push) begin
        queue_write_pointer <= queue_write_pointer + 4'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 4'd1;
      end
      if (queue_push & ~queue_pop) begin
        queue_count <= queue_count + 5'd1;
      end else if (queue_pop & ~queue_push) begin
        queue_count <= queue_count - 5'd1;
      end
    end
  end

  // First header after reset
  always @(posedge clk) begin
    if (rst) begin
      first_header_known <= 1'b0;
      first_header_flag <= 1'b0;
    end else if (queue_push & (queue_push_data[3:0] == 4'd1) & ~first_header_known) begin
      first_header_known <= 1'b1;
      first_header_flag <= queue_push_data[5];
    end
  end

  // ==========================================================================
  // Head decode
  // ==========================================================================

  wire         head_present;
  wire         head_is_block;
  wire [7:0]   head_count_minus_1;
  wire [2:0]   head_reserve;

  assign head_present = queue_count != 5'd0;
  assign head_is_block = head[1:0] == 2'd1;
  assign head_count_minus_1 = head[9:2];

  // Result beats of the block, ceil(min(8, N) / 2)
  assign head_reserve = (head_count_minus_1 >= 8'd7) ? 3'd4 : {1'b0, head_count_minus_1[2:1]} + 3'd1;

  // ==========================================================================
  // Block and credit counters
  // ==========================================================================

  reg  [4:0]   blocks_ready;
  reg  [3:0]   release_credits;
  reg  [4:0]   blocks_in_flight;
  reg          first_block_pending;

  wire         credit_free;
  wire [2:0]   block_reserve;

  // Block 1 needs no release when the first header has its first flag set
  assign credit_free = first_block_pending & first_header_flag;

  always @(posedge clk) begin
    if (rst) begin
      blocks_ready <= 5'd0;
    end else if (block_written & ~issue_reg) begin
      blocks_ready <= blocks_ready + 5'd1;
    end else if (issue_reg & ~block_written) begin
      blocks_ready <= blocks_ready - 5'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      release_credits <= 4'd0;
    end else if (release_pulse & ~(issue_reg & ~credit_free)) begin
      release_credits <= release_credits + 4'd1;
    end else if (~release_pulse & issue_reg & ~credit_free) begin
      release_credits <= release_credits - 4'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      first_block_pending <= 1'b1;
    end else if (issue_reg) begin
      first_block_pending <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      blocks_in_flight <= 5'd0;
    end else if (issue_reg & ~rank_done) begin
      blocks_in_flight <= blocks_in_flight + 5'd1;
    end else if (rank_done & ~issue_reg) begin
      blocks_in_flight <= blocks_in_flight - 5'd1;
    end
  end

  // ==========================================================================
  // Egress reservations
  // ==========================================================================

  // A block reserves its largest beat count at issue. When it is ranked, the
  // beats that it did not push are returned, because only beats that leave
  // the output free their reservation.
  reg  [4:0]   reserved;
  reg  [2:0]   reserve_list [0:15];
  reg  [3:0]   reserve_write_pointer;
  reg  [3:0]   reserve_read_pointer;

  wire [2:0]   refund;
  wire [2:0]   reserve_add;
  wire [4:0]   reserved_next;
  wire [5:0]   reserved_with_head;
  wire         reserve_list_full;
  wire [2:0]   reserve_list_head;

  // One entry for each block in flight, oldest at the read pointer
  assign reserve_list_full = blocks_in_flight[4];
  assign reserve_list_head = reserve_list[reserve_read_pointer];
  assign refund = rank_done ? reserve_list_head - rank_beats : 3'd0;

  always @(posedge clk) begin
    if (rst) begin
      reserve_write_pointer <= 4'd0;
      reserve_read_pointer <= 4'd0;
    end else begin
      if (issue_reg) begin
        reserve_write_pointer <= reserve_write_pointer + 4'd1;
      end
      if (rank_done) begin
        reserve_read_pointer <= reserve_read_pointer + 4'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (issue_reg) begin
      reserve_list[reserve_write_pointer] <= block_reserve;
    end
  end

  assign reserve_add = issue_reg ? block_reserve : {2'b00, config_reg};
  assign reserved_next = reserved + {2'b00, reserve_add} - {4'b0000, egress_beat_sent} - {2'b00, refund};

  always @(posedge clk) begin
    if (rst) begin
      reserved <= 5'd0;
    end else begin
      reserved <= reserved_next;
    end
  end

  assign reserved_with_head = {1'b0, reserved} + {3'b000, head_reserve};

  // ==========================================================================
  // Eligibility
  // ==========================================================================

  // Registered one cycle ahead of the issue. The cycle after an issue or a
  // configuration packet never issues, because the head has just changed.
  reg          read_active;
  reg  [5:0]   read_beat;
  wire [5:0]   block_last_beat;
  wire [1:0]   block_tail;

  wire         reads_finish;
  wire         read_at_last;
  wire         block_eligible;
  wire         config_eligible;
  wire         head_free;

  assign read_at_last = read_active & (read_beat == block_last_beat);
  assign reads_finish = ~read_active | read_at_last;
  assign head_free = head_present & ~issue_reg & ~config_reg;

  assign block_eligible = head_free
                        & head_is_block
                        & (blocks_ready != 5'd0)
                        & (credit_free | (release_credits != 4'd0) | release_pulse)
                        & bypass_age_ok
                        & (reserved_with_head <= EGRESS_DEPTH)
                        & reads_finish
                        & ~reserve_list_full;

  // A configuration packet waits until every earlier block is ranked
  assign config_eligible = head_free
                         & ~head_is_block
                         & (blocks_in_flight == 5'd0)
                         & ({1'b0, reserved} < EGRESS_DEPTH);

  always @(posedge clk) begin
    if (rst) begin
      issue_reg <= 1'b0;
      config_reg <= 1'b0;
    end else begin
      issue_reg <= block_eligible;
      config_reg <= config_eligible;
    end
  end

  // ==========================================================================
  // Selected entry
  // ==========================================================================

  // The head is copied when it becomes eligible, so that the issue fields and
  // the packet fields leave from registers. A block's fields stay here until
  // its last group is framed. A packet is taken only with no block in flight.
  reg  [49:0]  selected;

  wire [7:0]   selected_count_minus_1;
  wire         selected_load;
  wire         selected_clk;

  assign selected_load = block_eligible | config_eligible;

  ibc_clock_gate u_selected_gate (
    .clk         (clk),
    .enable      (selected_load),
    .test_enable (scan_en),
    .clk_gated   (selected_clk)
  );

  always @(posedge selected_clk) begin
    selected <= head;
  end

  assign selected_count_minus_1 = selected[9:2];

  // ==========================================================================
  // Issue
  // ==========================================================================

  assign issue_row_start = selected[10];
  assign issue_x0 = selected[23:11];
  assign issue_y0 = selected[36:24];
  assign issue_w_log = selected[38:37];
  assign issue_h_log = selected[40:39];

  assign block_last_beat = selected_count_minus_1[7:2];
  assign block_tail = selected_count_minus_1[1:0];
  assign block_reserve = (selected_count_minus_1 >= 8'd7) ? 3'd4 : {1'b0, selected_count_minus_1[2:1]} + 3'd1;

  assign issue_valid = issue_reg;

  always @(posedge clk) begin
    if (rst) begin
      issue_tag <= 8'd0;
    end else if (issue_reg) begin
      issue_tag <= issue_tag + 8'd1;
    end
  end

  // ==========================================================================
  // Ring reads and group framing
  // ==========================================================================

  always @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
    end else if (block_eligible) begin
      read_active <= 1'b1;
    end else if (read_at_last) begin
      read_active <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (block_eligible) begin
      read_beat <= 6'd0;
    end else if (read_active) begin
      read_beat <= read_beat + 6'd1;
    end
  end

  assign ring_read = read_active;

  // Stage E+1
  reg          frame_valid;
  reg          frame_first;
  reg          frame_last;
  reg  [5:0]   frame_beat;
  reg  [3:0]   frame_count_ok;
  reg  [12:0]  frame_x0;
  reg  [12:0]  frame_y0;
  reg  [1:0]   frame_w_log;
  reg  [1:0]   frame_h_log;

  wire [3:0]   tail_mask;

  assign tail_mask = {block_tail == 2'd3, block_tail >= 2'd2, block_tail != 2'd0, 1'b1};

  always @(posedge clk) begin
    if (rst) begin
      frame_valid <= 1'b0;
      group_valid <= 1'b0;
    end else begin
      frame_valid <= read_active;
      group_valid <= frame_valid;
    end
  end

  always @(posedge clk) begin
    frame_first <= read_beat == 6'd0;
    frame_last <= read_at_last;
    frame_beat <= read_beat;
    frame_count_ok <= read_at_last ? tail_mask : 4'b1111;
    frame_x0 <= issue_x0;
    frame_y0 <= issue_y0;
    frame_w_log <= issue_w_log;
    frame_h_log <= issue_h_log;
  end

  // Stage E+2, beside the read register
  always @(posedge clk) begin
    group_first <= frame_first;
    group_last <= frame_last;
    group_beat <= frame_beat;
    group_count_ok <= frame_count_ok;
    group_x0 <= frame_x0;
    group_y0 <= frame_y0;
    group_w_log <= frame_w_log;
    group_h_log <= frame_h_log;
  end

  // ==========================================================================
  // Configuration packets
  // ==========================================================================

  assign config_valid = config_reg;
  assign config_write = selected[1:0] == 2'd2;
  assign config_tag = selected[9:2];
  assign config_addr = selected[17:10];
  assign config_data = selected[49:18];

endmodule
