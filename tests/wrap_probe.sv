// ----------------------------------------------------------------------------
// wrap_probe.sv : generation bound and block state of the feedback unit
// ----------------------------------------------------------------------------

module wrap_probe (
  input         clk,
  input         rst,

  // Queue head and generation
  input         feedback_drop_pulse,
  input  [1:0]  generation,
  input         queue_pop,
  input  [4:0]  queue_count,
  input         first_header_known,
  input         epoch_open,
  input         head_row,

  // Bypass entries
  input  [15:0]  bypass_valid,
  input  [4:0]   bypass_count,
  input  [3:0]   bypass_insert_ptr,
  input  [175:0] bypass_x_first,
  input  [79:0]  bypass_x_last,
  input  [79:0]  bypass_y_first,
  input  [79:0]  bypass_y_last,
  input  [31:0]  bypass_generation,
  input  [79:0]  bypass_epoch,

  // Write engine
  input  [15:0]  pick_sel,
  input         pick_valid,
  input  [1:0]  pick_generation,
  input         pick_go,
  input         write_valid,
  input         write_word,
  input  [6:0]  write_addr,
  input  [31:0] write_full_cols,
  input  [3:0]  write_full_rows,

  // Blocks
  input         issue_valid,
  input         issue_row_start,
  input         group_valid,
  input         group_first,
  input  [1:0]  ctx_generation,
  input  [4:0]  ctx_epoch,
  input  [7:0]  ctx_tag,
  input  [27:0] tile_read_addr,
  input  [19:0] tile_read_state
);

  localparam int REPORT_LIMIT = 5;
  localparam int ENTRIES      = 16;

  // ==========================================================================
  // Row starts counted without wrap
  // ==========================================================================

  // The count of row-start words that have left the queue, whose two low
  // bits are the generation. Bypass entries, tiles and blocks carry the
  // count of their own word, so the probe sees ages the tag cannot show.
  int unsigned row_count;
  int unsigned entry_count [ENTRIES];
  bit          entry_row   [ENTRIES];
  int unsigned write_count;
  int unsigned tile_count  [128];
  int unsigned block_queue [$];

  function automatic int pick_index();
    for (int t = 0; t < ENTRIES; t++)
      if (pick_sel[t])
        return t;
    return 0;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      row_count <= 0;
      block_queue.delete();
    end
    else begin
      if (pick_go)
        write_count <= entry_count[pick_index()];
      if (write_valid) begin
        for (int t = 0; t < 128; t++)
          if (write_full_rows[t / 32] && write_full_cols[t % 32])
            tile_count[t] <= write_count;
        if (write_word)
          tile_count[write_addr] <= write_count;
      end
      if (issue_valid)
        block_queue.push_back(row_count + int'(issue_row_start));
      if (queue_pop) begin
        entry_count[bypass_insert_ptr] <= row_count + int'(head_row);
        entry_row[bypass_insert_ptr]   <= head_row;
        if (head_row)
          row_count <= row_count + 1;
      end
    end
  end

  // ==========================================================================
  // Generation bound
  // ==========================================================================

  // Every valid entry holds the current generation or the one before
  int unsigned cycles;
  int unsigned violations;
  int unsigned waits;
  int unsigned passes_current;
  int unsigned passes_older;
  int unsigned drops;
  int unsigned deepest;

  function automatic string entry_text(input int t);
    int    x;
    int    y;
    string text;
    // Entries keep the five low bits of y and of the last unit of x
    x    = 4 * int'(bypass_x_first[t * 11 +: 11]);
    y    = 4 * int'(bypass_y_first[t * 5 +: 5]);
    text = $sformatf("%0d: g%0d e%0d (%0d, y mod 128 %0d) %0dx%0d", t, bypass_generation[t * 2 +: 2], bypass_epoch[t * 5 +: 5],
                     x, y, 4 * int'(bypass_x_last[t * 5 +: 5]) + 4 - (x % 128), 4 * int'(bypass_y_last[t * 5 +: 5]) + 4 - y);
    if (entry_row[t])
      text = {text, " row start"};
    if (pick_sel[t])
      text = {text, " next"};
    return text;
  endfunction

  function automatic string bypass_text();
    string text;
    text = "";
    for (int t = 0; t < ENTRIES; t++)
      if (bypass_valid[t]) begin
        if (text != "")
          text = {text, ", "};
        text = {text, entry_text(t)};
      end
    if (text == "")
      text = "empty";
    return text;
  endfunction

  // The design holds its start values until the first reset, so checks begin there
  bit armed;

  always @(posedge clk) begin
    bit bad;
    if (rst)
      armed <= 1'b1;
    else if (armed) begin
      cycles++;
      bad = 1'b0;
      for (int t = 0; t < ENTRIES; t++)
        if (bypass_valid[t] && 2'(generation - bypass_generation[t * 2 +: 2]) > 2'd1)
          bad = 1'b1;
      assert (!bad)
      else begin
        violations++;
        if (violations <= REPORT_LIMIT)
          $error("wrap probe: generation %0d with bypass %s", generation, bypass_text());
      end

      if (feedback_drop_pulse)
        drops++;
      if (queue_count > deepest)
        deepest = queue_count;

      // Row-start words held at the head, and those that left past an untaken entry
      if (head_row && queue_count != 5'd0 && first_header_known && bypass_count != 5'd16 && epoch_open && !queue_pop)
        waits++;
      if (queue_pop && head_row && pick_valid) begin
        if (pick_generation == generation)
          passes_current++;
        else
          passes_older++;
      end
    end
  end

  // ==========================================================================
  // Row-start rule
  // ==========================================================================

  // Generation of the entry that the write engine started last
  logic [1:0]  start_generation;
  int unsigned rule_cycles;
  int unsigned rule_violations;

  always @(posedge clk) begin
    if (rst)
      start_generation <= 2'd0;
    else if (pick_go)
      start_generation <= pick_generation;
  end

  // A row-start word at the head leaves exactly when the queue is open and the rule lets it
  always @(posedge clk) begin
    bit queue_open;
    bit row_held;
    if (!rst && armed && queue_count != 5'd0 && head_row) begin
      rule_cycles++;
      queue_open = first_header_known && bypass_count != 5'd16 && epoch_open;
      row_held   = pick_valid && start_generation != generation;
      assert (queue_pop === (queue_open && !row_held))
      else begin
        rule_violations++;
        if (rule_violations <= REPORT_LIMIT)
          $error("wrap probe: row-start word %s with the queue %s, G %0d, last start g%0d, %s entry left to start; bypass %s",
                 queue_pop === 1'b1 ? "left" : queue_pop === 1'b0 ? "waited" : "was unknown", queue_open ? "open" : "closed",
                 generation, start_generation, pick_valid ? "an" : "no", bypass_text());
      end
    end
  end

  // ==========================================================================
  // State seen by each block
  // ==========================================================================

  bit          trace;
  bit          first_read;
  int unsigned block_number;
  int unsigned block_rows;
  logic [1:0]  block_generation;
  logic [4:0]  block_epoch;
  logic [7:0]  block_tag;

  initial trace = $test$plusargs("wrap_trace");

  function automatic string tile_text(input int lane);
    logic [6:0] address;
    logic [4:0] state;
    address = tile_read_addr[lane * 7 +: 7];
    state   = tile_read_state[lane * 5 +: 5];
    return $sformatf("tile %02h valid %0d full %0d tag g%0d lap %0d, %0d row starts old", address, state[4],
                     state[3], state[2:1], state[0], block_rows - tile_count[address]);
  endfunction

  function automatic string tiles_text();
    string text;
    bit    seen;
    text = tile_text(0);
    for (int lane = 1; lane < 4; lane++) begin
      seen = 1'b0;
      for (int other = 0; other < lane; other++)
        if (tile_read_addr[lane * 7 +: 7] == tile_read_addr[other * 7 +: 7])
          seen = 1'b1;
      if (!seen)
        text = {text, "; ", tile_text(lane)};
    end
    return text;
  endfunction

  // Printed in the cycle of the first map read, with the tiles of its four lanes
  always @(posedge clk) begin
    if (rst) begin
      first_read   <= 1'b0;
      block_number <= 0;
    end
    else begin
      if (first_read && trace)
        $display("wrap state: block %0d (tag %02h, epoch %0d) Gb %0d (row start %0d), G %0d (row start %0d); bypass %s; %s",
                 block_number, block_tag, block_epoch, block_generation, block_rows, generation, row_count,
                 bypass_text(), tiles_text());
      first_read <= group_valid && group_first;
      if (group_valid && group_first) begin
        block_number     <= block_number + 1;
        block_rows       <= block_queue.size() > 0 ? block_queue.pop_front() : 0;
        block_generation <= ctx_generation;
        block_epoch      <= ctx_epoch;
        block_tag        <= ctx_tag;
      end
    end
  end

  final begin
    $display("wrap probe: %0d violations in %0d cycles, %0d feedback words dropped, ", violations, cycles, drops,
             "row-start words waited %0d cycles, left past an untaken entry of the current generation %0d times ", waits,
             passes_current, "and of an older one %0d times", passes_older);
    $display("wrap probe: %0d row-start rule violations in %0d cycles with a row-start word at the head", rule_violations,
             rule_cycles);
    $display("wrap probe: largest queue depth %0d words", deepest);
  end

endmodule

bind ibc_fb wrap_probe u_wrap_probe (.*);
