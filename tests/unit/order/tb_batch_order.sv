// ----------------------------------------------------------------------------
// tb_batch_order.sv : batch order against per-class reference lists
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_batch_order;
  import dispatcher_pkg::*;

  localparam int WINDOW = 1 << (TIME_W - 1);

  logic                              clk = 1'b0;
  logic                              rst;
  logic                              cls_valid;
  logic                              cls_ready;
  logic [CLASS_W-1:0]                cls_class;
  logic [TIME_W-1:0]                 cls_deadline;
  logic [DESC_W-1:0]                 cls_head;
  logic [COUNT_W-1:0]                cls_count;
  logic [ALG_W-1:0]                  cls_alg;
  logic [DICT_W-1:0]                 cls_dict;
  logic [CLASSES-1:0]                close_ok;
  logic [CLASSES-1:0]                front_valid;
  logic [CLASSES-1:0]                front_busy;
  logic [CLASSES-1:0][REC_W-1:0]     front_index;
  logic [CLASSES-1:0][TIME_W-1:0]    front_deadline;
  logic [CLASSES-1:0][DESC_W-1:0]    front_head;
  logic [CLASSES-1:0][COUNT_W-1:0]   front_count;
  logic [CLASSES-1:0][ALG_W-1:0]     front_alg;
  logic [CLASSES-1:0][DICT_W-1:0]    front_dict;
  logic                              pop_valid;
  logic [CLASS_W-1:0]                pop_class;
  logic [REC_W-1:0]                  pop_index;

  always #5 clk = ~clk;

  batch_order dut (
    .clk            (clk),
    .rst            (rst),
    .cls_valid      (cls_valid),
    .cls_ready      (cls_ready),
    .cls_class      (cls_class),
    .cls_deadline   (cls_deadline),
    .cls_head       (cls_head),
    .cls_count      (cls_count),
    .cls_alg        (cls_alg),
    .cls_dict       (cls_dict),
    .close_ok       (close_ok),
    .front_valid    (front_valid),
    .front_busy     (front_busy),
    .front_index    (front_index),
    .front_deadline (front_deadline),
    .front_head     (front_head),
    .front_count    (front_count),
    .front_alg      (front_alg),
    .front_dict     (front_dict),
    .pop_valid      (pop_valid),
    .pop_class      (pop_class),
    .pop_index      (pop_index)
  );

  // Reference batches, keyed by head descriptor
  typedef struct {
    logic [CLASS_W-1:0]  class_id;
    logic [TIME_W-1:0]   deadline;
    logic [COUNT_W-1:0]  count;
    logic [ALG_W-1:0]    alg;
    logic [DICT_W-1:0]   dict;
    longint              accepted;
  } batch_t;

  batch_t              held [int];
  logic [TIME_W-1:0]   base;
  longint              cycle;
  longint              last_pop;
  int                  errors;
  int                  closes;
  int                  pops;
  int                  next_head;

  // Bench settings per phase
  int                  close_percent;
  int                  pop_percent;
  int                  class_mask;
  int                  deadline_style;
  int                  late_pop;

  // Decision taken from the fronts; with late_pop it pops one cycle later,
  // as the issue unit does
  logic                decided;
  longint              decided_cycle;
  int                  decided_head;
  logic [CLASS_W-1:0]  decided_class;
  logic [REC_W-1:0]    decided_index;
  logic [TIME_W-1:0]   decided_deadline;
  logic [COUNT_W-1:0]  decided_count;
  logic [ALG_W-1:0]    decided_alg;
  logic [DICT_W-1:0]   decided_dict;
  logic [TIME_W-1:0]   rising_deadline;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic logic [TIME_W-1:0] offset(logic [TIME_W-1:0] deadline);
    return deadline - base;
  endfunction

  function automatic logic [TIME_W-1:0] pick_deadline();
    int unsigned above;
    case (deadline_style)
      0: above = $urandom_range(WINDOW - 1);
      1: above = $urandom_range(31);
      2: above = ($urandom_range(1)) ? WINDOW - 1 - $urandom_range(7) : $urandom_range(7);
      default: begin
        rising_deadline = rising_deadline + TIME_W'($urandom_range(3));
        above = rising_deadline;
      end
    endcase
    return base + TIME_W'(above);
  endfunction

  function automatic int free_head();
    for (int i = 0; i < DESCRIPTORS; i++) begin
      next_head = (next_head + 1) % DESCRIPTORS;
      if (!held.exists(next_head))
        return next_head;
    end
    return -1;
  endfunction

  // Close source, one offer held until taken
  task automatic offer_close();
    int head;
    if (cls_valid)
      return;
    if ($urandom_range(99) >= close_percent)
      return;
    head = free_head();
    if (head < 0)
      return;
    cls_valid    = 1'b1;
    cls_head     = DESC_W'(head);
    cls_class    = CLASS_W'($urandom_range(3) & class_mask);
    cls_deadline = pick_deadline();
    cls_count    = COUNT_W'(1 + ((deadline_style == 3) ? 0 : $urandom_range(7)));
    cls_alg      = ALG_W'($urandom);
    cls_dict     = DICT_W'($urandom);
  endtask

  // Issue side: pop one ready class, at most one every two cycles
  task automatic choose_pop();
    int start;
    pop_valid = 1'b0;
    if (late_pop && decided) begin
      decided   = 1'b0;
      pop_valid = 1'b1;
      pop_class = decided_class;
      pop_index = decided_index;
      return;
    end
    if (cycle - last_pop < 2)
      return;
    if ($urandom_range(99) >= pop_percent)
      return;
    start = $urandom_range(3);
    for (int k = 0; k < CLASSES; k++) begin
      if (!decided && front_valid[(start + k) % CLASSES]) begin
        decided          = 1'b1;
        decided_cycle    = cycle;
        decided_class    = CLASS_W'((start + k) % CLASSES);
        decided_head     = int'(front_head[decided_class]);
        decided_index    = front_index[decided_class];
        decided_deadline = front_deadline[decided_class];
        decided_count    = front_count[decided_class];
        decided_alg      = front_alg[decided_class];
        decided_dict     = front_dict[decided_class];
      end
    end
    if (decided && !late_pop) begin
      decided   = 1'b0;
      pop_valid = 1'b1;
      pop_class = decided_class;
      pop_index = decided_index;
    end
    if (decided)
      last_pop = cycle;
  endtask

  task automatic check_pop();
    int head;
    batch_t b;
    head = decided_head;
    if (!held.exists(head)) begin
      $error("popped head %0d of class %0d is not held", head, pop_class);
      errors++;
      return;
    end
    b = held[head];
    if (b.class_id != pop_class || b.deadline != decided_deadline || b.count != decided_count
        || b.alg != decided_alg || b.dict != decided_dict) begin
      $error("front of class %0d does not match batch %0d", pop_class, head);
      errors++;
    end
    foreach (held[h]) begin
      if (held[h].class_id == pop_class && held[h].accepted <= decided_cycle - 2
          && offset(held[h].deadline) < offset(b.deadline)) begin
        $error("class %0d popped %h ahead of %h", pop_class, b.deadline, held[h].deadline);
        errors++;
        break;
      end
    end
    held.delete(head);
    pops++;
  endtask

  // A class that holds a batch closed two cycles ago shows a front or busy
  task automatic check_present();
    logic [CLASSES-1:0] holds;
    holds = '0;
    foreach (held[h])
      if (held[h].accepted <= cycle - 2)
        holds[held[h].class_id] = 1'b1;
    if ((holds & ~(front_valid | front_busy)) != '0) begin
      $error("class hidden while it holds a batch: holds %b front %b busy %b", holds, front_valid, front_busy);
      errors++;
    end
  endtask

  task automatic step();
    bit taken;
    @(negedge clk);
    offer_close();
    choose_pop();
    #1;
    if (pop_valid)
      check_pop();
    check_present();
    taken = cls_valid && cls_ready;
    if (taken) begin
      if (!close_ok[cls_class]) begin
        $error("close taken without close_ok");
        errors++;
      end
      held[cls_head] = '{cls_class, cls_deadline, cls_count, cls_alg, cls_dict, cycle};
      closes++;
    end
    @(posedge clk);
    #1;
    if (taken)
      cls_valid = 1'b0;
    pop_valid = 1'b0;
  endtask

  task automatic run(int cycles);
    repeat (cycles) step();
  endtask

  task automatic drain();
    int idle;
    close_percent = 0;
    pop_percent   = 100;
    idle = 0;
    while (held.size() != 0 && idle < 200) begin
      step();
      idle = (pop_valid || front_valid != 0) ? 0 : idle + 1;
    end
    repeat (20) step();
    if (held.size() != 0) begin
      $error("%0d batches never reached the front", held.size());
      errors++;
    end
  endtask

  task automatic check_known();
    if ($isunknown({cls_ready, close_ok, front_valid})) begin
      $error("control output unknown after reset");
      errors++;
    end
  endtask

  // Sustained rate: one-member batches, closes and pops both at full rate
  task automatic measure(string name, int window);
    int start_pops;
    longint start_cycle;
    run(400);
    start_pops  = pops;
    start_cycle = cycle;
    run(window);
    $display("%s: %0d pops in %0d cycles, %0.3f cycles per pop", name, pops - start_pops,
             cycle - start_cycle, real'(cycle - start_cycle) / real'(pops - start_pops));
    if (pops - start_pops < window / 2 - 1) begin
      $error("%s: pop rate below one every two cycles", name);
      errors++;
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    cycle     = 0;
    last_pop  = 0;
    errors    = 0;
    closes    = 0;
    pops      = 0;
    next_head = 0;
    base      = '0;
    rising_deadline = '0;
    cls_valid = 1'b0;
    cls_class = '0;
    cls_deadline = '0;
    cls_head  = '0;
    cls_count = 4'd1;
    cls_alg   = '0;
    cls_dict  = '0;
    pop_valid = 1'b0;
    pop_class = '0;
    pop_index = '0;
    decided   = 1'b0;
    late_pop  = 0;
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    #1;
    check_known();

    // Random traffic over all classes, popping at once and, as the issue
    // unit does, one cycle after the decision
    for (int round = 0; round < 6; round++) begin
      late_pop = round / 3;
      base = (round % 3 == 1) ? TIME_W'(-(WINDOW / 3)) : TIME_W'($urandom);
      deadline_style = round % 3;
      class_mask     = 3;
      close_percent  = 70;
      pop_percent    = 60;
      run(6000);
      drain();
    end

    // One class until every record is taken, then drain in order
    base           = TIME_W'(WINDOW) + TIME_W'($urandom_range(1023));
    deadline_style = 0;
    class_mask     = 0;
    close_percent  = 100;
    pop_percent    = 0;
    run(1200);
    if (held.size() != RECORDS || close_ok[0]) begin
      $error("class 0 holds %0d batches at the stop, close_ok %b", held.size(), close_ok[0]);
      errors++;
    end
    drain();

    // Sustained rate in one class with the heap well filled
    class_mask     = 0;
    deadline_style = 3;
    rising_deadline = '0;
    base           = TIME_W'($urandom);
    close_percent  = 100;
    pop_percent    = 0;
    run(240);
    pop_percent    = 100;
    measure("one class, rising deadlines", 4000);
    drain();

    deadline_style = 1;
    close_percent  = 100;
    pop_percent    = 0;
    run(240);
    pop_percent    = 100;
    measure("one class, close deadlines", 4000);
    drain();

    class_mask     = 3;
    deadline_style = 3;
    close_percent  = 100;
    pop_percent    = 0;
    run(480);
    pop_percent    = 100;
    measure("four classes, rising deadlines", 4000);
    drain();

    $display("batch_order: %0d closes, %0d pops, %0d errors", closes, pops, errors);
    if (errors != 0)
      $fatal(1, "batch_order FAILED");
    $display("batch_order PASSED");
    $finish;
  end

endmodule
