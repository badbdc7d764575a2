// ----------------------------------------------------------------------------
// ibc_cand_buf.v : candidate ring over two SRAM banks
// ----------------------------------------------------------------------------

module ibc_cand_buf (
  input          clk,
  input          rst,
  input          scan_en,

  input          write_valid,
  input  [255:0] write_data,
  output         write_ready,

  input          read_valid,
  output [255:0] group_slots,
  output [73:0]  read_fields
);

  // ==========================================================================
  // Ring pointers and holes
  // ==========================================================================

  // Word pointers carry a wrap bit, and bit 0 selects the bank. A write that
  // would meet the read in its bank skips that word, which becomes a hole,
  // and goes to the next word in the other bank. The read passes over a hole
  // in the same cycle. Holes are kept in order in a queue of sixteen, and a
  // write that meets the read while the queue is full waits one cycle.
  reg  [7:0]   write_pointer;
  reg  [7:0]   read_pointer;
  reg  [6:0]   hole_position [0:15];
  reg  [3:0]   hole_write_ptr;
  reg  [3:0]   hole_read_ptr;
  reg  [4:0]   hole_count;

  wire [7:0]   ring_used;
  wire         ring_full;
  wire         read_hole;
  wire [7:0]   read_word;
  wire         read_bank;
  wire         bank_conflict;
  wire         hole_room;
  wire         write_skip;
  wire [7:0]   write_word;
  wire         write_go;
  wire         hole_push;
  wire         hole_pop;

  // A skip takes two words, so the last one is never used
  assign ring_used = write_pointer - read_pointer;
  assign ring_full = ring_used[7] | (&ring_used[6:0]);

  assign read_hole = (hole_count != 5'd0) && (hole_position[hole_read_ptr] == read_pointer[6:0]);
  assign read_word = read_pointer + {7'd0, read_hole};
  assign read_bank = read_word[0];

  assign bank_conflict = read_valid & (write_pointer[0] == read_bank);
  assign hole_room = (hole_count != 5'd16);
  assign write_ready = ~ring_full & (~bank_conflict | hole_room);
  assign write_go = write_valid & write_ready;
  assign write_skip = bank_conflict;
  assign write_word = write_pointer + {7'd0, write_skip};

  assign hole_push = write_go & write_skip;
  assign hole_pop = read_valid & read_hole;

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 8'd0;
    end else if (write_go) begin
      write_pointer <= write_word + 8'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      read_pointer <= 8'd0;
    end else if (read_valid) begin
      read_pointer <= read_word + 8'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      hole_write_ptr <= 4'd0;
      hole_read_ptr  <= 4'd0;
      hole_count     <= 5'd0;
    end else begin
      if (hole_push) begin
        hole_write_ptr <= hole_write_ptr + 4'd1;
      end
      if (hole_pop) begin
        hole_read_ptr <= hole_read_ptr + 4'd1;
      end
      hole_count <= hole_count + {4'd0, hole_push} - {4'd0, hole_pop};
    end
  end

  always @(posedge clk) begin
    if (hole_push) begin
      hole_position[hole_write_ptr] <= write_pointer[6:0];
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

  assign read_bank0 = read_valid & ~read_bank;
  assign read_bank1 = read_valid & read_bank;
  assign write_bank0 = write_go & ~write_word[0];
  assign write_bank1 = write_go & write_word[0];
  assign bank0_enable = read_bank0 | write_bank0;
  assign bank1_enable = read_bank1 | write_bank1;
  assign bank0_addr = read_bank0 ? read_word[6:1] : write_word[6:1];
  assign bank1_addr = read_bank1 ? read_word[6:1] : write_word[6:1];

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

  wire [255:0] read_data;
  wire         slots_clk;

  always @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_valid;
    end
  end

  always @(posedge clk) begin
    read_pending_bank <= read_bank;
  end

  assign read_data = read_pending_bank ? bank1_data : bank0_data;

  ibc_clock_gate u_slots_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .clk_gated   (slots_clk)
  );

  // Header fields in the reserved slot bits, taken in the cycle after the read
  assign read_fields = {read_data[253:237], read_data[191:173], read_data[127:109], read_data[63:45]};

  // Reserved slot bits [63:45] are not kept
  always @(posedge slots_clk) begin
    slots_reg <= {read_data[236:192], read_data[172:128], read_data[108:64], read_data[44:0]};
  end

  assign group_slots = {19'd0, slots_reg[179:135], 19'd0, slots_reg[134:90], 19'd0, slots_reg[89:45], 19'd0, slots_reg[44:0]};

endmodule
