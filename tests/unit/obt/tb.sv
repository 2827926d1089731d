// ----------------------------------------------------------------------------
// tb.sv : unit testbench of the open-batch table and time base
// ----------------------------------------------------------------------------

module tb;
  import dispatcher_pkg::*;

  parameter int OPEN_SLOTS    = 64;
  parameter int EVICT_RESERVE = 3;

  localparam int DRAIN_LIMIT = 20000;

  // ==========================================================================
  // Clock, reset, seed
  // ==========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  int unsigned seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                             arr_valid;
  logic                             arr_ready;
  logic [KEY_W-1:0]                 arr_key;
  logic [TIME_W-1:0]                arr_deadline;
  logic [DESC_W-1:0]                arr_desc;
  logic [CLASSES-1:0][TIME_W-1:0]   class_time;
  logic [CLASSES-1:0][MARGIN_W-1:0] close_margin;
  logic [COUNT_W-1:0]               max_batch;
  logic                             app_valid;
  logic [DESC_W-1:0]                app_desc;
  logic [DESC_W-1:0]                app_next;
  logic [TIME_W-1:0]                app_deadline;
  logic [CLASSES-1:0]               close_ok;
  logic                             cls_valid;
  logic                             cls_ready;
  logic [CLASS_W-1:0]               cls_class;
  logic [ALG_W-1:0]                 cls_alg;
  logic [DICT_W-1:0]                cls_dict;
  logic [TIME_W-1:0]                cls_deadline;
  logic [DESC_W-1:0]                cls_head;
  logic [DESC_W-1:0]                cls_tail;
  logic [TIME_W-1:0]                cls_tail_deadline;
  logic [COUNT_W-1:0]               cls_count;
  logic [1:0]                       cls_reason;
  logic                             ev_closed_size;
  logic                             ev_closed_deadline;
  logic                             ev_closed_evicted;

  open_batch_table #(
    .OPEN_SLOTS    (OPEN_SLOTS),
    .EVICT_RESERVE (EVICT_RESERVE)
  ) dut (
    .clk                (clk),
    .rst                (rst),
    .arr_valid          (arr_valid),
    .arr_ready          (arr_ready),
    .arr_key            (arr_key),
    .arr_deadline       (arr_deadline),
    .arr_desc           (arr_desc),
    .class_time         (class_time),
    .close_margin       (close_margin),
    .max_batch          (max_batch),
    .app_valid          (app_valid),
    .app_desc           (app_desc),
    .app_next           (app_next),
    .app_deadline       (app_deadline),
    .close_ok           (close_ok),
    .cls_valid          (cls_valid),
    .cls_ready          (cls_ready),
    .cls_class          (cls_class),
    .cls_alg            (cls_alg),
    .cls_dict           (cls_dict),
    .cls_deadline       (cls_deadline),
    .cls_head           (cls_head),
    .cls_tail           (cls_tail),
    .cls_tail_deadline  (cls_tail_deadline),
    .cls_count          (cls_count),
    .cls_reason         (cls_reason),
    .ev_closed_size     (ev_closed_size),
    .ev_closed_deadline (ev_closed_deadline),
    .ev_closed_evicted  (ev_closed_evicted)
  );

  logic [CLASSES-1:0]               front_valid;
  logic [CLASSES-1:0][TIME_W-1:0]   front_deadline;
  logic [TIME_W-1:0]                tb_now;
  logic                             tb_tick;
  logic [CLASSES-1:0][TIME_W-1:0]   tb_class_time;
  logic                             tb_load = 1'b0;
  logic [TIME_W-1:0]                tb_load_time = '0;

  time_base u_time_base (
    .clk            (clk),
    .rst            (rst),
    .front_valid    (front_valid),
    .front_deadline (front_deadline),
    .load_valid     (tb_load),
    .load_time      (tb_load_time),
    .now            (tb_now),
    .tick           (tb_tick),
    .class_time     (tb_class_time)
  );

  // ==========================================================================
  // Stimulus settings, changed by the phase sequence
  // ==========================================================================

  int  key_pool;          // distinct keys, 0 for a new key on every arrival
  int  key_base;
  int  one_class;         // -1 for all classes
  int  gap_max;           // extra idle cycles between offers
  bit  offering;
  int  ready_pct;
  int  close_ok_pct;
  int  budget_min;
  int  budget_max;
  bit  fixed_deadline;
  logic [TIME_W-1:0] deadline_value;
  bit  ticking;
  bit  batch_changes;
  int  offer_budget;      // offers left, -1 for no limit
  int  jump_ticks;        // class time step at the next edge
  logic [CLASSES-1:0] set_time;
  logic [TIME_W-1:0]  set_value;
  bit  burst;             // an offer in every cycle
  bit  offer_free;
  bit  ready_alternate;   // closes taken in even cycles only, as at the record macro
  int  record_limit;      // records held by closed batches, 0 for no limit
  bit  issue_hold;        // closed batches wait, as with credits withheld

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  typedef enum int {IDLE, OFFERED, ACCEPTED} desc_state_t;

  desc_state_t       d_state    [DESCRIPTORS];
  logic [KEY_W-1:0]  d_key      [DESCRIPTORS];
  logic [TIME_W-1:0] d_deadline [DESCRIPTORS];
  bit                d_linked   [DESCRIPTORS];
  logic [DESC_W-1:0] d_next     [DESCRIPTORS];
  longint            d_cycle    [DESCRIPTORS];

  longint cycle;
  longint next_offer;
  int     errors;
  int     accepted;
  int     closed_batches;
  int     closed_members;
  int     in_flight;
  int     unique_key;
  int     events [3];
  int     reasons [3];

  // max_batch history, one entry per change
  longint mb_cycle [$];
  int     mb_value [$];

  // throughput window
  bit     measuring;
  longint first_accept;
  longint last_accept;
  int     window_count;

  // DR-3 observation
  int     most_closing;

  // arrivals refused while measuring
  int     refused;

  // closed batches waiting for issue, per class
  typedef struct {
    logic [TIME_W-1:0] deadline;
    int                count;
  } held_batch_t;

  held_batch_t class_queue [CLASSES][$];
  int     records_used;
  int     issue_left;
  int     most_records;

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors > 20)
      $fatal(1, "too many errors");
  endtask

  function automatic logic [KEY_W-1:0] make_key(input int index, input int cls);
    logic [CLASS_W-1:0] key_class;
    logic [ALG_W-1:0]   key_alg;
    logic [DICT_W-1:0]  key_dict;
    key_class = (cls >= 0) ? CLASS_W'(cls) : CLASS_W'(index);
    key_alg   = ALG_W'(index);
    key_dict  = DICT_W'(index + key_base);
    return {key_class, key_alg, key_dict};
  endfunction

  function automatic int batch_limit(input longint from, input bit want_max);
    int result;
    result = mb_value[0];
    for (int i = 0; i < mb_cycle.size(); i++) begin
      if (mb_cycle[i] <= from)
        result = mb_value[i];
    end
    for (int i = 0; i < mb_cycle.size(); i++) begin
      if (mb_cycle[i] > from) begin
        if (want_max && mb_value[i] > result)
          result = mb_value[i];
        if (!want_max && mb_value[i] < result)
          result = mb_value[i];
      end
    end
    return result;
  endfunction

  // Append check
  task automatic check_append();
    if (d_state[app_desc] != ACCEPTED || d_state[app_next] != ACCEPTED)
      fail($sformatf("append %0d -> %0d of a descriptor not in the table", app_desc, app_next));
    if (d_linked[app_desc])
      fail($sformatf("descriptor %0d linked twice", app_desc));
    if (d_key[app_desc] != d_key[app_next])
      fail($sformatf("append %0d -> %0d across keys", app_desc, app_next));
    if (app_deadline != d_deadline[app_desc])
      fail($sformatf("append of %0d carries deadline %0h, stamped %0h", app_desc, app_deadline, d_deadline[app_desc]));
    d_linked[app_desc] = 1'b1;
    d_next[app_desc]   = app_next;
  endtask

  // Close check: walk the list from the head
  task automatic check_close();
    logic [DESC_W-1:0] member;
    logic [TIME_W-1:0] earliest;
    logic [TIME_W-1:0] limit;
    logic [KEY_W-1:0]  key;
    int                count;
    int                largest;
    int                smallest;
    key    = {cls_class, cls_alg, cls_dict};
    count  = int'(cls_count);
    member = cls_head;
    if (count < 1 || count > MAX_BATCH)
      fail($sformatf("batch count %0d", count));
    largest  = batch_limit(d_cycle[cls_head] - 1, 1'b1);
    smallest = batch_limit(d_cycle[cls_head] - 1, 1'b0);
    if (count > largest)
      fail($sformatf("batch of %0d above max_batch %0d", count, largest));
    if (cls_reason == 2'd0 && count < smallest)
      fail($sformatf("size close at %0d below max_batch %0d", count, smallest));
    earliest = d_deadline[cls_head];
    for (int i = 0; i < count; i++) begin
      if (d_state[member] != ACCEPTED) begin
        fail($sformatf("batch member %0d not in the table", member));
        break;
      end
      if (d_key[member] != key)
        fail($sformatf("member %0d key %0h, batch key %0h", member, d_key[member], key));
      if ($signed(d_deadline[member] - earliest) < 0)
        earliest = d_deadline[member];
      d_state[member] = IDLE;
      in_flight--;
      closed_members++;
      if (i < count - 1) begin
        if (!d_linked[member]) begin
          fail($sformatf("member %0d has no successor, batch of %0d", member, count));
          break;
        end
        d_linked[member] = 1'b0;
        member = d_next[member];
      end else begin
        if (member != cls_tail)
          fail($sformatf("list ends at %0d, tail %0d", member, cls_tail));
        if (d_linked[member])
          fail($sformatf("tail %0d has a successor", member));
        if (cls_tail_deadline != d_deadline[member])
          fail($sformatf("tail deadline %0h, stamped %0h", cls_tail_deadline, d_deadline[member]));
      end
    end
    if (cls_deadline != earliest)
      fail($sformatf("batch deadline %0h, earliest member %0h", cls_deadline, earliest));
    limit = class_time[cls_class] + TIME_W'(close_margin[cls_class]);
    if (cls_reason == 2'd1 && $signed(cls_deadline - limit) > 0)
      fail($sformatf("deadline close of %0h before due, limit %0h", cls_deadline, limit));
    if (cls_reason == 2'd3)
      fail("close reason 3");
    reasons[cls_reason]++;
    closed_batches++;
  endtask

  // ==========================================================================
  // Driver and monitors
  // ==========================================================================

  function automatic int pick_descriptor();
    int start;
    start = $urandom_range(DESCRIPTORS - 1);
    for (int i = 0; i < DESCRIPTORS; i++) begin
      if (d_state[(start + i) % DESCRIPTORS] == IDLE)
        return (start + i) % DESCRIPTORS;
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      cycle = 0;
      arr_valid    <= 1'b0;
      cls_ready    <= 1'b0;
      close_ok     <= '0;
    end else begin
      cycle = cycle + 1;

      // control outputs known after reset
      if ($isunknown({arr_ready, app_valid, cls_valid, ev_closed_size, ev_closed_deadline,
                      ev_closed_evicted, tb_tick, tb_now, tb_class_time}))
        fail("control output unknown");
      if (cls_valid && $isunknown({cls_class, cls_alg, cls_dict, cls_deadline, cls_head, cls_tail,
                                   cls_tail_deadline, cls_count, cls_reason}))
        fail("closed batch fields unknown");
      if (app_valid && $isunknown({app_desc, app_next, app_deadline}))
        fail("append fields unknown");

      // monitors, append before close
      if (app_valid)
        check_append();
      if (cls_valid && cls_ready)
        check_close();
      events[0] += int'(ev_closed_size);
      events[1] += int'(ev_closed_deadline);
      events[2] += int'(ev_closed_evicted);
      if ($countones(dut.slot_closing) > most_closing)
        most_closing = $countones(dut.slot_closing);

      // accepted arrival
      offer_free = !arr_valid;
      if (measuring && arr_valid && !arr_ready)
        refused++;
      if (arr_valid && arr_ready) begin
        d_state[arr_desc] = ACCEPTED;
        d_key[arr_desc]      = arr_key;
        d_deadline[arr_desc] = arr_deadline;
        d_linked[arr_desc]   = 1'b0;
        d_cycle[arr_desc]    = cycle;
        accepted++;
        in_flight++;
        if (measuring) begin
          if (window_count == 0)
            first_accept = cycle;
          last_accept = cycle;
          window_count++;
        end
        arr_valid <= 1'b0;
        offer_free = 1'b1;
        next_offer = cycle + 2 + ((gap_max > 0) ? $urandom_range(gap_max) : 0);
      end
      if (offer_free && offering && offer_budget != 0 && (burst || cycle + 1 >= next_offer)) begin
        int desc;
        int cls;
        int index;
        desc = pick_descriptor();
        if (desc >= 0) begin
          cls = (one_class >= 0) ? one_class : $urandom_range(CLASSES - 1);
          if (key_pool == 0) begin
            index = unique_key;
            unique_key++;
          end else begin
            index = $urandom_range(key_pool - 1);
          end
          d_state[desc] = OFFERED;
          if (offer_budget > 0)
            offer_budget--;
          arr_valid    <= 1'b1;
          arr_desc     <= DESC_W'(desc);
          arr_key      <= make_key(index, (one_class >= 0 || key_pool == 0) ? cls : -1);
          arr_deadline <= fixed_deadline ? deadline_value
                          : class_time[cls] + TIME_W'($urandom_range(budget_max, budget_min));
        end
      end

      // issue model: class 0 first, earliest deadline within a class, one
      // descriptor every two cycles, the record freed when its batch starts
      if (record_limit > 0) begin
        if (cls_valid && cls_ready) begin
          held_batch_t batch;
          batch.deadline = cls_deadline;
          batch.count    = int'(cls_count);
          class_queue[cls_class].push_back(batch);
          records_used++;
          if (records_used > most_records)
            most_records = records_used;
        end
        if (issue_left > 0)
          issue_left--;
        if (issue_left == 0 && !issue_hold) begin
          for (int c = 0; c < CLASSES; c++) begin
            if (class_queue[c].size() > 0) begin
              int first;
              first = 0;
              for (int i = 1; i < class_queue[c].size(); i++)
                if ($signed(class_queue[c][i].deadline - class_queue[c][first].deadline) < 0)
                  first = i;
              issue_left = 2 * class_queue[c][first].count;
              class_queue[c].delete(first);
              records_used--;
              break;
            end
          end
        end
      end

      // consumer
      cls_ready <= ($urandom_range(99) < ready_pct) && !(ready_alternate && cycle % 2 == 0);
      for (int c = 0; c < CLASSES; c++)
        close_ok[c] <= ($urandom_range(99) < close_ok_pct) && (record_limit == 0 || records_used < record_limit);

      // time and configuration
      // every change of class time is made here, to avoid racing the phases
      for (int c = 0; c < CLASSES; c++) begin
        if (set_time[c])
          class_time[c] <= set_value;
        else
          class_time[c] <= class_time[c] + TIME_W'(jump_ticks) + TIME_W'(ticking && cycle % TICK_CYCLES == 0);
      end
      set_time   = '0;
      jump_ticks = 0;
      if (batch_changes && $urandom_range(299) == 0) begin
        int value;
        value = $urandom_range(MAX_BATCH, 1);
        max_batch <= COUNT_W'(value);
        mb_cycle.push_back(cycle + 1);
        mb_value.push_back(value);
      end
    end
  end

  // ==========================================================================
  // Time base model
  // ==========================================================================

  logic [TIME_W-1:0]              m_now;
  logic [CLASSES-1:0][TIME_W-1:0] m_class_time;
  int                             held_ticks;
  int                             catch_ticks;

  always @(posedge clk) begin
    if (rst) begin
      m_now          = '0;
      m_class_time   = '0;
      front_valid    <= '0;
      front_deadline <= '0;
    end else if (tb_load) begin
      m_now = tb_load_time;
      for (int c = 0; c < CLASSES; c++)
        m_class_time[c] = tb_load_time;
    end else if (tb_tick) begin
      for (int c = 0; c < CLASSES; c++) begin
        if (front_valid[c] && $signed(m_class_time[c] - front_deadline[c]) >= $signed(TIME_W'(CLASS_TIME_STOP))) begin
          held_ticks++;
        end else begin
          if (m_class_time[c] != m_now)
            catch_ticks++;
          m_class_time[c] = m_class_time[c] + ((m_class_time[c] == m_now) ? TIME_W'(1) : TIME_W'(2));
        end
      end
      m_now = m_now + TIME_W'(1);
      if (tb_now != m_now)
        fail($sformatf("now %0h, expected %0h", tb_now, m_now));
      for (int c = 0; c < CLASSES; c++) begin
        if (tb_class_time[c] != m_class_time[c])
          fail($sformatf("class time %0d is %0h, expected %0h", c, tb_class_time[c], m_class_time[c]));
        if ($signed(tb_now - tb_class_time[c]) < 0)
          fail($sformatf("class time %0d ahead of now", c));
      end
      for (int c = 0; c < CLASSES; c++) begin
        int choice;
        choice = $urandom_range(9);
        front_valid[c] <= (choice != 0);
        case (choice)
          1, 2, 3: front_deadline[c] <= m_class_time[c] - TIME_W'(CLASS_TIME_STOP) + TIME_W'($urandom_range(0, 2)) - TIME_W'(2);
          4:       front_deadline[c] <= m_class_time[c] - TIME_W'(CLASS_TIME_STOP) + TIME_W'(1);
          default: front_deadline[c] <= m_class_time[c] + TIME_W'($urandom_range(1000));
        endcase
      end
    end
  end

  // ==========================================================================
  // Phases
  // ==========================================================================

  task automatic run_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain();
    int waited;
    offering = 1'b0;
    run_cycles(4);
    ready_pct    = 100;
    close_ok_pct = 100;
    @(posedge clk);
    jump_ticks = 4000;
    waited = 0;
    while ((in_flight != 0 || cls_valid) && waited < DRAIN_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    run_cycles(4);
    if (in_flight != 0)
      fail($sformatf("%0d descriptors never closed", in_flight));
    if (dut.free_count != OPEN_SLOTS)
      fail($sformatf("%0d slots free after the drain", dut.free_count));
  endtask

  task automatic throughput(input string name);
    real cycles_per_arrival;
    measuring = 1'b0;
    if (refused != 0)
      fail($sformatf("%s: %0d arrivals refused", name, refused));
    if (window_count < 2) begin
      fail($sformatf("%s: no throughput window", name));
      return;
    end
    cycles_per_arrival = real'(last_accept - first_accept) / real'(window_count - 1);
    $display("%s: %0d arrivals, %0.3f cycles per arrival", name, window_count, cycles_per_arrival);
    if (cycles_per_arrival > 2.0)
      fail($sformatf("%s: throughput %0.3f cycles per arrival", name, cycles_per_arrival));
    window_count = 0;
  endtask

  task automatic check_refused(input string name);
    measuring = 1'b0;
    $display("%s: %0d arrivals, %0d refused", name, window_count, refused);
    if (window_count < 100)
      fail($sformatf("%s: only %0d arrivals", name, window_count));
    if (refused != 0)
      fail($sformatf("%s: %0d arrivals refused", name, refused));
    window_count = 0;
  endtask

  task automatic start_window();
    window_count = 0;
    refused      = 0;
    measuring    = 1'b1;
  endtask

  initial begin
    int fill;
    int target;

    errors         = 0;
    accepted       = 0;
    in_flight      = 0;
    unique_key     = 0;
    most_closing   = 0;
    refused        = 0;
    records_used   = 0;
    issue_left     = 0;
    most_records   = 0;
    ready_alternate = 1'b0;
    record_limit   = 0;
    issue_hold     = 1'b0;
    closed_batches = 0;
    closed_members = 0;
    window_count   = 0;
    measuring      = 1'b0;
    next_offer     = 0;
    held_ticks     = 0;
    catch_ticks    = 0;
    for (int i = 0; i < 3; i++) begin
      events[i]  = 0;
      reasons[i] = 0;
    end
    for (int i = 0; i < DESCRIPTORS; i++) begin
      d_state[i]  = IDLE;
      d_linked[i] = 1'b0;
    end

    key_pool       = 6;
    key_base       = 0;
    one_class      = -1;
    gap_max        = 0;
    offering       = 1'b0;
    ready_pct      = 100;
    close_ok_pct   = 100;
    budget_min     = 20;
    budget_max     = 200;
    fixed_deadline = 1'b0;
    deadline_value = '0;
    ticking        = 1'b1;
    batch_changes  = 1'b0;
    offer_budget   = -1;
    jump_ticks     = 0;
    set_time       = '0;
    set_value      = '0;
    burst          = 1'b0;
    class_time     = '0;
    max_batch      = COUNT_W'(MAX_BATCH);
    mb_cycle.push_back(0);
    mb_value.push_back(MAX_BATCH);
    for (int c = 0; c < CLASSES; c++)
      close_margin[c] = MARGIN_W'($urandom_range(40));
    arr_key      = '0;
    arr_desc     = '0;
    arr_deadline = '0;

    run_cycles(5);
    rst = 1'b0;
    run_cycles(3);

    // Few keys, back-to-back offers, free consumer
    $display("phase: few keys (cycle %0d)", cycle);
    offering = 1'b1;
    start_window();
    run_cycles(6000);
    throughput("few keys");

    // Few keys, stalls and max_batch changes
    $display("phase: few keys with stalls (cycle %0d)", cycle);
    key_pool      = 12;
    gap_max       = 3;
    ready_pct     = 60;
    close_ok_pct  = 70;
    batch_changes = 1'b1;
    run_cycles(15000);
    batch_changes = 1'b0;
    @(posedge clk);
    max_batch <= COUNT_W'(MAX_BATCH);
    mb_cycle.push_back(cycle + 2);
    mb_value.push_back(MAX_BATCH);
    drain();

    // Offers in every cycle, few and many keys
    $display("phase: back-to-back offers (cycle %0d)", cycle);
    burst         = 1'b1;
    key_base      = 500;
    key_pool      = 5;
    ready_pct     = 90;
    close_ok_pct  = 90;
    batch_changes = 1'b1;
    offering      = 1'b1;
    run_cycles(8000);
    key_pool      = 2 * OPEN_SLOTS;
    run_cycles(8000);
    batch_changes = 1'b0;
    burst         = 1'b0;
    @(posedge clk);
    max_batch <= COUNT_W'(MAX_BATCH);
    mb_cycle.push_back(cycle + 2);
    mb_value.push_back(MAX_BATCH);
    drain();

    // More keys than slots, stalls
    $display("phase: many keys with stalls (cycle %0d)", cycle);
    key_base      = 1000;
    key_pool      = 3 * OPEN_SLOTS;
    gap_max       = 1;
    ready_pct     = 80;
    close_ok_pct  = 80;
    offering      = 1'b1;
    run_cycles(15000);
    drain();

    // A new key on every arrival, full rate
    $display("phase: new key on every arrival (cycle %0d)", cycle);
    key_pool     = 0;
    gap_max      = 0;
    budget_min   = 2000;
    budget_max   = 3000;
    offering     = 1'b1;
    run_cycles(200);
    start_window();
    run_cycles(8000);
    throughput("new keys");

    // Closes taken in even cycles only, offers in either phase
    $display("phase: new keys, closes in even cycles (cycle %0d)", cycle);
    ready_alternate = 1'b1;
    start_window();
    run_cycles(8000);
    throughput("new keys, even closes");
    gap_max = 1;
    start_window();
    run_cycles(8000);
    check_refused("new keys, offer jitter");
    gap_max = 0;
    drain();

    // More groups than slots, records bounded as in the batch order, a
    // backlog of closed batches held and then issued by class priority
    $display("phase: more groups than slots, bounded records (cycle %0d)", cycle);
    key_base     = 2000;
    key_pool     = OPEN_SLOTS + OPEN_SLOTS / 2;
    budget_min   = 40;
    budget_max   = 230;
    record_limit = 256;
    issue_hold   = 1'b1;
    offering     = 1'b1;
    run_cycles(1000);
    issue_hold   = 1'b0;
    run_cycles(300);
    start_window();
    run_cycles(8000);
    throughput("bounded records");
    $display("bounded records: at most %0d records held", most_records);
    drain();
    while (records_used > 0)
      @(posedge clk);
    record_limit    = 0;
    ready_alternate = 1'b0;

    // All open slots due in one tick
    $display("phase: every slot due at once (cycle %0d)", cycle);
    ticking        = 1'b0;
    key_pool       = 0;
    one_class      = 0;
    fixed_deadline = 1'b1;
    deadline_value = class_time[0] + TIME_W'(500);
    fill           = OPEN_SLOTS - EVICT_RESERVE;
    target         = accepted + fill;
    offer_budget   = fill;
    offering       = 1'b1;
    while (accepted < target)
      @(posedge clk);
    offering     = 1'b0;
    offer_budget = -1;
    run_cycles(6);
    if ($countones(dut.slot_open) != fill)
      fail($sformatf("%0d slots open before the due tick, expected %0d", $countones(dut.slot_open), fill));
    most_closing = 0;
    set_value = deadline_value - TIME_W'(close_margin[0]);
    set_time  = 4'b0001;
    run_cycles(8);
    if (most_closing != fill)
      fail($sformatf("%0d slots closing at once, expected %0d", most_closing, fill));
    fixed_deadline = 1'b0;
    budget_min     = 100;
    budget_max     = 400;
    ready_pct      = 80;
    offering       = 1'b1;
    run_cycles(3000);
    ticking = 1'b1;
    drain();

    // Random traffic again, one class
    $display("phase: one class, mixed keys (cycle %0d)", cycle);
    one_class    = 2;
    key_base     = 3000;
    key_pool     = OPEN_SLOTS + 8;
    gap_max      = 2;
    ready_pct    = 70;
    close_ok_pct = 60;
    batch_changes = 1'b1;
    offering     = 1'b1;
    run_cycles(8000);
    batch_changes = 1'b0;
    drain();

    // Time preset just below the wrap, in the cycle after a tick
    $display("phase: time preset (cycle %0d)", cycle);
    @(posedge clk iff tb_tick);
    tb_load      <= 1'b1;
    tb_load_time <= 24'hFF_FFF8;
    @(posedge clk);
    tb_load      <= 1'b0;
    @(posedge clk);
    if (tb_now != 24'hFF_FFF8 || tb_class_time != {CLASSES{24'hFF_FFF8}})
      fail($sformatf("time preset: now %0h, class time %0h", tb_now, tb_class_time));
    run_cycles(20 * TICK_CYCLES);
    if (tb_now != 24'd12)
      fail($sformatf("time preset: now %0h after 20 ticks, expected c", tb_now));

    run_cycles(20);
    $display("accepted %0d, batches %0d, members %0d", accepted, closed_batches, closed_members);
    $display("reasons size %0d, deadline %0d, evict %0d; events %0d %0d %0d",
             reasons[0], reasons[1], reasons[2], events[0], events[1], events[2]);
    $display("time base: %0d held class ticks, %0d catch-up ticks", held_ticks, catch_ticks);
    if (closed_members != accepted)
      fail($sformatf("accepted %0d, closed %0d", accepted, closed_members));
    for (int i = 0; i < 3; i++) begin
      if (events[i] != reasons[i])
        fail($sformatf("event count %0d is %0d, closes %0d", i, events[i], reasons[i]));
    end
    if (reasons[0] == 0 || reasons[1] == 0 || reasons[2] == 0)
      fail("a close reason was never seen");
    if (held_ticks == 0 || catch_ticks == 0)
      fail("class time never held or never caught up");
    if (errors == 0)
      $display("PASS open_batch_table OPEN_SLOTS=%0d seed=%0d", OPEN_SLOTS, seed);
    else
      $fatal(1, "FAIL open_batch_table OPEN_SLOTS=%0d seed=%0d: %0d errors", OPEN_SLOTS, seed, errors);
    $finish;
  end

endmodule
