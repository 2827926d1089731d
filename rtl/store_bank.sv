// ----------------------------------------------------------------------------
// store_bank.sv : store bank with its access and capture registers
// ----------------------------------------------------------------------------

module store_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         wr_en,
  input  logic [7:0]   wr_addr,
  input  logic [255:0] wr_data,
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [255:0] rd_data
);

  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [255:0] wdata_q;
  logic [255:0] macro_rdata;

  // Access registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end
    else begin
      ce_q <= wr_en | rd_en;
      we_q <= wr_en;
    end
  end

  // Write data is held between this bank's own writes, so seven of the eight
  // banks stay quiet on every beat. A clock gate enabled by wr_en can take
  // the place of the load enable.
  always_ff @(posedge clk) begin
    addr_q <= wr_en ? wr_addr : rd_addr;
    if (wr_en) begin
      wdata_q <= wr_data;
    end
  end

  sram_store_bank u_sram (
    .clk   (clk),
    .ce    (ce_q),
    .we    (we_q),
    .addr  (addr_q),
    .wdata (wdata_q),
    .rdata (macro_rdata)
  );

  // Read capture
  // Loaded every cycle, because only the cycle after a read is ever selected
  // downstream. A clock gate enabled by the delayed read goes here.
  always_ff @(posedge clk) begin
    rd_data <= macro_rdata;
  end

  // Fixed phases keep writes and reads apart
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(wr_en && rd_en))
        else $error("store bank written and read in one cycle");
    end
  end

endmodule
