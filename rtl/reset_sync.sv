// ----------------------------------------------------------------------------
// reset_sync.sv : reset synchronizer, raw active-low pin in
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic meta_reg;
  logic sync_reg;
  logic rst_reg;

  // The pin is sampled as data, because no register here has an
  // asynchronous reset. Assertion and release both take three edges, so
  // the clock must run while the pin is low.
  always_ff @(posedge clk) begin
    meta_reg <= rst_n_async;
    sync_reg <= meta_reg;
    rst_reg  <= ~sync_reg;
  end

  assign rst = rst_reg;

endmodule
