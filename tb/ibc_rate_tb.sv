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
  localparam int MONITOR_LIMIT     = 100;
  localparam int UNBOUNDED         = 32'h3fff_ffff;
  localparam int PACE_LIMIT        = 4;
  localparam int RELEASE_SPACING   = 8;
  localparam int ROW_START_COST    = 2;
  localparam int HEADER_DELAY      = 2;
  localparam int TILE              = 32;
  localparam int PAUSE_CYCLES      = 300;

  localparam int VALID_PERCENT     = 70;
  localparam int READY_PERCENT     = 60;
  localparam int FEEDBACK_PERCENT  = 70;
  localparam int LATE_PERCENT      = 50;

  // Bits of a feedback word's timing code
  localparam int CODE_FREE         = 0;
  localparam int CODE_PAUSE        = 1;
  localparam int CODE_HOLD         = 2;
  localparam int CODE_BEYOND       = 3;
  localparam int CODE_SPACING      = 4;
  localparam int CODE_RESULT       = 5;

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
  bit             pace_rule;
  bit             spacing_rule;
  string          spacing_option;
  int             row_start_cost;
  int             header_delay;
  bit             header_after_responses;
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
  logic [31:0]  feedback_code [FEEDBACK_DEPTH];
  logic [127:0] expected_beat [EXPECTED_DEPTH];
  logic [31:0]  case_length   [4];

  string case_name;
  int    ingress_total;
  int    feedback_total;
  int    expected_total;
  bit    coded;

  // Blocks are numbered from 1 as in the interface, so entry 0 is unused
  int    block_total;
  int    first_free;
  int    config_total;
  int    picture_packets;
  int    release_total;
  int    result_total;
  int    block_header_index    [BLOCK_DEPTH];
  int    block_last_index      [BLOCK_DEPTH];
  int    block_occupancy       [BLOCK_DEPTH];
  int    block_picture_packets [BLOCK_DEPTH];
  bit    block_after_config    [BLOCK_DEPTH];
  int    block_result_index    [BLOCK_DEPTH];
  int    release_index         [FEEDBACK_DEPTH];
  int    hold_total;
  int    hold_word             [FEEDBACK_DEPTH];
  int    result_hold_total;
  int    result_hold_word      [FEEDBACK_DEPTH];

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
    coded          = case_length[3][0];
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
    if (feedback_total > 0 && coded)
      $readmemh({path, ".code.hex"}, feedback_code);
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
    picture_packets      = 0;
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
          block_header_index[block_total]    = index;
          block_last_index[block_total]      = index + groups;
          block_occupancy[block_total]       = groups + 2;
          block_picture_packets[block_total] = picture_packets;
          block_after_config[block_total]    = configs_since_header > 0;
          configs_since_header               = 0;
          if (index + groups >= ingress_total)
            report($sformatf("case %s: block %0d lacks candidate beats", case_name, block_total));
          index += groups + 1;
        end
        4'd2, 4'd3: begin
          config_total++;
          if (ingress_beat[index][3:0] == 4'd2 && ingress_beat[index][23:16] inside {8'h01, 8'h02, 8'h03})
            picture_packets = config_total;
          configs_since_header++;
          index++;
        end
        default: index++;
      endcase
    end
  endtask

  task automatic parse_feedback();
    release_total     = 0;
    hold_total        = 0;
    result_hold_total = 0;
    for (int index = 0; index < feedback_total; index++) begin
      if (feedback_word[index][62]) begin
        release_total++;
        release_index[release_total] = index;
      end
      if (word_code(index)[CODE_HOLD]) begin
        hold_word[hold_total] = index;
        hold_total++;
      end
      if (word_code(index)[CODE_RESULT]) begin
        result_hold_word[result_hold_total] = index;
        result_hold_total++;
      end
    end
  endtask

  // Timing code of a word: 0 for a case without a code file
  function automatic logic [31:0] word_code(input int index);
    return coded && index < feedback_total ? feedback_code[index] : 32'd0;
  endfunction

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
  int  packets_taken;
  int  packets_ahead;
  int  response_cycle;
  real last_result_ns;
  int  accept_cycle  [BLOCK_DEPTH];
  int  release_cycle [BLOCK_DEPTH];
  int  done_cycle    [BLOCK_DEPTH];
  int  late_decided;
  bit  late_release;
  int  ingress_held;
  int  feedback_quiet;

  // Pace count of the sender. Held costs are kept by the block whose finish ends their hold, 0 standing for
  // the first header.
  int  pace_count;
  int  pace_due;
  int  pace_next;
  int  held_cost [BLOCK_DEPTH];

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
    packets_taken      = 0;
    packets_ahead      = 0;
    response_cycle     = 0;
    last_result_ns     = 0.0;
    late_decided       = -1;
    late_release       = 1'b0;
    ingress_held       = 0;
    feedback_quiet     = 0;
    pace_count         = 0;
    pace_due           = 0;
    pace_next          = 0;
    for (int block = 0; block < BLOCK_DEPTH; block++)
      held_cost[block] = 0;
  endtask

  // Picture start: the CU at (0, 0) with row_start
  function automatic bit picture_start(input logic [63:0] word);
    return word[61] && word[12:0] == 13'd0 && word[25:13] == 13'd0;
  endfunction

  // An ingress beat waits while a held word whose limit it has reached is still to be sent
  function automatic bit ingress_open(input int index);
    for (int hold = 0; hold < hold_total; hold++)
      if (hold_word[hold] >= feedback_count && index >= int'(feedback_code[hold_word[hold]][31:8]))
        return 1'b0;
    return 1'b1;
  endfunction

  // The last result beat of a block waits while a word that names it is still to be sent
  function automatic bit result_open();
    int block;
    for (int hold = 0; hold < result_hold_total; hold++)
      if (result_hold_word[hold] >= feedback_count) begin
        block = int'(feedback_code[result_hold_word[hold]][31:8]);
        if (block >= 1 && block <= result_total && expected_count == block_result_index[block])
          return 1'b0;
      end
    return 1'b1;
  endfunction

  // Map tiles that a CU overlaps without covering them, at least one, and at least two for a row start
  function automatic int word_cost(input logic [63:0] word);
    int x;
    int y;
    int width;
    int height;
    int partial;
    x       = int'(word[12:0]);
    y       = int'(word[25:13]);
    width   = 4 << word[28:26];
    height  = 4 << word[31:29];
    partial = 0;
    for (int tile_y = y / TILE; tile_y <= (y + height - 1) / TILE; tile_y++)
      for (int tile_x = x / TILE; tile_x <= (x + width - 1) / TILE; tile_x++)
        if (x > tile_x * TILE || x + width < (tile_x + 1) * TILE ||
            y > tile_y * TILE || y + height < (tile_y + 1) * TILE)
          partial++;
    if (word[61] && partial < row_start_cost)
      return row_start_cost;
    return partial > 0 ? partial : 1;
  endfunction

  // The first header counts as arrived some cycles after its beat is taken, because the words queued ahead of it
  // can leave only once it is decoded. Configuration packets ahead of it hold it in the ingress, so the count
  // starts no earlier than the cycle in which the response to the last of them leaves.
  function automatic bit header_arrived(input int at_cycle);
    int start;
    if (headers_accepted == 0)
      return 1'b0;
    start = first_header_cycle;
    if (header_after_responses) begin
      if (responses_taken < packets_ahead)
        return 1'b0;
      if (packets_ahead > 0 && response_cycle > start)
        start = response_cycle;
    end
    return at_cycle >= start + header_delay;
  endfunction

  // Whether a feedback word may go out now under the pace rules of the interface
  function automatic bit feedback_allowed(input int index, input bit hold_release);
    logic [63:0] word;
    int          epoch;
    int          configs_needed;
    word  = feedback_word[index];
    epoch = releases_sent + 1 + first_free;

    // Word bounds. No word leaves the queue before the first header, so at most 16 go out ahead of it.
    if (!header_arrived(cycle) && index >= QUEUE_WORDS)
      return 1'b0;
    if (blocks_done < block_total && index > release_position(blocks_done + 1) + QUEUE_WORDS)
      return 1'b0;

    // The first word of a picture waits for the responses up to the last CTU or picture size write ahead of its
    // block, because the change only holds from then.
    if (picture_start(word)) begin
      configs_needed = epoch <= block_total ? block_picture_packets[epoch] : picture_packets;
      if (responses_taken < configs_needed)
        return 1'b0;
    end

    // Release spacing, which a case can lift for a marked word
    if (word[62] && spacing_rule && !word_code(index)[CODE_SPACING] && blocks_done < epoch - RELEASE_SPACING)
      return 1'b0;

    // Write cycles, with the held costs that fall due in this cycle
    if (pace_rule && pace_count + pace_due > PACE_LIMIT)
      return 1'b0;

    if (word[62] && hold_release && blocks_done < epoch - 1)
      return 1'b0;
    return 1'b1;
  endfunction

  // A word whose code asks for a pause waits for a stretch without feedback words and output beats
  function automatic bit pause_over(input logic [31:0] code);
    return !code[CODE_PAUSE] || feedback_quiet >= PAUSE_CYCLES;
  endfunction

  // Cycle accounting of the pace count. The testbench's cycle c is the one that ends at the rising edge after
  // the falling edge where cycle becomes c, so a header, word or result beat driven or taken at that edge
  // belongs to cycle c. A word is held when it is sent in or before the cycle in which its hold ends, and its
  // cost falls due in the next cycle.
  task automatic pace_send(input logic [63:0] word, input bit arrived_before, input int done_before);
    int  hold_block;
    bit  held;
    hold_block = releases_sent + first_free;
    held       = hold_block == 0 ? !arrived_before : done_before < hold_block;
    if (!held)
      pace_due += word_cost(word);
    else if (hold_block < BLOCK_DEPTH)
      held_cost[hold_block] += word_cost(word);
  endtask

  task automatic pace_step(input bit arrived_before, input int done_before);
    if (!arrived_before && header_arrived(cycle + 1)) begin
      pace_next   += held_cost[0];
      held_cost[0] = 0;
    end
    for (int block = done_before + 1; block <= blocks_done; block++) begin
      pace_next       += held_cost[block];
      held_cost[block] = 0;
    end
    pace_count += pace_due;
    if (pace_count > 0)
      pace_count--;
    pace_due  = pace_next;
    pace_next = 0;
  endtask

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
    pace_rule = !$test$plusargs("feedback_pace=off");
    spacing_option = "on";
    void'($value$plusargs("release_spacing=%s", spacing_option));
    spacing_rule = spacing_option != "off";
    row_start_cost = ROW_START_COST;
    header_delay   = HEADER_DELAY;
    void'($value$plusargs("row_start_cost=%d", row_start_cost));
    void'($value$plusargs("header_delay=%d", header_delay));
    header_after_responses = 1'b1;
    if ($test$plusargs("header_after_responses=0"))
      header_after_responses = 1'b0;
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
    $display("test %s: valid %s, ready %s, feedback %s, period %0.3f ns%s%s%s%s",
             test_name, valid_policy, ready_policy, feedback_policy, period_ns,
             spacing_rule ? "" : ", release spacing off",
             row_start_cost == ROW_START_COST ? "" : $sformatf(", row-start cost %0d", row_start_cost),
             header_delay == HEADER_DELAY ? "" : $sformatf(", header delay %0d", header_delay),
             header_after_responses ? "" : ", first header counted from its beat alone");
    if (spacing_option != "on" && spacing_option != "off")
      report($sformatf("release_spacing=%s: the value must be on or off", spacing_option));
    if (row_start_cost < 1 || header_delay < 1)
      report("row_start_cost and header_delay must be at least 1");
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
    bit          in_window;
    bit          reset_ended;
    bit          live;
    bit          in_fire;
    bit          out_fire;
    bit          hold_release;
    logic [31:0] code;
    bit          arrived_before;
    int          done_before;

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
      in_valid = ingress_total > 0 && ingress_open(0);
      in_data  = ingress_beat[0];
      fb_valid = 1'b1;
    end
    else if (live) begin
      if (ingress_count < ingress_total && ingress_open(ingress_count))
        if (first_step || valid_policy != "random" || chance(VALID_PERCENT)) begin
          in_valid = 1'b1;
          in_data  = ingress_beat[ingress_count];
        end

      if (ready_policy == "random" && idle_cycles == 0)
        out_ready = chance(READY_PERCENT);
      if (!result_open())
        out_ready = 1'b0;

      // A free word goes as soon as its pause allows, whatever the rules and the policy say
      if (feedback_count < feedback_total) begin
        code = word_code(feedback_count);
        if (feedback_word[feedback_count][62] && late_decided != feedback_count) begin
          late_decided = feedback_count;
          late_release = feedback_policy == "late" || (feedback_policy == "random" && chance(LATE_PERCENT));
        end
        hold_release = feedback_word[feedback_count][62] && late_release;
        if (code[CODE_FREE] ? pause_over(code) : feedback_allowed(feedback_count, hold_release) && pause_over(code))
          if (code[CODE_FREE] || feedback_policy != "random" || chance(FEEDBACK_PERCENT)) begin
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
      arrived_before = header_arrived(cycle);
      done_before    = blocks_done;
      if (in_fire) begin
        if (headers_accepted < block_total && ingress_count == block_header_index[headers_accepted + 1]) begin
          headers_accepted++;
          if (headers_accepted == 1) begin
            first_header_cycle = cycle;
            first_header_ns    = $realtime / 1ns;
            packets_ahead      = packets_taken;
          end
        end
        else if (headers_accepted == 0 && (in_data[3:0] == 4'd2 || in_data[3:0] == 4'd3))
          packets_taken++;
        if (blocks_accepted < block_total && ingress_count == block_last_index[blocks_accepted + 1]) begin
          blocks_accepted++;
          accept_cycle[blocks_accepted] = cycle;
        end
        ingress_count++;
      end

      if (fb_valid) begin
        pace_send(fb_data, arrived_before, done_before);
        if (fb_data[62]) begin
          releases_sent++;
          if (releases_sent + first_free < BLOCK_DEPTH)
            release_cycle[releases_sent + first_free] = cycle;
        end
        feedback_count++;
      end

      if (out_fire)
        check_output();
      pace_step(arrived_before, done_before);

      quiet_cycles   = in_fire || out_fire || fb_valid ? 0 : quiet_cycles + 1;
      feedback_quiet = out_fire || fb_valid ? 0 : feedback_quiet + 1;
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
  // Feedback pace at the ports
  // ==========================================================================

  // The monitor recomputes the three rules from the port signals alone, apart from the sender, and checks
  // each word at the rising edge that takes it. Held costs are kept by the number of releases ahead of their
  // word, because the first header's first bit is not known before it arrives.
  int          monitor_edges;
  int          monitor_words;
  int          monitor_releases;
  int          monitor_headers;
  int          monitor_header_wait;
  int          monitor_packets;
  int          monitor_responses;
  bit          monitor_counting;
  bit          monitor_arrived;
  int          monitor_finished;
  int          monitor_first;
  int          monitor_groups;
  int          monitor_count;
  int          monitor_due;
  int          monitor_next;
  int          monitor_release_word [FEEDBACK_DEPTH];
  int          monitor_held         [FEEDBACK_DEPTH];
  bit          monitor_flagged      [FEEDBACK_DEPTH];
  bit          monitor_accepted     [FEEDBACK_DEPTH];
  int          monitor_largest;
  int          monitor_broken;
  int          monitor_unmarked;
  int          monitor_marked;
  int          monitor_marked_seen;

  task automatic monitor_clear();
    monitor_words    = 0;
    monitor_releases = 0;
    monitor_headers  = 0;
    monitor_header_wait = 0;
    monitor_packets  = 0;
    monitor_responses = 0;
    monitor_counting = 1'b0;
    monitor_arrived  = 1'b0;
    monitor_finished = 0;
    monitor_first    = 0;
    monitor_groups   = 0;
    monitor_count    = 0;
    monitor_due      = 0;
    monitor_next     = 0;
    for (int index = 0; index < FEEDBACK_DEPTH; index++) begin
      monitor_held[index]    = 0;
      monitor_flagged[index]  = 1'b0;
      monitor_accepted[index] = 1'b0;
    end
  endtask

  // Partly covered tiles as all overlapped tiles less the covered ones
  function automatic int monitor_cost(input logic [63:0] word);
    int left;
    int top;
    int right;
    int bottom;
    int overlapped;
    int covered_x;
    int covered_y;
    left       = int'(word[12:0]);
    top        = int'(word[25:13]);
    right      = left + (4 << word[28:26]);
    bottom     = top + (4 << word[31:29]);
    overlapped = ((right - 1) / TILE - left / TILE + 1) * ((bottom - 1) / TILE - top / TILE + 1);
    covered_x  = right / TILE - (left + TILE - 1) / TILE;
    covered_y  = bottom / TILE - (top + TILE - 1) / TILE;
    if (covered_x > 0 && covered_y > 0)
      overlapped -= covered_x * covered_y;
    if (word[61])
      return overlapped > ROW_START_COST ? overlapped : ROW_START_COST;
    return overlapped > 0 ? overlapped : 1;
  endfunction

  // A word marked to go without the release spacing may break rule 2 alone
  task automatic monitor_flag(input int index, input int rule, input string text);
    bit    marked;
    string note;
    marked = word_code(index)[CODE_BEYOND] && (rule == 2 || !word_code(index)[CODE_SPACING]);
    note   = "";
    if (marked)
      note = ", as marked";
    if (!monitor_flagged[index]) begin
      monitor_flagged[index]  = 1'b1;
      monitor_accepted[index] = marked;
      monitor_broken++;
      if (marked)
        monitor_marked++;
      else
        monitor_unmarked++;
    end
    else if (monitor_accepted[index] && !marked) begin
      monitor_accepted[index] = 1'b0;
      monitor_marked--;
      monitor_unmarked++;
    end
    if (monitor_broken <= MONITOR_LIMIT)
      $display("pace monitor: word %0d in cycle %0d breaks rule %0d: %s%s", index, cycle, rule, text, note);
  endtask

  task automatic monitor_word(input logic [63:0] word, input int pace_before);
    int index;
    int block;
    int after;
    int hold_block;
    index = monitor_words;
    if (word_code(index)[CODE_BEYOND])
      monitor_marked_seen++;

    // Word bounds. A first block that needs no release counts as released before the first word.
    if (!monitor_arrived && index >= QUEUE_WORDS)
      monitor_flag(index, 1, $sformatf("word %0d before the first header", index + 1));
    block = monitor_finished + 1;
    after = 0;
    if (block <= monitor_first)
      after = index + 1;
    else if (block - monitor_first <= monitor_releases)
      after = index - monitor_release_word[block - monitor_first];
    if (after > QUEUE_WORDS)
      monitor_flag(index, 1, $sformatf("word %0d after the release of block %0d, which has not finished",
                                       after, block));

    // Release spacing. Before the first header the released block is not known, so the check waits for it.
    if (word[62] && monitor_headers > 0 && spacing_rule) begin
      block = monitor_releases + 1 + monitor_first;
      if (monitor_finished < block - RELEASE_SPACING)
        monitor_flag(index, 2, $sformatf("release of block %0d with %0d blocks finished", block,
                                         monitor_finished));
    end

    // Write cycles
    if (pace_before > PACE_LIMIT)
      monitor_flag(index, 3, $sformatf("P is %0d with the held costs due in the cycle", pace_before));
    if (pace_before > monitor_largest && !word_code(index)[CODE_BEYOND])
      monitor_largest = pace_before;
    hold_block = monitor_releases + monitor_first;
    if (!monitor_arrived || (hold_block > 0 && monitor_finished < hold_block))
      monitor_held[monitor_releases] += monitor_cost(word);
    else
      monitor_due += monitor_cost(word);

    if (word[62]) begin
      monitor_releases++;
      monitor_release_word[monitor_releases] = index;
    end
    monitor_words++;
  endtask

  always @(posedge clk) begin
    int pace_before;
    int block;
    if (rst_n !== 1'b1) begin
      if (monitor_edges > 0)
        monitor_clear();
      monitor_edges = 0;
    end
    else if (monitor_edges < RESET_EDGES)
      monitor_edges++;
    else begin
      pace_before = monitor_count + monitor_due;

      if (fb_valid === 1'b1 && monitor_words < FEEDBACK_DEPTH)
        monitor_word(fb_data, pace_before);

      // Ingress beats: a header and then its candidate beats, whatever they hold
      if (in_valid === 1'b1 && in_ready === 1'b1) begin
        if (monitor_groups > 0)
          monitor_groups--;
        else if (in_data[3:0] == 4'd1) begin
          monitor_groups = (int'(in_data[15:8]) + LANES) / LANES;
          if (monitor_headers == 0) begin
            monitor_first       = int'(in_data[5]);
            for (int number = 1; number <= monitor_releases; number++)
              if (number + monitor_first > RELEASE_SPACING && spacing_rule)
                monitor_flag(monitor_release_word[number], 2,
                             $sformatf("release of block %0d before the first header", number + monitor_first));
          end
          monitor_headers++;
        end
        else if (monitor_headers == 0 && (in_data[3:0] == 4'd2 || in_data[3:0] == 4'd3))
          monitor_packets++;
      end

      // Count to arrival from the first header or the response to the last packet ahead of it, whichever is later
      if (out_valid === 1'b1 && out_ready === 1'b1 && out_data[3:0] == 4'd2)
        monitor_responses++;
      if (monitor_headers > 0 && !monitor_counting && monitor_responses >= monitor_packets) begin
        monitor_counting    = 1'b1;
        monitor_header_wait = HEADER_DELAY;
      end

      // The first header has arrived for the words of the next cycle, and the held costs of epoch 1 fall due there
      if (monitor_header_wait > 0) begin
        monitor_header_wait--;
        if (monitor_header_wait == 0) begin
          monitor_arrived = 1'b1;
          monitor_next   += monitor_first == 0 ? monitor_held[0] : 0;
        end
      end

      // Last result beat of a block
      if (out_valid === 1'b1 && out_ready === 1'b1 && out_data[3:0] == 4'd1 && out_data[4]) begin
        monitor_finished++;
        block = monitor_finished - monitor_first;
        if (block >= 0 && block < FEEDBACK_DEPTH)
          monitor_next += monitor_held[block];
      end

      monitor_count += monitor_due;
      if (monitor_count > 0)
        monitor_count--;
      monitor_due  = monitor_next;
      monitor_next = 0;
    end
  end

  // Every word that breaks a rule must be one that the case marks, and every marked word must break one
  task automatic monitor_verdict();
    $display("pace monitor: %0d words broke a rule, %0d of the %0d marked ones; P was at most %0d when a word was sent",
             monitor_broken, monitor_marked, monitor_marked_seen, monitor_largest);
    if (monitor_unmarked > 0)
      report($sformatf("pace monitor: %0d words broke the feedback rules", monitor_unmarked));
    if (monitor_marked < monitor_marked_seen)
      report($sformatf("pace monitor: %0d marked words kept the rules", monitor_marked_seen - monitor_marked));
  endtask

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
    if (expected[3:0] == 4'd2) begin
      responses_taken++;
      if (headers_accepted == 0 || responses_taken <= packets_ahead)
        response_cycle = cycle;
    end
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
    monitor_verdict();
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
