// ----------------------------------------------------------------------------
// pace_search_tb.sv : random streams against the feedback pace rules
// ----------------------------------------------------------------------------

module pace_search_tb;

  localparam int BLOCKS      = 200;
  localparam int WORDS       = 24000;
  localparam int STALL_LIMIT = 20000;

  logic         clk;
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
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Options and random numbers
  // ==========================================================================

  int unsigned first_seed;
  int unsigned seeds;
  int          pace_limit;
  int          release_spacing;
  int          row_start_cost;
  int          header_delay;
  bit          header_after_responses;
  string       stream_option;
  bit          trace;
  bit          pattern;
  bit          pace_before_due;
  longint unsigned random_state;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int draw(input int range);
    return range <= 1 ? 0 : int'(random_word() % range);
  endfunction

  function automatic bit chance(input int percent);
    return draw(100) < percent;
  endfunction

  // ==========================================================================
  // Shapes and their costs
  // ==========================================================================

  // Width, height and offset inside a 128 CTU, cheap ones first
  localparam int SHAPES = 13;
  localparam int CHEAP  = 8;
  int shape_w [SHAPES] = '{4, 8, 64, 32, 128, 16, 16, 16, 32, 128, 32, 32, 64};
  int shape_h [SHAPES] = '{4, 8, 64, 32, 128, 64, 64, 16, 64, 32, 128, 32, 32};
  int shape_x [SHAPES] = '{0, 8, 0, 0, 0, 0, 48, 16, 16, 0, 16, 16, 32};
  int shape_y [SHAPES] = '{0, 8, 0, 0, 0, 0, 0, 16, 0, 16, 0, 16, 16};

  function automatic int shape_cost(input int shape);
    int partial;
    int covered_x;
    int covered_y;
    partial = 0;
    for (int tile_y = 0; tile_y < 4; tile_y++)
      for (int tile_x = 0; tile_x < 4; tile_x++) begin
        covered_x = (shape_x[shape] + shape_w[shape] < 32 * tile_x + 32 ? shape_x[shape] + shape_w[shape] : 32 * tile_x + 32)
                    - (shape_x[shape] > 32 * tile_x ? shape_x[shape] : 32 * tile_x);
        covered_y = (shape_y[shape] + shape_h[shape] < 32 * tile_y + 32 ? shape_y[shape] + shape_h[shape] : 32 * tile_y + 32)
                    - (shape_y[shape] > 32 * tile_y ? shape_y[shape] : 32 * tile_y);
        if (covered_x > 0 && covered_y > 0 && (covered_x < 32 || covered_y < 32))
          partial++;
      end
    return partial == 0 ? 1 : partial;
  endfunction

  function automatic int log2_of(input int value);
    int result;
    result = 0;
    while ((1 << result) < value)
      result++;
    return result;
  endfunction

  // ==========================================================================
  // Stream of one seed
  // ==========================================================================

  int          block_groups  [BLOCKS + 1];
  logic [63:0] word_data     [WORDS];
  int          word_cost     [WORDS];
  int          word_epoch    [WORDS];
  int          word_total;
  int          send_percent;
  int          ready_percent;
  int          hold_percent;
  int          first_flag;
  bit          narrow;
  bit          edge_stream;
  int          packet_total;
  bit          packets_late;
  int          packet_address [64];

  task automatic make_stream();
    int max_words;
    int heavy_percent;
    int row_percent;
    int max_groups;
    int order;
    int block_mode;
    int count;
    int shapes [128];
    int swap;
    int x;
    int y;

    // Kind of stream: narrow pictures, in which most words are row starts, and
    // streams that send the 17th word as soon as the first header has arrived
    case (stream_option)
      "narrow":  begin narrow = 1'b1; edge_stream = 1'b0; end
      "edge":    begin narrow = 1'b0; edge_stream = 1'b1; end
      "packets": begin narrow = 1'b0; edge_stream = 1'b1; end
      "plain":   begin narrow = 1'b0; edge_stream = 1'b0; end
      default: begin
        narrow = draw(4) == 0;
        edge_stream = !narrow && draw(3) == 0;
      end
    endcase
    if (pattern) begin
      narrow = 1'b0;
      edge_stream = 1'b0;
    end
    first_flag = edge_stream ? 0 : 1;

    send_percent  = chance(50) ? 100 : 30 + draw(70);
    ready_percent = chance(40) ? 100 : 20 + draw(80);
    hold_percent  = draw(30);
    if (pattern) begin
      send_percent  = 100;
      ready_percent = 100;
      hold_percent  = 0;
    end
    if (edge_stream || (narrow && chance(75)))
      send_percent = 100;
    max_words     = 1 + draw(24);
    heavy_percent = draw(100);
    row_percent   = draw(30);
    if (narrow) begin
      row_percent = chance(50) ? 100 : 70 + draw(31);
      max_words   = chance(50) ? max_words : 40 + draw(80);
    end
    max_groups    = chance(50) ? 64 : 1 + draw(16);
    order         = draw(3);
    block_mode    = draw(3);

    // Long blocks ahead of short ones in two of the modes
    for (int block = 1; block <= BLOCKS; block++)
      case (block_mode)
        1:       block_groups[block] = block % 4 == 0 ? 64 : 1;
        2:       block_groups[block] = (block / 8) % 2 ? 64 : 1;
        default: block_groups[block] = 1 + draw(max_groups);
      endcase

    // One epoch for each block after the first, the release last. The pattern
    // stream repeats an epoch of eight cost-8 words and seven of one small word.
    if (pattern)
      for (int block = 1; block <= BLOCKS; block++)
        block_groups[block] = 1;

    // With first = 0 block 1 needs a release. Its epoch costs at most 4, so
    // that the 17th word may go as soon as the header has arrived, and the
    // later epochs hold three words or more, so that rule 2 does not hold it.
    word_total = 0;
    for (int epoch = 1 + first_flag; epoch <= BLOCKS; epoch++) begin
      count = pattern ? (epoch % 8 == 2 ? 8 : 1) : 1 + draw(max_words);
      if (edge_stream)
        count = epoch == 1 ? 1 + draw(3) : 3 + draw(max_words);
      for (int index = 0; index < count; index++)
        if (pattern || (edge_stream && epoch == 1))
          shapes[index] = count == 8 ? 9 : 0;
        else
          shapes[index] = chance(heavy_percent) ? CHEAP + draw(SHAPES - CHEAP) : draw(CHEAP);
      if (order != 0)
        for (int pass = 0; pass < count; pass++)
          for (int index = 0; index + 1 < count; index++)
            if ((order == 1) == (shape_cost(shapes[index]) < shape_cost(shapes[index + 1]))
                && shape_cost(shapes[index]) != shape_cost(shapes[index + 1])) begin
              swap               = shapes[index];
              shapes[index]      = shapes[index + 1];
              shapes[index + 1]  = swap;
            end
      for (int index = 0; index < count && word_total < WORDS; index++) begin
        x = 128 * (1 + draw(10)) + shape_x[shapes[index]];
        y = 128 * draw(4) + shape_y[shapes[index]];
        word_data[word_total]        = '0;
        word_data[word_total][12:0]  = x;
        word_data[word_total][25:13] = y;
        word_data[word_total][28:26] = log2_of(shape_w[shapes[index]]) - 2;
        word_data[word_total][31:29] = log2_of(shape_h[shapes[index]]) - 2;
        word_data[word_total][59:32] = random_word();
        word_data[word_total][60]    = chance(50);
        word_data[word_total][61]    = edge_stream && epoch == 1 ? index == 0 && chance(50) : chance(row_percent);
        word_data[word_total][62]    = index == count - 1;
        word_cost[word_total]        = shape_cost(shapes[index]);
        if (word_data[word_total][61] && word_cost[word_total] < row_start_cost)
          word_cost[word_total] = row_start_cost;
        word_epoch[word_total]       = epoch;
        word_total++;
      end
    end

    // Configuration packets ahead of the first header of half the first-header
    // streams of a mixed run, ID reads and writes of CTU and PIC_W with their reset values,
    // sent from the start or once the 16 words are out. The beats after the
    // header wait for the 17th word, so that no block finishes before it.
    packet_total = 0;
    packets_late = 1'b0;
    if (stream_option == "packets" || (edge_stream && stream_option == "mixed" && chance(50))) begin
      packet_total = chance(20) ? 40 : draw(41);
      packets_late = chance(50);
    end
    for (int packet = 0; packet < packet_total; packet++)
      packet_address[packet] = chance(60) ? 0 : 1 + draw(2);
  endtask

  // ==========================================================================
  // Ingress beats: a header with first on block 1, empty candidate slots
  // ==========================================================================

  function automatic logic [255:0] header_beat(input int block);
    logic [255:0] beat;
    beat           = '0;
    beat[3:0]      = 4'd1;
    beat[5]        = block == 1 && first_flag == 1;
    beat[15:8]     = 4 * block_groups[block] - 1;
    beat[28:16]    = 64 * (block % 20);
    beat[119:104]  = 16'h0100;
    return beat;
  endfunction

  function automatic logic [255:0] packet_beat(input int packet);
    logic [255:0] beat;
    beat          = '0;
    beat[3:0]     = packet_address[packet] == 0 ? 4'd3 : 4'd2;
    beat[15:8]    = packet;
    beat[23:16]   = packet_address[packet];
    beat[63:32]   = packet_address[packet] == 1 ? 32'd2 : 32'd1920;
    return beat;
  endfunction

  // ==========================================================================
  // One run
  // ==========================================================================

  int  cycle;
  int  block_sent;
  int  group_sent;
  int  header_hold;
  int  ready_low;
  int  headers;
  int  header_cycle;
  int  packets_sent;
  int  responses;
  int  response_cycle;
  bit  response_held;
  int  word_cycle;
  int  finished;
  int  releases;
  int  word_index;
  int  pace;
  int  due_next;
  int  due_held;
  int  held_cost     [BLOCKS + 2];
  int  release_index [BLOCKS + 2];
  int  drops;
  int  deepest;
  int  aged_cycles;
  int  quiet;
  bit  stalled;

  // Index of the release word of a block, or a huge value before it is sent
  function automatic int release_of(input int block);
    if (block <= first_flag)
      return -1;
    if (block - first_flag > releases)
      return 1 << 30;
    return release_index[block];
  endfunction

  // The first header arrives header_delay cycles after its beat, or after the
  // response to the last packet ahead of it if that leaves later. Words sent
  // before then still count as sent before it.
  function automatic int arrival_cycle();
    int start;
    if (headers == 0)
      return 1 << 30;
    start = header_cycle;
    if (header_after_responses && packet_total > 0) begin
      if (responses < packet_total)
        return 1 << 30;
      if (response_cycle > start)
        start = response_cycle;
    end
    return start + header_delay;
  endfunction

  function automatic bit header_arrived();
    return cycle >= arrival_cycle();
  endfunction

  function automatic bit word_allowed();
    int released;
    if (pace + (pace_before_due ? 0 : due_held) > pace_limit)
      return 1'b0;
    if (!header_arrived() && word_index >= 16)
      return 1'b0;
    if (finished < BLOCKS && word_index > release_of(finished + 1) + 16)
      return 1'b0;
    if (headers < BLOCKS && word_index > release_of(headers + 1) + 16)
      return 1'b0;
    if (word_data[word_index][62] && release_spacing > 0) begin
      released = releases + 1 + first_flag;
      if (released - release_spacing - 1 > finished)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic run_seed(input int unsigned seed);
    bit          in_fire;
    bit          packet_fire;
    bit          response_fire;
    bit          out_last;
    bit          sent;
    int          due;
    logic [255:0] beat;

    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'h100000001B3);
    for (int warm = 0; warm < 10; warm++)
      void'(random_word());
    make_stream();

    in_valid  = 1'b0;
    in_data   = '0;
    fb_valid  = 1'b0;
    fb_data   = '0;
    out_ready = 1'b1;
    rst_n     = 1'b0;
    repeat (6) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #0.1;

    block_sent  = 1;
    group_sent  = -1;
    header_hold = 0;
    ready_low   = 0;
    headers     = 0;
    header_cycle = 0;
    packets_sent = 0;
    responses   = 0;
    response_cycle = 0;
    response_held = 1'b0;
    word_cycle  = 0;
    finished    = 0;
    releases    = 0;
    word_index  = 0;
    pace        = 0;
    due_next    = 0;
    drops       = 0;
    deepest     = 0;
    quiet       = 0;
    stalled     = 1'b0;
    for (int block = 0; block <= BLOCKS + 1; block++)
      held_cost[block] = 0;
    if (packet_total > 0 && chance(50))
      ready_low = 1 + draw(300);

    forever begin
      // Held costs of epoch 1 fall due when the first header has arrived
      if (first_flag == 0 && cycle == arrival_cycle()) begin
        due_next    += held_cost[1];
        held_cost[1] = 0;
      end
      due_held = due_next;
      due      = due_next;
      due_next = 0;

      // Ingress, with headers held back at random. The first header of an
      // edge stream waits for every word that may go ahead of it.
      in_valid = 1'b0;
      if (packets_sent < packet_total) begin
        if (!packets_late || !(word_index < word_total && word_allowed())) begin
          in_valid = 1'b1;
          in_data  = packet_beat(packets_sent);
        end
      end
      else if (block_sent <= BLOCKS) begin
        if (group_sent < 0 && header_hold == 0 && chance(hold_percent))
          header_hold = draw(200);
        if (header_hold > 0)
          header_hold--;
        else if (edge_stream && headers == 0 && word_index < word_total && word_allowed())
          in_valid = 1'b0;
        else if (packet_total > 0 && headers > 0 && word_index <= 16)
          in_valid = 1'b0;
        else begin
          in_valid = 1'b1;
          in_data  = group_sent < 0 ? header_beat(block_sent) : '0;
        end
      end

      // Output, with long stalls at random
      if (ready_low > 0) begin
        ready_low--;
        out_ready = 1'b0;
      end
      else begin
        out_ready = 1'b1;
        if (!chance(ready_percent) && chance(5))
          ready_low = draw(300);
      end

      // Feedback under the rules
      fb_valid = 1'b0;
      sent     = 1'b0;
      if (word_index < word_total && word_allowed() && chance(send_percent)) begin
        fb_valid = 1'b1;
        fb_data  = word_data[word_index];
        sent     = 1'b1;
        if (word_epoch[word_index] == 1 ? !header_arrived() : finished < word_epoch[word_index] - 1)
          held_cost[word_epoch[word_index]] += word_cost[word_index];
        else
          due += word_cost[word_index];
        if (word_data[word_index][62]) begin
          releases++;
          release_index[releases + first_flag] = word_index;
        end
        if (word_index == 16)
          word_cycle = cycle;
        word_index++;
      end

      in_fire  = in_valid && in_ready;
      packet_fire = in_fire && packets_sent < packet_total;
      response_fire = out_ready && out_valid && out_data[3:0] == 4'd2;
      if (out_valid && !out_ready && packet_total > 0 && !header_arrived())
        response_held = 1'b1;
      out_last = out_ready && out_valid && out_data[3:0] == 4'd1 && out_data[4];
      @(posedge clk);
      #0.1;

      if (dut.u_fb.feedback_drop_pulse)
        drops++;
      if (dut.u_fb.queue_count > deepest)
        deepest = dut.u_fb.queue_count;
      if (!dut.u_fb.bypass_age_ok)
        aged_cycles++;
      if (response_fire) begin
        responses++;
        response_cycle = cycle;
      end
      if (packet_fire)
        packets_sent++;
      else if (in_fire) begin
        if (group_sent < 0) begin
          if (headers == 0)
            header_cycle = cycle;
          headers++;
          group_sent = 0;
        end
        else
          group_sent++;
        if (group_sent == block_groups[block_sent]) begin
          block_sent++;
          group_sent = -1;
        end
      end

      // Held words fall due in the cycle after their block finishes
      pace = pace + due > 0 ? pace + due - 1 : 0;
      if (out_last) begin
        finished++;
        due_next = held_cost[finished + 1];
        held_cost[finished + 1] = 0;
      end

      if (trace)
        $display("c%0d q%0d b%0d P%0d sent%0d w%0d hdr%0d fin%0d rel%0d drop%0d pv%0d pe%0d de%0d nb%0d rh%0d", cycle,
                 dut.u_fb.queue_count, dut.u_fb.bypass_count, pace, sent, word_index, headers, finished, releases,
                 dut.u_fb.feedback_drop_pulse, dut.u_fb.pick_valid, dut.u_fb.pick_epoch, dut.u_fb.done_epoch,
                 dut.u_fb.next_block, dut.u_fb.queue_pop);
      quiet = in_fire || out_last || response_fire || sent ? 0 : quiet + 1;
      cycle++;
      if (finished == BLOCKS && word_index == word_total)
        break;
      if (quiet > STALL_LIMIT) begin
        stalled = 1'b1;
        break;
      end
    end
  endtask

  // ==========================================================================
  // Seeds
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  initial begin
    int unsigned dropped_runs;
    int unsigned stalled_runs;
    int unsigned largest;
    int unsigned full_runs;
    int unsigned narrow_runs;
    int unsigned row_words;
    int unsigned edge_runs;
    int unsigned edge_earliest;
    int unsigned packet_runs;
    int unsigned packet_held_runs;
    int unsigned packet_most;

    first_seed      = 1;
    seeds           = 100;
    pace_limit      = 4;
    release_spacing = 7;
    row_start_cost  = 2;
    header_delay    = 2;
    stream_option   = "mixed";
    void'($value$plusargs("first_seed=%d", first_seed));
    void'($value$plusargs("seeds=%d", seeds));
    void'($value$plusargs("pace_limit=%d", pace_limit));
    void'($value$plusargs("release_spacing=%d", release_spacing));
    void'($value$plusargs("row_start_cost=%d", row_start_cost));
    void'($value$plusargs("header_delay=%d", header_delay));
    void'($value$plusargs("streams=%s", stream_option));
    header_after_responses = !$test$plusargs("header_after_responses=0");
    if (!(stream_option inside {"mixed", "plain", "narrow", "edge", "packets"}) || row_start_cost < 1 || header_delay < 1) begin
      $display("pace search: bad option, streams=%s row_start_cost=%0d header_delay=%0d", stream_option,
               row_start_cost, header_delay);
      $fatal(1);
    end
    trace     = $test$plusargs("trace");
    pattern   = $test$plusargs("pattern");
    pace_before_due = $test$plusargs("pace_before_due");

    aged_cycles  = 0;
    dropped_runs = 0;
    stalled_runs = 0;
    largest      = 0;
    full_runs    = 0;
    narrow_runs  = 0;
    row_words    = 0;
    edge_runs    = 0;
    edge_earliest = 0;
    packet_runs  = 0;
    packet_held_runs = 0;
    packet_most  = 0;
    cycle        = 0;
    for (int unsigned seed = first_seed; seed < first_seed + seeds; seed++) begin
      run_seed(seed);
      if (drops > 0 || stalled) begin
        if (dropped_runs + stalled_runs < 5)
          $display("pace search: seed %0d dropped %0d words%s, largest queue %0d", seed, drops,
                   stalled ? " and stalled" : "", deepest);
        if (drops > 0)
          dropped_runs++;
        if (stalled)
          stalled_runs++;
      end
      if (deepest > largest)
        largest = deepest;
      if (deepest == 16)
        full_runs++;
      if (narrow) begin
        narrow_runs++;
        for (int index = 0; index < word_total; index++)
          row_words += word_data[index][61];
      end
      if (edge_stream) begin
        edge_runs++;
        if (word_index > 16 && word_cycle == arrival_cycle())
          edge_earliest++;
      end
      if (packet_total > 0) begin
        packet_runs++;
        if (packet_total >= 14 && response_held)
          packet_held_runs++;
        if (packet_total > packet_most)
          packet_most = packet_total;
      end
    end
    $display("pace search: %0d streams from seed %0d, pace limit %0d, release spacing %0d, row-start cost %0d, header delay %0d%s, %0d cycles",
             seeds, first_seed, pace_limit, release_spacing, row_start_cost, header_delay,
             header_after_responses ? "" : " from the beat alone", cycle);
    $display("pace search: %0d narrow streams with %0d row-start words, %0d first-header streams, %0d with the 17th word at the earliest cycle, %0d behind configuration packets, %0d of them behind 14 or more with a response held, up to %0d packets",
             narrow_runs, row_words, edge_runs, edge_earliest, packet_runs, packet_held_runs, packet_most);
    $display("pace search: %0d streams dropped words, %0d stalled, largest queue %0d (%0d streams reached it)",
             dropped_runs, stalled_runs, largest, full_runs);
    $display("pace search: the bypass age check held issue in %0d cycles", aged_cycles);
    $finish;
  end

endmodule
