// ----------------------------------------------------------------------------
// ibc_sram_tp_128x64.v : wrapper of the 128x64 two-port register file
// ----------------------------------------------------------------------------

module ibc_sram_tp_128x64 (
  input         clk,
  input         read_enable,
  input  [6:0]  read_addr,
  output [63:0] read_data,
  input         write_enable,
  input  [6:0]  write_addr,
  input  [63:0] write_data,
  input  [63:0] write_mask
);

  fakeregfile_128x64 u_mem (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_addr),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (read_data)
  );

endmodule
