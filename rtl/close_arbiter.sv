// ----------------------------------------------------------------------------
// close_arbiter.sv : round-robin grant of closing slots
// ----------------------------------------------------------------------------

module close_arbiter #(
  parameter int SLOTS = 64,
  parameter int WIDTH = 96
) (
  input  logic                         clk,
  input  logic                         rst,

  input  logic [SLOTS-1:0]             request,
  output logic [SLOTS-1:0]             grant,
  output logic                         grant_valid,
  input  logic [SLOTS-1:0][WIDTH-1:0]  slot_record,

  output logic                         out_valid,
  input  logic                         out_ready,
  output logic [WIDTH-1:0]             out_record
);

  // Inclusive prefix OR from bit 0 upward, log2(SLOTS) levels
  function automatic logic [SLOTS-1:0] prefix_or(input logic [SLOTS-1:0] x);
    logic [SLOTS-1:0] p;
    p = x;
    for (int step = 1; step < SLOTS; step = step * 2)
      p = p | (p << step);
    return p;
  endfunction

  logic [SLOTS-1:0] above;
  logic [SLOTS-1:0] masked;
  logic [SLOTS-1:0] reach_masked;
  logic [SLOTS-1:0] reach_all;
  logic [SLOTS-1:0] first_masked;
  logic [SLOTS-1:0] first_all;
  logic             use_masked;
  logic             go;
  logic             granted_last;
  logic [SLOTS-1:0] grant_q;

  // Round robin from the slot after the last grant
  assign masked       = request & above;
  assign reach_masked = prefix_or(masked);
  assign reach_all    = prefix_or(request);
  assign first_masked = masked & ~(reach_masked << 1);
  assign first_all    = request & ~(reach_all << 1);
  assign use_masked   = reach_masked[SLOTS-1];

  // One grant every two cycles, and only into a free output register
  assign go          = ~granted_last & (~out_valid | out_ready);
  assign grant_valid = go & reach_all[SLOTS-1];
  assign grant       = go ? (use_masked ? first_masked : first_all) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      above        <= '1;
      granted_last <= 1'b0;
    end else begin
      granted_last <= grant_valid;
      if (grant_valid)
        above <= use_masked ? (reach_masked << 1) : (reach_all << 1);
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid)
      grant_q <= grant;
  end

  // Record mux one cycle after the grant
  // The granted slot is already free but keeps its fields until the next
  // edge, because a free slot is loaded no earlier than the cycle after.
  logic [WIDTH-1:0] picked;

  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      logic [SLOTS-1:0] column;
      for (int slot = 0; slot < SLOTS; slot++)
        column[slot] = slot_record[slot][bit_index];
      picked[bit_index] = |(column & grant_q);
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else if (granted_last)
      out_valid <= 1'b1;
    else if (out_ready)
      out_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (granted_last)
      out_record <= picked;
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ($onehot0(grant))
        else $error("close_arbiter: grant is not one-hot");
      assert (!(granted_last && out_valid && !out_ready))
        else $error("close_arbiter: record loaded over a held record");
    end
  end

endmodule
