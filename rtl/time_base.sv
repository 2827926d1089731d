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
        hold[c] <= front_valid[c]
                   && $signed(class_time[c] - front_deadline[c]) >= $signed(TIME_W'(CLASS_TIME_STOP));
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
