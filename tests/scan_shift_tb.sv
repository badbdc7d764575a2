// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shift test of every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int  CHAINS       = 16;
  localparam real PERIOD_NS    = 4.0;
  localparam int  COMPARE_BITS = 256;
  localparam int  WINDOW_LIMIT = 1 << 16;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                clk = 1'b0;
  logic [CHAINS - 1:0] scan_in;
  wire  [CHAINS - 1:0] scan_out;
  wire                 in_ready;
  wire                 out_valid;
  wire  [127:0]        out_data;

  ibc_rate dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .in_valid  (1'b0),
    .in_data   (256'd0),
    .in_ready  (in_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (1'b0),
    .fb_valid  (1'b0),
    .fb_data   (64'd0),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Every chain gets its own xorshift stream, so that a chain whose input
  // reaches another chain's output is caught as well as a broken one.
  logic [31:0] stream_state [CHAINS];

  function automatic logic next_bit(input int chain);
    logic [31:0] state;
    state = stream_state[chain];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    stream_state[chain] = state;
    return state[31];
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  int   flop_total;
  int   expected_longest;
  int   window;
  logic sent     [CHAINS][];
  logic received [CHAINS][];

  // scan_in changes on the falling edge, and scan_out is sampled just
  // before the rising edge, so a bit sent ahead of edge t arrives ahead of
  // edge t + length.
  task automatic shift_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream_state[chain] = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
      sent[chain] = new[window];
      received[chain] = new[window];
      for (int cycle = 0; cycle < window; cycle++)
        sent[chain][cycle] = next_bit(chain);
    end

    for (int cycle = 0; cycle < window; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = sent[chain][cycle];
      #(PERIOD_NS / 2.0 - 0.1);
      for (int chain = 0; chain < CHAINS; chain++)
        received[chain][cycle] = scan_out[chain];
    end
  endtask

  // ==========================================================================
  // Arrival
  // ==========================================================================

  // Every scan flop holds QN alone, so the pattern arrives inverted after
  // an odd number of flops.
  function automatic bit arrives(input int source, input int sink, input int length);
    for (int cycle = length; cycle < window; cycle++) begin
      if (received[sink][cycle] !== (sent[source][cycle - length] ^ length[0]))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // The shortest length at which the whole rest of the window matches, or
  // 0 where none does.
  function automatic int chain_length(input int source, input int sink);
    for (int length = 1; length <= window - COMPARE_BITS; length++) begin
      if (arrives(source, sink, length))
        return length;
    end
    return 0;
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  int lengths [CHAINS];
  int errors;

  task automatic check_chains();
    int shortest;
    int longest;
    int total;

    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = chain_length(chain, chain);
      if (lengths[chain] > 0) begin
        $display("chain %2d: %0d flops", chain, lengths[chain]);
        continue;
      end

      // Diagnosis of a lost pattern
      errors++;
      for (int source = 0; source < CHAINS; source++) begin
        int length;
        if (source == chain)
          continue;
        length = chain_length(source, chain);
        if (length > 0)
          $error("chain %0d: scan_out[%0d] carries the pattern of scan_in[%0d] after %0d flops",
                 chain, chain, source, length);
      end
      $error("chain %0d: pattern of scan_in[%0d] not found intact at scan_out[%0d] within %0d cycles",
             chain, chain, chain, window - COMPARE_BITS);
    end
    if (errors)
      return;

    shortest = lengths[0];
    longest = lengths[0];
    total = 0;
    foreach (lengths[chain]) begin
      shortest = (lengths[chain] < shortest) ? lengths[chain] : shortest;
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
      total += lengths[chain];
    end
    $display("chains of %0d to %0d flops, %0d in all", shortest, longest, total);

    if (longest - shortest > 1) begin
      errors++;
      $error("chains unbalanced: %0d to %0d flops", shortest, longest);
    end
    if (total != flop_total) begin
      errors++;
      $error("chains hold %0d flops, the netlist has %0d", total, flop_total);
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    scan_in = '0;
    errors = 0;
    if (!$value$plusargs("flops=%d", flop_total) || flop_total <= 0)
      $fatal(1, "the flop count of the netlist is needed as +flops=N");

    // Room for chains up to a few flops longer than balanced ones, followed
    // by the compared bits
    expected_longest = (flop_total + CHAINS - 1) / CHAINS;
    window = expected_longest + 8 + COMPARE_BITS;
    if (window > WINDOW_LIMIT)
      $fatal(1, "+flops=%0d needs too long a window", flop_total);

    shift_patterns();
    check_chains();

    if (errors)
      $error("scan shift: FAIL, %0d errors", errors);
    else
      $display("scan shift: PASS, %0d chains, %0d flops", CHAINS, flop_total);
    $finish;
  end

endmodule
