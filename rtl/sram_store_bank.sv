// ----------------------------------------------------------------------------
// sram_store_bank.sv : one 256-bit store bank of two 256x128 macros
// ----------------------------------------------------------------------------

module sram_store_bank (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  fakeram_256x128 u_low (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[127:0]),
    .rd_out  (rdata[127:0])
  );

  fakeram_256x128 u_high (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[255:128]),
    .rd_out  (rdata[255:128])
  );

endmodule
