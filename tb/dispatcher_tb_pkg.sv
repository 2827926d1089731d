// ----------------------------------------------------------------------------
// dispatcher_tb_pkg.sv : testbench types, register model and scoreboard
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package dispatcher_tb_pkg;

  import dispatcher_pkg::*;

  // ==========================================================================
  // Bench bounds
  // ==========================================================================

  // Cycles from a reset edge at the pin t_end the port flops see it: two or
  // three synchronizer stages and the port flop.
  localparam int SYNC_CYCLES      = 5;
  localparam int RING_SYNC_CYCLES = 5;
  localparam int SWEEP_CYCLES     = 256;

  // sq_ready may rise this late after the sweep (synchronizer and flops)
  localparam int READY_SLACK      = 32;

  // A decision precedes its first beat by at most 6 cycles, plus one batch
  // of at most 8 descriptors still streaming ahead of it.
  localparam int DECISION_WINDOW  = 32;

  // Credits seen at the port reach the counters within this many cycles
  localparam int CREDIT_LAG       = 3;

  // Closing to certain issuability: join within 5 cycles, one close grant
  // per two cycles over at most 80 closing slots, insertion and one tick.
  localparam int ISSUABLE_MARGIN  = 400;

  // Batches that may hold a record or a heap entry, below which the close
  // arbiter never waits for resources
  localparam int LIVE_LIMIT       = 240;

  // A status counter event lies within this many cycles of the port event
  // that the bench sees for it
  localparam int EVENT_SLACK      = 16;

  localparam int NEVER            = 32'h7fff_ffff;

  // Register model indices
  localparam int R_BUDGET   = 0;
  localparam int R_CAP      = 256;
  localparam int R_DEFAULT  = 272;
  localparam int R_CREDIT   = 273;
  localparam int R_MARGIN   = 281;
  localparam int R_BATCH    = 285;
  localparam int R_COUNT    = 286;

  localparam int STATUS_COUNTERS = 7;

  // ==========================================================================
  // Utilities
  // ==========================================================================

  function automatic int sdiff24(int a, int b);
    logic [23:0] d;
    d = 24'(a - b);
    return int'(signed'(d));
  endfunction

  function automatic int reg_index(int addr);
    if (addr >= 'h0000 && addr <= 'h00ff) return R_BUDGET + addr;
    if (addr >= 'h0100 && addr <= 'h010f) return R_CAP + addr - 'h0100;
    if (addr == 'h0110)                   return R_DEFAULT;
    if (addr >= 'h0118 && addr <= 'h011f) return R_CREDIT + addr - 'h0118;
    if (addr >= 'h0120 && addr <= 'h0123) return R_MARGIN + addr - 'h0120;
    if (addr == 'h0124)                   return R_BATCH;
    return -1;
  endfunction

  function automatic int counter_index(int addr);
    if (addr >= 'h0200 && addr < 'h0200 + STATUS_COUNTERS) return addr - 'h0200;
    return -1;
  endfunction

  function automatic bit addr_mapped(int addr);
    return reg_index(addr) >= 0 || (addr >= 'h0200 && addr <= 'h0207);
  endfunction

  function automatic int reg_default(int rix);
    if (rix < R_CAP)     return int'(DEFAULT_BUDGET);
    if (rix < R_DEFAULT) return int'(DEFAULT_CAP);
    if (rix < R_CREDIT)  return 0;
    if (rix < R_MARGIN)  return int'(DEFAULT_CREDITS);
    if (rix < R_BATCH)   return int'(DEFAULT_MARGIN);
    return int'(DEFAULT_BATCH);
  endfunction

  function automatic int reg_field(int rix);
    if (rix < R_CAP)     return 32'h003f_ffff;
    if (rix < R_DEFAULT) return 32'h0000_00ff;
    if (rix < R_CREDIT)  return 32'h0000_0007;
    if (rix < R_MARGIN)  return 32'h0000_001f;
    if (rix < R_BATCH)   return 32'h0000_ffff;
    return 32'h0000_000f;
  endfunction

  // Value a write leaves in the register
  function automatic int reg_effect(int rix, int data);
    int v;
    v = data & reg_field(rix);
    if (rix >= R_CREDIT && rix < R_MARGIN) begin
      if (v < 1)  v = 1;
      if (v > 16) v = 16;
    end
    if (rix == R_BATCH) begin
      if (v < 1) v = 1;
      if (v > 8) v = 8;
    end
    return v;
  endfunction

  // ==========================================================================
  // Records
  // ==========================================================================

  typedef struct {
    logic [255:0] beat0;
    logic [255:0] beat1;
    int           serial;
    int           t_b0;
    int           t_b1;
    int           tenant;
    int           cls;
    int           alg;
    int           dict;
    int           budget_count;
    int           budget[4];
    int           state;
    int           t_issue;
    int           deadline;
  } desc_t;

  localparam int D_ACCEPTED = 1;
  localparam int D_ISSUED   = 2;
  localparam int D_DROPPED  = 3;

  typedef struct {
    int f;
    int last;
    int first_accept;
    int last_accept;
    int n;
    int cls;
    int alg;
    int dict;
    int engine;
    int deadline;
    int issued_before[8];
    int base;
    int ready;
  } batch_t;

  typedef struct {
    int value;
    int t_from;
    int t_cert;
  } change_t;

  // ==========================================================================
  // Register model with uncertainty windows
  // ==========================================================================

  // A write may take effect from the cycle its frame enters the ring and has
  // certainly taken effect when its response leaves, so every query returns
  // each value that was possible somewhere in the window.
  class register_model;
    change_t history[int][$];
    int      generation;

    function new();
      reset(0);
    endfunction

    function void reset(int t);
      change_t c;
      generation++;
      for (int i = 0; i < R_COUNT; i++) begin
        history[i].delete();
        c.value  = reg_default(i);
        c.t_from = 0;
        c.t_cert = t;
        history[i].push_back(c);
      end
    endfunction

    function int write(int rix, int data, int t);
      change_t c;
      c.value  = reg_effect(rix, data);
      c.t_from = t;
      c.t_cert = NEVER;
      history[rix].push_back(c);
      return history[rix].size() - 1;
    endfunction

    function void certify(int rix, int position, int gen, int t);
      if (gen != generation) return;
      if (position < history[rix].size()) history[rix][position].t_cert = t;
    endfunction

    function void allowed(int rix, int t0, int t1, ref int values[$]);
      int t_end;
      values.delete();
      for (int k = 0; k < history[rix].size(); k++) begin
        t_end = (k + 1 < history[rix].size()) ? history[rix][k+1].t_cert : NEVER;
        if (history[rix][k].t_from <= t1 && t_end > t0) values.push_back(history[rix][k].value);
      end
    endfunction

    function int max_value(int rix, int t0, int t1);
      int values[$];
      int m;
      allowed(rix, t0, t1, values);
      m = values[0];
      foreach (values[i]) if (values[i] > m) m = values[i];
      return m;
    endfunction

    function int min_value(int rix, int t0, int t1);
      int values[$];
      int m;
      allowed(rix, t0, t1, values);
      m = values[0];
      foreach (values[i]) if (values[i] < m) m = values[i];
      return m;
    endfunction

    function bit is_allowed(int rix, int t0, int t1, int value);
      int values[$];
      allowed(rix, t0, t1, values);
      foreach (values[i]) if (values[i] == value) return 1;
      return 0;
    endfunction

    // Engines the capability rule permits for an algorithm
    function bit [7:0] engines_possible(int alg, int t0, int t1);
      int masks[$];
      int defaults[$];
      bit [7:0] engines;
      engines = 0;
      allowed(R_CAP + alg, t0, t1, masks);
      allowed(R_DEFAULT, t0, t1, defaults);
      foreach (masks[i]) begin
        if (masks[i] != 0) engines |= 8'(masks[i]);
        else foreach (defaults[j]) engines[defaults[j]] = 1;
      end
      return engines;
    endfunction

    function bit [7:0] engines_certain(int alg, int t0, int t1);
      int masks[$];
      int defaults[$];
      bit [7:0] engines;
      engines = 8'hff;
      allowed(R_CAP + alg, t0, t1, masks);
      allowed(R_DEFAULT, t0, t1, defaults);
      foreach (masks[i]) begin
        if (masks[i] != 0) engines &= 8'(masks[i]);
        else if (defaults.size() == 1) engines &= 8'(1 << defaults[0]);
        else engines = 0;
      end
      return engines;
    endfunction
  endclass

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  class scoreboard;
    register_model regs;
    string         run_name;

    // errors
    int errors;
    int error_kinds[string];

    // epoch
    int epoch;
    int t_release;
    int resets;

    // descriptors
    desc_t descs[int];
    int    expect_beat;
    logic [255:0] pending_beat0;
    int    pending_t_b0;
    int    accepted;
    int    issued;
    int    framing_errors;
    int    dropped_by_reset;
    int    total_accepted;
    int    total_issued;

    // issue stream
    bit           in_batch;
    int           batch_engine;
    int           batch_class;
    int           batch_serials[$];
    int           batch_first;
    int           beat_expect;
    logic [255:0] beat0_data;
    int           beat0_deadline;
    int           batches_issued;
    int           total_batches;
    int           sizes[9];

    // engines
    int issued_total[8];
    int received_total[8];
    int returned_total[8];
    int returned_at[];
    int max_cycles;

    // history for ordering checks
    batch_t batches[$];
    int     live_diff[];
    int     order_checks;
    int     order_skipped;
    int     deadline_offsets[3];

    // throughput
    int accept_times[$];
    int issue_times[$];

    // status counters: the value of each counter's last load and the cycles
    // between which the load took effect
    int counter_load[STATUS_COUNTERS];
    int counter_from[STATUS_COUNTERS];
    int counter_cert[STATUS_COUNTERS];

    // cycles of the events that the counters count, this epoch
    int accepted_at[$];
    int issued_at[$];
    int framing_at[$];
    int no_engine_at[$];
    int no_engine_maybe_at[$];

    function new(string name, int cycles);
      run_name   = name;
      max_cycles = cycles;
      regs       = new();
      returned_at = new[8 * (cycles + 2)];
      live_diff  = new[cycles + 2];
      epoch      = 0;
      clear_epoch(0);
    endfunction

    function void fail(string kind, string message);
      errors++;
      if (!error_kinds.exists(kind)) error_kinds[kind] = 0;
      error_kinds[kind]++;
      if (error_kinds[kind] <= 8) $display("ERROR %s: %s", kind, message);
      if (error_kinds[kind] == 8) $display("ERROR %s: further reports suppressed", kind);
    endfunction

    // ------------------------------------------------------------------------
    // Epochs
    // ------------------------------------------------------------------------

    function void clear_epoch(int t);
      expect_beat = 0;
      accepted    = 0;
      issued      = 0;
      framing_errors = 0;
      in_batch    = 0;
      batches_issued = 0;
      accepted_at.delete();
      issued_at.delete();
      framing_at.delete();
      no_engine_at.delete();
      no_engine_maybe_at.delete();
      for (int c = 0; c < STATUS_COUNTERS; c++) begin
        counter_load[c] = 0;
        counter_from[c] = t;
        counter_cert[c] = t;
      end
      for (int e = 0; e < 8; e++) begin
        issued_total[e]   = 0;
        received_total[e] = 0;
        returned_total[e] = 0;
      end
      batches.delete();
      foreach (live_diff[i]) live_diff[i] = 0;
    endfunction

    // rst_n fell: the epoch's checks run and what is pending is dropped
    function void reset_begin(int t);
      check_order();
      foreach (descs[s]) begin
        if (descs[s].state == D_ACCEPTED) begin
          descs[s].state = D_DROPPED;
          dropped_by_reset++;
        end
      end
      resets++;
      epoch++;
      clear_epoch(t);
      regs.reset(t);
    endfunction

    function void reset_end(int t);
      t_release = t;
    endfunction

    function int now_at(int t);
      if (t < t_release) return 0;
      return (t - t_release) / TICK_CYCLES;
    endfunction

    // ------------------------------------------------------------------------
    // Ingress
    // ------------------------------------------------------------------------

    function void ingress_beat(int t, logic [255:0] data, logic last);
      desc_t d;
      int    bud_values[$];
      int    rix;
      if (expect_beat == 0) begin
        if (last) begin
          framing_errors++;
          framing_at.push_back(t);
          return;
        end
        pending_beat0 = data;
        pending_t_b0  = t;
        expect_beat   = 1;
        return;
      end
      if (!last) begin
        framing_errors++;
        framing_at.push_back(t);
        pending_beat0 = data;
        pending_t_b0  = t;
        return;
      end
      expect_beat = 0;
      d.beat0  = pending_beat0;
      d.beat1  = data;
      d.serial = int'(pending_beat0[95:64]);
      d.t_b0   = pending_t_b0;
      d.t_b1   = t;
      d.tenant = int'(pending_beat0[HDR_TENANT_LSB +: TENANT_W]);
      d.cls    = int'(pending_beat0[HDR_CLASS_LSB +: CLASS_W]);
      d.alg    = int'(pending_beat0[HDR_ALG_LSB +: ALG_W]);
      d.dict   = int'(pending_beat0[HDR_DICT_LSB +: DICT_W]);
      rix    = R_BUDGET + d.tenant * 4 + d.cls;
      regs.allowed(rix, d.t_b0, t + 2, bud_values);
      d.budget_count = bud_values.size() > 4 ? 4 : bud_values.size();
      for (int i = 0; i < 4; i++) d.budget[i] = (i < d.budget_count) ? bud_values[i] : 0;
      d.state    = D_ACCEPTED;
      d.t_issue  = NEVER;
      d.deadline = 0;
      if (descs.exists(d.serial)) begin
        fail("bench", $sformatf("serial %0d offered twice", d.serial));
        return;
      end
      descs[d.serial] = d;
      accepted++;
      total_accepted++;
      accept_times.push_back(t);
      accepted_at.push_back(t);
    endfunction

    // ------------------------------------------------------------------------
    // Issue stream
    // ------------------------------------------------------------------------

    function void issue_beat(int t, logic [255:0] data, logic beat, logic batch_end,
                             int engine, int cls, int deadline);
      if (!in_batch) begin
        in_batch     = 1;
        batch_engine = engine;
        batch_class  = cls;
        batch_first  = t;
        beat_expect  = 0;
        batch_serials.delete();
      end else begin
        if (engine != batch_engine)
          fail("batch_engine", $sformatf("cycle %0d: iss_engine changed from %0d to %0d inside a batch", t, batch_engine, engine));
        if (cls != batch_class)
          fail("batch_class", $sformatf("cycle %0d: iss_class changed from %0d to %0d inside a batch", t, batch_class, cls));
      end

      if (beat != beat_expect[0]) begin
        fail("beat_order", $sformatf("cycle %0d: iss_beat=%0d where %0d was due", t, beat, beat_expect));
        in_batch = 0;
        return;
      end

      if (!beat) begin
        beat0_data     = data;
        beat0_deadline = deadline;
        beat_expect    = 1;
        if (batch_end)
          fail("batch_end", $sformatf("cycle %0d: iss_batch_end on beat 0", t));
        issue_times.push_back(t);
        return;
      end

      beat_expect = 0;
      if (deadline != beat0_deadline)
        fail("deadline_beats", $sformatf("cycle %0d: iss_deadline %06h on beat 1, %06h on beat 0", t, deadline, beat0_deadline));
      issue_descriptor(t, beat0_data, data, engine, cls, beat0_deadline);
      if (batch_end) finish_batch(t);
    endfunction

    function void issue_descriptor(int t, logic [255:0] b0, logic [255:0] b1, int engine, int cls, int deadline);
      int serial;
      int base;
      int off;
      bit ok;
      serial = int'(b0[95:64]);
      received_total[engine]++;
      if (received_total[engine] - returned_total[engine] > MAX_CREDITS)
        fail("engine_queue", $sformatf("cycle %0d: engine %0d input queue holds %0d descriptors, more than %0d",
                                       t, engine, received_total[engine] - returned_total[engine], MAX_CREDITS));
      if (!descs.exists(serial)) begin
        fail("unknown_descriptor", $sformatf("cycle %0d: issued descriptor serial %0d was never accepted", t, serial));
        return;
      end
      if (descs[serial].state == D_ISSUED) begin
        fail("duplicate", $sformatf("cycle %0d: descriptor %0d issued again (first at cycle %0d)", t, serial, descs[serial].t_issue));
        return;
      end
      if (descs[serial].state == D_DROPPED) begin
        fail("stale_descriptor", $sformatf("cycle %0d: descriptor %0d issued after a reset dropped it", t, serial));
        return;
      end
      if (b0 !== descs[serial].beat0)
        fail("data", $sformatf("cycle %0d: descriptor %0d beat 0 differs from the accepted beat", t, serial));
      if (b1 !== descs[serial].beat1)
        fail("data", $sformatf("cycle %0d: descriptor %0d beat 1 differs from the accepted beat", t, serial));
      if (cls != descs[serial].cls)
        fail("batch_class", $sformatf("cycle %0d: descriptor %0d of class %0d issued with iss_class %0d", t, serial, descs[serial].cls, cls));

      // deadline: class time equals now within one tick either way
      ok = 0;
      base = now_at(descs[serial].t_b1);
      for (int i = 0; i < descs[serial].budget_count; i++) begin
        off = sdiff24(deadline, base + descs[serial].budget[i]);
        if (off >= -1 && off <= 1) begin
          ok = 1;
          deadline_offsets[off + 1]++;
        end
      end
      if (!ok)
        fail("deadline", $sformatf("cycle %0d: descriptor %0d (tenant %0d class %0d, beat 1 at cycle %0d, now %0d, budget %0d) has iss_deadline %0d, expected %0d +-1",
                                   t, serial, descs[serial].tenant, descs[serial].cls, descs[serial].t_b1, base,
                                   descs[serial].budget[0], deadline, (base + descs[serial].budget[0]) & 24'hffffff));

      descs[serial].state    = D_ISSUED;
      descs[serial].t_issue  = t;
      descs[serial].deadline = deadline;
      issued++;
      total_issued++;
      issued_at.push_back(t);
      batch_serials.push_back(serial);
    endfunction

    function void finish_batch(int t);
      batch_t b;
      desc_t  d0;
      int     max_size;
      int     lo;
      int     limit;
      int     t0;
      bit [7:0] possible;
      bit     mask_zero;
      int     masks[$];

      in_batch = 0;
      if (batch_serials.size() == 0) return;

      d0 = descs[batch_serials[0]];
      b.f            = batch_first;
      b.last         = t;
      b.n            = batch_serials.size();
      b.cls          = d0.cls;
      b.alg          = d0.alg;
      b.dict         = d0.dict;
      b.engine       = batch_engine;
      b.deadline     = d0.deadline;
      b.first_accept = d0.t_b1;
      b.last_accept  = d0.t_b1;
      for (int i = 1; i < batch_serials.size(); i++) begin
        desc_t d;
        d = descs[batch_serials[i]];
        if (d.cls != d0.cls || d.alg != d0.alg || d.dict != d0.dict)
          fail("batch_key", $sformatf("cycle %0d: batch mixes key {%0d,%0d,%04h} (serial %0d) with {%0d,%0d,%04h} (serial %0d)",
                                      t, d0.cls, d0.alg, d0.dict, d0.serial, d.cls, d.alg, d.dict, d.serial));
        if (d.t_b1 < b.last_accept)
          fail("batch_member_order", $sformatf("cycle %0d: batch member %0d (accepted cycle %0d) leaves after one accepted later (cycle %0d)",
                                               t, d.serial, d.t_b1, b.last_accept));
        if (d.t_b1 > b.last_accept) b.last_accept = d.t_b1;
        if (sdiff24(d.deadline, b.deadline) < 0) b.deadline = d.deadline;
      end

      // size
      max_size = regs.max_value(R_BATCH, b.first_accept, b.last_accept + 16);
      if (b.n > max_size)
        fail("batch_size", $sformatf("cycle %0d: batch of %0d descriptors, max_batch is %0d", t, b.n, max_size));
      if (b.n <= 8) sizes[b.n]++;

      // capability
      t0 = b.f - DECISION_WINDOW;
      possible = regs.engines_possible(b.alg, t0, b.f);
      if (!possible[b.engine])
        fail("capability", $sformatf("cycle %0d: batch of algorithm %0d went to engine %0d, permitted engines %08b",
                                     b.f, b.alg, b.engine, possible));
      regs.allowed(R_CAP + b.alg, t0, b.f, masks);
      mask_zero = 1;
      foreach (masks[i]) begin
        if (masks[i] == 0) no_engine_maybe_at.push_back(b.f);
        if (masks[i] == 0) break;
      end
      foreach (masks[i]) if (masks[i] != 0) mask_zero = 0;
      if (mask_zero) no_engine_at.push_back(b.f);

      // credits: what the issue unit certainly counted at its decision
      lo = issued_total[b.engine] - returned_before(b.engine, b.f - 1);
      limit = regs.max_value(R_CREDIT + b.engine, t0, b.f);
      if (lo >= 1 && lo + b.n > limit)
        fail("credits", $sformatf("cycle %0d: batch of %0d to engine %0d with at least %0d outstanding, credit_limit %0d",
                                  b.f, b.n, b.engine, lo, limit));

      for (int e = 0; e < 8; e++) b.issued_before[e] = issued_total[e];
      issued_total[b.engine] += b.n;
      b.base  = NEVER;
      b.ready = NEVER;
      batches.push_back(b);
      batches_issued++;
      total_batches++;
      if (b.last_accept >= 0 && b.last_accept < max_cycles && b.f < max_cycles) begin
        live_diff[b.last_accept]++;
        live_diff[b.f]--;
      end
    endfunction

    // The stream was cut (reset): the partial batch is forgotten
    function void cut_batch();
      in_batch = 0;
      batch_serials.delete();
    endfunction

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------

    function void credits_seen(int t, bit [7:0] pulses, bit counted);
      if (counted) begin
        for (int e = 0; e < 8; e++) begin
          if (pulses[e]) begin
            returned_total[e]++;
            if (returned_total[e] > received_total[e])
              fail("bench", $sformatf("cycle %0d: engine %0d returned a credit it does not hold", t, e));
          end
        end
      end
      if (t >= 0 && t < max_cycles)
        for (int e = 0; e < 8; e++) returned_at[8 * t + e] = returned_total[e];
    endfunction

    function int returned_before(int e, int t);
      if (t < 0) return 0;
      if (t >= max_cycles) t = max_cycles - 1;
      return returned_at[8 * t + e];
    endfunction

    function int held();
      return accepted - issued;
    endfunction

    // ------------------------------------------------------------------------
    // Status counters
    // ------------------------------------------------------------------------

    // A ring write of counter c entered the ring; returns the epoch to hand
    // back with its response
    function int counter_write(int c, int data, int t);
      counter_load[c] = data;
      counter_from[c] = t;
      counter_cert[c] = NEVER;
      return epoch;
    endfunction

    function void counter_written(int c, int write_epoch, int t);
      if (write_epoch == epoch) counter_cert[c] = t;
    endfunction

    function int count_after(int times[$], int t);
      int n;
      n = 0;
      foreach (times[i]) if (times[i] > t) n++;
      return n;
    endfunction

    // Events certainly after the load of c, and those possibly after it
    function int first_certain(int c);
      return counter_cert[c] == NEVER ? NEVER : counter_cert[c] + EVENT_SLACK;
    endfunction

    function int first_possible(int c);
      return counter_from[c] - EVENT_SLACK;
    endfunction

    function void check_counter(string label, string name, int c, logic [31:0] value, int certain[$], int possible[$]);
      logic [31:0] counted;
      int lo;
      int hi;
      counted = value - 32'(counter_load[c]);
      lo = count_after(certain, first_certain(c));
      hi = count_after(possible, first_possible(c));
      $display("SUMMARY %s: %s: %s %08h, loaded %08h, %0d counted, bench %0d to %0d",
               run_name, label, name, value, counter_load[c], counted, lo, hi);
      if ($isunknown(value) || counted < 32'(lo) || counted > 32'(hi))
        fail("counters", $sformatf("%s: %s reads %08h, loaded with %08h, so %0d events counted where the bench saw %0d to %0d",
                                   label, name, value, counter_load[c], counted, lo, hi));
    endfunction

    // The three close counters are checked by their sum, because the bench
    // does not see why a batch closed. A batch closes after its last member
    // is accepted and before its first beat leaves.
    function void check_closed(string label, logic [31:0] values[STATUS_COUNTERS]);
      logic [31:0] counted;
      int certain;
      int possible;
      int lo;
      int hi;
      counted  = values[2] - 32'(counter_load[2]);
      counted  = counted + values[3] - 32'(counter_load[3]);
      counted  = counted + values[4] - 32'(counter_load[4]);
      certain  = 0;
      possible = NEVER;
      for (int c = 2; c <= 4; c++) begin
        if (first_certain(c) > certain) certain = first_certain(c);
        if (first_possible(c) < possible) possible = first_possible(c);
      end
      lo = 0;
      hi = 0;
      foreach (batches[k]) begin
        if (batches[k].last_accept > certain) lo++;
        if (batches[k].f > possible) hi++;
      end
      $display("SUMMARY %s: %s: closed by size, deadline, eviction %08h %08h %08h, %0d counted, bench %0d to %0d",
               run_name, label, values[2], values[3], values[4], counted, lo, hi);
      if ($isunknown(counted) || counted < 32'(lo) || counted > 32'(hi))
        fail("counters", $sformatf("%s: close counters %08h %08h %08h, loaded with %08h %08h %08h, so %0d closes counted where the bench saw %0d to %0d batches",
                                   label, values[2], values[3], values[4], counter_load[2], counter_load[3], counter_load[4],
                                   counted, lo, hi));
    endfunction

    function void check_counters(string label, logic [31:0] values[STATUS_COUNTERS]);
      check_counter(label, "descriptors_accepted", 0, values[0], accepted_at, accepted_at);
      check_counter(label, "descriptors_issued", 1, values[1], issued_at, issued_at);
      check_closed(label, values);
      check_counter(label, "framing_errors", 5, values[5], framing_at, framing_at);
      check_counter(label, "no_engine_batches", 6, values[6], no_engine_at, no_engine_maybe_at);
    endfunction

    // ------------------------------------------------------------------------
    // Ordering
    // ------------------------------------------------------------------------

    // Earliest cycle at which batch b was certainly closing
    function int closing_base(int k);
      batch_t b;
      int     size_max;
      int     margin;
      int     t;
      b = batches[k];
      size_max = regs.min_value(R_BATCH, b.first_accept, b.last_accept + 16);
      if (regs.max_value(R_BATCH, b.first_accept, b.last_accept + 16) == size_max && b.n == size_max)
        return b.last_accept + 8;
      t = b.last_accept + 8;
      while (t < b.f) begin
        margin = regs.min_value(R_MARGIN + b.cls, t - 32, t);
        if (sdiff24(b.deadline, now_at(t) - 1) <= margin) return t;
        t += TICK_CYCLES;
      end
      return NEVER;
    endfunction

    function bit resources_free(int t0, int t1, ref int live[]);
      if (t0 < 0) t0 = 0;
      if (t1 >= max_cycles) t1 = max_cycles - 1;
      for (int t = t0; t <= t1; t++) if (live[t] > LIVE_LIMIT) return 0;
      return 1;
    endfunction

    function bit eligible(int z, int y);
      batch_t zb;
      batch_t yb;
      bit [7:0] engines;
      int hi;
      int limit;
      zb = batches[z];
      yb = batches[y];
      engines = regs.engines_certain(zb.alg, yb.f - DECISION_WINDOW, yb.f);
      for (int e = 0; e < 8; e++) begin
        if (!engines[e]) continue;
        hi = yb.issued_before[e] - returned_before(e, yb.f - DECISION_WINDOW - CREDIT_LAG);
        limit = regs.min_value(R_CREDIT + e, yb.f - DECISION_WINDOW, yb.f);
        if (hi == 0 || hi + zb.n <= limit) return 1;
      end
      return 0;
    endfunction

    function void check_order();
      int     live[];
      int     count;
      int     pending_first[4];
      longint keys[$];
      int     pending[$];
      int     kept[$];
      int     ptr;
      int     x;
      int     best[4];
      bit     all_ok;

      // batches that may hold a record, dropped descriptors included
      live = new[max_cycles + 2];
      foreach (live_diff[t]) live[t] = live_diff[t];
      for (int c = 0; c < 4; c++) pending_first[c] = NEVER;
      foreach (descs[s]) begin
        if (descs[s].state == D_ACCEPTED && descs[s].t_b1 < max_cycles) begin
          live[descs[s].t_b1]++;
          if (descs[s].t_b1 < pending_first[descs[s].cls]) pending_first[descs[s].cls] = descs[s].t_b1;
        end
      end
      count = 0;
      for (int t = 0; t < max_cycles; t++) begin
        count += live[t];
        live[t] = count;
      end

      foreach (batches[k]) begin
        batches[k].base = closing_base(k);
        if (batches[k].base != NEVER && resources_free(batches[k].base, batches[k].base + ISSUABLE_MARGIN, live))
          batches[k].ready = batches[k].base + ISSUABLE_MARGIN;
        else
          batches[k].ready = NEVER;
        keys.push_back((longint'(batches[k].last_accept) << 24) | longint'(k));
      end
      keys.sort();

      ptr = 0;
      foreach (batches[y]) begin
        // batches accepted before y's first beat and issued after it
        while (ptr < keys.size() && int'(keys[ptr] >>> 24) < batches[y].f) begin
          x = int'(keys[ptr] & 24'hffffff);
          if (x > y) pending.push_back(x);
          ptr++;
        end
        kept.delete();
        foreach (pending[i]) if (pending[i] > y) kept.push_back(pending[i]);
        pending = kept;

        for (int c = 0; c < 4; c++) best[c] = -1;
        foreach (pending[i]) begin
          x = pending[i];
          if (batches[x].cls > batches[y].cls) continue;
          if (batches[x].ready > batches[y].f - DECISION_WINDOW) continue;
          if (best[batches[x].cls] < 0 || sdiff24(batches[x].deadline, batches[best[batches[x].cls]].deadline) < 0)
            best[batches[x].cls] = x;
        end

        for (int c = 0; c <= batches[y].cls; c++) begin
          if (best[c] < 0) continue;
          order_checks++;

          // within a class: the earliest deadline leaves first
          if (c == batches[y].cls) begin
            if (sdiff24(batches[best[c]].deadline, batches[y].deadline) < 0)
              fail("deadline_order", $sformatf("cycle %0d: class %0d batch with deadline %0d issued while one with deadline %0d (closing by cycle %0d, issued cycle %0d) waited",
                                               batches[y].f, c, batches[y].deadline, batches[best[c]].deadline,
                                               batches[best[c]].base, batches[best[c]].f));
            continue;
          end

          // across classes: only when class c's front certainly had an engine
          if (pending_first[c] <= batches[y].f) begin
            order_skipped++;
            continue;
          end
          all_ok = 1;
          foreach (pending[i]) begin
            x = pending[i];
            if (batches[x].cls == c && sdiff24(batches[x].deadline, batches[best[c]].deadline) <= 0 && !eligible(x, y))
              all_ok = 0;
          end
          if (!all_ok) begin
            order_skipped++;
            continue;
          end
          fail("class_priority", $sformatf("cycle %0d: class %0d batch issued while a class %0d batch (deadline %0d, closing by cycle %0d, issued cycle %0d) could go",
                                           batches[y].f, batches[y].cls, c, batches[best[c]].deadline,
                                           batches[best[c]].base, batches[best[c]].f));
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Throughput
    // ------------------------------------------------------------------------

    // Cycles per descriptor between the first and last event in a window
    function real rate(bit issue_side, int t0, int t1, output int n);
      int first;
      int last;
      int t;
      int count;
      n = 0;
      first = -1;
      last = -1;
      count = issue_side ? issue_times.size() : accept_times.size();
      for (int i = 0; i < count; i++) begin
        t = issue_side ? issue_times[i] : accept_times[i];
        if (t < t0 || t > t1) continue;
        if (first < 0 || t < first) first = t;
        if (t > last) last = t;
        n++;
      end
      if (n < 2) return 0.0;
      return real'(last - first) / real'(n - 1);
    endfunction

    function void summary();
      string s;
      $display("SUMMARY %s: accepted %0d, issued %0d, batches %0d, resets %0d, dropped at reset %0d",
               run_name, total_accepted, total_issued, total_batches, resets, dropped_by_reset);
      s = "";
      for (int i = 1; i <= 8; i++) s = {s, $sformatf(" %0d", sizes[i])};
      $display("SUMMARY %s: batch sizes 1..8:%s", run_name, s);
      $display("SUMMARY %s: ordering checks %0d, skipped as uncertain %0d; deadline offset -1/0/+1 ticks: %0d/%0d/%0d",
               run_name, order_checks, order_skipped, deadline_offsets[0], deadline_offsets[1], deadline_offsets[2]);
    endfunction
  endclass

endpackage
