// 128 x 64 two-port register file, one read and one masked write a cycle
module tufa_sram_1r1w_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);

  logic        read_enable;
  logic        write_enable;
  logic        read_clk;
  logic        write_clk;
  logic [63:0] macro_data;
  logic [63:0] bypass_data;

  // The memories are not scan tested, so shifting must not disturb them
  assign read_enable = rd_en & ~scan_en;
  assign write_enable = wr_en & ~scan_en;

  // Each port's clock runs only in the cycles that use it, because the
  // macro draws its clock power at every edge whether it is enabled or not.
  // Read data holds while the read clock is stopped.
  tufa_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_enable),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  tufa_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write_enable),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (rd_addr),
    .rdata_out (macro_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask)
  );

  // Scan test bypass
  // In scan test the read data is the masked write data with the read and write controls folded
  // into its low bits. Capture then drives the ECC decoders behind the macro from scan flops, and
  // scan flops observe the logic that drives the macro's inputs.
  assign bypass_data = (wr_data & wr_mask) ^ {48'd0, rd_en, rd_addr, wr_en, wr_addr};
  assign rd_data = test_mode ? bypass_data : macro_data;

endmodule
