// ----------------------------------------------------------------------------
// ibc_cand_buf.v : candidate ring over two SRAM banks
// ----------------------------------------------------------------------------

module ibc_cand_buf (
  input          clk,
  input          rst,
  input          scan_en,

  input          write_valid,
  input          write_last,
  input  [255:0] write_data,
  output         write_ready,

  input          read_valid,
  input          read_last,
  output [255:0] group_slots
);

  // ==========================================================================
  // Ring pointers
  // ==========================================================================

  // Word pointers carry a wrap bit, and bit 0 selects the bank. One word is
  // skipped after a block of an even word count, so that consecutive blocks
  // start in opposite banks. When the ingress keeps up, the reads of a block
  // run alongside the writes of the next one, word for word, and would
  // otherwise meet in one bank at every block.
  reg  [7:0]   write_pointer;
  reg  [7:0]   read_pointer;
  reg          write_count_odd;
  reg          read_count_odd;

  wire [7:0]   ring_used;
  wire         ring_full;
  wire         bank_conflict;
  wire         write_go;
  wire [7:0]   write_step;
  wire [7:0]   read_step;

  // A skip can leave 129 words in use
  assign ring_used = write_pointer - read_pointer;
  assign ring_full = ring_used[7];
  assign bank_conflict = read_valid & (write_pointer[0] == read_pointer[0]);
  assign write_ready = ~ring_full & ~bank_conflict;
  assign write_go = write_valid & write_ready;

  assign write_step = (write_last & write_count_odd) ? 8'd2 : 8'd1;
  assign read_step = (read_last & read_count_odd) ? 8'd2 : 8'd1;

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 8'd0;
      write_count_odd <= 1'b0;
    end else if (write_go) begin
      write_pointer <= write_pointer + write_step;
      write_count_odd <= ~write_count_odd & ~write_last;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      read_pointer <= 8'd0;
      read_count_odd <= 1'b0;
    end else if (read_valid) begin
      read_pointer <= read_pointer + read_step;
      read_count_odd <= ~read_count_odd & ~read_last;
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  wire         read_bank0;
  wire         read_bank1;
  wire         write_bank0;
  wire         write_bank1;
  wire         bank0_enable;
  wire         bank1_enable;
  wire [5:0]   bank0_addr;
  wire [5:0]   bank1_addr;
  wire [255:0] bank0_data;
  wire [255:0] bank1_data;

  assign read_bank0 = read_valid & ~read_pointer[0];
  assign read_bank1 = read_valid & read_pointer[0];
  assign write_bank0 = write_go & ~write_pointer[0];
  assign write_bank1 = write_go & write_pointer[0];
  assign bank0_enable = read_bank0 | write_bank0;
  assign bank1_enable = read_bank1 | write_bank1;
  assign bank0_addr = read_bank0 ? read_pointer[6:1] : write_pointer[6:1];
  assign bank1_addr = read_bank1 ? read_pointer[6:1] : write_pointer[6:1];

  ibc_sram_sp_64x256 u_bank0 (
    .clk          (clk),
    .enable       (bank0_enable),
    .write_enable (write_bank0),
    .addr         (bank0_addr),
    .write_data   (write_data),
    .read_data    (bank0_data)
  );

  ibc_sram_sp_64x256 u_bank1 (
    .clk          (clk),
    .enable       (bank1_enable),
    .write_enable (write_bank1),
    .addr         (bank1_addr),
    .write_data   (write_data),
    .read_data    (bank1_data)
  );

  // ==========================================================================
  // Read register
  // ==========================================================================

  reg          read_pending;
  reg          read_pending_bank;
  reg  [179:0] slots_reg;

  wire [255:0] read_word;
  wire         slots_clk;

  always @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_valid;
    end
  end

  always @(posedge clk) begin
    read_pending_bank <= read_pointer[0];
  end

  assign read_word = read_pending_bank ? bank1_data : bank0_data;

  ibc_clock_gate u_slots_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .clk_gated   (slots_clk)
  );

  // Reserved slot bits [63:45] are not kept
  always @(posedge slots_clk) begin
    slots_reg <= {read_word[236:192], read_word[172:128], read_word[108:64], read_word[44:0]};
  end

  assign group_slots = {19'd0, slots_reg[179:135], 19'd0, slots_reg[134:90], 19'd0, slots_reg[89:45], 19'd0, slots_reg[44:0]};

endmodule
