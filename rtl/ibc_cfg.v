// ----------------------------------------------------------------------------
// ibc_cfg.v : configuration registers, status counters and responses
// ----------------------------------------------------------------------------

module ibc_cfg (
  input          clk,
  input          rst,
  input          scan_en,

  input          config_valid,
  input          config_write,
  input  [7:0]   config_tag,
  input  [7:0]   config_addr,
  input  [31:0]  config_data,

  input          feedback_drop_pulse,
  input          bad_kind_pulse,
  input          rank_done,

  output         config_response_valid,
  output [127:0] config_response_beat,

  output [1:0]   config_ctu,
  output [12:0]  config_pic_width,
  output [12:0]  config_pic_height
);

  localparam [31:0] ID_VALUE = 32'h4942_0104;

  localparam [7:0] ADDR_ID       = 8'h00;
  localparam [7:0] ADDR_CTU      = 8'h01;
  localparam [7:0] ADDR_PIC_W    = 8'h02;
  localparam [7:0] ADDR_PIC_H    = 8'h03;
  localparam [7:0] ADDR_STATUS   = 8'h04;
  localparam [7:0] ADDR_FB_DROPS = 8'h05;
  localparam [7:0] ADDR_BLOCKS   = 8'h06;

  // ==========================================================================
  // Access decode
  // ==========================================================================

  wire         write_ctu;
  wire         write_pic_width;
  wire         write_pic_height;
  wire         write_status;
  wire         write_drops;
  wire         bad_address;

  assign write_ctu = config_valid & config_write & (config_addr == ADDR_CTU);
  assign write_pic_width = config_valid & config_write & (config_addr == ADDR_PIC_W);
  assign write_pic_height = config_valid & config_write & (config_addr == ADDR_PIC_H);
  assign write_status = config_valid & config_write & (config_addr == ADDR_STATUS);
  assign write_drops = config_valid & config_write & (config_addr == ADDR_FB_DROPS);
  assign bad_address = config_valid & (config_addr > ADDR_BLOCKS);

  // ==========================================================================
  // Registers
  // ==========================================================================

  reg  [1:0]   ctu_reg;
  reg  [12:0]  pic_width_reg;
  reg  [12:0]  pic_height_reg;
  reg  [2:0]   status_reg;
  reg  [15:0]  drops_reg;
  reg  [31:0]  blocks_reg;

  wire [1:0]   ctu_next;
  wire [12:0]  pic_width_next;
  wire [12:0]  pic_height_next;
  wire [2:0]   status_events;
  wire [2:0]   status_kept;
  wire [2:0]   status_next;
  wire [15:0]  drops_next;
  wire [31:0]  blocks_next;

  assign ctu_next = write_ctu ? config_data[1:0] : ctu_reg;
  assign pic_width_next = write_pic_width ? config_data[12:0] : pic_width_reg;
  assign pic_height_next = write_pic_height ? config_data[12:0] : pic_height_reg;

  // Status bits fb_overflow, bad_kind and bad_address, write one to clear
  assign status_events = {bad_address, bad_kind_pulse, feedback_drop_pulse};
  assign status_kept = write_status ? status_reg & ~config_data[2:0] : status_reg;
  assign status_next = status_kept | status_events;

  // Dropped feedback words, saturating, cleared by any write
  assign drops_next = write_drops ? 16'd0 : (feedback_drop_pulse & (drops_reg != 16'hffff)) ? drops_reg + 16'd1 : drops_reg;

  assign blocks_next = rank_done ? blocks_reg + 32'd1 : blocks_reg;

  always @(posedge clk) begin
    if (rst) begin
      ctu_reg <= 2'd2;
      pic_width_reg <= 13'd1920;
      pic_height_reg <= 13'd1080;
      status_reg <= 3'd0;
      drops_reg <= 16'd0;
      blocks_reg <= 32'd0;
    end else begin
      ctu_reg <= ctu_next;
      pic_width_reg <= pic_width_next;
      pic_height_reg <= pic_height_next;
      status_reg <= status_next;
      drops_reg <= drops_next;
      blocks_reg <= blocks_next;
    end
  end

  assign config_ctu = ctu_reg;
  assign config_pic_width = pic_width_reg;
  assign config_pic_height = pic_height_reg;

  // ==========================================================================
  // Response
  // ==========================================================================

  reg          response_valid;
  reg  [7:0]   response_tag;
  reg  [7:0]   response_addr;
  reg  [31:0]  response_data;
  reg          response_error;
  reg  [31:0]  read_value;

  wire         response_clk;

  // Value after this cycle, for reads and writes alike. No block is ranked
  // while a packet is served, so BLOCKS is taken as it stands.
  always @(*) begin
    case (config_addr)
      ADDR_ID:       read_value = ID_VALUE;
      ADDR_CTU:      read_value = {30'd0, ctu_next};
      ADDR_PIC_W:    read_value = {19'd0, pic_width_next};
      ADDR_PIC_H:    read_value = {19'd0, pic_height_next};
      ADDR_STATUS:   read_value = {29'd0, status_next};
      ADDR_FB_DROPS: read_value = {16'd0, drops_next};
      ADDR_BLOCKS:   read_value = blocks_reg;
      default:       read_value = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= config_valid;
    end
  end

  ibc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (config_valid),
    .test_enable (scan_en),
    .clk_gated   (response_clk)
  );

  always @(posedge response_clk) begin
    response_tag <= config_tag;
    response_addr <= config_addr;
    response_data <= read_value;
    response_error <= bad_address;
  end

  assign config_response_valid = response_valid;
  assign config_response_beat = {71'd0, response_error, response_data, response_addr, response_tag, 3'b000, 1'b1, 4'd2};

endmodule
