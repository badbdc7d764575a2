// ----------------------------------------------------------------------------
// ring_probe.sv : word order, holes and bank use of the candidate ring
// ----------------------------------------------------------------------------

module ring_probe (
  input         clk,
  input         rst,

  // Ingress and scheduler side
  input         write_valid,
  input         write_ready,
  input [255:0] write_data,
  input         read_valid,

  // Bank pins and the bank each side uses
  input         bank0_enable,
  input         bank1_enable,
  input         write_bank0,
  input         write_bank1,
  input         read_bank0,
  input         read_bank1,
  input [5:0]   bank0_addr,
  input [5:0]   bank1_addr,

  // Word that the read register takes
  input [255:0] read_data
);

  localparam int REPORT_LIMIT = 5;
  localparam int WORDS        = 128;
  localparam int HOLE_LIMIT   = 16;
  localparam int FULL_USE     = 127;

  // ==========================================================================
  // Ring in write order
  // ==========================================================================

  // Ring words counted from reset without wrap: write_count is the next word
  // in write order, holes included, read_count the next word not yet read or
  // passed. Each word keeps the data written to it and whether it is a hole.
  longint unsigned write_count;
  longint unsigned read_count;
  logic [255:0]    word_data [WORDS];
  bit              word_hole [WORDS];
  int unsigned     holes_now;

  // Read whose word is checked in the next cycle
  bit              check_pending;
  int unsigned     check_position;
  logic [255:0]    check_word;

  // ==========================================================================
  // Counts
  // ==========================================================================

  int unsigned cycles;
  int unsigned writes;
  int unsigned reads;
  int unsigned holes;
  int unsigned holes_most;
  int unsigned wait_cycles;
  int unsigned waited_writes;
  int unsigned full_cycles;
  int unsigned order_errors;
  int unsigned data_errors;
  int unsigned conflicts;
  int unsigned flow_errors;
  bit          write_waited;
  bit          armed;

  function automatic int unsigned errors();
    return order_errors + data_errors + conflicts + flow_errors;
  endfunction

  function automatic string state_text();
    return $sformatf("%0d words written or skipped, %0d read or passed, %0d in use, %0d holes", write_count,
                     read_count, write_count - read_count, holes_now);
  endfunction

  task automatic complain(input string text);
    if (errors() <= REPORT_LIMIT)
      $error("ring probe: cycle %0d: %s; %s", cycles, text, state_text());
  endtask

  initial begin
    armed         = 1'b0;
    cycles        = 0;
    check_pending = 1'b0;
  end

  // ==========================================================================
  // Checks of each cycle
  // ==========================================================================

  // Bank pins decide what happened: an enabled bank with its write enable
  // wrote write_data at its address, one without read. The read of a cycle
  // is checked against the ring before that cycle's write.
  always @(posedge clk) begin
    int          bank_writes;
    int          bank_reads;
    int unsigned write_position;
    int unsigned read_position;
    int unsigned read_bank;
    int unsigned expected;
    bit          conflict;
    bit          holes_full;
    bit          ring_full;

    if (rst) begin
      armed         <= 1'b1;
      write_count   = 0;
      read_count    = 0;
      holes_now     = 0;
      check_pending = 1'b0;
      write_waited  = 1'b0;
    end
    else if (armed) begin
      cycles++;

      // Word read in the cycle before
      if (check_pending && read_data !== check_word) begin
        data_errors++;
        complain($sformatf("word %0d read as %064h, written as %064h", check_position, read_data, check_word));
      end
      check_pending = 1'b0;

      if ($isunknown({write_valid, write_ready, read_valid, bank0_enable, bank1_enable, write_bank0, write_bank1,
                      read_bank0, read_bank1})) begin
        flow_errors++;
        complain("a ring control is unknown");
      end

      // No bank is read and written in one cycle
      if (read_bank0 && write_bank0) begin
        conflicts++;
        complain("bank 0 read and written in one cycle");
      end
      if (read_bank1 && write_bank1) begin
        conflicts++;
        complain("bank 1 read and written in one cycle");
      end

      // Accesses at the bank pins
      bank_writes    = 0;
      bank_reads     = 0;
      write_position = 0;
      read_position  = 0;
      read_bank      = 0;
      if (bank0_enable && write_bank0) begin
        bank_writes++;
        write_position = 2 * int'(bank0_addr);
      end
      if (bank1_enable && write_bank1) begin
        bank_writes++;
        write_position = 2 * int'(bank1_addr) + 1;
      end
      if (bank0_enable && !write_bank0) begin
        bank_reads++;
        read_position = 2 * int'(bank0_addr);
        read_bank     = 0;
      end
      if (bank1_enable && !write_bank1) begin
        bank_reads++;
        read_position = 2 * int'(bank1_addr) + 1;
        read_bank     = 1;
      end
      if (bank_reads != int'(read_valid)) begin
        flow_errors++;
        complain($sformatf("read_valid %b with %0d bank reads", read_valid, bank_reads));
      end
      if (bank_writes != int'(write_valid && write_ready)) begin
        flow_errors++;
        complain($sformatf("write_valid %b, write_ready %b with %0d bank writes", write_valid, write_ready,
                           bank_writes));
      end

      // Waits of the ingress, judged on the ring before this cycle
      ring_full  = write_count - read_count >= FULL_USE;
      conflict   = bank_reads == 1 && read_bank == write_count % 2;
      holes_full = holes_now == HOLE_LIMIT && conflict;
      if (ring_full)
        full_cycles++;
      if (write_valid && !write_ready) begin
        if (holes_full && !ring_full) begin
          wait_cycles++;
          write_waited = 1'b1;
        end
        else if (!ring_full) begin
          flow_errors++;
          complain("write waited with room in the ring and the hole queue");
        end
      end
      if (write_valid && write_ready && ring_full) begin
        flow_errors++;
        complain("write taken with the ring full");
      end

      // Read: pass the holes ahead, then the next word in write order
      if (bank_reads == 1) begin
        while (read_count < write_count && word_hole[read_count % WORDS]) begin
          word_hole[read_count % WORDS] = 1'b0;
          holes_now--;
          read_count++;
        end
        if (read_count >= write_count) begin
          order_errors++;
          complain($sformatf("read of word %0d, but every word written is read", read_position));
        end
        else begin
          expected = read_count % WORDS;
          if (read_position != expected) begin
            order_errors++;
            complain($sformatf("read of word %0d, the next in write order is word %0d", read_position, expected));
          end
          check_pending  = 1'b1;
          check_position = expected;
          check_word     = word_data[expected];
          read_count++;
          reads++;
        end
      end

      // Write: the next word in ring order, or the one after it, which
      // leaves a hole where the read of this cycle uses the bank
      if (bank_writes == 1) begin
        expected = write_count % WORDS;
        if (write_position == (expected + 1) % WORDS) begin
          if (!conflict) begin
            flow_errors++;
            complain($sformatf("word %0d skipped without a read in its bank", expected));
          end
          word_hole[expected] = 1'b1;
          holes++;
          holes_now++;
          if (holes_now > holes_most)
            holes_most = holes_now;
          if (holes_now > HOLE_LIMIT) begin
            flow_errors++;
            complain("more holes than the hole queue holds");
          end
          write_count++;
          expected = write_count % WORDS;
        end
        if (write_position != expected) begin
          order_errors++;
          complain($sformatf("write of word %0d, the next in ring order is word %0d", write_position, expected));
        end
        word_data[write_position] = write_data;
        word_hole[write_position] = 1'b0;
        write_count++;
        writes++;
        if (write_waited)
          waited_writes++;
        write_waited = 1'b0;
        if (write_count - read_count > WORDS) begin
          flow_errors++;
          complain("write over a word not yet read");
        end
      end
    end
  end

  final begin
    $display("ring probe: %0d errors in %0d cycles, %0d out of order, %0d words wrong, %0d bank conflicts, %0d flow errors",
             errors(), cycles, order_errors, data_errors, conflicts, flow_errors);
    $display("ring probe: %0d writes, %0d reads, %0d holes, at most %0d at once, %0d writes waited on a full hole queue (%0d cycles), %0d cycles with the ring full",
             writes, reads, holes, holes_most, waited_writes, wait_cycles, full_cycles);
  end

endmodule

bind ibc_cand_buf ring_probe u_ring_probe (.*);
