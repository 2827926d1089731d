// ----------------------------------------------------------------------------
// fakeram_256x128.sv : simulation model of the fakeram_256x128 macro
// ----------------------------------------------------------------------------

module fakeram_256x128 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [7:0]    addr_in,
  input  logic [127:0]  wd_in,
  output logic [127:0]  rd_out
);

  logic [127:0] mem [0:255];

  // Read data is valid for one cycle after a read and unknown otherwise. A
  // write whose enable or address is unknown corrupts the whole array.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end
    else if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= mem[addr_in];
    end
    else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end
    else if (we_in !== 1'b0) begin
      for (int i = 0; i < 256; i++) begin
        mem[i] <= 'x;
      end
      rd_out <= 'x;
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
