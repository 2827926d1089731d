// ----------------------------------------------------------------------------
// slot_runs.sv : slot and append queue cases of the dispatcher testbench
// ----------------------------------------------------------------------------

// Included in the body of dispatcher_env. The slot count is the bench's own
// define, so that the same source also runs against a table of another size.

`ifndef BENCH_OPEN_SLOTS
`define BENCH_OPEN_SLOTS 16
`endif

  // ==========================================================================
  // Slot cases
  // ==========================================================================

  localparam int SLOTS         = `BENCH_OPEN_SLOTS;
  localparam int RECORDS       = 256;
  localparam int FAR_BUDGET    = 20000;
  localparam int FILL_TENANT   = 20;
  localparam int FILL_CLASS    = 3;
  localparam int FILL_ALG      = 3;
  localparam int FILL_ENGINE   = 7;
  localparam int TABLE_TENANT  = 21;
  localparam int TABLE_ALG     = 0;
  localparam int TABLE_ENGINE  = 0;

  // Expected members of each slot, and the class 0 stream as issued
  int slot_members[int][$];
  int watch_serials[$];
  int watch_ends[$];
  int watch_batches;
  bit watch_on;
  int evicted_after_full;
  int fill_deadline;

  initial begin
    watch_on = 0;
    watch_batches = 0;
    evicted_after_full = -1;
  end

  always @(posedge clk) begin
    if (watch_on && phase == 0 && iss_valid && iss_beat && iss_class == 2'd0) begin
      watch_serials.push_back(int'(iss_data[95:64]));
      watch_ends.push_back(int'(iss_batch_end));
      if (iss_batch_end) watch_batches++;
    end
  end

  task automatic read_evicted(output int count);
    logic [31:0] value;
    ring_read(REG_STATUS_BASE + 4, value);
    count = int'(value);
  endtask

  // One descriptor of slot s's key, class 0 on the table engine. A table
  // smaller than the case assumes stalls the ingress, so the source waits
  // only until the fill's deadline and the covers decide.
  task automatic slot_push(int s);
    while (src_q.size() >= 4 && cyc < fill_deadline) @(posedge clk);
    slot_members[s].push_back(serial_next);
    push_desc(TABLE_TENANT, 0, TABLE_ALG, 16'hd000 + s);
  endtask

  task automatic slot_settle(string label, int gap);
    while (src_q.size() > 0 && cyc < fill_deadline) @(posedge clk);
    if (src_q.size() > 0)
      $display("SUMMARY %s: %s: ingress stalled, %0d beats not taken", test, label, src_q.size());
    cycles(gap);
  endtask

  // Every record held by a batch of one of class 3, which only the filler
  // engine can take. With its credits held no record is freed, so no slot
  // is released until the bench returns one credit.
  task automatic slot_fill_records();
    ring_write(REG_MAX_BATCH, 1);
    ring_write(REG_CAP_MASK_BASE + FILL_ALG, 1 << FILL_ENGINE);
    ring_write(REG_CAP_MASK_BASE + TABLE_ALG, 1 << TABLE_ENGINE);
    set_budget(FILL_TENANT, FILL_CLASS, FAR_BUDGET);
    set_budget(TABLE_TENANT, 0, FAR_BUDGET);
    ring_flush();
    set_credits(CREDIT_HOLD);
    for (int i = 0; i < MAX_CREDITS + RECORDS; i++) begin
      while (src_q.size() >= 4) @(posedge clk);
      push_desc(FILL_TENANT, FILL_CLASS, FILL_ALG, 16'hd100);
    end
    wait_source();
    cycles(300);
    if (sb.held() != RECORDS)
      sb.fail("slots", $sformatf("record filler: %0d descriptors held, %0d expected", sb.held(), RECORDS));
    slot_members.delete();
    watch_serials.delete();
    watch_ends.delete();
    watch_batches = 0;
    watch_on = 1;
    fill_deadline = cyc + 3000;
  endtask

  // One credit to the filler engine frees one record. Every class 0 batch
  // that it lets close leaves at once on the table engine and frees its own
  // record for the next grant, so the class 0 batches leave one at a time
  // in the close arbiter's grant order.
  task automatic slot_release(int batches);
    int t0;
    credit_mode[TABLE_ENGINE] = CREDIT_PROMPT;
    @(negedge clk) credit_mode[FILL_ENGINE] = CREDIT_PROMPT;
    @(negedge clk) credit_mode[FILL_ENGINE] = CREDIT_HOLD;
    t0 = cyc;
    while (watch_batches < batches && cyc - t0 < 8000) @(posedge clk);
    cycles(50);
    watch_on = 0;
  endtask

  task automatic slot_restore(string label);
    set_credits(CREDIT_PROMPT);
    drain(label, 12000);
    ring_write(REG_CAP_MASK_BASE + FILL_ALG, 8'hff);
    ring_write(REG_CAP_MASK_BASE + TABLE_ALG, 8'hff);
    ring_write(REG_MAX_BATCH, 8);
    ring_flush();
  endtask

  // The fill starts from an empty table and releases no slot, so its n-th
  // new batch opens slot n. The grants then go round from the slot after
  // the last grant, and a descriptor that waited ahead of the table enters
  // a released slot behind the round. The class 0 batches must therefore
  // leave as the slots' batches from some slot r >= 1 round to slot r - 1,
  // which shows that slot 0 still held its batch when the last slot's left.
  function automatic bit slot_rotation(string point);
    int expect_serials[$];
    int expect_ends[$];
    int first;
    int s;
    first = -1;
    if (watch_serials.size() > 0)
      for (int k = 0; k < SLOTS; k++)
        if (slot_members[k].size() > 0 && slot_members[k][0] == watch_serials[0]) first = k;
    if (first < 1) begin
      sb.fail(point, $sformatf("the first class 0 batch released is not that of a slot above slot 0 (slot %0d)", first));
      return 0;
    end
    for (int k = 0; k < SLOTS; k++) begin
      s = (first + k) % SLOTS;
      foreach (slot_members[s][i]) begin
        expect_serials.push_back(slot_members[s][i]);
        expect_ends.push_back(i == slot_members[s].size() - 1);
      end
    end
    if (watch_serials.size() != expect_serials.size()) begin
      sb.fail(point, $sformatf("%0d class 0 descriptors left in the release, the %0d slots held %0d",
                               watch_serials.size(), SLOTS, expect_serials.size()));
      return 0;
    end
    foreach (expect_serials[i]) begin
      if (watch_serials[i] != expect_serials[i] || watch_ends[i] != expect_ends[i]) begin
        sb.fail(point, $sformatf("descriptor %0d of the release is serial %0d (end %0d), slot order from slot %0d gives %0d (end %0d)",
                                 i, watch_serials[i], watch_ends[i], first, expect_serials[i], expect_ends[i]));
        return 0;
      end
    end
    $display("SUMMARY %s: %s: %0d batches left in slot order from slot %0d round to slot %0d",
             test, point, SLOTS, first, first - 1);
    return 1;
  endfunction

  // Slots 0 to SLOTS-2 take batches of one, closed by size and left waiting
  // for a record. The last slot then opens an OPEN batch of a key with a
  // far deadline, which brings the free count to zero. It is the only OPEN
  // slot, so the reserve evicts it while every slot is held.
  task automatic slot_case_full();
    int evicted_before;
    int evicted_after;
    bit ordered;
    slot_fill_records();
    read_evicted(evicted_before);
    for (int s = 0; s < SLOTS - 1; s++) slot_push(s);
    slot_settle("slots held", 50);
    ring_write(REG_MAX_BATCH, 2);
    ring_flush();
    slot_push(SLOTS - 1);
    slot_settle("slots held", 200);
    slot_release(SLOTS);
    read_evicted(evicted_after);
    evicted_after_full = evicted_after;

    // cover: every slot held at once
    ordered = slot_rotation("cover_slots_held");

    // cover: an eviction with every slot held
    if (!ordered || evicted_after - evicted_before != 1)
      sb.fail("cover_eviction_held", $sformatf("%0d batches evicted, the batch of slot %0d alone expected",
                                               evicted_after - evicted_before, SLOTS - 1));
    else
      $display("SUMMARY %s: cover_eviction_held: slot %0d evicted with %0d slots held", test, SLOTS - 1, SLOTS);
    slot_restore("slots held");
  endtask

  // Batches of three, and a join into every slot. Slot 0 keeps a batch of
  // two OPEN. When slot SLOTS-3 opens, the free count falls to 2. The
  // previous victim was the last slot, so the reserve evicts slot 0 and
  // no other slot while slot 0 waits for a record. The last slot's later
  // members join it once the first release leaves a slot FREE.
  task automatic slot_case_joins();
    int evicted_after;
    int evicted_fill;
    bit ordered;
    bit joined;
    slot_fill_records();
    read_evicted(evicted_fill);
    ring_write(REG_MAX_BATCH, 3);
    ring_flush();
    for (int s = 0; s < SLOTS - 3; s++)
      repeat (s == 0 ? 2 : 3) slot_push(s);
    slot_push(SLOTS - 3);
    slot_settle("every slot joined", 20);
    repeat (2) slot_push(SLOTS - 3);
    repeat (3) slot_push(SLOTS - 2);
    repeat (3) slot_push(SLOTS - 1);
    slot_settle("every slot joined", 200);
    slot_release(SLOTS);
    read_evicted(evicted_after);

    // cover: a join into every slot index
    ordered = slot_rotation("cover_slot_joins");
    joined = ordered && evicted_fill == evicted_after_full && evicted_after - evicted_fill == 1;
    if (!joined)
      sb.fail("cover_slot_joins", $sformatf("%0d evictions since the full table's and %0d in the fill, none and one expected",
                                            evicted_fill - evicted_after_full, evicted_after - evicted_fill));
    else
      $display("SUMMARY %s: cover_slot_joins: joins into slots 0 to %0d", test, SLOTS - 1);
    slot_restore("every slot joined");
  endtask

  // ==========================================================================
  // Append queue depth
  // ==========================================================================

  localparam int APPEND_HOLD    = 1800;
  localparam int APPEND_PERIOD  = 40;
  localparam int APPEND_RELEASE = 2000;
  localparam int APPEND_ROUNDS  = 3;

  bit append_watch;
  int append_full_pops;

  initial begin
    append_watch = 0;
    append_full_pops = 0;
  end

`ifdef BENCH_RTL_PROBES
  // The queue is internal, so this cover reads the RTL's own names. The
  // synthesized form keeps none of them and is built without the define.
  always @(posedge clk)
    if (append_watch && dispatcher_tb.dut.u_link_manager.aq_pop && dispatcher_tb.dut.u_link_manager.aq_count == 3'd4)
      append_full_pops++;
`endif

  // Every engine returns at most one held credit per period, engine e in
  // the cycles where cyc + 3e is a multiple of the period. No random number
  // is drawn, so the course is the same at every seed.
  task automatic credits_paced(int period, int length);
    for (int t = 0; t < length; t++) begin
      @(negedge clk);
      for (int e = 0; e < 8; e++)
        credit_mode[e] = ((cyc + 3 * e) % period == 0) ? CREDIT_PROMPT : CREDIT_HOLD;
    end
    set_credits(CREDIT_HOLD);
  endtask

  // Batches of two from eight keys of class 0 in turn, from the power-on
  // reset. While the ingress runs, the allocator goes round the four link
  // banks, so each key keeps to one bank. The budgets lie 200 ticks apart,
  // more than a hold lasts, so the held batches issue key by key and the
  // walk stays on one bank. Credits are held until the records run out, so
  // the table and the ingress stall and the frees of the walk become free
  // writes to that bank. The paced release then ends the stall while a
  // key's batches walk, and the arrivals that reuse its freed indices
  // append to tails in the same bank.
  task automatic append_phase();
    ring_write(REG_MAX_BATCH, 2);
    for (int t = 0; t < 8; t++) set_budget(t, 0, 3000 - 200 * t);
    ring_flush();
    keys.delete();
    for (int k = 0; k < 8; k++) keys.push_back('{cls: 0, alg: k, dict: 16'h7400 + k});
    append_watch = 1;
    for (int round = 0; round < APPEND_ROUNDS; round++) begin
      set_credits(CREDIT_HOLD);
      fork
        for (int i = 0; i < 1000; i++) begin
          while (src_q.size() >= 4) @(posedge clk);
          push_key(i % 8, i % 8);
        end
        begin
          cycles(APPEND_HOLD);
          credits_paced(APPEND_PERIOD, APPEND_RELEASE);
          set_credits(CREDIT_PROMPT);
        end
      join
      drain("four appends queued", 4000);
    end
    append_watch = 0;
    ring_write(REG_MAX_BATCH, 8);
    ring_flush();

    // cover: four appends queued at a pop
`ifdef BENCH_RTL_PROBES
    if (append_full_pops == 0)
      sb.fail("cover_append_depth", "no pop with four appends queued in the phase");
    else
      $display("SUMMARY %s: cover_append_depth: %0d pops with four appends queued", test, append_full_pops);
`else
    $display("SUMMARY %s: cover_append_depth not checked, the RTL's names are not visible", test);
`endif
  endtask
