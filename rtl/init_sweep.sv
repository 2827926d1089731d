// ----------------------------------------------------------------------------
// init_sweep.sv : memory initialization sweep after reset
// ----------------------------------------------------------------------------

module init_sweep (
  input  logic       clk,
  input  logic       rst,
  output logic       sweep_active,
  output logic [7:0] sweep_addr,
  output logic       init_done
);

  // Sweep counter
  // The sweep is already active in the reset cycles, so every unit sees
  // word 0 addressed from the first cycle after reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b1;
      sweep_addr   <= '0;
      init_done    <= 1'b0;
    end else if (sweep_active) begin
      sweep_addr <= sweep_addr + 8'd1;
      if (sweep_addr == 8'hFF) begin
        sweep_active <= 1'b0;
        init_done    <= 1'b1;
      end
    end
  end

endmodule
