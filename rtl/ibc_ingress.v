// ----------------------------------------------------------------------------
// ibc_ingress.v : ingress skid buffer and beat classification
// ----------------------------------------------------------------------------

module ibc_ingress (
  input          clk,
  input          rst,
  input          port_reset,
  input          scan_en,

  input          in_valid,
  input  [255:0] in_data,
  output         in_ready,

  output         ring_write_valid,
  output [255:0] ring_write_data,
  input          ring_write_ready,
  output         block_written,

  output         queue_push,
  output [119:0] queue_push_data,
  input          queue_ready,

  output         bad_kind_pulse
);

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  reg          ready_reg;
  reg          main_valid;
  reg  [255:0] main_data;
  reg          skid_valid;
  reg  [255:0] skid_data;

  wire         accept;
  wire         consume;
  wire         main_free;
  wire         main_load;
  wire         skid_load;
  wire         main_valid_next;
  wire         skid_valid_next;
  wire         main_clk;
  wire         skid_clk;

  assign accept = in_valid & ready_reg;
  assign main_free = ~main_valid | consume;
  assign main_load = main_free & (skid_valid | accept);
  assign skid_load = accept & ~main_free;

  assign main_valid_next = ~main_free | skid_valid | accept;
  assign skid_valid_next = ~main_free & (skid_valid | accept);

  // in_ready is cleared by the port reset one cycle ahead of the core reset,
  // so it is low in every cycle of the core reset and high right after it.
  always @(posedge clk) begin
    if (port_reset) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= ~skid_valid_next | rst;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  ibc_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .clk_gated   (main_clk)
  );

  always @(posedge main_clk) begin
    if (skid_valid) begin
      main_data <= skid_data;
    end else begin
      main_data <= in_data;
    end
  end

  ibc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .clk_gated   (skid_clk)
  );

  always @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  assign in_ready = ready_reg;

  // ==========================================================================
  // Beat classification
  // ==========================================================================

  // Candidate beats still due for the current block (0 to 64)
  reg  [6:0]   candidates_left;
  reg          bad_kind_reg;

  wire [3:0]   kind;
  wire         is_candidate;
  wire         is_header;
  wire         is_config;
  wire         is_bad;
  wire         write_done;
  wire         header_done;
  wire         ring_write_last;

  assign kind = main_data[3:0];
  assign is_candidate = candidates_left != 7'd0;
  assign is_header = ~is_candidate & (kind == 4'd1);
  assign is_config = ~is_candidate & ((kind == 4'd2) | (kind == 4'd3));
  assign is_bad = ~is_candidate & ~is_header & ~is_config;

  assign ring_write_valid = main_valid & is_candidate;
  assign ring_write_last = candidates_left == 7'd1;

  // The header's neighbour fields and lambda (bits [119:46]) go into the
  // reserved bits [63:45] of the four slots of each of the block's words,
  // where the predictors take them from the first word read
  reg  [73:0]  header_fields;
  wire         fields_clk;

  ibc_clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (header_done),
    .test_enable (scan_en),
    .clk_gated   (fields_clk)
  );

  always @(posedge fields_clk) begin
    header_fields <= main_data[119:46];
  end

  assign ring_write_data = {2'b00, header_fields[73:57], main_data[236:192],
                            header_fields[56:38], main_data[172:128],
                            header_fields[37:19], main_data[108:64],
                            header_fields[18:0], main_data[44:0]};
  assign write_done = ring_write_valid & ring_write_ready;
  assign block_written = write_done & ring_write_last;

  assign queue_push = main_valid & (is_header | is_config) & queue_ready;
  assign queue_push_data = main_data[119:0];
  assign header_done = queue_push & is_header;

  // Bad kinds are dropped without waiting
  assign consume = write_done | queue_push | (main_valid & is_bad);

  always @(posedge clk) begin
    if (rst) begin
      candidates_left <= 7'd0;
    end else if (header_done) begin
      candidates_left <= {1'b0, main_data[15:10]} + 7'd1;
    end else if (write_done) begin
      candidates_left <= candidates_left - 7'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      bad_kind_reg <= 1'b0;
    end else begin
      bad_kind_reg <= main_valid & is_bad;
    end
  end

  assign bad_kind_pulse = bad_kind_reg;

endmodule
