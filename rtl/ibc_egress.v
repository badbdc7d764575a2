// ----------------------------------------------------------------------------
// ibc_egress.v : result FIFO and output stream register
// ----------------------------------------------------------------------------

module ibc_egress (
  input          clk,
  input          rst,
  input          port_reset,
  input          scan_en,

  // block results from the ranker
  input          rank_push,
  input  [7:0]   rank_present,
  input  [7:0]   rank_tag,
  input  [447:0] rank_result,

  // configuration responses
  input          config_response_valid,
  input  [127:0] config_response_beat,

  // output stream
  output         out_valid,
  output [127:0] out_data,
  input          out_ready,

  output reg     egress_beat_sent
);

  // A stored beat is {payload, tag, slot_valid, last, config}. The payload
  // leaves out the upper seven bits of both cost fields, which are always
  // zero (costs stay below 2^17) and fall in reserved bits of a response.
  // The kind, the reserved bits and those cost bits are rebuilt at the port.
  localparam BEAT = 110;

  genvar bank;
  genvar row;
  genvar beat;

  // ----------------------------------------------------------------------------
  // Beats of a push
  // ----------------------------------------------------------------------------

  // results as {option, cost, bv}, absent ones sent as zero
  wire [391:0] result_shown;

  generate
    for (beat = 0; beat < 8; beat = beat + 1) begin : result_mask
      assign result_shown[beat * 49 +: 49] = {49{rank_present[beat]}} &
                                             {rank_result[beat * 56 + 52 +: 4],
                                              rank_result[beat * 56 + 28 +: 17],
                                              rank_result[beat * 56 +: 28]};
    end
  endgenerate

  wire [4 * BEAT - 1:0] result_beat;
  wire [3:0]            result_last = {1'b1, ~rank_present[6], ~rank_present[4], ~rank_present[2]};

  generate
    for (beat = 0; beat < 4; beat = beat + 1) begin : result_format
      assign result_beat[beat * BEAT +: BEAT] = {result_shown[beat * 98 +: 98],
                                                 rank_tag,
                                                 rank_present[beat * 2 +: 2],
                                                 result_last[beat],
                                                 1'b0};
    end
  endgenerate

  // response fields below bit 57, the rest is reserved
  wire [BEAT - 1:0] config_beat = {57'd0,
                                   config_response_beat[56:16],
                                   config_response_beat[15:8],
                                   config_response_beat[6:5],
                                   config_response_beat[4],
                                   1'b1};

  // A configuration response never meets a ranker push, because the
  // scheduler sends it only after the last block's rank_done.
  wire                  push = rank_push | config_response_valid;
  wire [2:0]            result_count = 3'd1 + {2'd0, rank_present[2]} + {2'd0, rank_present[4]} + {2'd0, rank_present[6]};
  wire [2:0]            push_count = rank_push ? result_count : 3'd1;
  wire [4 * BEAT - 1:0] push_beat = rank_push ? result_beat : {{3 * BEAT{1'b0}}, config_beat};

  // ----------------------------------------------------------------------------
  // FIFO banks
  // ----------------------------------------------------------------------------

  // Beat position p is held in bank p mod 4, so a push of up to four
  // consecutive beats writes each bank at most once.
  reg  [1:0]  write_bank;
  reg  [1:0]  read_bank;
  reg  [4:0]  fifo_count;
  reg  [11:0] write_row;
  reg  [11:0] read_row;

  wire [3:0]            bank_write;
  wire [4 * BEAT - 1:0] bank_head;

  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : fifo_bank
      wire [1:0]        offset = bank[1:0] - write_bank;
      wire [BEAT - 1:0] data = push_beat[offset * BEAT +: BEAT];
      wire [5 * BEAT - 1:0] stored;

      assign bank_write[bank] = push & ({1'b0, offset} < push_count);

      for (row = 0; row < 5; row = row + 1) begin : fifo_entry
        reg  [BEAT - 1:0] value;
        wire              entry_clk;

        ibc_clock_gate u_gate_entry (
          .clk         (clk),
          .enable      (bank_write[bank] & (write_row[bank * 3 +: 3] == row)),
          .test_enable (scan_en),
          .clk_gated   (entry_clk)
        );

        always @(posedge entry_clk) begin
          value <= data;
        end

        assign stored[row * BEAT +: BEAT] = value;
      end

      assign bank_head[bank * BEAT +: BEAT] = stored[read_row[bank * 3 +: 3] * BEAT +: BEAT];
    end
  endgenerate

  // ----------------------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------------------

  reg  [BEAT - 1:0] out_beat;
  reg               out_full;

  wire              fifo_empty = (fifo_count == 5'd0);
  wire [BEAT - 1:0] head = bank_head[read_bank * BEAT +: BEAT];

  // out_ready only selects the load of the output register and the pointer
  // updates. An empty FIFO passes a pushed beat straight to the register.
  wire              load = ~out_full | out_ready;
  wire              take = load & (~fifo_empty | push);
  wire [BEAT - 1:0] next_beat = fifo_empty ? push_beat[BEAT - 1:0] : head;

  // rows step 0 to 4 and wrap
  function [2:0] row_step;
    input [2:0] value;
    begin
      if (value == 3'd4) begin
        row_step = 3'd0;
      end else begin
        row_step = value + 3'd1;
      end
    end
  endfunction

  integer index;

  always @(posedge clk) begin
    if (rst) begin
      write_bank <= 2'd0;
      read_bank <= 2'd0;
      fifo_count <= 5'd0;
      write_row <= 12'd0;
      read_row <= 12'd0;
      egress_beat_sent <= 1'b0;
    end else begin
      if (push) begin
        write_bank <= write_bank + push_count[1:0];
      end
      for (index = 0; index < 4; index = index + 1) begin
        if (bank_write[index]) begin
          write_row[index * 3 +: 3] <= row_step(write_row[index * 3 +: 3]);
        end
      end

      if (take) begin
        read_bank <= read_bank + 2'd1;
      end
      for (index = 0; index < 4; index = index + 1) begin
        if (take & (read_bank == index)) begin
          read_row[index * 3 +: 3] <= row_step(read_row[index * 3 +: 3]);
        end
      end

      fifo_count <= fifo_count + (push ? {2'd0, push_count} : 5'd0) - {4'd0, take};
      egress_beat_sent <= out_full & out_ready;
    end
  end

  // The port reset clears the output valid a cycle ahead of the core reset.
  always @(posedge clk) begin
    if (rst | port_reset) begin
      out_full <= 1'b0;
    end else if (load) begin
      out_full <= ~fifo_empty | push;
    end
  end

  always @(posedge clk) begin
    if (take) begin
      out_beat <= next_beat;
    end
  end

  assign out_valid = out_full;
  assign out_data = {out_beat[109:106],
                     7'd0,
                     out_beat[105:61],
                     out_beat[60:57],
                     7'd0,
                     out_beat[56:12],
                     out_beat[11:4],
                     1'b0,
                     out_beat[3:2],
                     out_beat[1],
                     2'b00,
                     out_beat[0],
                     ~out_beat[0]};

endmodule
