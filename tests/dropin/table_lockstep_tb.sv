// ----------------------------------------------------------------------------
// table_lockstep_tb.sv : open-batch tables of 2.0 and the grade
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module table_lockstep_tb;
  import dispatcher_pkg::*;

  localparam int OPEN_SLOTS   = 64;
  localparam int FREE_W       = $clog2(OPEN_SLOTS + 1);
  localparam int KEY_POOL     = 16;
  localparam int PHASE_CYCLES = 20000;

  // ==========================================================================
  // Clock, length and seed
  // ==========================================================================

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  longint unsigned cycles;
  int unsigned     seed;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 100000;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
  end

  // xorshift, so that a seed gives the same traffic in every simulator
  int unsigned rng;

  function automatic int unsigned rnd();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int urange(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic bit chance(int per_mille);
    return int'(rnd() % 1000) < per_mille;
  endfunction

  // ==========================================================================
  // Both tables
  // ==========================================================================

  logic                             rst;
  logic                             arr_valid;
  logic [KEY_W-1:0]                 arr_key;
  logic [TIME_W-1:0]                arr_deadline;
  logic [DESC_W-1:0]                arr_desc;
  logic [CLASSES-1:0][TIME_W-1:0]   class_time;
  logic [CLASSES-1:0][MARGIN_W-1:0] close_margin;
  logic [COUNT_W-1:0]               max_batch;
  logic [CLASSES-1:0]               close_ok;
  logic                             cls_ready;

  typedef struct packed {
    logic                arr_ready;
    logic                app_valid;
    logic [DESC_W-1:0]   app_desc;
    logic [DESC_W-1:0]   app_next;
    logic [TIME_W-1:0]   app_deadline;
    logic                cls_valid;
    logic [CLASS_W-1:0]  cls_class;
    logic [ALG_W-1:0]    cls_alg;
    logic [DICT_W-1:0]   cls_dict;
    logic [TIME_W-1:0]   cls_deadline;
    logic [DESC_W-1:0]   cls_head;
    logic [DESC_W-1:0]   cls_tail;
    logic [TIME_W-1:0]   cls_tail_deadline;
    logic [COUNT_W-1:0]  cls_count;
    logic [1:0]          cls_reason;
    logic                ev_closed_size;
    logic                ev_closed_deadline;
    logic                ev_closed_evicted;
    logic [OPEN_SLOTS-1:0] slot_match;
    logic [OPEN_SLOTS-1:0] slot_due;
    logic [FREE_W-1:0]   free_count;
  } table_view_t;

  table_view_t r20;
  table_view_t g12;

  open_batch_table_r20 #(
    .OPEN_SLOTS (OPEN_SLOTS)
  ) table_r20 (
    .clk                (clk),
    .rst                (rst),
    .arr_valid          (arr_valid),
    .arr_ready          (r20.arr_ready),
    .arr_key            (arr_key),
    .arr_deadline       (arr_deadline),
    .arr_desc           (arr_desc),
    .class_time         (class_time),
    .close_margin       (close_margin),
    .max_batch          (max_batch),
    .app_valid          (r20.app_valid),
    .app_desc           (r20.app_desc),
    .app_next           (r20.app_next),
    .app_deadline       (r20.app_deadline),
    .close_ok           (close_ok),
    .cls_valid          (r20.cls_valid),
    .cls_ready          (cls_ready),
    .cls_class          (r20.cls_class),
    .cls_alg            (r20.cls_alg),
    .cls_dict           (r20.cls_dict),
    .cls_deadline       (r20.cls_deadline),
    .cls_head           (r20.cls_head),
    .cls_tail           (r20.cls_tail),
    .cls_tail_deadline  (r20.cls_tail_deadline),
    .cls_count          (r20.cls_count),
    .cls_reason         (r20.cls_reason),
    .ev_closed_size     (r20.ev_closed_size),
    .ev_closed_deadline (r20.ev_closed_deadline),
    .ev_closed_evicted  (r20.ev_closed_evicted)
  );

  open_batch_table #(
    .OPEN_SLOTS (OPEN_SLOTS)
  ) table_g12 (
    .clk                (clk),
    .rst                (rst),
    .arr_valid          (arr_valid),
    .arr_ready          (g12.arr_ready),
    .arr_key            (arr_key),
    .arr_deadline       (arr_deadline),
    .arr_desc           (arr_desc),
    .class_time         (class_time),
    .close_margin       (close_margin),
    .max_batch          (max_batch),
    .app_valid          (g12.app_valid),
    .app_desc           (g12.app_desc),
    .app_next           (g12.app_next),
    .app_deadline       (g12.app_deadline),
    .close_ok           (close_ok),
    .cls_valid          (g12.cls_valid),
    .cls_ready          (cls_ready),
    .cls_class          (g12.cls_class),
    .cls_alg            (g12.cls_alg),
    .cls_dict           (g12.cls_dict),
    .cls_deadline       (g12.cls_deadline),
    .cls_head           (g12.cls_head),
    .cls_tail           (g12.cls_tail),
    .cls_tail_deadline  (g12.cls_tail_deadline),
    .cls_count          (g12.cls_count),
    .cls_reason         (g12.cls_reason),
    .ev_closed_size     (g12.ev_closed_size),
    .ev_closed_deadline (g12.ev_closed_deadline),
    .ev_closed_evicted  (g12.ev_closed_evicted)
  );

  // Internal state
  assign r20.slot_match = table_r20.slot_match;
  assign g12.slot_match = table_g12.slot_match;
  assign r20.free_count = table_r20.free_count;
  assign g12.free_count = table_g12.free_count;

  for (genvar s = 0; s < OPEN_SLOTS; s++) begin : g_due
    assign r20.slot_due[s] = table_r20.g_slot[s].u_slot.due;
    assign g12.slot_due[s] = table_g12.g_slot[s].u_slot.due;
  end

  // ==========================================================================
  // Compare
  // ==========================================================================

  int differences;

  function automatic void compare_field(string name, logic [127:0] value_r20, logic [127:0] value_g12,
                                        longint unsigned cycle);
    if (value_r20 !== value_g12) begin
      $display("DROPIN FAIL table cycle %0d: %s 2.0 %0h grade %0h", cycle, name, value_r20, value_g12);
      differences++;
    end
  endfunction

  function automatic void compare(longint unsigned cycle);
    compare_field("arr_ready",          r20.arr_ready,          g12.arr_ready,          cycle);
    compare_field("app_valid",          r20.app_valid,          g12.app_valid,          cycle);
    compare_field("app_desc",           r20.app_desc,           g12.app_desc,           cycle);
    compare_field("app_next",           r20.app_next,           g12.app_next,           cycle);
    compare_field("app_deadline",       r20.app_deadline,       g12.app_deadline,       cycle);
    compare_field("cls_valid",          r20.cls_valid,          g12.cls_valid,          cycle);
    compare_field("cls_class",          r20.cls_class,          g12.cls_class,          cycle);
    compare_field("cls_alg",            r20.cls_alg,            g12.cls_alg,            cycle);
    compare_field("cls_dict",           r20.cls_dict,           g12.cls_dict,           cycle);
    compare_field("cls_deadline",       r20.cls_deadline,       g12.cls_deadline,       cycle);
    compare_field("cls_head",           r20.cls_head,           g12.cls_head,           cycle);
    compare_field("cls_tail",           r20.cls_tail,           g12.cls_tail,           cycle);
    compare_field("cls_tail_deadline",  r20.cls_tail_deadline,  g12.cls_tail_deadline,  cycle);
    compare_field("cls_count",          r20.cls_count,          g12.cls_count,          cycle);
    compare_field("cls_reason",         r20.cls_reason,         g12.cls_reason,         cycle);
    compare_field("ev_closed_size",     r20.ev_closed_size,     g12.ev_closed_size,     cycle);
    compare_field("ev_closed_deadline", r20.ev_closed_deadline, g12.ev_closed_deadline, cycle);
    compare_field("ev_closed_evicted",  r20.ev_closed_evicted,  g12.ev_closed_evicted,  cycle);
    compare_field("slot_match",         r20.slot_match,         g12.slot_match,         cycle);
    compare_field("slot_due",           r20.slot_due,           g12.slot_due,           cycle);
    compare_field("free_count",         r20.free_count,         g12.free_count,         cycle);
  endfunction

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // Phases of PHASE_CYCLES in turn: mixed keys, back-to-back offers with
  // long budgets and held closes, few keys for full batches, and a new key
  // on most offers for evictions.
  localparam int PHASES = 4;

  int offer_rate[PHASES]  = '{500, 950, 300, 700};
  int key_choice[PHASES]  = '{KEY_POOL, KEY_POOL, 4, 0};
  int budget_span[PHASES] = '{300, 4000, 300, 300};

  logic [KEY_W-1:0] key_pool [KEY_POOL];

  int accepts;
  int joins;
  int closes_size;
  int closes_deadline;
  int closes_evicted;
  int resets;

  task automatic new_offer(int phase);
    logic [CLASS_W-1:0] offer_class;
    arr_valid = chance(offer_rate[phase]);
    if (key_choice[phase] == 0)
      arr_key = KEY_W'(rnd());
    else
      arr_key = key_pool[urange(0, key_choice[phase] - 1)];
    offer_class  = arr_key[KEY_W-1 -: CLASS_W];
    arr_desc     = DESC_W'(rnd());
    arr_deadline = class_time[offer_class] + TIME_W'(urange(0, budget_span[phase])) - TIME_W'(100);
  endtask

  task automatic next_inputs(int phase);
    // Offer, held while refused except for one cycle in ten
    if (!(arr_valid && !r20.arr_ready) || chance(100))
      new_offer(phase);

    // Class time, margins and batch size
    for (int c = 0; c < CLASSES; c++) begin
      if (chance(1) && rnd() % 5 == 0)
        class_time[c] = TIME_W'(rnd());
      else
        class_time[c] = class_time[c] + TIME_W'(urange(1, 2));
      if (chance(1))
        close_margin[c] = chance(100) ? MARGIN_W'(rnd()) : MARGIN_W'(urange(0, 400));
    end
    if (chance(1) && rnd() % 2 == 0)
      max_batch = COUNT_W'(urange(1, MAX_BATCH));

    // Close grants, held back in the back-to-back phase
    close_ok  = phase == 1 ? CLASSES'(rnd()) : '1;
    cls_ready = chance(800);
  endtask

  longint unsigned cycle;
  int              phase;

  initial begin
    rng = seed * 32'h9E37_79B9 + 32'h6A09_E667;
    if (rng == 0)
      rng = 1;
    for (int k = 0; k < KEY_POOL; k++)
      key_pool[k] = KEY_W'(rnd());

    rst          = 1'b1;
    arr_valid    = 1'b0;
    arr_key      = '0;
    arr_deadline = '0;
    arr_desc     = '0;
    for (int c = 0; c < CLASSES; c++) begin
      class_time[c]   = TIME_W'(rnd());
      close_margin[c] = MARGIN_W'(urange(0, 60));
    end
    max_batch = COUNT_W'(MAX_BATCH);
    close_ok  = '1;
    cls_ready = 1'b1;

    repeat (3) @(posedge clk);
    #0.1 rst = 1'b0;

    // Every cycle: compare what the last edge produced, then set the inputs
    // for the next edge.
    for (cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #0.1;
      compare(cycle);
      if (differences > 0) begin
        $display("DROPIN FAIL table: %0d differences in cycle %0d of %0d, seed %0d", differences, cycle, cycles, seed);
        $fatal(1);
      end

      accepts         += int'(arr_valid && r20.arr_ready && !rst);
      joins           += int'(r20.app_valid);
      closes_size     += int'(r20.ev_closed_size);
      closes_deadline += int'(r20.ev_closed_deadline);
      closes_evicted  += int'(r20.ev_closed_evicted);

      // Resets of one to four cycles, the offer held across their end
      if (rst) begin
        if (chance(400))
          rst = 1'b0;
      end else if (rnd() % 30000 == 0) begin
        rst = 1'b1;
        resets++;
      end

      phase = int'((cycle / PHASE_CYCLES) % PHASES);
      if (!rst)
        next_inputs(phase);
    end

    $display("table: %0d accepts, %0d joins, closes %0d by size, %0d by deadline, %0d evicted, %0d resets",
             accepts, joins, closes_size, closes_deadline, closes_evicted, resets);
    $display("DROPIN PASS table: %0d cycles compared, seed %0d", cycle, seed);
    $finish;
  end

endmodule
