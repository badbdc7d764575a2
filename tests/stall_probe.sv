// ----------------------------------------------------------------------------
// stall_probe.sv : write window of every bypass entry
// ----------------------------------------------------------------------------

module stall_probe (
  input         clk,
  input         rst,

  // Queue
  input         queue_pop,
  input         head_release,
  input         first_header_flag,
  input         feedback_drop_pulse,

  // Bypass entries
  input  [15:0] bypass_valid,
  input  [79:0] bypass_epoch,
  input  [3:0]  bypass_insert_ptr,

  // Write engine
  input  [15:0] pick_sel,

  // Blocks
  input         issue_valid,
  input  [4:0]  next_block,
  input         bypass_age_ok,
  input         read_done,
  input  [4:0]  read_done_epoch,
  input  [4:0]  done_epoch
);

  localparam int REPORT_LIMIT = 5;
  localparam int ENTRIES      = 16;

  // ==========================================================================
  // Epochs counted without wrap
  // ==========================================================================

  // Releases that have left the queue and blocks that have made their last
  // map read, from reset. An entry keeps the full epoch of its word.
  int unsigned released;
  int unsigned done_block;
  int unsigned issued;
  int unsigned entry_epoch [ENTRIES];

  always @(posedge clk) begin
    if (rst) begin
      released   <= 0;
      done_block <= 0;
      issued     <= 0;
    end
    else begin
      if (queue_pop) begin
        entry_epoch[bypass_insert_ptr] <= released + int'(first_header_flag) + 1;
        if (head_release)
          released <= released + 1;
      end
      if (read_done)
        done_block <= done_block + 1;
      if (issue_valid)
        issued <= issued + 1;
    end
  end

  // ==========================================================================
  // Window of each entry
  // ==========================================================================

  // The engine writes an entry of epoch e while L = done + 1 - e is 0 to 15,
  // taken in five bits. Every valid entry must keep L within -16 to 15, so
  // that the five-bit compare is exact and L never reaches 16, where the
  // window has closed on an unwritten entry for good (DR-33).
  int unsigned cycle;
  int unsigned cycles;
  int unsigned violations;
  int unsigned epoch_errors;
  int unsigned age_errors;
  int          largest_age;
  int unsigned aged_cycles;
  int unsigned drops;
  int          least_lag;
  int          most_lag;
  int          closed_cycle;
  int          stuck_slot;
  int unsigned stuck_epoch;
  int unsigned stuck_done;
  bit          armed;

  function automatic int lag_of(input int t);
    return int'(done_block) + 1 - int'(entry_epoch[t]);
  endfunction

  function automatic string state_text();
    string text;
    text = $sformatf("done_epoch %0d (block %0d), next block %0d (issued %0d), bypass", done_epoch, done_block,
                     next_block, issued);
    for (int t = 0; t < ENTRIES; t++)
      if (bypass_valid[t])
        text = {text, $sformatf(" %0d: e%0d (epoch %0d, L %0d)%s", t, bypass_epoch[t * 5 +: 5], entry_epoch[t],
                                lag_of(t), pick_sel[t] ? " next" : "")};
    return text;
  endfunction

  initial begin
    cycle        = 0;
    largest_age  = 0;
    least_lag    = 0;
    most_lag     = 0;
    closed_cycle = -1;
    stuck_slot   = -1;
  end

  always @(posedge clk) begin
    bit closed;
    cycle++;
    if (rst)
      armed <= 1'b1;
    else if (armed) begin
      cycles++;
      if (!bypass_age_ok)
        aged_cycles++;
      if (feedback_drop_pulse)
        drops++;

      // The register fields must agree with the full counts
      if (done_epoch !== 5'(done_block) || (read_done && read_done_epoch !== 5'(done_block + 1)) ||
          next_block !== 5'(issued + 1)) begin
        epoch_errors++;
        if (epoch_errors <= REPORT_LIMIT)
          $error("stall probe: cycle %0d: done_epoch %0d, read_done %b epoch %0d, next block %0d, against block %0d done and %0d issued",
                 cycle, done_epoch, read_done, read_done_epoch, next_block, done_block, issued);
      end

      closed = 1'b0;
      for (int t = 0; t < ENTRIES; t++)
        if (bypass_valid[t]) begin
          if (bypass_epoch[t * 5 +: 5] !== 5'(entry_epoch[t])) begin
            epoch_errors++;
            if (epoch_errors <= REPORT_LIMIT)
              $error("stall probe: cycle %0d: entry %0d holds epoch %0d, its word is of epoch %0d", cycle, t,
                     bypass_epoch[t * 5 +: 5], entry_epoch[t]);
          end
          if (lag_of(t) < least_lag)
            least_lag = lag_of(t);
          if (lag_of(t) > most_lag)
            most_lag = lag_of(t);
          if (lag_of(t) > 15 || lag_of(t) < -16) begin
            closed = 1'b1;
            if (stuck_slot < 0) begin
              stuck_slot  = t;
              stuck_epoch = entry_epoch[t];
              stuck_done  = done_block;
            end
          end
        end
      assert (bypass_age_ok === expected_ok)
      else begin
        age_errors++;
        if (age_errors <= REPORT_LIMIT)
          $error("stall probe: cycle %0d: bypass_age_ok %b, but an entry fifteen or more epochs older than the next block %s; %s",
                 cycle, bypass_age_ok, expected_ok ? "was not there" : "was there", state_text());
      end

      assert (!closed)
      else begin
        violations++;
        if (closed_cycle < 0)
          closed_cycle = int'(cycle);
        if (violations <= REPORT_LIMIT)
          $error("stall probe: cycle %0d: entry outside its write window; %s", cycle, state_text());
      end
    end
  end

  // ==========================================================================
  // Age check
  // ==========================================================================

  // A block issues only while no entry is fifteen or more epochs older than
  // it. The check is registered, and is taken against the block after the
  // one that issues in the cycle.
  bit expected_ok;

  always @(posedge clk) begin
    int age;
    bit aged;
    if (rst)
      expected_ok <= 1'b1;
    else begin
      aged = 1'b0;
      for (int t = 0; t < ENTRIES; t++)
        if (bypass_valid[t]) begin
          age = int'(issued) + 2 + int'(issue_valid) - int'(entry_epoch[t]);
          if (age >= 16)
            aged = 1'b1;
          if (armed && age > largest_age)
            largest_age = age;
        end
      expected_ok <= !aged;
    end
  end

  // Printed at the end of every run, so also when the testbench's watchdog ends it
  final begin
    $display("stall probe: %0d window violations and %0d epoch errors in %0d cycles, L from %0d to %0d, %0d words dropped",
             violations, epoch_errors, cycles, least_lag, most_lag, drops);
    $display("stall probe: %0d age check errors, entries at most %0d epochs older than the block after the next",
             age_errors, largest_age);
    $display("stall probe: the bypass age check held issue in %0d cycles", aged_cycles);
    if (closed_cycle >= 0)
      $display("stall probe: window closed in cycle %0d on entry %0d of epoch %0d (e%0d) with done_epoch %0d (block %0d)",
               closed_cycle, stuck_slot, stuck_epoch, 5'(stuck_epoch), 5'(stuck_done), stuck_done);
    if (closed_cycle >= 0)
      $display("stall probe: at the end, cycle %0d: %s", cycle, state_text());
  end

endmodule

bind ibc_fb stall_probe u_stall_probe (.*);
