// ----------------------------------------------------------------------------
// block_lockstep_tb.sv : release 2.0 and the grade at their ports
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module block_lockstep_tb;
  import dispatcher_pkg::*;

  localparam real CLK_PERIOD_NS   = 0.833;
  localparam int  PHASE_CYCLES    = 8000;
  localparam int  KEY_POOL        = 16;
  localparam int  QUIET_EVERY     = 40000;
  localparam int  QUIET_LIMIT     = 60000;
  localparam int  REG_NOW         = 16'h0207;

  // ==========================================================================
  // Length, seed and random streams
  // ==========================================================================

  longint unsigned cycles;
  int unsigned     seed;
  bit              now_in_traffic;

  // One xorshift stream for each clock domain, so that a seed gives the same
  // traffic whatever order a simulator runs the domains' processes in.
  int unsigned clk_rng;
  int unsigned ring_rng;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 100000;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    now_in_traffic = $test$plusargs("now_in_traffic");
    clk_rng  = seed * 32'h9E37_79B9 + 32'h6A09_E667;
    ring_rng = seed * 32'h85EB_CA6B + 32'hBB67_AE85;
  end

  function automatic int unsigned step(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned rnd();
    return step(clk_rng);
  endfunction

  function automatic int unsigned ring_rnd();
    return step(ring_rng);
  endfunction

  function automatic int urange(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic int ring_urange(int low, int high);
    return low + int'(ring_rnd() % (high - low + 1));
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    #0.1;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  // ring_clk moves between 185 and 217 MHz, so its edges sweep across every
  // phase of clk.
  initial begin
    #1.37;
    forever #(real'(ring_urange(2300, 2700)) / 1000.0) ring_clk = ~ring_clk;
  end

  longint unsigned cycle;
  longint unsigned ring_cycle;

  initial begin
    cycle      = 0;
    ring_cycle = 0;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // ==========================================================================
  // Both levels
  // ==========================================================================

  logic         rst_n;
  logic         ring_rst_n;
  logic         sq_valid;
  logic [255:0] sq_data;
  logic         sq_last;
  logic [7:0]   crd_return;
  logic         ring_in_valid;
  logic [63:0]  ring_in_data;
  logic         ring_out_ready;
  logic         scan_en;
  logic [16:0]  scan_in;

  typedef struct packed {
    logic         sq_ready;
    logic         iss_valid;
    logic [2:0]   iss_engine;
    logic [255:0] iss_data;
    logic         iss_beat;
    logic         iss_batch_end;
    logic [1:0]   iss_class;
    logic [23:0]  iss_deadline;
    logic         ring_in_ready;
    logic         ring_out_valid;
    logic [63:0]  ring_out_data;
    logic [16:0]  scan_out;
  } ports_t;

  ports_t r20;
  ports_t g12;

  dispatcher_r20 level_r20 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .sq_valid       (sq_valid),
    .sq_ready       (r20.sq_ready),
    .sq_data        (sq_data),
    .sq_last        (sq_last),
    .iss_valid      (r20.iss_valid),
    .iss_engine     (r20.iss_engine),
    .iss_data       (r20.iss_data),
    .iss_beat       (r20.iss_beat),
    .iss_batch_end  (r20.iss_batch_end),
    .iss_class      (r20.iss_class),
    .iss_deadline   (r20.iss_deadline),
    .crd_return     (crd_return),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (r20.ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (r20.ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (r20.ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (r20.scan_out)
  );

  dispatcher level_g12 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .sq_valid       (sq_valid),
    .sq_ready       (g12.sq_ready),
    .sq_data        (sq_data),
    .sq_last        (sq_last),
    .iss_valid      (g12.iss_valid),
    .iss_engine     (g12.iss_engine),
    .iss_data       (g12.iss_data),
    .iss_beat       (g12.iss_beat),
    .iss_batch_end  (g12.iss_batch_end),
    .iss_class      (g12.iss_class),
    .iss_deadline   (g12.iss_deadline),
    .crd_return     (crd_return),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (g12.ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (g12.ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (g12.ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (g12.scan_out)
  );

  // ==========================================================================
  // Compare
  // ==========================================================================

  // Every output is compared after every edge of either clock, during reset
  // too, whether or not its valid is high.
  int differences = 0;

  function automatic void compare_port(string name, logic [255:0] value_r20, logic [255:0] value_g12,
                                       string edge_name);
    if (value_r20 !== value_g12) begin
      $display("DROPIN FAIL block cycle %0d (%s): %s 2.0 %0h grade %0h", cycle, edge_name, name,
               value_r20, value_g12);
      differences++;
    end
  endfunction

  function automatic void compare(string edge_name);
    compare_port("sq_ready",       r20.sq_ready,       g12.sq_ready,       edge_name);
    compare_port("iss_valid",      r20.iss_valid,      g12.iss_valid,      edge_name);
    compare_port("iss_engine",     r20.iss_engine,     g12.iss_engine,     edge_name);
    compare_port("iss_data",       r20.iss_data,       g12.iss_data,       edge_name);
    compare_port("iss_beat",       r20.iss_beat,       g12.iss_beat,       edge_name);
    compare_port("iss_batch_end",  r20.iss_batch_end,  g12.iss_batch_end,  edge_name);
    compare_port("iss_class",      r20.iss_class,      g12.iss_class,      edge_name);
    compare_port("iss_deadline",   r20.iss_deadline,   g12.iss_deadline,   edge_name);
    compare_port("ring_in_ready",  r20.ring_in_ready,  g12.ring_in_ready,  edge_name);
    compare_port("ring_out_valid", r20.ring_out_valid, g12.ring_out_valid, edge_name);
    compare_port("ring_out_data",  r20.ring_out_data,  g12.ring_out_data,  edge_name);
    compare_port("scan_out",       r20.scan_out,       g12.scan_out,       edge_name);
    if (differences > 0) begin
      $display("DROPIN FAIL block: %0d ports differ in cycle %0d of %0d, seed %0d", differences, cycle, cycles, seed);
      $fatal(1);
    end
  endfunction

  always @(negedge clk)
    compare("clk");

  always @(negedge ring_clk)
    compare($sformatf("ring_clk cycle %0d", ring_cycle));

  // ==========================================================================
  // Quiet windows
  // ==========================================================================

  // A ring write of now is allowed only while the block holds no
  // descriptor. Every QUIET_EVERY cycles the source stops, credits flow,
  // max_batch is written as 1 so that every open batch closes, and once the
  // last accepted descriptor has left, now is written with a value near a
  // carry of the time compares and max_batch is restored.
  bit quiet;
  bit quiet_drained;
  int quiet_windows;
  int quiet_drains;
  int now_writes;

  initial begin
    quiet         = 1'b0;
    quiet_drained = 1'b0;
    quiet_windows = 0;
    quiet_drains  = 0;
    now_writes    = 0;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  int clk_resets  = 0;
  int ring_resets = 0;

  // The RTL's assertions wait for the first edges of power-on, because a
  // two-state simulator starts the reset synchronizers out of reset. With
  // now_in_traffic they stay off, since the head buffers' order checks do
  // not hold across a load of now while batches are held, which the
  // interface does not allow.
  initial begin
    $assertoff;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #0.05;
    if (!now_in_traffic)
      $asserton;
    #20;
    ring_rst_n = 1'b1;
    #3.3;
    rst_n      = 1'b1;
  end

  // rst_n falls at any point of a clk cycle and lasts 2 to 40 cycles.
  initial begin
    #30;
    forever begin
      repeat (urange(5000, 60000)) @(posedge clk);
      if (!quiet) begin
        #(CLK_PERIOD_NS * real'(urange(5, 95)) / 100.0);
        rst_n = 1'b0;
        clk_resets++;
        repeat (urange(2, 40)) @(posedge clk);
        #(CLK_PERIOD_NS * real'(urange(5, 95)) / 100.0);
        rst_n = 1'b1;
      end
    end
  end

  // ring_rst_n falls at any point of a ring_clk cycle and lasts 2 to 8
  // cycles.
  initial begin
    #30;
    forever begin
      repeat (ring_urange(500, 12000)) @(posedge ring_clk);
      if (!quiet) begin
        #(real'(ring_urange(100, 2300)) / 1000.0);
        ring_rst_n = 1'b0;
        ring_resets++;
        repeat (ring_urange(2, 8)) @(posedge ring_clk);
        #(real'(ring_urange(100, 2300)) / 1000.0);
        ring_rst_n = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Ingress source
  // ==========================================================================

  // Phases of PHASE_CYCLES in turn: mixed keys, back-to-back descriptors,
  // four keys for full batches, a new key on every descriptor for
  // evictions, and sparse traffic. The offer rates are per mille.
  localparam int PHASES = 5;

  int offer_rate[PHASES] = '{600, 1000, 1000, 850, 200};
  int key_choice[PHASES] = '{KEY_POOL, KEY_POOL, 4, 0, KEY_POOL};

  logic [KEY_W-1:0] key_pool [KEY_POOL];
  logic [255:0]     next_beat;
  bit               beat_one_due;
  int               phase;
  int               framing_beats = 0;

  initial begin
    sq_valid     = 1'b0;
    sq_data      = '0;
    sq_last      = 1'b0;
    beat_one_due = 1'b0;
    #0.05;
    for (int k = 0; k < KEY_POOL; k++)
      key_pool[k] = KEY_W'(rnd());
  end

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int word = 0; word < 8; word++)
      beat[32 * word +: 32] = rnd();
    return beat;
  endfunction

  function automatic logic [255:0] header_beat();
    logic [255:0]     beat;
    logic [KEY_W-1:0] key;
    if (key_choice[phase] == 0)
      key = KEY_W'(rnd());
    else
      key = key_pool[urange(0, key_choice[phase] - 1)];
    beat = random_beat();
    beat[HDR_CLASS_LSB +: CLASS_W] = key[KEY_W-1 -: CLASS_W];
    beat[HDR_ALG_LSB +: ALG_W]     = key[DICT_W +: ALG_W];
    beat[HDR_DICT_LSB +: DICT_W]   = key[DICT_W-1:0];
    return beat;
  endfunction

  // A beat offered is held until taken. One is always offered in reset, so
  // the first cycle that sq_ready rises after a reset takes it. One beat in
  // 200 breaks the framing.
  always @(posedge clk) begin
    logic last;
    phase = int'((cycle / PHASE_CYCLES) % PHASES);
    if (!(sq_valid && !r20.sq_ready)) begin
      if (quiet && !beat_one_due) begin
        sq_valid <= 1'b0;
      end else if (int'(rnd() % 1000) < offer_rate[phase] || beat_one_due || !rst_n) begin
        if (rnd() % 200 == 0) begin
          last = !beat_one_due;
          sq_data <= random_beat();
          framing_beats++;
        end else begin
          last = beat_one_due;
          sq_data <= beat_one_due ? random_beat() : header_beat();
        end
        sq_valid <= 1'b1;
        sq_last  <= last;
        beat_one_due = !last;
      end else begin
        sq_valid <= 1'b0;
      end
    end
  end

  // Descriptors accepted and issued, counted at 2.0's ports by the framing
  // rules, for the quiet windows and the summary
  longint unsigned accepted = 0;
  longint unsigned issued = 0;
  longint unsigned batches = 0;
  bit              beat_zero_held = 1'b0;
  int              held = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_zero_held = 1'b0;
      held = 0;
    end else begin
      if (sq_valid && r20.sq_ready) begin
        if (sq_last && beat_zero_held) begin
          accepted++;
          held++;
        end
        beat_zero_held = !sq_last;
      end
      if (r20.iss_valid && r20.iss_beat) begin
        issued++;
        held--;
      end
      batches += longint'(r20.iss_valid && r20.iss_batch_end);
    end
  end

  // ==========================================================================
  // Engines
  // ==========================================================================

  // Each engine returns a credit for every descriptor it received, at its
  // own rate, and stops returning them for up to 3,000 cycles at a time.
  // Its queue is reset with the block, and returns in reset are noise that
  // the block must ignore.
  int pending[ENGINES];
  int return_rate[ENGINES];
  int stall_left[ENGINES];
  int credit_stalls = 0;

  initial begin
    crd_return = '0;
    for (int e = 0; e < ENGINES; e++) begin
      pending[e]     = 0;
      return_rate[e] = 1000;
      stall_left[e]  = 0;
    end
  end

  always @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (!rst_n)
        pending[e] = 0;
      else if (r20.iss_valid && r20.iss_beat && int'(r20.iss_engine) == e)
        pending[e]++;

      if (rnd() % 4000 == 0)
        return_rate[e] = urange(200, 1000);
      if (stall_left[e] > 0) begin
        stall_left[e]--;
      end else if (rnd() % 6000 == 0 && !quiet) begin
        stall_left[e] = urange(10, 3000);
        credit_stalls++;
      end
      if (quiet)
        stall_left[e] = 0;

      crd_return[e] <= 1'b0;
      if (!rst_n) begin
        crd_return[e] <= rnd() % 4 == 0;
      end else if (pending[e] > 0 && stall_left[e] == 0 && (quiet || int'(rnd() % 1000) < return_rate[e])) begin
        crd_return[e] <= 1'b1;
        pending[e]--;
      end
    end
  end

  // ==========================================================================
  // Ring master
  // ==========================================================================

  // Frames of every kind are offered on ring_in and held until taken,
  // across a reset too. Responses are taken when ring_out_ready is high,
  // which drops for runs of cycles.
  logic [63:0] frame_queue[$];
  int          frames_sent = 0;
  int          ready_rate  = 800;

  assign scan_en = 1'b0;

  initial begin
    ring_in_valid  = 1'b0;
    ring_in_data   = '0;
    ring_out_ready = 1'b0;
    scan_in        = '0;
  end

  always @(posedge clk)
    scan_in <= 17'(rnd());

  function automatic logic [63:0] frame(bit write, int address, int data);
    logic [63:0] value;
    value = '0;
    value[FRAME_WRITE] = write;
    value[FRAME_ADDR_LSB +: RING_ADDR_W] = RING_ADDR_W'(address);
    value[31:0] = data;
    return value;
  endfunction

  // Budgets stay below 2,000 ticks but for one write in 50, so that the
  // quiet windows drain in a few thousand cycles.
  function automatic logic [63:0] random_frame();
    int kind;
    kind = ring_urange(0, 99);
    if (kind < 25)
      return frame(1, ring_urange(0, 255), ring_urange(0, 49) == 0 ? int'(ring_rnd()) : ring_urange(0, 2000));
    if (kind < 33)
      return frame(1, 16'h0100 + ring_urange(0, 15), ring_urange(0, 5) == 0 ? 0 : int'(ring_rnd()));
    if (kind < 36)
      return frame(1, 16'h0110, int'(ring_rnd()));
    if (kind < 46)
      return frame(1, 16'h0118 + ring_urange(0, 7), ring_urange(0, 40));
    if (kind < 54)
      return frame(1, 16'h0120 + ring_urange(0, 3), ring_urange(0, 9) == 0 ? int'(ring_rnd()) : ring_urange(0, 400));
    if (kind < 60)
      return frame(1, 16'h0124, ring_urange(0, 15));
    if (kind < 64)
      return frame(1, 16'h0200 + ring_urange(0, 6), int'(ring_rnd()));
    if (kind < 67)
      return frame(ring_urange(0, 1), ring_urange(16'h0125, 16'hFFFF), int'(ring_rnd()));
    if (kind < 70 && now_in_traffic)
      return frame(1, REG_NOW, int'(ring_rnd()));
    return frame(0, ring_urange(0, 16'h0207), 0);
  endfunction

  always @(posedge ring_clk) begin
    if (ring_in_valid && r20.ring_in_ready) begin
      void'(frame_queue.pop_front());
      frames_sent++;
      now_writes += int'(ring_in_data[FRAME_WRITE] && ring_in_data[FRAME_ADDR_LSB +: RING_ADDR_W] == REG_NOW);
    end

    if (frame_queue.size() == 0 && !quiet && (ring_urange(0, 99) < 30 || !ring_rst_n || !rst_n))
      frame_queue.push_back(random_frame());
    if (!(ring_in_valid && !r20.ring_in_ready)) begin
      ring_in_valid <= frame_queue.size() > 0;
      if (frame_queue.size() > 0)
        ring_in_data <= frame_queue[0];
    end

    if (ring_urange(0, 999) == 0)
      ready_rate = ring_urange(0, 4) == 0 ? 0 : ring_urange(300, 1000);
    ring_out_ready <= quiet || ring_urange(0, 999) < ready_rate;
  end

  // Values of now just below a carry that a deadline compare sees
  function automatic int near_carry();
    int carries[5] = '{24'hFFFFFF, 24'h7FFFFF, 24'h3FFFFF, 24'h1FFFFF, 24'hFFFF};
    return (carries[ring_urange(0, 4)] - ring_urange(0, 3000)) & 24'hFFFFFF;
  endfunction

  // Every frame returns within 64 ring_clk cycles while ring_out_ready is
  // high, so the ring is settled 100 cycles after the last one is taken.
  task automatic ring_settle();
    @(posedge ring_clk);
    while (frame_queue.size() > 0 || ring_in_valid)
      @(posedge ring_clk);
    repeat (100) @(posedge ring_clk);
  endtask

  // Quiet window
  initial begin
    #40;
    forever begin
      repeat (QUIET_EVERY) @(posedge clk);
      quiet = 1'b1;
      quiet_windows++;
      ring_settle();
      frame_queue.push_back(frame(1, 16'h0124, 1));
      fork
        begin
          ring_settle();
          wait (held == 0);
          repeat (64) @(posedge clk);
          quiet_drained = (held == 0);
        end
        begin
          repeat (QUIET_LIMIT) @(posedge clk);
        end
      join_any
      disable fork;
      if (quiet_drained) begin
        frame_queue.push_back(frame(1, REG_NOW, near_carry()));
        quiet_drains++;
      end
      frame_queue.push_back(frame(1, 16'h0124, ring_urange(1, 8)));
      ring_settle();
      quiet_drained = 1'b0;
      quiet = 1'b0;
    end
  end

  // ==========================================================================
  // Length and summary
  // ==========================================================================

  // Reach inside 2.0, read for the summary only
  longint unsigned stopped_cycles = 0;
  longint unsigned evictions      = 0;
  int              fewest_free    = 64;
  int              deepest_heap   = 0;
  int              heap_count[CLASSES];

  for (genvar c = 0; c < CLASSES; c++) begin : g_heap_count
    assign heap_count[c] = int'(level_r20.u_batch_order.g_class[c].heap_count);
  end

  always @(posedge clk) begin
    stopped_cycles += longint'(|level_r20.u_time_base.hold);
    evictions      += longint'(level_r20.ev_closed_evicted);
    if (rst_n && int'(level_r20.u_open_batch_table.free_count) < fewest_free)
      fewest_free = int'(level_r20.u_open_batch_table.free_count);
    for (int c = 0; c < CLASSES; c++)
      if (heap_count[c] > deepest_heap)
        deepest_heap = heap_count[c];
  end

  initial begin
    wait (cycle == cycles);
    @(negedge clk);
    $display("block: %0d descriptors accepted, %0d issued in %0d batches, %0d framing breaks",
             accepted, issued, batches, framing_beats);
    $display("block: %0d ring frames taken, %0d clk resets, %0d ring resets, %0d credit stalls",
             frames_sent, clk_resets, ring_resets, credit_stalls);
    $display("block: %0d quiet windows, %0d drained, %0d writes of now taken, %0d cycles with a class time stopped",
             quiet_windows, quiet_drains, now_writes, stopped_cycles);
    $display("block: %0d evictions, %0d free slots at fewest, %0d batches in one heap at most",
             evictions, fewest_free, deepest_heap);
    $display("DROPIN PASS block: %0d cycles compared, seed %0d", cycle, seed);
    $finish;
  end

endmodule
