// ----------------------------------------------------------------------------
// dispatcher_env.sv : drivers, monitors and runs of the dispatcher testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module dispatcher_env
  import dispatcher_pkg::*;
  import dispatcher_tb_pkg::*;
(
  output logic         clk,
  output logic         rst_n,
  output logic         ring_clk,
  output logic         ring_rst_n,
  output logic         sq_valid,
  input  logic         sq_ready,
  output logic [255:0] sq_data,
  output logic         sq_last,
  input  logic         iss_valid,
  input  logic [2:0]   iss_engine,
  input  logic [255:0] iss_data,
  input  logic         iss_beat,
  input  logic         iss_batch_end,
  input  logic [1:0]   iss_class,
  input  logic [23:0]  iss_deadline,
  output logic [7:0]   crd_return,
  output logic         ring_in_valid,
  input  logic         ring_in_ready,
  output logic [63:0]  ring_in_data,
  input  logic         ring_out_valid,
  output logic         ring_out_ready,
  input  logic [63:0]  ring_out_data,
  output logic         scan_en,
  output logic [16:0]  scan_in,
  input  logic [16:0]  scan_out
);

  // ==========================================================================
  // Run control
  // ==========================================================================

  string     test;
  int        seed;
  int        max_cycles;
  real       period_ns;
  scoreboard sb;
  int        cyc;
  bit        run_done;
  int        trace_from;
  int        trace_to;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 60000;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = NEVER;
    if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = NEVER;
    sb = new(test, max_cycles);
  end

  // xorshift, so that stimulus is the same in every simulator
  int unsigned rng;

  function automatic int unsigned rnd();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int urange(int lo, int hi);
    return lo + int'(rnd() % (hi - lo + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 0;
    #0.1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 0;
    #1.37;
    forever #2.5 ring_clk = ~ring_clk;
  end

  assign scan_en = 1'b0;
  assign scan_in = '0;

  always @(posedge clk) cyc <= cyc + 1;

  initial cyc = 0;

  // ==========================================================================
  // Reset tracking
  // ==========================================================================

  // phase 0 running, 1 in rst_n, 2 sweep after rst_n
  int phase;
  int rst_fall_t;
  int rst_release_t;
  int ready_rise_t;

  initial begin
    phase = 1;
    rst_fall_t = 0;
    rst_release_t = NEVER;
    ready_rise_t = NEVER;
  end

  // ==========================================================================
  // Ingress source
  // ==========================================================================

  typedef struct {
    logic [255:0] data;
    logic         last;
  } sq_beat_t;

  sq_beat_t src_q[$];
  int       src_gap_pct;
  int       serial_next;
  int       src_offered;

  initial begin
    sq_valid = 0;
    sq_data  = '0;
    sq_last  = 0;
    src_gap_pct = 0;
    serial_next = 1;
  end

  function automatic logic [255:0] random_beat();
    logic [255:0] b;
    for (int i = 0; i < 8; i++) b[32*i +: 32] = rnd();
    return b;
  endfunction

  function automatic logic [255:0] make_beat0(int tenant, int cls, int alg, int dict, int serial);
    logic [255:0] b;
    b = random_beat();
    b[HDR_TENANT_LSB +: TENANT_W] = TENANT_W'(tenant);
    b[HDR_CLASS_LSB +: CLASS_W]   = CLASS_W'(cls);
    b[HDR_ALG_LSB +: ALG_W]       = ALG_W'(alg);
    b[HDR_DICT_LSB +: DICT_W]     = DICT_W'(dict);
    b[95:64] = serial;
    return b;
  endfunction

  function automatic void push_beat(logic [255:0] data, logic last);
    sq_beat_t s;
    s.data = data;
    s.last = last;
    src_q.push_back(s);
  endfunction

  function automatic void push_desc(int tenant, int cls, int alg, int dict);
    logic [255:0] b1;
    push_beat(make_beat0(tenant, cls, alg, dict, serial_next), 1'b0);
    b1 = random_beat();
    b1[95:64] = serial_next;
    push_beat(b1, 1'b1);
    serial_next++;
    src_offered++;
  endfunction

  always @(posedge clk) begin
    if (sq_valid && sq_ready && src_q.size() > 0) void'(src_q.pop_front());
    if (sq_valid && !sq_ready && src_q.size() > 0) begin
      sq_data <= src_q[0].data;
      sq_last <= src_q[0].last;
    end else if (src_q.size() > 0 && !chance(src_gap_pct)) begin
      sq_valid <= 1;
      sq_data  <= src_q[0].data;
      sq_last  <= src_q[0].last;
    end else begin
      sq_valid <= 0;
    end
  end

  // ==========================================================================
  // Engine sinks
  // ==========================================================================

  localparam int CREDIT_PROMPT = 0;
  localparam int CREDIT_HOLD   = 1;
  localparam int CREDIT_RANDOM = 2;

  int sink_q[int][$];
  int credit_mode[8];
  int credit_pct;
  int credit_delay;
  bit credit_noise;

  initial begin
    crd_return = 0;
    credit_pct = 50;
    credit_delay = 2;
    credit_noise = 0;
    for (int e = 0; e < 8; e++) begin
      credit_mode[e] = CREDIT_PROMPT;
      sink_q[e] = {};
    end
  end

  function automatic void set_credits(int mode);
    for (int e = 0; e < 8; e++) credit_mode[e] = mode;
  endfunction

  always @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      crd_return[e] <= 1'b0;
      if (credit_noise) begin
        crd_return[e] <= chance(30);
      end else if (sink_q[e].size() > 0 && cyc - sink_q[e][0] >= credit_delay) begin
        if (credit_mode[e] == CREDIT_PROMPT || (credit_mode[e] == CREDIT_RANDOM && chance(credit_pct))) begin
          crd_return[e] <= 1'b1;
          void'(sink_q[e].pop_front());
        end
      end
    end
  end

  // ==========================================================================
  // Clock-domain monitor
  // ==========================================================================

  int  ingress_stall_run;
  int  ingress_stall_max;
  int  held_max;
  bit  check_x;

  initial begin
    check_x = 0;
    ingress_stall_run = 0;
    ingress_stall_max = 0;
    held_max = 0;
  end

  always @(posedge clk) begin
    // reset edges
    if (!rst_n && phase != 1) begin
      phase      = 1;
      rst_fall_t = cyc;
      sb.reset_begin(cyc);
      for (int e = 0; e < 8; e++) sink_q[e].delete();
    end else if (rst_n && phase == 1) begin
      phase         = 2;
      rst_release_t = cyc;
      ready_rise_t  = NEVER;
      sb.reset_end(cyc);
    end

    // reset and sweep: ports closed
    if (phase == 1 && cyc >= rst_fall_t + SYNC_CYCLES) begin
      if (sq_ready !== 1'b0)  sb.fail("reset_ports", $sformatf("cycle %0d: sq_ready=%b during rst_n", cyc, sq_ready));
      if (iss_valid !== 1'b0) sb.fail("reset_ports", $sformatf("cycle %0d: iss_valid=%b during rst_n", cyc, iss_valid));
    end
    if (phase == 2) begin
      if (cyc < rst_release_t + SWEEP_CYCLES) begin
        if (sq_ready !== 1'b0)  sb.fail("reset_ports", $sformatf("cycle %0d: sq_ready=%b in the sweep, %0d cycles after rst_n rose", cyc, sq_ready, cyc - rst_release_t));
        if (iss_valid !== 1'b0) sb.fail("reset_ports", $sformatf("cycle %0d: iss_valid=%b in the sweep", cyc, iss_valid));
      end else if (sq_ready === 1'b1) begin
        phase = 0;
        ready_rise_t = cyc;
      end else if (cyc == rst_release_t + SWEEP_CYCLES + READY_SLACK) begin
        sb.fail("reset_ports", $sformatf("cycle %0d: sq_ready still low %0d cycles after rst_n rose", cyc, cyc - rst_release_t));
      end
      if (phase == 2 && iss_valid !== 1'b0) sb.fail("reset_ports", $sformatf("cycle %0d: iss_valid=%b before sq_ready rose", cyc, iss_valid));
    end

    // unknowns on control outputs
    if (check_x && !(phase == 1 && cyc < rst_fall_t + SYNC_CYCLES)) begin
      if ($isunknown({sq_ready, iss_valid}))
        sb.fail("unknown", $sformatf("cycle %0d: sq_ready=%b iss_valid=%b", cyc, sq_ready, iss_valid));
      if (iss_valid === 1'b1 && $isunknown({iss_engine, iss_beat, iss_batch_end, iss_class, iss_deadline, iss_data}))
        sb.fail("unknown", $sformatf("cycle %0d: issue port fields unknown while iss_valid", cyc));
    end

    // credits
    sb.credits_seen(cyc, crd_return, phase == 0);

    // trace of port events for debugging
    if (cyc >= trace_from && cyc <= trace_to) begin
      if (sq_valid && sq_ready)
        $display("TRACE %0d in  last=%b serial=%0d hdr=%012h", cyc, sq_last, sq_data[95:64], sq_data[47:0]);
      if (iss_valid)
        $display("TRACE %0d out engine=%0d class=%0d beat=%b end=%b serial=%0d deadline=%0d", cyc, iss_engine, iss_class,
                 iss_beat, iss_batch_end, iss_data[95:64], iss_deadline);
      if (crd_return != 0) $display("TRACE %0d credit %08b", cyc, crd_return);
    end

    if (phase == 0) begin
      // ingress
      if (sq_valid && sq_ready) sb.ingress_beat(cyc, sq_data, sq_last);
      if (sq_valid && !sq_ready) ingress_stall_run++;
      else ingress_stall_run = 0;
      if (ingress_stall_run > ingress_stall_max) ingress_stall_max = ingress_stall_run;

      // issue
      if (iss_valid) begin
        if (iss_valid && iss_beat) sink_q[iss_engine].push_back(cyc);
        sb.issue_beat(cyc, iss_data, iss_beat, iss_batch_end, int'(iss_engine), int'(iss_class), int'(iss_deadline));
      end else if (sb.in_batch) begin
        sb.fail("batch_gap", $sformatf("cycle %0d: iss_valid low inside a batch (engine %0d)", cyc, sb.batch_engine));
        sb.cut_batch();
      end
      if (sb.held() > held_max) held_max = sb.held();
    end else begin
      sb.cut_batch();
    end
  end

  // ==========================================================================
  // Ring master
  // ==========================================================================

  localparam int RK_RAW      = 0;
  localparam int RK_CHECK    = 1;
  localparam int RK_WRITE    = 2;

  typedef struct {
    logic [63:0] frame;
    int          id;
    int          kind;
    int          index;
    int          counter;
    int          position;
    int          generation;
    int          t_send;
  } ring_req_t;

  ring_req_t   ring_q[$];
  ring_req_t   ring_exp[$];
  logic [63:0] ring_result[int];
  int          ring_status[int];
  int          ring_next_id;
  int          ring_ready_pct;
  int          ring_sent;
  int          ring_served;
  int          ring_lost;
  int          ring_low_run;
  bit          ring_cleared;

  initial begin
    ring_in_valid  = 0;
    ring_in_data   = '0;
    ring_out_ready = 1;
    ring_next_id   = 1;
    ring_ready_pct = 100;
    ring_low_run   = 0;
    ring_cleared   = 0;
  end

  function automatic logic [63:0] frame(bit write, int addr, int data);
    logic [63:0] f;
    f = '0;
    f[FRAME_WRITE] = write;
    f[FRAME_ADDR_LSB +: RING_ADDR_W] = RING_ADDR_W'(addr);
    f[31:0] = data;
    return f;
  endfunction

  function automatic int ring_post(bit write, int addr, int data, int kind);
    ring_req_t r;
    r.frame = frame(write, addr, data);
    r.id    = ring_next_id++;
    r.kind  = kind;
    r.index = reg_index(addr);
    r.counter = counter_index(addr);
    r.position = -1;
    r.generation = -1;
    r.t_send = -1;
    ring_q.push_back(r);
    return r.id;
  endfunction

  function automatic void ring_check_response(ring_req_t r, logic [63:0] f);
    int addr;
    int value;
    bit mapped;
    addr   = int'(r.frame[FRAME_ADDR_LSB +: RING_ADDR_W]);
    mapped = addr_mapped(addr);
    if (f[FRAME_WRITE] !== r.frame[FRAME_WRITE] || f[FRAME_ADDR_LSB +: RING_ADDR_W] !== r.frame[FRAME_ADDR_LSB +: RING_ADDR_W] || f[61:48] !== '0)
      sb.fail("ring_frame", $sformatf("cycle %0d: response %016h to frame %016h changed the header", cyc, f, r.frame));
    if (f[FRAME_SERVED] !== mapped)
      sb.fail("ring_frame", $sformatf("cycle %0d: address %04h returned served=%b", cyc, addr, f[FRAME_SERVED]));
    if (!mapped && f !== r.frame)
      sb.fail("ring_frame", $sformatf("cycle %0d: frame %016h to an unmapped address returned as %016h", cyc, r.frame, f));
    if (r.kind == RK_CHECK && r.index >= 0) begin
      value = int'(f[31:0]);
      if (r.index < R_CAP) begin
        if (!sb.regs.is_allowed(r.index, r.t_send, cyc, value))
          sb.fail("ring_read", $sformatf("cycle %0d: budget word %0d read %08h, expected %08h",
                                         cyc, r.index, value, sb.regs.max_value(r.index, r.t_send, cyc)));
      end else if (!sb.regs.is_allowed(r.index, r.t_send, cyc, value & reg_field(r.index))) begin
        sb.fail("ring_read", $sformatf("cycle %0d: register %04h read %08h, expected %0h",
                                       cyc, addr, value, sb.regs.max_value(r.index, r.t_send, cyc)));
      end
    end
    if (r.kind == RK_WRITE && r.index >= 0) sb.regs.certify(r.index, r.position, r.generation, cyc);
    if (r.frame[FRAME_WRITE] && r.counter >= 0) sb.counter_written(r.counter, r.generation, cyc);
  endfunction

  // Ring outputs are judged only once the ring reset has had its clock edges,
  // since a netlist may start with any value in its port flops.
  bit ring_judged = 0;

  always @(posedge ring_clk) begin
    ring_req_t r;

    // responses
    if (ring_out_valid && ring_out_ready && ring_judged) begin
      if (ring_exp.size() == 0) begin
        sb.fail("ring_stale", $sformatf("cycle %0d: frame %016h on ring_out with no frame outstanding", cyc, ring_out_data));
      end else begin
        r = ring_exp.pop_front();
        ring_check_response(r, ring_out_data);
        ring_result[r.id] = ring_out_data;
        ring_status[r.id] = 1;
        ring_served++;
      end
    end

    // requests
    if (ring_in_valid && ring_in_ready && ring_q.size() > 0) begin
      r = ring_q.pop_front();
      r.t_send = cyc;
      if (r.frame[FRAME_WRITE] && r.index >= 0) begin
        r.position   = sb.regs.write(r.index, int'(r.frame[31:0]), cyc);
        r.generation = sb.regs.generation;
      end
      if (r.frame[FRAME_WRITE] && r.counter >= 0)
        r.generation = sb.counter_write(r.counter, int'(r.frame[31:0]), cyc);
      ring_exp.push_back(r);
      ring_sent++;
    end
    if (ring_q.size() > 0) begin
      ring_in_valid <= 1;
      ring_in_data  <= ring_q[0].frame;
    end else begin
      ring_in_valid <= 0;
    end
    ring_out_ready <= chance(ring_ready_pct);

    // resets: frames in flight are lost, both ports stay closed
    if (!ring_rst_n || !rst_n) ring_low_run++;
    else ring_low_run = 0;
    if (ring_low_run == 0) ring_cleared = 0;
    if (ring_low_run >= RING_SYNC_CYCLES) begin
      if (!ring_cleared) begin
        foreach (ring_exp[i]) ring_status[ring_exp[i].id] = 2;
        ring_lost += ring_exp.size();
        ring_exp.delete();
        ring_cleared = 1;
      end
      if (ring_in_ready !== 1'b0) sb.fail("ring_reset", $sformatf("cycle %0d: ring_in_ready=%b during a reset", cyc, ring_in_ready));
      if (ring_out_valid !== 1'b0) sb.fail("ring_reset", $sformatf("cycle %0d: ring_out_valid=%b during a reset", cyc, ring_out_valid));
    end
    if (rst_n && ring_rst_n && (phase == 2 || (phase == 1 && cyc >= rst_fall_t + SYNC_CYCLES))
        && cyc < rst_release_t + SWEEP_CYCLES && ring_in_ready !== 1'b0)
      sb.fail("ring_reset", $sformatf("cycle %0d: ring_in_ready=%b in the sweep", cyc, ring_in_ready));

    if (check_x && ring_rst_n && ring_low_run == 0) begin
      if ($isunknown({ring_in_ready, ring_out_valid}))
        sb.fail("unknown", $sformatf("cycle %0d: ring_in_ready=%b ring_out_valid=%b", cyc, ring_in_ready, ring_out_valid));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        sb.fail("unknown", $sformatf("cycle %0d: ring_out_data unknown while valid", cyc));
    end
  end

  // ==========================================================================
  // Tasks: time, resets, ring
  // ==========================================================================

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic ring_cycles(int n);
    repeat (n) @(posedge ring_clk);
  endtask

  task automatic ring_wait(int id, int timeout = 4000);
    int t0;
    t0 = cyc;
    while (!ring_status.exists(id)) begin
      @(posedge clk);
      if (cyc - t0 > timeout) begin
        sb.fail("ring_timeout", $sformatf("cycle %0d: no response to ring frame %0d after %0d cycles", cyc, id, timeout));
        return;
      end
    end
  endtask

  task automatic ring_flush(int timeout = 20000);
    int t0;
    t0 = cyc;
    while (ring_q.size() > 0 || ring_exp.size() > 0) begin
      @(posedge clk);
      if (cyc - t0 > timeout) begin
        sb.fail("ring_timeout", $sformatf("cycle %0d: %0d ring frames still outstanding", cyc, ring_q.size() + ring_exp.size()));
        return;
      end
    end
  endtask

  task automatic ring_write(int addr, int data);
    void'(ring_post(1, addr, data, RK_WRITE));
  endtask

  task automatic ring_check(int addr);
    void'(ring_post(0, addr, 0, RK_CHECK));
  endtask

  task automatic ring_read(int addr, output logic [31:0] value);
    int id;
    id = ring_post(0, addr, 0, RK_RAW);
    ring_wait(id);
    value = ring_status.exists(id) && ring_status[id] == 1 ? ring_result[id][31:0] : 32'hxxxx_xxxx;
  endtask

  task automatic set_budget(int tenant, int cls, int budget);
    ring_write(REG_BUDGET_BASE + tenant * 4 + cls, budget);
  endtask

  task automatic set_margins(int margin);
    for (int c = 0; c < 4; c++) ring_write(REG_MARGIN_BASE + c, margin);
  endtask

  // Status counters at a quiet point against the bench's own events
  task automatic check_counters(string label);
    logic [31:0] values[STATUS_COUNTERS];
    ring_flush();
    cycles(64);
    for (int c = 0; c < STATUS_COUNTERS; c++) ring_read(REG_STATUS_BASE + c, values[c]);
    sb.check_counters(label, values);
    check_now(label);
  endtask

  // Every counter one event below a carry into bit `carry`, or below the
  // 32-bit wrap for 32, at a quiet point
  task automatic preset_counters(int carry);
    logic [31:0] value;
    value = carry >= 32 ? 32'hffff_ffff : (32'd1 << carry) - 32'd1;
    ring_flush();
    for (int c = 0; c < STATUS_COUNTERS; c++) ring_write(REG_STATUS_BASE + c, value);
    ring_flush();
  endtask

  task automatic check_now(string label);
    logic [31:0] v;
    int t0;
    int lo;
    int hi;
    t0 = cyc;
    ring_read(REG_STATUS_BASE + 7, v);
    lo = sb.now_at(t0) - 1;
    hi = sb.now_at(cyc) + 1;
    if ($isunknown(v) || int'(v) < lo || int'(v) > hi)
      sb.fail("now", $sformatf("%s: now read %0d, bench time base %0d to %0d", label, v, lo + 1, hi - 1));
  endtask

  // Every writable register and a sample of budget words
  task automatic check_registers(int budget_step);
    for (int a = 0; a < 256; a += budget_step) ring_check(REG_BUDGET_BASE + a);
    for (int a = 0; a < 16; a++) ring_check(REG_CAP_MASK_BASE + a);
    ring_check(REG_DEFAULT_ENG);
    for (int a = 0; a < 8; a++) ring_check(REG_CREDIT_BASE + a);
    for (int a = 0; a < 4; a++) ring_check(REG_MARGIN_BASE + a);
    ring_check(REG_MAX_BATCH);
    ring_flush();
  endtask

  // The design's assertions hold only once its reset synchronizers have
  // passed the reset in, so they stay off until then.
  task automatic power_on();
    $assertoff;
    rst_n = 0;
    ring_rst_n = 0;
    cycles(8);
    $asserton;
    cycles(16);
    repeat (8) @(posedge ring_clk);
    ring_judged = 1;
    check_x = 1;
    #(period_ns * 0.3) rst_n = 1;
    ring_rst_n = 1;
    wait_ready();

    // every run starts its counters one event below bit 22
    check_counters("power on");
    preset_counters(22);
  endtask

  task automatic wait_ready();
    int t0;
    t0 = cyc;
    while (phase != 0) begin
      @(posedge clk);
      if (cyc - t0 > 2000) begin
        sb.fail("reset_ports", "sq_ready never rose after reset");
        finish_run();
      end
    end
  endtask

  // ==========================================================================
  // Tasks: traffic
  // ==========================================================================

  typedef struct {
    int cls;
    int alg;
    int dict;
  } key_t;

  key_t keys[$];
  int   tenants[$];

  function automatic void make_keys(int count, int classes_mask, int dict_base);
    key_t k;
    keys.delete();
    for (int i = 0; i < count; i++) begin
      do k.cls = urange(0, 3); while (!classes_mask[k.cls]);
      k.alg  = urange(0, 15);
      k.dict = (dict_base + i) & 16'hffff;
      keys.push_back(k);
    end
  endfunction

  function automatic void push_key(int k, int tenant);
    push_desc(tenant, keys[k].cls, keys[k].alg, keys[k].dict);
  endfunction

  // Keep the source busy: one descriptor offered every two cycles
  task automatic stream(int count, int key_policy);
    int k;
    for (int i = 0; i < count; i++) begin
      while (src_q.size() >= 4) @(posedge clk);
      case (key_policy)
        0: k = urange(0, keys.size() - 1);
        1: k = i % keys.size();
        default: k = (i / key_policy) % keys.size();
      endcase
      push_key(k, tenants[urange(0, tenants.size() - 1)]);
    end
  endtask

  task automatic wait_source();
    while (src_q.size() > 0) @(posedge clk);
  endtask

  task automatic drain(string label, int timeout = 6000);
    int t0;
    wait_source();
    t0 = cyc;
    while ((sb.held() > 0 || sb.in_batch) && cyc - t0 < timeout / 2) @(posedge clk);
    if (sb.held() > 0) begin
      // close what is still open
      set_margins(16'hffff);
      ring_flush();
      t0 = cyc;
      while ((sb.held() > 0 || sb.in_batch) && cyc - t0 < timeout) @(posedge clk);
      set_margins(16);
      ring_flush();
    end
    if (sb.held() > 0) begin
      sb.fail("lost", $sformatf("%s: %0d accepted descriptors never issued", label, sb.held()));
      foreach (sb.descs[s])
        if (sb.descs[s].state == D_ACCEPTED)
          $display("ERROR lost: descriptor %0d (tenant %0d class %0d, beat 1 at cycle %0d) still held",
                   s, sb.descs[s].tenant, sb.descs[s].cls, sb.descs[s].t_b1);
    end
  endtask

  task automatic measure(string label, int t0, int t1, bit figure, bit check_issue);
    int  n_in;
    int  n_out;
    real in_rate;
    real out_rate;
    in_rate  = sb.rate(0, t0, t1, n_in);
    out_rate = sb.rate(1, t0, t1, n_out);
    $display("SUMMARY %s: %s window cycles %0d..%0d: ingress %0.4f cycles per descriptor over %0d, issue %0.4f over %0d",
             test, label, t0, t1, in_rate, n_in, out_rate, n_out);
    if (figure) begin
      $display("FIGURE ingress_cycles_per_descriptor %0.4f", in_rate);
      $display("FIGURE issue_cycles_per_descriptor %0.4f", out_rate);
    end
    if (n_in < 100 || in_rate > 2.0)
      sb.fail("throughput", $sformatf("%s: ingress %0.4f cycles per descriptor over %0d descriptors", label, in_rate, n_in));
    if (check_issue && (n_out < 100 || out_rate > 2.0))
      sb.fail("throughput", $sformatf("%s: issue %0.4f cycles per descriptor over %0d descriptors", label, out_rate, n_out));
  endtask

  // Credits held until a backlog builds, then returned promptly; both
  // figures are taken after the backlog formed and before the source stops.
  task automatic sustained(string label, int count, int key_policy, int hold, bit figure);
    int t_start;
    int t_release;
    int t_end;
    set_credits(CREDIT_HOLD);
    t_start = cyc;
    fork
      stream(count, key_policy);
      begin
        cycles(hold);
        set_credits(CREDIT_PROMPT);
      end
    join
    t_release = t_start + hold;
    wait_source();
    t_end = cyc;
    measure(label, t_release + 300, t_end - 8, figure, 1);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    tenants = '{0, 1, 2, 3, 4, 5, 6, 7};
    for (int t = 0; t < 4; t++)
      for (int c = 0; c < 4; c++) set_budget(t, c, 40 + 60 * t + 10 * c);
    ring_flush();
    make_keys(24, 4'b1111, 16'h1000);
    fork
      sustained("workload", 5000, 0, 1000, 1);
      begin
        cycles(3000);
        check_now("workload");
      end
    join
    drain("workload");
    check_counters("workload");
  endtask

  task automatic run_tenants();
    // two tenants of one class, far apart in budget, batches of one
    ring_write(REG_MAX_BATCH, 1);
    set_budget(10, 1, 60);
    set_budget(11, 1, 3000);
    ring_flush();
    tenants = '{10, 11};
    make_keys(6, 4'b0010, 16'h2000);
    sustained("two tenants", 2500, 0, 460, 1);
    drain("two tenants");

    // one-member batches of one class and tenant
    tenants = '{12};
    make_keys(4, 4'b0100, 16'h2100);
    sustained("one-member batches", 2000, 1, 460, 0);
    drain("one-member batches");
    check_counters("tenants");
  endtask

  task automatic run_banks();
    tenants = '{0, 1, 2, 3};
    for (int t = 0; t < 4; t++) set_budget(t, 0, 400 + 100 * t);

    // every arrival appends to one batch
    make_keys(1, 4'b0001, 16'h3000);
    sustained("one key", 1200, 0, 600, 0);
    drain("one key");

    // appends alternate between two batches of two
    ring_write(REG_MAX_BATCH, 2);
    make_keys(2, 4'b0001, 16'h3100);
    sustained("two keys of two", 1200, 1, 600, 0);
    drain("two keys of two");

    // eight batches filling in turn, long walks
    ring_write(REG_MAX_BATCH, 8);
    make_keys(8, 4'b0001, 16'h3200);
    sustained("eight keys in turn", 1200, 1, 600, 0);
    drain("eight keys in turn");

    // runs of one key, then the next
    make_keys(5, 4'b0011, 16'h3300);
    sustained("runs of three", 1200, 3, 600, 0);
    drain("runs of three");

    // every descriptor closes its own batch
    ring_write(REG_MAX_BATCH, 1);
    make_keys(3, 4'b0001, 16'h3400);
    sustained("batches of one", 1200, 0, 500, 0);
    drain("batches of one");

    // credits in bursts: frees arrive in clumps while the source runs
    ring_write(REG_MAX_BATCH, 8);
    make_keys(6, 4'b1111, 16'h3500);
    set_credits(CREDIT_RANDOM);
    credit_pct = 70;
    stream(1000, 0);
    set_credits(CREDIT_PROMPT);
    drain("credit bursts");
    check_counters("banks");
  endtask

  // rst_n alone in mid-traffic, with open batches, heap entries, loaded
  // tables and ring frames in flight
  task automatic run_reset();
    int id;
    int serial_held;
    tenants = '{0, 1, 2, 3, 4, 5};
    for (int t = 0; t < 6; t++) set_budget(t, t % 4, 3000 + t);
    ring_write(REG_CAP_MASK_BASE + 3, 8'h0c);
    ring_write(REG_CREDIT_BASE + 2, 4);
    ring_write(REG_MARGIN_BASE + 1, 40);
    ring_write(REG_MAX_BATCH, 6);
    ring_write(REG_DEFAULT_ENG, 5);
    ring_flush();
    check_registers(17);

    for (int round = 0; round < 2; round++) begin
      make_keys(40, 4'b1111, 16'h4000);
      set_credits(CREDIT_RANDOM);
      credit_pct = 20;
      fork
        stream(600, 0);
        begin
          cycles(700);
          for (int i = 0; i < 12; i++) ring_check(REG_BUDGET_BASE + i);
          // wait for the middle of a descriptor
          while (!(sq_valid && sq_ready && !sq_last)) @(posedge clk);
          #(period_ns * 0.4) rst_n = 0;
        end
      join_any
      disable fork;
      cycles(SYNC_CYCLES + 1);
      src_q.delete();
      ring_q.delete();
      credit_noise = 1;
      cycles(40);

      // held across the end of reset: a beat on sq_*, a frame on the ring
      if (round == 0) begin
        push_desc(2, 1, 4, 16'h4abc);
        serial_held = serial_next - 1;
      end else begin
        push_beat(make_beat0(3, 0, 1, 16'h4abd, serial_next), 1'b1);
        serial_next++;
      end
      id = ring_post(0, REG_BUDGET_BASE + 10, 0, RK_CHECK);
      cycles(8);
      #(period_ns * 0.6) rst_n = 1;
      cycles(SWEEP_CYCLES - 8);
      credit_noise = 0;
      wait_ready();
      $display("SUMMARY %s: round %0d sq_ready rose %0d cycles after rst_n", test, round, ready_rise_t - rst_release_t);
      ring_wait(id);
      if (round == 0) begin
        cycles(4);
        if (!sb.descs.exists(serial_held) || sb.descs[serial_held].t_b0 != ready_rise_t)
          sb.fail("reset_access", $sformatf("beat held across reset not accepted in the cycle sq_ready rose (%0d)", ready_rise_t));
      end

      // defaults after reset
      check_registers(5);
      set_credits(CREDIT_PROMPT);
      stream(300, 0);
      drain("after reset");
      check_counters($sformatf("after reset %0d", round));
    end

    // rst_n with one class heap full, then that heap filled and drained
    // again, so that no node count survives the reset
    ring_write(REG_MAX_BATCH, 1);
    ring_flush();
    tenants = '{1};
    make_keys(6, 4'b0010, 16'h4800);
    for (int fill = 0; fill < 2; fill++) begin
      int t0;
      set_credits(CREDIT_HOLD);
      t0 = cyc;
      ingress_stall_max = 0;
      fork
        forever stream(1, 0);
        while (ingress_stall_max < 200 && cyc - t0 < 8000) @(posedge clk);
      join_any
      disable fork;
      $display("SUMMARY %s: class heap filled, %0d descriptors held", test, sb.held());
      if (ingress_stall_max < 200) sb.fail("stall", "ingress never stalled with one class and every credit withheld");
      if (fill == 1) break;
      #(period_ns * 0.4) rst_n = 0;
      cycles(SYNC_CYCLES + 1);
      src_q.delete();
      ring_q.delete();
      credit_noise = 1;
      cycles(40);
      #(period_ns * 0.6) rst_n = 1;
      cycles(SWEEP_CYCLES - 8);
      credit_noise = 0;
      wait_ready();
      ring_write(REG_MAX_BATCH, 1);
      ring_flush();
    end
    set_credits(CREDIT_PROMPT);
    drain("full heap after reset", 12000);
    check_counters("full heap after reset");
  endtask

  // ring_rst_n alone in mid-traffic with frames in flight
  task automatic run_ring_reset();
    int id;
    tenants = '{0, 1};
    ring_write(REG_MAX_BATCH, 3);
    ring_write(REG_CAP_MASK_BASE + 2, 8'h30);
    set_budget(0, 0, 300);
    ring_flush();
    make_keys(10, 4'b1111, 16'h5000);
    set_credits(CREDIT_PROMPT);
    for (int round = 0; round < 3; round++) begin
      fork
        stream(500, 0);
        begin
          cycles(200);
          for (int i = 0; i < 10; i++) ring_check(REG_BUDGET_BASE + i);
          ring_cycles(urange(2, 6));
          #1.1 ring_rst_n = 0;
          ring_cycles(RING_SYNC_CYCLES + 1);
          ring_q.delete();
          id = ring_post(0, REG_MAX_BATCH, 0, RK_CHECK);
          ring_cycles(12);
          #0.7 ring_rst_n = 1;
          ring_wait(id);
          if (!ring_status.exists(id) || ring_status[id] != 1)
            sb.fail("ring_reset", "frame held across the end of ring_rst_n was not served");
          check_registers(31);
        end
      join
    end
    drain("ring reset");
    check_counters("ring reset");
    $display("SUMMARY %s: ring frames sent %0d, served %0d, lost in resets %0d", test, ring_sent, ring_served, ring_lost);
  endtask

  // every open slot due at once, then eight keys opened in one tick
  task automatic run_due();
    ring_write(REG_MAX_BATCH, 8);
    set_margins(0);
    for (int t = 0; t < 4; t++) for (int c = 0; c < 4; c++) set_budget(t, c, 300);
    ring_flush();
    tenants = '{0, 1, 2, 3};
    set_credits(CREDIT_PROMPT);
    for (int round = 0; round < 3; round++) begin
      make_keys(60, round == 0 ? 4'b0010 : 4'b1111, 16'h6000 + 256 * round);
      stream(120, 1);
      wait_source();
      cycles(40);
      ring_write(REG_MARGIN_BASE + 0, 1000);
      ring_write(REG_MARGIN_BASE + 1, 1000);
      ring_write(REG_MARGIN_BASE + 2, 1000);
      ring_write(REG_MARGIN_BASE + 3, 1000);
      ring_flush();
      drain("all due");
      set_margins(0);
      ring_flush();
    end

    // one budget, eight keys per tick
    set_margins(16);
    for (int c = 0; c < 4; c++) set_budget(5, c, 30);
    ring_flush();
    tenants = '{5};
    for (int round = 0; round < 20; round++) begin
      make_keys(8, 4'b1111, 16'h6400 + 8 * round);
      while ((cyc - sb.t_release) % TICK_CYCLES != 0) @(posedge clk);
      stream(8, 1);
    end
    drain("eight per tick");
    check_counters("due");
  endtask

  // credits stopped until ingress stalls, then released
  task automatic run_credits();
    int t0;
    ring_write(REG_MAX_BATCH, 1);
    set_budget(0, 0, 5000);
    ring_flush();
    tenants = '{0};
    make_keys(4, 4'b0001, 16'h7000);
    set_credits(CREDIT_HOLD);
    t0 = cyc;
    ingress_stall_max = 0;
    fork
      begin : feed
        forever begin
          stream(1, 0);
        end
      end
      begin
        while (ingress_stall_max < 300 && cyc - t0 < 8000) @(posedge clk);
      end
    join_any
    disable fork;
    $display("SUMMARY %s: ingress stalled after %0d descriptors, %0d held in the dispatcher", test, sb.accepted, sb.held());
    if (ingress_stall_max < 300) sb.fail("stall", "ingress never stalled with every credit withheld");
    cycles(200);
    set_credits(CREDIT_PROMPT);
    stream(300, 0);
    drain("credits released");

    // the same with batches of eight and all classes
    ring_write(REG_MAX_BATCH, 8);
    for (int c = 0; c < 4; c++) set_budget(0, c, 5000);
    ring_flush();
    make_keys(12, 4'b1111, 16'h7100);
    set_credits(CREDIT_HOLD);
    stream(900, 0);
    cycles(300);
    set_credits(CREDIT_PROMPT);
    drain("credits released, batches of eight");

    // Batches of two from eight keys in turn, credits held until the
    // records run out and then returned slowly. After the release the walk,
    // its frees and the appends meet on one link bank, so that three
    // appends wait in the queue at once.
    ring_write(REG_MAX_BATCH, 2);
    for (int t = 0; t < 8; t++) for (int c = 0; c < 4; c++) set_budget(t, c, urange(30, 3000));
    ring_flush();
    tenants = '{0, 1, 2, 3, 4, 5, 6, 7};
    make_keys(8, 4'b1111, 16'h7200);
    set_credits(CREDIT_HOLD);
    fork
      stream(4000, 1);
      begin
        cycles(2000);
        credit_pct = 10;
        set_credits(CREDIT_RANDOM);
      end
    join
    set_credits(CREDIT_PROMPT);
    drain("credits released slowly, batches of two", 12000);
    check_counters("credits");
  endtask

  // the ring loads every table while descriptors flow
  task automatic run_tables();
    int carries[5] = '{8, 16, 24, 31, 32};
    tenants = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15};
    make_keys(20, 4'b1111, 16'h8000);
    set_credits(CREDIT_RANDOM);
    credit_pct = 60;
    ring_ready_pct = 60;
    fork
      stream(3000, 0);
      begin
        for (int a = 0; a < 256; a++) ring_write(REG_BUDGET_BASE + a, urange(20, 2000));
        for (int a = 0; a < 16; a++) ring_write(REG_CAP_MASK_BASE + a, a == 7 ? 0 : urange(1, 255));
        ring_write(REG_DEFAULT_ENG, 3);
        for (int e = 0; e < 8; e++) ring_write(REG_CREDIT_BASE + e, e == 0 ? 0 : e == 1 ? 20 : urange(1, 16));
        for (int c = 0; c < 4; c++) ring_write(REG_MARGIN_BASE + c, urange(4, 40));
        ring_write(REG_MAX_BATCH, 0);
        ring_check(REG_MAX_BATCH);
        ring_write(REG_MAX_BATCH, 12);
        ring_check(REG_MAX_BATCH);
        ring_write(REG_MAX_BATCH, 5);
        ring_flush();
        check_registers(1);

        // counter loads under traffic, unmapped and out-of-field accesses
        ring_write(REG_STATUS_BASE + 0, 32'h1234_5678);
        ring_write(REG_STATUS_BASE + 1, 32'h7fff_fff0);
        ring_write(REG_STATUS_BASE + 6, 32'h00ff_ffff);
        void'(ring_post(0, 16'h0111, 32'hdead_beef, RK_RAW));
        void'(ring_post(1, 16'h0117, 32'hcafe_f00d, RK_RAW));
        void'(ring_post(0, 16'h0125, 0, RK_RAW));
        void'(ring_post(1, 16'h0208, 7, RK_RAW));
        void'(ring_post(0, 16'hffff, 0, RK_RAW));
        ring_write(REG_BUDGET_BASE + 200, 32'hffc0_0123);
        ring_check(REG_BUDGET_BASE + 200);
        ring_flush();
        for (int a = 0; a < 256; a++) ring_write(REG_BUDGET_BASE + a, urange(20, 400));
        ring_flush();
      end
    join
    ring_ready_pct = 100;
    set_credits(CREDIT_PROMPT);
    drain("tables");
    check_counters("tables");
    check_registers(3);

    // Counters one event below a carry. Algorithm 7 has no capable engine
    // and a stray beat 1 is a framing error, so every counter counts in
    // every round.
    foreach (carries[i]) begin
      preset_counters(carries[i]);
      for (int n = 0; n < 300; n++) begin
        while (src_q.size() >= 4) @(posedge clk);
        if (n % 50 == 7) push_beat(random_beat(), 1'b1);
        if (n % 40 == 3) push_desc(tenants[urange(0, 15)], urange(0, 3), 7, 16'h8700);
        else push_key(urange(0, keys.size() - 1), tenants[urange(0, 15)]);
      end
      drain("counter carries");
      check_counters($sformatf("carry into bit %0d", carries[i]));
    end
  endtask

  // store full, more keys than slots, no capable engine, low credit limits
  task automatic run_capacity();
    int t0;
    // store full: every credit withheld, batches of eight
    tenants = '{0};
    for (int c = 0; c < 4; c++) set_budget(0, c, 20000);
    ring_flush();
    make_keys(8, 4'b1111, 16'h9000);
    set_credits(CREDIT_HOLD);
    t0 = cyc;
    ingress_stall_max = 0;
    held_max = 0;
    fork
      forever stream(1, 1);
      while (ingress_stall_max < 300 && cyc - t0 < 8000) @(posedge clk);
    join_any
    disable fork;
    $display("SUMMARY %s: store full, %0d descriptors held, %0d accepted", test, held_max, sb.accepted);
    if (held_max < DESCRIPTORS - MAX_BATCH)
      sb.fail("store_full", $sformatf("ingress stalled with %0d descriptors held, the store holds %0d", held_max, DESCRIPTORS));
    if (held_max > DESCRIPTORS + 8)
      sb.fail("store_full", $sformatf("%0d descriptors held, more than the store's %0d", held_max, DESCRIPTORS));
    set_credits(CREDIT_PROMPT);
    drain("store full", 12000);

    // more keys than slots: every arrival brings a new key, so once the
    // slots are full each one evicts a batch
    for (int c = 0; c < 4; c++) set_budget(1, c, 2000);
    ring_flush();
    tenants = '{1};
    make_keys(3000, 4'b1111, 16'h9100);
    sustained("more keys than slots", 3000, 1, 700, 0);
    drain("more keys than slots");

    // no capable engine and a single capable engine
    ring_write(REG_CAP_MASK_BASE + 5, 0);
    ring_write(REG_DEFAULT_ENG, 6);
    ring_write(REG_CAP_MASK_BASE + 6, 8'h01);
    ring_flush();
    for (int i = 0; i < 400; i++) begin
      while (src_q.size() >= 4) @(posedge clk);
      push_desc(1, i % 4, 5 + (i % 3), 16'h9200 + (i % 5));
    end
    drain("no capable engine");

    // credit limits below the batch size
    for (int e = 0; e < 8; e++) ring_write(REG_CREDIT_BASE + e, e < 4 ? 2 : 1);
    ring_write(REG_MAX_BATCH, 8);
    ring_flush();
    make_keys(3, 4'b1111, 16'h9300);
    set_credits(CREDIT_RANDOM);
    credit_pct = 25;
    stream(800, 0);
    set_credits(CREDIT_PROMPT);
    drain("low credit limits", 12000);
    check_counters("capacity");
  endtask

  // budgets at both ends of their range
  task automatic run_budgets();
    ring_write(REG_MAX_BATCH, 4);
    set_budget(1, 0, 0);
    set_budget(2, 0, 32'hffff_ffff);
    set_budget(3, 0, (1 << 22) - 2);
    set_budget(4, 0, 1);
    set_budget(5, 1, 0);
    set_budget(6, 1, (1 << 22) - 1);
    ring_check(REG_BUDGET_BASE + 2 * 4 + 0);
    ring_flush();
    // one class holds both ends of the range; far batches close by size
    keys.delete();
    for (int i = 0; i < 7; i++) keys.push_back('{i == 4 || i == 5 ? 1 : 0, i, 16'ha000 + i});
    set_credits(CREDIT_HOLD);
    fork
      for (int i = 0; i < 7 * 232; i++) begin
        int k;
        int tenant;
        while (src_q.size() >= 4) @(posedge clk);
        k = i % 7;
        case (k)
          0: tenant = 1;
          1: tenant = 2;
          2: tenant = 3;
          3: tenant = 4;
          4: tenant = 5;
          5: tenant = 6;
          default: tenant = (i / 7) % 2 ? 1 : 2;
        endcase
        push_key(k, tenant);
      end
      begin
        cycles(2500);
        set_credits(CREDIT_PROMPT);
      end
    join
    check_now("budgets");
    // far batches left short by the long credit hold close by size
    ring_write(REG_MAX_BATCH, 1);
    ring_flush();
    drain("budgets");
    check_counters("budgets");
    $display("SUMMARY %s: the time base wraps after 2^24 ticks, beyond a run; budgets 0 and 2^22-1 checked", test);
  endtask

  // malformed beat framing
  task automatic run_framing();
    tenants = '{0, 1, 2};
    make_keys(6, 4'b1111, 16'hb000);
    set_credits(CREDIT_PROMPT);
    src_gap_pct = 30;
    for (int i = 0; i < 1500; i++) begin
      int k;
      while (src_q.size() >= 6) @(posedge clk);
      k = urange(0, keys.size() - 1);
      case (urange(0, 9))
        0: begin
          // beat 1 where beat 0 is due
          push_beat(make_beat0(0, keys[k].cls, keys[k].alg, keys[k].dict, serial_next++), 1'b1);
        end
        1: begin
          // beat 0 replaced by a new beat 0
          push_beat(make_beat0(1, keys[k].cls, keys[k].alg, keys[k].dict, serial_next++), 1'b0);
          push_key(k, 2);
        end
        2: begin
          // descriptor followed by a stray beat 1
          push_key(k, 0);
          push_beat(random_beat(), 1'b1);
        end
        default: push_key(k, tenants[urange(0, 2)]);
      endcase
    end
    src_gap_pct = 0;
    drain("framing");
    check_counters("framing");
    $display("SUMMARY %s: framing errors %0d", test, sb.framing_errors);
  endtask

  // A deep class 0 heap under replace traffic. The budgets fall by 4,000
  // ticks from tenant to tenant and arrivals take the tenants in turn, so
  // that a sinking entry often follows the path of the one before it and
  // the level 7 forwarding register is read. Deadlines 4,000 apart also
  // make an error in their low 16 bits change the order.
  task automatic run_heap();
    int t0;
    ring_write(REG_MAX_BATCH, 1);
    for (int t = 0; t < 8; t++) set_budget(t, 0, 30000 - 4000 * t);
    ring_flush();
    make_keys(4, 4'b0001, 16'hc000);

    // fill past level 6 while the engines hold every credit
    set_credits(CREDIT_HOLD);
    for (int i = 0; i < 330; i++) begin
      while (src_q.size() >= 4) @(posedge clk);
      push_key(i % 4, i % 8);
    end
    wait_source();
    cycles(200);
    $display("SUMMARY %s: heap filled, %0d descriptors held", test, sb.held());
    if (sb.held() < 180)
      sb.fail("heap_depth", $sformatf("only %0d descriptors held, level 7 of the heap is not reached", sb.held()));

    // each close meets a refill, so every heap start is a replace
    set_credits(CREDIT_PROMPT);
    t0 = cyc;
    for (int i = 0; i < 3000; i++) begin
      while (src_q.size() >= 4) @(posedge clk);
      push_key(i % 4, i % 8);
    end
    wait_source();
    measure("replace traffic", t0 + 300, cyc - 8, 0, 1);
    drain("deep heap", 12000);
    check_counters("heap");
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  task automatic finish_run();
    if (run_done) return;
    run_done = 1;
    sb.check_order();
    sb.summary();
    $display("SUMMARY %s: %0d cycles, longest ingress stall %0d cycles, most held %0d", test, cyc, ingress_stall_max, held_max);
    foreach (sb.error_kinds[k]) $display("SUMMARY %s: %0d errors of kind %s", test, sb.error_kinds[k], k);
    if (sb.errors == 0 && sb.total_issued > 0) $display("BENCH PASS");
    else begin
      if (sb.total_issued == 0) $display("ERROR run: nothing was issued");
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    rng = 32'h9e37_79b9 ^ (seed * 32'h0101_0101 + 1);
    rst_n = 0;
    ring_rst_n = 0;
    @(posedge clk);
    power_on();
    $display("SUMMARY %s: sq_ready rose %0d cycles after rst_n", test, ready_rise_t - rst_release_t);
    case (test)
      "workload":   run_workload();
      "tenants":    run_tenants();
      "banks":      run_banks();
      "reset":      run_reset();
      "ring_reset": run_ring_reset();
      "due":        run_due();
      "credits":    run_credits();
      "tables":     run_tables();
      "capacity":   run_capacity();
      "budgets":    run_budgets();
      "framing":    run_framing();
      "heap":       run_heap();
      default:      sb.fail("run", {"unknown test ", test});
    endcase
    finish_run();
  end

  // watchdog
  always @(posedge clk) begin
    if (cyc >= max_cycles - 2) begin
      sb.fail("watchdog", $sformatf("run stopped at cycle %0d", cyc));
      finish_run();
    end
  end

endmodule
