// ----------------------------------------------------------------------------
// ring_unit_tb.sv : self-checking testbench of the register ring
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module ring_unit_tb;
  import dispatcher_pkg::*;

  // ==========================================================================
  // Clocks, resets and the clk-side stand-ins
  // ==========================================================================

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  // clk 0.910 ns (the 1 ps grid rounds the half period), ring_clk 5 ns,
  // started out of phase
  always #0.455 clk = ~clk;

  initial begin
    #1.3;
    forever #2.5 ring_clk = ~ring_clk;
  end

  logic       rst;
  logic       init_done;
  logic [8:0] sweep_count;

  reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst         (rst)
  );

  // Initialization sweep of 256 cycles after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_count <= '0;
      init_done   <= 1'b0;
    end else if (!init_done) begin
      sweep_count <= sweep_count + 9'd1;
      init_done   <= sweep_count == 9'd255;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                             ring_in_valid = 1'b0;
  logic                             ring_in_ready;
  logic [RING_W-1:0]                ring_in_data = '0;
  logic                             ring_out_valid;
  logic                             ring_out_ready = 1'b0;
  logic [RING_W-1:0]                ring_out_data;
  logic [ALGORITHMS-1:0][7:0]       cap_mask;
  logic [ENGINE_W-1:0]              default_engine;
  logic [ENGINES-1:0][CREDIT_W-1:0] credit_limit;
  logic [CLASSES-1:0][MARGIN_W-1:0] close_margin;
  logic [COUNT_W-1:0]               max_batch;
  logic                             bud_req_valid;
  logic                             bud_req_ready;
  logic                             bud_req_write;
  logic [7:0]                       bud_req_addr;
  logic [BUDGET_W-1:0]              bud_req_data;
  logic                             bud_rsp_valid;
  logic [BUDGET_W-1:0]              bud_rsp_data;
  logic [6:0]                       events = '0;
  logic [TIME_W-1:0]                now = '0;
  logic                             now_load;
  logic [TIME_W-1:0]                now_load_time;

  ring_unit dut (
    .clk                (clk),
    .rst                (rst),
    .init_done          (init_done),
    .test_en            (1'b0),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_ready      (ring_in_ready),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_ready     (ring_out_ready),
    .ring_out_data      (ring_out_data),
    .cap_mask           (cap_mask),
    .default_engine     (default_engine),
    .credit_limit       (credit_limit),
    .close_margin       (close_margin),
    .max_batch          (max_batch),
    .bud_req_valid      (bud_req_valid),
    .bud_req_ready      (bud_req_ready),
    .bud_req_write      (bud_req_write),
    .bud_req_addr       (bud_req_addr),
    .bud_req_data       (bud_req_data),
    .bud_rsp_valid      (bud_rsp_valid),
    .bud_rsp_data       (bud_rsp_data),
    .ev_accepted        (events[0]),
    .ev_issued          (events[1]),
    .ev_closed_size     (events[2]),
    .ev_closed_deadline (events[3]),
    .ev_closed_evicted  (events[4]),
    .ev_framing_error   (events[5]),
    .ev_no_engine       (events[6]),
    .now                (now),
    .now_load           (now_load),
    .now_load_time      (now_load_time)
  );

  // Time base stand-in: holds still except for a preset
  always @(posedge clk) begin
    if (now_load === 1'b1) now <= now_load_time;
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%t %s", $time, message);
  endtask

  // ==========================================================================
  // Budget table stand-in
  // ==========================================================================

  // One response for every accepted request, after 0 to bud_latency cycles.
  // Its table returns to the default budget on reset, as the sweep does.
  logic [BUDGET_W-1:0] budget_table [256];
  int                  bud_latency = 3;
  int                  bud_stall_pct = 25;
  int                  bud_delay;
  logic                bud_busy;
  logic [BUDGET_W-1:0] bud_hold;

  bit                  bud_armed = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      bud_armed = 1'b1;
    end
    if (rst || !bud_armed) begin
      for (int i = 0; i < 256; i++) begin
        budget_table[i] = DEFAULT_BUDGET;
      end
      bud_busy      <= 1'b0;
      bud_req_ready <= 1'b0;
      bud_rsp_valid <= 1'b0;
      bud_rsp_data  <= '0;
    end else begin
      bud_rsp_valid <= 1'b0;
      bud_req_ready <= $urandom_range(99) >= bud_stall_pct;
      if (bud_busy) begin
        if (bud_delay == 0) begin
          bud_rsp_valid <= 1'b1;
          bud_rsp_data  <= bud_hold;
          bud_busy      <= 1'b0;
        end else begin
          bud_delay <= bud_delay - 1;
        end
      end
      if (bud_req_valid && bud_req_ready) begin
        if (bud_busy) begin
          fail("budget request while a response is outstanding");
        end
        if (bud_req_write) begin
          budget_table[bud_req_addr] = bud_req_data;
        end
        bud_hold  <= budget_table[bud_req_addr];
        bud_delay <= $urandom_range(bud_latency);
        bud_busy  <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Register model
  // ==========================================================================

  logic [7:0]          model_cap [ALGORITHMS];
  logic [2:0]          model_default;
  logic [4:0]          model_credit [ENGINES];
  logic [15:0]         model_margin [CLASSES];
  logic [3:0]          model_batch;
  logic [BUDGET_W-1:0] model_budget [256];
  logic [31:0]         model_count [7];
  logic [TIME_W-1:0]   model_now = '0;

  task automatic model_reset();
    for (int i = 0; i < ALGORITHMS; i++) model_cap[i] = DEFAULT_CAP;
    for (int i = 0; i < ENGINES; i++) model_credit[i] = DEFAULT_CREDITS;
    for (int i = 0; i < CLASSES; i++) model_margin[i] = DEFAULT_MARGIN;
    for (int i = 0; i < 256; i++) model_budget[i] = DEFAULT_BUDGET;
    for (int i = 0; i < 7; i++) model_count[i] = '0;
    model_default = '0;
    model_batch   = DEFAULT_BATCH;
  endtask

  function automatic logic [31:0] clamp(input logic [31:0] value, input int high);
    if (value == 0) return 1;
    if (value > 32'(high)) return 32'(high);
    return value;
  endfunction

  // Expected response of a frame, applied in transfer order
  function automatic logic [63:0] model_apply(input logic [63:0] frame);
    logic        write  = frame[FRAME_WRITE];
    logic [15:0] addr   = frame[FRAME_ADDR_LSB +: 16];
    logic [31:0] data   = frame[31:0];
    logic        served = 1'b1;
    logic [31:0] value  = '0;
    logic [63:0] result = frame;

    if (addr <= 16'h00FF) begin
      if (write) model_budget[addr[7:0]] = data[BUDGET_W-1:0];
      value = 32'(model_budget[addr[7:0]]);
    end else if (addr >= 16'h0100 && addr <= 16'h010F) begin
      if (write) model_cap[addr[3:0]] = data[7:0];
      value = 32'(model_cap[addr[3:0]]);
    end else if (addr == 16'h0110) begin
      if (write) model_default = data[2:0];
      value = 32'(model_default);
    end else if (addr >= 16'h0118 && addr <= 16'h011F) begin
      if (write) model_credit[addr[2:0]] = 5'(clamp(data, 16));
      value = 32'(model_credit[addr[2:0]]);
    end else if (addr >= 16'h0120 && addr <= 16'h0123) begin
      if (write) model_margin[addr[1:0]] = data[15:0];
      value = 32'(model_margin[addr[1:0]]);
    end else if (addr == 16'h0124) begin
      if (write) model_batch = 4'(clamp(data, 8));
      value = 32'(model_batch);
    end else if (addr >= 16'h0200 && addr <= 16'h0206) begin
      value = model_count[addr[2:0]];
    end else if (addr == 16'h0207) begin
      if (write) model_now = data[TIME_W-1:0];
      value = 32'(model_now);
    end else begin
      served = 1'b0;
    end

    result[FRAME_SERVED] = served;
    if (served && !write) result[31:0] = value;
    return result;
  endfunction

  function automatic logic [63:0] frame_of(input logic write, input logic [15:0] addr,
                                           input logic [31:0] data);
    return {write, 1'b0, 14'd0, addr, data};
  endfunction

  // ==========================================================================
  // Ring driver and receiver
  // ==========================================================================

  // Frames in flight at a reset may still leave in order while the reset
  // takes effect (eight ring_clk cycles are allowed for it), or be lost.
  // Once both pins are high and the sweep has ended, none may appear.

  logic [63:0] send_queue [$];
  logic [63:0] expect_queue [$];
  int          gap_pct = 20;
  int          stall_pct = 20;
  int          long_stall = 0;
  bit          window = 1'b0;
  int          window_age = 0;
  int          received = 0;
  int          lost = 0;
  int          ready_low_seen = 0;
  bit          verbose = 1'b0;
  int          cycle = 0;
  int          transfers = 0;
  int          first_transfer = 0;
  int          last_transfer = 0;

  always @(posedge ring_clk) begin
    cycle++;
    if (window) begin
      window_age++;
    end
    if (window && window_age > 8 && rst_n && ring_rst_n && init_done) begin
      lost += expect_queue.size();
      expect_queue.delete();
      window = 1'b0;
    end
    if (armed && ring_in_valid && ring_in_ready) begin
      if (transfers == 0) first_transfer = cycle;
      last_transfer = cycle;
      transfers++;
      expect_queue.push_back(model_apply(ring_in_data));
      void'(send_queue.pop_front());
    end
    if (!ring_in_valid || ring_in_ready) begin
      if (armed && send_queue.size() > 0 && $urandom_range(99) >= gap_pct) begin
        ring_in_valid <= 1'b1;
        ring_in_data  <= send_queue[0];
      end else begin
        ring_in_valid <= 1'b0;
      end
    end
    if (ring_in_valid && !ring_in_ready && rst_n && ring_rst_n) begin
      ready_low_seen++;
    end
  end

  always @(posedge ring_clk) begin
    if (armed && ring_out_valid && ring_out_ready) begin
      received++;
      if (expect_queue.size() == 0) begin
        fail($sformatf("unexpected frame %h", ring_out_data));
      end else if (ring_out_data !== expect_queue[0]) begin
        fail($sformatf("frame %h, expected %h", ring_out_data, expect_queue[0]));
        void'(expect_queue.pop_front());
      end else begin
        void'(expect_queue.pop_front());
      end
    end
    if (long_stall > 0) begin
      long_stall--;
      ring_out_ready <= 1'b0;
    end else begin
      ring_out_ready <= $urandom_range(99) >= stall_pct;
    end
  end

  // ==========================================================================
  // Reset checks
  // ==========================================================================

  // From a few ring_clk cycles after either reset pin falls until both pins
  // are high and the sweep has ended, the port must neither accept nor
  // offer a frame. The margin covers the synchronizers on both sides.
  // The port is ignored until the power-up reset has acted (armed).
  int settle = 0;
  bit armed  = 1'b0;

  always @(posedge ring_clk) begin
    if (!rst_n || !ring_rst_n || !init_done) begin
      if (settle < 1000) settle++;
      if (settle > 6) begin
        armed = 1'b1;
        if (ring_in_ready !== 1'b0) fail("ring_in_ready high in reset");
        if (ring_out_valid !== 1'b0) fail("ring_out_valid high in reset");
      end
    end else begin
      settle = 0;
    end
  end


  // ==========================================================================
  // Utilities
  // ==========================================================================

  task automatic send(input logic write, input logic [15:0] addr, input logic [31:0] data);
    send_queue.push_back(frame_of(write, addr, data));
  endtask

  task automatic drain(input string step);
    int cycles = 0;
    if (verbose) $display("%t step %s", $time, step);
    while ((send_queue.size() > 0 || ring_in_valid || expect_queue.size() > 0) && cycles < 20000) begin
      @(posedge ring_clk);
      cycles++;
    end
    if (cycles >= 20000) begin
      fail($sformatf("%s: ring did not drain (%0d to send, %0d expected)", step,
                     send_queue.size(), expect_queue.size()));
      send_queue.delete();
      expect_queue.delete();
    end
    repeat (4) @(posedge ring_clk);
  endtask

  task automatic read_all_registers();
    for (int i = 0; i < ALGORITHMS; i++) send(1'b0, 16'h0100 + 16'(i), $urandom());
    send(1'b0, 16'h0110, 32'd0);
    for (int i = 0; i < ENGINES; i++) send(1'b0, 16'h0118 + 16'(i), 32'd0);
    for (int i = 0; i < CLASSES; i++) send(1'b0, 16'h0120 + 16'(i), 32'd0);
    send(1'b0, 16'h0124, 32'd0);
    for (int i = 0; i < 8; i++) send(1'b0, 16'h0200 + 16'(i), 32'd0);
    for (int i = 0; i < 8; i++) send(1'b0, 16'($urandom_range(255)), 32'd0);
  endtask

  task automatic check_outputs(input string step);
    for (int i = 0; i < ALGORITHMS; i++) begin
      if (cap_mask[i] !== model_cap[i]) fail($sformatf("%s: cap_mask[%0d]", step, i));
    end
    for (int i = 0; i < ENGINES; i++) begin
      if (credit_limit[i] !== model_credit[i]) fail($sformatf("%s: credit_limit[%0d]", step, i));
    end
    for (int i = 0; i < CLASSES; i++) begin
      if (close_margin[i] !== model_margin[i]) fail($sformatf("%s: close_margin[%0d]", step, i));
    end
    if (default_engine !== model_default) fail($sformatf("%s: default_engine", step));
    if (bud_req_valid === 1'bx) fail($sformatf("%s: bud_req_valid unknown", step));
    if (now_load !== 1'b0) fail($sformatf("%s: now_load not low at rest", step));
    if (max_batch !== model_batch) fail($sformatf("%s: max_batch", step));
    for (int i = 0; i < 256; i++) begin
      if (budget_table[i] !== model_budget[i]) fail($sformatf("%s: budget[%0d]", step, i));
    end
  endtask

  function automatic logic [15:0] random_mapped();
    case ($urandom_range(6))
      0:       return 16'($urandom_range(255));
      1:       return 16'h0100 + 16'($urandom_range(15));
      2:       return 16'h0110;
      3:       return 16'h0118 + 16'($urandom_range(7));
      4:       return 16'h0120 + 16'($urandom_range(3));
      5:       return 16'h0124;
      default: return 16'h0200 + 16'($urandom_range(7));
    endcase
  endfunction

  function automatic logic [31:0] random_data();
    case ($urandom_range(5))
      0:       return 32'd0;
      1:       return 32'($urandom_range(20));
      2:       return 32'hFFFF_FFFF;
      default: return $urandom();
    endcase
  endfunction

  task automatic pulse_events(input int count, input logic [6:0] which);
    for (int n = 0; n < count; n++) begin
      @(posedge clk);
      events <= which;
      for (int i = 0; i < 7; i++) begin
        if (which[i]) model_count[i] = model_count[i] + 1;
      end
      @(posedge clk);
      events <= '0;
      repeat ($urandom_range(2)) @(posedge clk);
    end
  endtask

  task automatic open_window();
    window     = 1'b1;
    window_age = 0;
  endtask

  task automatic reads_in_flight(input int count);
    for (int n = 0; n < count; n++) begin
      send(1'b0, random_mapped(), 32'd0);
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Clamp edges and addresses outside the map
  logic [31:0] clamp_values [10] = '{32'd0, 32'd1, 32'd7, 32'd8, 32'd9, 32'd15,
                                      32'd16, 32'd17, 32'hFFFF_FFFF, 32'h0001_0008};
  logic [15:0] unmapped [14] = '{16'h0111, 16'h0115, 16'h0117, 16'h0125, 16'h01FF,
                                 16'h0180, 16'h0208, 16'h02FF, 16'h0300, 16'h1000,
                                 16'h8000, 16'hFFFF, 16'h0210, 16'h0128};

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    model_reset();

    // Power-up, a frame held on the port across the end of reset
    send(1'b0, 16'h0100, 32'd0);
    #40 ring_rst_n = 1'b1;
    open_window();
    #37 rst_n = 1'b1;
    drain("power-up");
    if (received != 1) fail("power-up: first frame not served");

    // Reset values
    read_all_registers();
    drain("reset values");
    check_outputs("reset values");

    // Random reads and writes of every class, with back-pressure
    for (int n = 0; n < 400; n++) begin
      send($urandom_range(1), random_mapped(), random_data());
    end
    drain("random access");
    check_outputs("random access");
    read_all_registers();
    drain("random readback");

    // Clamping of credit limits and maximum batch size
    foreach (clamp_values[i]) begin
      send(1'b1, 16'h0118 + 16'(i % 8), clamp_values[i]);
      send(1'b0, 16'h0118 + 16'(i % 8), 32'd0);
      send(1'b1, 16'h0124, clamp_values[i]);
      send(1'b0, 16'h0124, 32'd0);
    end
    drain("clamping");
    check_outputs("clamping");

    // Unmapped addresses return unchanged and change nothing
    foreach (unmapped[i]) begin
      send(1'b1, unmapped[i], $urandom());
      send(1'b0, unmapped[i], $urandom());
    end
    drain("unmapped");
    check_outputs("unmapped");
    read_all_registers();
    drain("unmapped readback");

    // Status counters and time; writes to the counters are served and
    // ignored, and a write to now presets it
    now = 24'h5A_C3E1;
    model_now = 24'h5A_C3E1;
    pulse_events(5, 7'b000_0001);
    pulse_events(9, 7'b000_0010);
    pulse_events(3, 7'b000_0100);
    pulse_events(4, 7'b000_1000);
    pulse_events(2, 7'b001_0000);
    pulse_events(1, 7'b010_0000);
    pulse_events(7, 7'b100_0000);
    pulse_events(6, 7'b111_1111);
    for (int n = 0; n < 20; n++) begin
      @(posedge clk);
      events <= 7'b000_0010;
      model_count[1] = model_count[1] + 1;
    end
    @(posedge clk);
    events <= '0;
    repeat (4) @(posedge clk);
    for (int i = 0; i < 8; i++) send(1'b1, 16'h0200 + 16'(i), $urandom());
    for (int i = 0; i < 8; i++) send(1'b0, 16'h0200 + 16'(i), 32'd0);
    drain("status");
    send(1'b1, 16'h0207, 32'hFFFF_FFFE);
    send(1'b0, 16'h0207, 32'd0);
    drain("time preset");
    if (now !== 24'hFF_FFFE) fail($sformatf("time preset: now %h, expected fffffe", now));

    // Sustained rate with no gaps and no back-pressure
    gap_pct = 0;
    stall_pct = 0;
    transfers = 0;
    for (int n = 0; n < 65; n++) send(1'b0, 16'h0120, 32'd0);
    drain("rate");
    $display("ring_cycles_per_frame %0.2f", real'(last_transfer - first_transfer) / 64.0);
    gap_pct = 20;
    stall_pct = 20;

    // Long stall on ring_out fills both FIFOs and the chain
    ready_low_seen = 0;
    long_stall = 200;
    gap_pct = 0;
    for (int n = 0; n < 30; n++) begin
      send($urandom_range(1), random_mapped(), random_data());
    end
    drain("stall");
    if (ready_low_seen == 0) fail("stall: ring_in_ready never fell");
    gap_pct = 20;
    check_outputs("stall");

    // ring_rst_n alone with frames in flight and a slow budget table
    // Late rounds hold a budget response past the end of the reset.
    for (int round = 0; round < 6; round++) begin
      bud_latency = round < 3 ? 20 : 150;
      gap_pct = 0;
      stall_pct = 30;
      reads_in_flight(40);
      repeat (8 + $urandom_range(30)) @(posedge ring_clk);
      #($urandom_range(4000) / 1000.0);
      open_window();
      ring_rst_n = 1'b0;
      repeat (round == 0 ? 2 : 2 + $urandom_range(5)) @(posedge ring_clk);
      #($urandom_range(4000) / 1000.0);
      ring_rst_n = 1'b1;
      drain("ring reset");
      bud_latency = 3;
      gap_pct = 20;
      stall_pct = 20;
      read_all_registers();
      drain("after ring reset");
      check_outputs("after ring reset");
    end

    // rst_n alone with frames in flight; configuration returns to defaults
    for (int round = 0; round < 4; round++) begin
      send(1'b1, 16'h0124, 32'd3);
      send(1'b1, 16'h0101, 32'h5A);
      send(1'b1, 16'h0011, 32'h123);
      drain("before reset");
      pulse_events(3, 7'b101_0101);
      bud_latency = 20;
      gap_pct = 0;
      reads_in_flight(40);
      repeat (8 + $urandom_range(30)) @(posedge ring_clk);
      #($urandom_range(4000) / 1000.0);
      open_window();
      rst_n = 1'b0;
      model_reset();
      repeat (round == 0 ? 2 : 2 + $urandom_range(10)) @(posedge clk);
      rst_n = 1'b1;
      drain("clk reset");
      bud_latency = 3;
      gap_pct = 20;
      read_all_registers();
      drain("after clk reset");
      check_outputs("after clk reset");
    end

    // Both resets, overlapping, released in either order
    for (int round = 0; round < 2; round++) begin
      reads_in_flight(20);
      repeat (10) @(posedge ring_clk);
      open_window();
      ring_rst_n = 1'b0;
      #7 rst_n = 1'b0;
      model_reset();
      #30;
      if (round == 0) begin
        ring_rst_n = 1'b1;
        #50 rst_n = 1'b1;
      end else begin
        rst_n = 1'b1;
        #300 ring_rst_n = 1'b1;
      end
      drain("both resets");
      read_all_registers();
      drain("after both resets");
      check_outputs("after both resets");
    end

    $display("frames received %0d, lost at resets %0d", received, lost);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $error("watchdog");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
