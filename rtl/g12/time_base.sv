// ----------------------------------------------------------------------------
// time_base.sv : tick counter, time and per-class time
// ----------------------------------------------------------------------------

module time_base
  import dispatcher_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,

  input  logic [CLASSES-1:0]               front_valid,
  input  logic [CLASSES-1:0][TIME_W-1:0]   front_deadline,

  input  logic                             load_valid,
  input  logic [TIME_W-1:0]                load_time,

  output logic [TIME_W-1:0]                now,
  output logic                             tick,
  output logic [CLASSES-1:0][TIME_W-1:0]   class_time
);

  localparam int PHASE_W = $clog2(TICK_CYCLES);

  logic [PHASE_W-1:0]  phase;
  logic                tick_due;
  logic [CLASSES-1:0]  hold;

  // Class time at least CLASS_TIME_STOP after the deadline
  // The difference lies in [2^22 - 2, 2^23 - 1]: its bit 23 is low, and bit
  // 22 is high or bits 21 to 1 are all ones. Bits 22 and 23 take their carry
  // from a prefix tree. The all-ones test needs no carry chain, because each
  // bit of an all-ones sum fixes the carry into the next.
  function automatic logic past_stop(input logic [TIME_W-1:0] time_now, input logic [TIME_W-1:0] deadline);
    logic [TIME_W-1:0] x;
    logic [TIME_W-1:0] y;
    logic [31:0]       generate_bits;
    logic [31:0]       propagate_bits;
    logic              carry_22;
    logic              carry_23;
    logic [21:1]       one_bits;

    x = time_now;
    y = ~deadline;

    generate_bits  = '0;
    propagate_bits = '1;
    for (int i = 0; i < 22; i++) begin
      generate_bits[i]  = x[i] & y[i];
      propagate_bits[i] = x[i] | y[i];
    end
    for (int span = 16; span >= 1; span = span / 2) begin
      for (int i = 0; i < span; i++) begin
        generate_bits[i]  = generate_bits[2*i+1] | (propagate_bits[2*i+1] & generate_bits[2*i]);
        propagate_bits[i] = propagate_bits[2*i+1] & propagate_bits[2*i];
      end
    end

    // Carry in of the subtraction is one
    carry_22 = generate_bits[0] | propagate_bits[0];
    carry_23 = (x[22] & y[22]) | ((x[22] | y[22]) & carry_22);

    one_bits[1] = x[1] ^ y[1] ^ (x[0] | y[0]);
    for (int i = 2; i < 22; i++)
      one_bits[i] = x[i] ^ y[i] ^ (x[i-1] & y[i-1]);

    return ~(x[23] ^ y[23] ^ carry_23) & ((x[22] ^ y[22] ^ carry_22) | (&one_bits));
  endfunction

  // Tick
  assign tick_due = phase == PHASE_W'(TICK_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
      tick  <= 1'b0;
      now   <= '0;
    end else begin
      phase <= phase + PHASE_W'(1);
      tick  <= tick_due;
      if (load_valid)
        now <= load_time;
      else if (tick_due)
        now <= now + TIME_W'(1);
    end
  end

  // Class time hold
  // The hold is registered one cycle ahead of the tick. Class time only moves
  // at a tick, and a front that changes in that cycle is either later (a pop)
  // or within a few ticks of class time (an insert), so the old value is safe.
  // A load clears it, because it was computed from the old class time.
  always_ff @(posedge clk) begin
    if (rst || load_valid) begin
      hold <= '0;
    end else begin
      for (int c = 0; c < CLASSES; c++)
        hold[c] <= front_valid[c] & past_stop(class_time[c], front_deadline[c]);
    end
  end

  // Class time
  always_ff @(posedge clk) begin
    if (rst) begin
      class_time <= '0;
    end else if (load_valid) begin
      for (int c = 0; c < CLASSES; c++)
        class_time[c] <= load_time;
    end else if (tick_due) begin
      for (int c = 0; c < CLASSES; c++) begin
        if (!hold[c])
          class_time[c] <= class_time[c] + ((class_time[c] == now) ? TIME_W'(1) : TIME_W'(2));
      end
    end
  end

endmodule
