// ----------------------------------------------------------------------------
// ibc_rate_tb.sv : self-checking top-level testbench of ibc_rate
// ----------------------------------------------------------------------------

module ibc_rate_tb;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int INGRESS_DEPTH     = 1 << 16;
  localparam int FEEDBACK_DEPTH    = 1 << 16;
  localparam int EXPECTED_DEPTH    = 1 << 16;
  localparam int BLOCK_DEPTH       = 1 << 15;
  localparam int LANES             = 4;
  localparam int QUEUE_WORDS       = 16;
  localparam int LATENCY_ALLOWANCE = 22;
  localparam int RESET_EDGES       = 3;
  localparam int POWER_ON_EDGES    = 5;
  localparam int STALL_LIMIT       = 4000;
  localparam int IDLE_CYCLES       = 64;
  localparam int CYCLE_LIMIT       = 1000000;
  localparam int REPORT_LIMIT      = 10;
  localparam int UNBOUNDED         = 32'h3fff_ffff;

  localparam int VALID_PERCENT     = 70;
  localparam int READY_PERCENT     = 60;
  localparam int FEEDBACK_PERCENT  = 70;
  localparam int LATE_PERCENT      = 50;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n;
  logic         in_valid;
  logic [255:0] in_data;
  logic         in_ready;
  logic         out_valid;
  logic [127:0] out_data;
  logic         out_ready;
  logic         fb_valid;
  logic [63:0]  fb_data;
  logic [15:0]  scan_out;

  ibc_rate dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (out_ready),
    .fb_valid  (fb_valid),
    .fb_data   (fb_data),
    .scan_en   (1'b0),
    .scan_in   (16'h0000),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Run options
  // ==========================================================================

  real            period_ns;
  real            high_ns;
  string          test_name;
  string          valid_policy;
  string          ready_policy;
  string          feedback_policy;
  bit             measure;
  bit             mixed_feedback;
  bit             reset_pair;
  longint unsigned random_state;

  // xorshift, so that the choices repeat for a seed in every simulator
  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int draw(input int range);
    return int'(random_word() % range);
  endfunction

  function automatic bit chance(input int percent);
    return draw(100) < percent;
  endfunction

  function automatic logic [255:0] noise();
    logic [255:0] value;
    for (int part = 0; part < 8; part++)
      value[32 * part +: 32] = random_word();
    return value;
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [255:0] ingress_beat  [INGRESS_DEPTH];
  logic [63:0]  feedback_word [FEEDBACK_DEPTH];
  logic [127:0] expected_beat [EXPECTED_DEPTH];
  logic [31:0]  case_length   [4];

  string case_name;
  int    ingress_total;
  int    feedback_total;
  int    expected_total;
  bit    feedback_first;

  // Blocks are numbered from 1 as in the interface, so entry 0 is unused
  int    block_total;
  int    first_free;
  int    config_total;
  int    release_total;
  int    result_total;
  int    block_header_index   [BLOCK_DEPTH];
  int    block_last_index     [BLOCK_DEPTH];
  int    block_occupancy      [BLOCK_DEPTH];
  int    block_configs_before [BLOCK_DEPTH];
  bit    block_after_config   [BLOCK_DEPTH];
  int    block_result_index   [BLOCK_DEPTH];
  int    release_index        [FEEDBACK_DEPTH];

  int    error_count;

  task automatic report(input string message);
    error_count++;
    if (error_count <= REPORT_LIMIT)
      $error("%s", message);
    else if (error_count == REPORT_LIMIT + 1)
      $display("further errors are counted but not printed");
  endtask

  function automatic bit case_exists(input string name);
    int handle;
    handle = $fopen({"tests/cases/", name, ".len.hex"}, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string path;
    path      = {"tests/cases/", name};
    case_name = name;
    if (!case_exists(name)) begin
      report($sformatf("case %s not found in tests/cases", name));
      return;
    end
    $readmemh({path, ".len.hex"}, case_length);
    ingress_total  = int'(case_length[0]);
    feedback_total = int'(case_length[1]);
    expected_total = int'(case_length[2]);
    feedback_first = case_length[3][0];
    if (ingress_total > INGRESS_DEPTH || feedback_total > FEEDBACK_DEPTH || expected_total > EXPECTED_DEPTH) begin
      report($sformatf("case %s is larger than the testbench arrays", name));
      ingress_total  = 0;
      feedback_total = 0;
      expected_total = 0;
      return;
    end
    if (ingress_total > 0)
      $readmemh({path, ".ing.hex"}, ingress_beat);
    if (feedback_total > 0)
      $readmemh({path, ".fb.hex"}, feedback_word);
    if (expected_total > 0)
      $readmemh({path, ".exp.hex"}, expected_beat);
    parse_ingress();
    parse_feedback();
    parse_expected();
    $display("case %s: %0d ingress beats, %0d blocks, %0d feedback words, %0d result beats",
             name, ingress_total, block_total, feedback_total, expected_total);
  endtask

  // Beat classes of the ingress stream
  task automatic parse_ingress();
    int index;
    int groups;
    int configs_since_header;
    block_total          = 0;
    first_free           = 0;
    config_total         = 0;
    configs_since_header = 0;
    index                = 0;
    while (index < ingress_total) begin
      case (ingress_beat[index][3:0])
        4'd1: begin
          if (block_total == BLOCK_DEPTH - 1) begin
            report($sformatf("case %s has more blocks than the testbench arrays", case_name));
            return;
          end
          groups = (int'(ingress_beat[index][15:8]) + 1 + LANES - 1) / LANES;
          block_total++;
          if (block_total == 1)
            first_free = int'(ingress_beat[index][5]);
          block_header_index[block_total]   = index;
          block_last_index[block_total]     = index + groups;
          block_occupancy[block_total]      = groups + 2;
          block_configs_before[block_total] = config_total;
          block_after_config[block_total]   = configs_since_header > 0;
          configs_since_header              = 0;
          if (index + groups >= ingress_total)
            report($sformatf("case %s: block %0d lacks candidate beats", case_name, block_total));
          index += groups + 1;
        end
        4'd2, 4'd3: begin
          config_total++;
          configs_since_header++;
          index++;
        end
        default: index++;
      endcase
    end
  endtask

  task automatic parse_feedback();
    release_total = 0;
    for (int index = 0; index < feedback_total; index++)
      if (feedback_word[index][62]) begin
        release_total++;
        release_index[release_total] = index;
      end
  endtask

  task automatic parse_expected();
    result_total = 0;
    for (int index = 0; index < expected_total; index++)
      if (expected_beat[index][3:0] == 4'd1 && expected_beat[index][4]) begin
        result_total++;
        block_result_index[result_total] = index;
      end
    if (result_total != block_total)
      report($sformatf("case %s: %0d blocks but %0d last result beats", case_name, block_total, result_total));
  endtask

  // Index of the feedback word that releases a block, or -1 for a block that needs none
  function automatic int release_position(input int block);
    if (block <= first_free)
      return -1;
    if (block - first_free > release_total)
      return UNBOUNDED;
    return release_index[block - first_free];
  endfunction

  // ==========================================================================
  // Progress of a case
  // ==========================================================================

  int  cycle;
  int  ingress_count;
  int  feedback_count;
  int  expected_count;
  int  headers_accepted;
  int  blocks_accepted;
  int  blocks_done;
  int  responses_taken;
  int  releases_sent;
  int  quiet_cycles;
  int  idle_cycles;
  int  start_cycle;
  int  first_header_cycle;
  real first_header_ns;
  real last_result_ns;
  int  accept_cycle  [BLOCK_DEPTH];
  int  release_cycle [BLOCK_DEPTH];
  int  done_cycle    [BLOCK_DEPTH];
  int  late_decided;
  bit  late_release;
  int  ingress_held;

  task automatic clear_progress();
    ingress_count      = 0;
    feedback_count     = 0;
    expected_count     = 0;
    headers_accepted   = 0;
    blocks_accepted    = 0;
    blocks_done        = 0;
    responses_taken    = 0;
    releases_sent      = 0;
    quiet_cycles       = 0;
    idle_cycles        = 0;
    start_cycle        = cycle;
    first_header_cycle = 0;
    first_header_ns    = 0.0;
    last_result_ns     = 0.0;
    late_decided       = -1;
    late_release       = 1'b0;
    ingress_held       = 0;
  endtask

  // Picture start: the CU at (0, 0) with row_start
  function automatic bit picture_start(input logic [63:0] word);
    return word[61] && word[12:0] == 13'd0 && word[25:13] == 13'd0;
  endfunction

  // Whether a feedback word may go out now without overflowing the queue
  function automatic bit feedback_allowed(input int index, input bit hold_release);
    logic [63:0] word;
    int          epoch;
    int          configs_needed;
    word  = feedback_word[index];
    epoch = releases_sent + 1 + first_free;
    if (feedback_first)
      return 1'b1;

    // Queue limits. No word leaves the queue before the first header, so at most 16 go out ahead of it.
    if (headers_accepted == 0 && index >= QUEUE_WORDS)
      return 1'b0;
    if (blocks_done < block_total && index > release_position(blocks_done + 1) + QUEUE_WORDS)
      return 1'b0;
    if (headers_accepted < block_total && index > release_position(headers_accepted + 1) + QUEUE_WORDS)
      return 1'b0;

    // The first word of a picture waits for the responses to the packets ahead of its block, because a CTU or
    // picture size change only holds from then.
    if (picture_start(word)) begin
      configs_needed = epoch <= block_total ? block_configs_before[epoch] : config_total;
      if (responses_taken < configs_needed)
        return 1'b0;
    end

    if (word[62] && hold_release && blocks_done < epoch - 1)
      return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Stimulus and checks, decided at the falling edge for the next rising edge
  // ==========================================================================

  typedef enum logic [1:0] {PHASE_POWER_ON, PHASE_RUN, PHASE_RESET} phase_t;

  phase_t       phase;
  int           low_edges;
  int           high_edges;
  int           reset_hold;
  int           reset_point;
  bit           reset_done;
  bit           second_loaded;
  bit           first_step;
  bit           output_waiting;
  logic [127:0] output_held;

  initial begin
    test_name       = "directed";
    valid_policy    = "always";
    ready_policy    = "always";
    feedback_policy = "early";
    random_state    = 64'd1;
    period_ns       = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("valid=%s", valid_policy));
    void'($value$plusargs("ready=%s", ready_policy));
    void'($value$plusargs("feedback=%s", feedback_policy));
    void'($value$plusargs("seed=%d", random_state));
    random_state = random_state * 64'h9e37_79b9_7f4a_7c15 + 64'h2545_f491_4f6c_dd1d;

    mixed_feedback = test_name == "mixed_feedback";
    measure        = test_name == "workload" || mixed_feedback || $test$plusargs("measure");

    rst_n          = 1'b0;
    in_valid       = 1'b0;
    in_data        = '0;
    out_ready      = 1'b0;
    fb_valid       = 1'b0;
    fb_data        = '0;
    cycle          = 0;
    error_count    = 0;
    phase          = PHASE_POWER_ON;
    low_edges      = 0;
    high_edges     = 0;
    reset_hold     = POWER_ON_EDGES;
    reset_done     = 1'b0;
    second_loaded  = 1'b0;
    first_step     = 1'b0;
    output_waiting = 1'b0;
    output_held    = '0;

    // A reset run plays NAME_a, resets in mid-traffic, then plays NAME_b
    reset_pair = !case_exists(test_name) && case_exists({test_name, "_a"});
    $display("test %s: valid %s, ready %s, feedback %s, period %0.3f ns",
             test_name, valid_policy, ready_policy, feedback_policy, period_ns);
    load_case(reset_pair ? {test_name, "_a"} : test_name);
    clear_progress();
    reset_point = expected_total / 2;
    if (error_count > 0)
      finish_run();

    // The high phase is rounded down to a whole picosecond, so the period stays exact.
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      /* verilator lint_off ZERODLY */
      #((period_ns - high_ns) * 1ns) clk = 1'b1;
      #(high_ns * 1ns) clk = 1'b0;
      /* verilator lint_on ZERODLY */
    end
  end

  always @(negedge clk) begin
    bit in_window;
    bit reset_ended;
    bit live;
    bit in_fire;
    bit out_fire;
    bit hold_release;

    cycle++;

    // ------------------------------------------------------------------------
    // Reset edges seen by the last rising edge
    // ------------------------------------------------------------------------
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
    end
    else if (low_edges > 0)
      high_edges++;
    in_window   = low_edges >= RESET_EDGES && high_edges < RESET_EDGES;
    reset_ended = low_edges >= RESET_EDGES && high_edges == RESET_EDGES;
    if (high_edges >= RESET_EDGES) begin
      low_edges  = 0;
      high_edges = 0;
    end

    // ------------------------------------------------------------------------
    // Reset rules at the ports
    // ------------------------------------------------------------------------
    if (in_window)
      assert (in_ready === 1'b0 && out_valid === 1'b0)
      else report($sformatf("cycle %0d: in_ready %b, out_valid %b while the port or core reset is asserted",
                            cycle, in_ready, out_valid));
    if (reset_ended)
      assert (in_ready === 1'b1)
      else report($sformatf("cycle %0d: in_ready %b in the first cycle after the core reset", cycle, in_ready));
    if (output_waiting && !in_window)
      assert (out_valid === 1'b1 && out_data === output_held)
      else report($sformatf("cycle %0d: output beat %0d changed before it was taken", cycle, expected_count));

    // ------------------------------------------------------------------------
    // Reset sequence
    // ------------------------------------------------------------------------
    if (phase == PHASE_RUN && reset_pair && !reset_done && expected_count >= reset_point) begin
      rst_n      = 1'b0;
      phase      = PHASE_RESET;
      reset_done = 1'b1;
      reset_hold = RESET_EDGES + 1 + draw(5);
      $display("cycle %0d: reset asserted after %0d of %0d result beats of %s",
               cycle, expected_count, expected_total, case_name);
    end
    else if (!rst_n && low_edges >= reset_hold)
      rst_n = 1'b1;

    if (phase == PHASE_RESET && in_window && !second_loaded) begin
      load_case({test_name, "_b"});
      clear_progress();
      second_loaded = 1'b1;
    end

    if (reset_ended) begin
      phase      = PHASE_RUN;
      first_step = 1'b1;
      clear_progress();
    end

    live = phase == PHASE_RUN || (phase == PHASE_RESET && !in_window && !second_loaded);

    // ------------------------------------------------------------------------
    // Drive
    // ------------------------------------------------------------------------
    in_valid  = 1'b0;
    in_data   = noise();
    fb_valid  = 1'b0;
    fb_data   = in_data[127:64];
    out_ready = 1'b1;

    if (in_window) begin
      // hold the first beat across the end of reset; feedback is ignored here
      in_valid = !feedback_first && ingress_total > 0;
      in_data  = ingress_beat[0];
      fb_valid = 1'b1;
    end
    else if (live) begin
      if (ingress_count < ingress_total && (!feedback_first || feedback_count == feedback_total))
        if (first_step || valid_policy != "random" || chance(VALID_PERCENT)) begin
          in_valid = 1'b1;
          in_data  = ingress_beat[ingress_count];
        end

      if (ready_policy == "random" && idle_cycles == 0)
        out_ready = chance(READY_PERCENT);

      if (feedback_count < feedback_total) begin
        if (feedback_word[feedback_count][62] && late_decided != feedback_count) begin
          late_decided = feedback_count;
          late_release = feedback_policy == "late" || (feedback_policy == "random" && chance(LATE_PERCENT));
        end
        hold_release = feedback_word[feedback_count][62] && late_release;
        if (feedback_allowed(feedback_count, hold_release))
          if (feedback_first || feedback_policy != "random" || chance(FEEDBACK_PERCENT)) begin
            fb_valid = 1'b1;
            fb_data  = feedback_word[feedback_count];
          end
      end
    end
    else if (phase == PHASE_POWER_ON)
      out_ready = 1'b0;

    first_step     = 1'b0;
    in_fire        = in_valid && in_ready === 1'b1;
    out_fire       = out_ready && out_valid === 1'b1;
    output_waiting = phase != PHASE_POWER_ON && out_valid === 1'b1 && !out_ready;
    output_held    = out_data;

    // ------------------------------------------------------------------------
    // Transfers at the next rising edge
    // ------------------------------------------------------------------------
    if (live) begin
      if (in_fire) begin
        if (headers_accepted < block_total && ingress_count == block_header_index[headers_accepted + 1]) begin
          headers_accepted++;
          if (headers_accepted == 1) begin
            first_header_cycle = cycle;
            first_header_ns    = $realtime / 1ns;
          end
        end
        if (blocks_accepted < block_total && ingress_count == block_last_index[blocks_accepted + 1]) begin
          blocks_accepted++;
          accept_cycle[blocks_accepted] = cycle;
        end
        ingress_count++;
      end

      if (fb_valid) begin
        if (fb_data[62]) begin
          releases_sent++;
          if (releases_sent + first_free < BLOCK_DEPTH)
            release_cycle[releases_sent + first_free] = cycle;
        end
        feedback_count++;
      end

      if (out_fire)
        check_output();

      quiet_cycles = in_fire || out_fire || fb_valid ? 0 : quiet_cycles + 1;
      if (in_valid && !in_fire && headers_accepted > 0)
        ingress_held++;
    end

    // ------------------------------------------------------------------------
    // End of the run and watchdog
    // ------------------------------------------------------------------------
    if (phase == PHASE_RUN) begin
      if (ingress_count == ingress_total && feedback_count == feedback_total && expected_count >= expected_total)
        idle_cycles++;
      if (idle_cycles > IDLE_CYCLES)
        finish_run();
      if (quiet_cycles > STALL_LIMIT) begin
        report($sformatf("watchdog: no transfer for %0d cycles; ingress %0d of %0d, feedback %0d of %0d, results %0d of %0d",
                         STALL_LIMIT, ingress_count, ingress_total, feedback_count, feedback_total,
                         expected_count, expected_total));
        finish_run();
      end
    end
    if (cycle > CYCLE_LIMIT) begin
      report($sformatf("watchdog: %0d cycles in phase %s", cycle, phase.name()));
      finish_run();
    end
  end

  // ==========================================================================
  // Output beats
  // ==========================================================================

  task automatic check_output();
    logic [127:0] expected;
    string        owner;
    if (expected_count >= expected_total) begin
      report($sformatf("%s: extra result beat %0d: %032h", case_name, expected_count, out_data));
      expected_count++;
      return;
    end

    expected = expected_beat[expected_count];
    owner    = expected[3:0] == 4'd1 ? $sformatf("block %0d", blocks_done + 1) : "configuration response";
    if (out_data !== expected)
      report($sformatf("%s: result beat %0d (%s): expected %032h, got %032h",
                       case_name, expected_count, owner, expected, out_data));

    if (blocks_done < result_total && expected_count == block_result_index[blocks_done + 1]) begin
      blocks_done++;
      done_cycle[blocks_done] = cycle;
      last_result_ns          = $realtime / 1ns;
    end
    if (expected[3:0] == 4'd2)
      responses_taken++;
    expected_count++;
  endtask

  // ==========================================================================
  // Workload figures
  // ==========================================================================

  // Eligibility, occupancy and latency as the interface defines them from port events
  task automatic measure_blocks();
    int     eligible;
    int     previous;
    int     latency;
    int     margin;
    int     least_margin;
    int     excluded;
    int     occupancy_sum;
    real    throughput;
    if (block_total == 0 || blocks_done < block_total) begin
      report("workload: not every block finished, so nothing is measured");
      return;
    end
    least_margin  = UNBOUNDED;
    excluded      = 0;
    occupancy_sum = 0;
    previous      = 0;
    for (int block = 1; block <= block_total; block++) begin
      eligible = accept_cycle[block] + 1;
      if (block > first_free && release_cycle[block] + 1 > eligible)
        eligible = release_cycle[block] + 1;
      if (block > 1 && previous + block_occupancy[block - 1] > eligible)
        eligible = previous + block_occupancy[block - 1];
      previous       = eligible;
      occupancy_sum += block_occupancy[block];
      latency        = done_cycle[block] - eligible;
      margin         = block_occupancy[block] + LATENCY_ALLOWANCE - latency;
      if (block_after_config[block])
        excluded++;
      else begin
        if (margin < 0 && ready_policy != "random")
          report($sformatf("workload: block %0d latency %0d cycles, over its bound of %0d",
                           block, latency, block_occupancy[block] + LATENCY_ALLOWANCE));
        if (margin < least_margin)
          least_margin = margin;
      end
    end
    throughput = 100.0 * real'(occupancy_sum) / real'(done_cycle[block_total] - first_header_cycle + 1);
    if (excluded > 0)
      $display("workload: %0d blocks after a configuration packet are left out of the latency bound", excluded);
    if (ready_policy == "random")
      $display("workload: out_ready stalls, so the latency bound is not enforced");
    $display("workload: %0d blocks, %0d occupancy cycles in %0d cycles", block_total, occupancy_sum,
             done_cycle[block_total] - first_header_cycle + 1);

    // The mixed-feedback run reports under names of its own, so that the
    // locked figures and the power window still come from the workload run.
    if (mixed_feedback) begin
      $display("workload: %0d feedback words, ingress held for %0d cycles after the first header",
               feedback_total, ingress_held);
      $display("workload: least latency margin %0d cycles", least_margin == UNBOUNDED ? 0 : least_margin);
      $display("FIGURE throughput_mixed_pct %0.2f", throughput);
      return;
    end
    $display("FIGURE throughput_pct %0.2f", throughput);
    $display("FIGURE latency_margin_cycles %0d", least_margin == UNBOUNDED ? 0 : least_margin);
    $display("FIGURE traffic_start_ns %0.3f", first_header_ns);
    $display("FIGURE traffic_end_ns %0.3f", last_result_ns);
  endtask

  // ==========================================================================
  // Verdict
  // ==========================================================================

  task automatic finish_run();
    if (expected_count < expected_total)
      report($sformatf("%s: %0d of %0d result beats missing", case_name, expected_total - expected_count,
                       expected_total));
    if (reset_pair && !second_loaded)
      report($sformatf("%s: the reset was never applied", test_name));
    if (measure && error_count == 0)
      measure_blocks();
    $display("%s: %0d ingress beats, %0d feedback words, %0d result beats in %0d cycles",
             case_name, ingress_count, feedback_count, expected_count, cycle - start_cycle);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

endmodule
