// Simulation model of the fakeregfile_128x64 macro with the pins of its LEF view
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  localparam logic [63:0] ODD_BITS = {32{2'b10}};

  logic [63:0] mem [128];
  logic [63:0] new_bits;

  // Write through the mask
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read of a word written on the same edge has no defined value in the
  // macro. We return old data in the even written bits and new data in the
  // odd ones, so that a design relying on either fails its ECC check. The
  // design drives both clock pins from one clock, so the write port inputs
  // seen at a read edge are the ones written on that edge. We do not look at
  // wclk itself, because after clock tree synthesis it can rise a delta later.
  assign new_bits = wmask_in & ODD_BITS;

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= (mem[raddr_in] & ~new_bits) | (wdata_in & new_bits);
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
