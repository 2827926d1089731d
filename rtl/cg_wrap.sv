// ----------------------------------------------------------------------------
// cg_wrap.sv : clock gate with reset and test enable
// ----------------------------------------------------------------------------

module cg_wrap (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  input  logic rst_sync,
  output logic gclk
);

  logic enable;

  // Reset opens the gate, so registers behind it see their synchronous reset
  assign enable = en | rst_sync;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
