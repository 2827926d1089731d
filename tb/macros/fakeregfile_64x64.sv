// ----------------------------------------------------------------------------
// fakeregfile_64x64.sv : simulation model of the fakeregfile_64x64 macro
// ----------------------------------------------------------------------------

module fakeregfile_64x64 (
  input  logic          rclk,
  input  logic          wclk,
  input  logic          ren_in,
  input  logic [5:0]    raddr_in,
  output logic [63:0]   rdata_out,
  input  logic          wen_in,
  input  logic [5:0]    waddr_in,
  input  logic [63:0]   wdata_in,
  input  logic [63:0]   wmask_in
);

  logic [63:0] mem [0:63];

  // Write through the bit mask. A write whose enable or address is unknown
  // corrupts the whole array.
  always_ff @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
    else if (wen_in !== 1'b0) begin
      for (int i = 0; i < 64; i++) begin
        mem[i] <= 'x;
      end
    end
  end

  // Read data is registered and unknown after a cycle without a read. A read
  // of the word written at the same edge returns the old word.
  always_ff @(posedge rclk) begin
    if (ren_in === 1'b1 && !$isunknown(raddr_in)) begin
      rdata_out <= mem[raddr_in];
    end
    else begin
      rdata_out <= 'x;
    end
  end

endmodule
