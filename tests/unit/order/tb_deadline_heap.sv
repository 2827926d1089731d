// ----------------------------------------------------------------------------
// tb_deadline_heap.sv : deadline heap against a sorted reference list
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_deadline_heap;
  import dispatcher_pkg::*;

  localparam int WINDOW = 1 << (TIME_W - 1);

  logic               clk = 1'b0;
  logic               rst;
  logic               op_valid;
  logic               op_insert;
  logic               op_pop;
  logic [TIME_W-1:0]  insert_deadline;
  logic [REC_W-1:0]   insert_record;
  logic [TIME_W-1:0]  pop_deadline;
  logic [REC_W-1:0]   pop_record;
  logic [7:0]         count;

  always #5 clk = ~clk;

  deadline_heap dut (
    .clk             (clk),
    .rst             (rst),
    .op_valid        (op_valid),
    .op_insert       (op_insert),
    .op_pop          (op_pop),
    .insert_deadline (insert_deadline),
    .insert_record   (insert_record),
    .pop_deadline    (pop_deadline),
    .pop_record      (pop_record),
    .count           (count)
  );

  // Reference: entries in any order, earliest found by search
  logic [TIME_W-1:0]  model_deadline [$];
  logic [REC_W-1:0]   model_record [$];
  logic [TIME_W-1:0]  base;
  bit                 record_used [RECORDS];
  int                 errors;
  int                 operations;
  int                 replaces;
  int                 full_hits;

  function automatic logic [TIME_W-1:0] offset(logic [TIME_W-1:0] deadline);
    return deadline - base;
  endfunction

  function automatic logic [REC_W-1:0] take_record();
    int start;
    start = $urandom_range(RECORDS - 1);
    for (int i = 0; i < RECORDS; i++) begin
      if (!record_used[(start + i) % RECORDS]) begin
        record_used[(start + i) % RECORDS] = 1'b1;
        return REC_W'((start + i) % RECORDS);
      end
    end
    $fatal(1, "no free record index in the bench");
    return '0;
  endfunction

  // Deadline in the signed-compare window above the base
  function automatic logic [TIME_W-1:0] pick_deadline(int style);
    int unsigned above;
    case (style)
      0: above = $urandom_range(WINDOW - 1);
      1: above = $urandom_range(15);
      2: above = WINDOW - 1 - $urandom_range(15);
      default: above = ($urandom_range(1)) ? 0 : WINDOW - 1;
    endcase
    return base + TIME_W'(above);
  endfunction

  // One operation in one cycle, inputs set at the falling edge
  task automatic operate(bit insert, bit pop, logic [TIME_W-1:0] deadline, logic [REC_W-1:0] record);
    int earliest;
    int hit;
    op_valid        = 1'b1;
    op_insert       = insert;
    op_pop          = pop;
    insert_deadline = deadline;
    insert_record   = record;
    #1;
    operations++;

    if (count != 8'(model_deadline.size())) begin
      $error("count %0d, reference holds %0d", count, model_deadline.size());
      errors++;
    end

    if (insert) begin
      model_deadline.push_back(deadline);
      model_record.push_back(record);
    end

    if (pop) begin
      earliest = 0;
      for (int i = 1; i < model_deadline.size(); i++) begin
        if (offset(model_deadline[i]) < offset(model_deadline[earliest]))
          earliest = i;
      end
      hit = -1;
      for (int i = 0; i < model_deadline.size(); i++) begin
        if (model_deadline[i] == pop_deadline && model_record[i] == pop_record)
          hit = i;
      end
      if (hit < 0) begin
        $error("popped %h/%0d is not held", pop_deadline, pop_record);
        errors++;
      end else if (offset(model_deadline[hit]) != offset(model_deadline[earliest])) begin
        $error("popped %h, earliest held is %h", pop_deadline, model_deadline[earliest]);
        errors++;
      end else begin
        record_used[model_record[hit]] = 1'b0;
        model_deadline.delete(hit);
        model_record.delete(hit);
      end
    end

    @(negedge clk);
    op_valid = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic insert_one(logic [TIME_W-1:0] deadline);
    operate(1'b1, 1'b0, deadline, take_record());
  endtask

  task automatic pop_one();
    operate(1'b0, 1'b1, '0, '0);
  endtask

  task automatic pop_expect(logic [TIME_W-1:0] deadline);
    op_valid  = 1'b1;
    op_insert = 1'b0;
    op_pop    = 1'b1;
    #1;
    if (pop_deadline != deadline) begin
      $error("directed pop gave %0d, expected %0d", pop_deadline, deadline);
      errors++;
    end
    op_valid = 1'b0;
    operate(1'b0, 1'b1, '0, '0);
  endtask

  // Random operations at the full rate, one start every two cycles
  task automatic random_run(int steps, int fill_bias, int style_mask);
    bit insert;
    bit pop;
    int style;
    for (int step = 0; step < steps; step++) begin
      style = $urandom_range(3) & style_mask;
      case ($urandom_range(9))
        0, 1, 2: begin insert = 1'b1; pop = 1'b0; end
        3, 4:    begin insert = 1'b1; pop = 1'b1; end
        5, 6:    begin insert = 1'b0; pop = 1'b1; end
        default: begin insert = $urandom_range(99) < fill_bias; pop = ~insert; end
      endcase
      if (insert && !pop && model_deadline.size() == HEAP_ENTRIES) begin
        full_hits++;
        pop = 1'b1;
      end
      if (pop && !insert && model_deadline.size() == 0)
        insert = 1'b1;
      if (insert && pop)
        replaces++;
      if (insert)
        operate(insert, pop, pick_deadline(style), take_record());
      else
        operate(insert, pop, '0, '0);
      if ($urandom_range(7) == 0)
        idle(1 + $urandom_range(3));
      else
        idle(1);
    end
  endtask

  task automatic drain();
    while (model_deadline.size() != 0) begin
      pop_one();
      idle(1);
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    errors     = 0;
    operations = 0;
    replaces   = 0;
    full_hits  = 0;
    base       = '0;
    op_valid   = 1'b0;
    op_insert  = 1'b0;
    op_pop     = 1'b0;
    insert_deadline = '0;
    insert_record   = '0;
    rst = 1'b1;
    idle(4);
    rst = 1'b0;
    idle(1);

    // Review case: root 10, children 20 and 40, 20 over 30 and 50
    foreach (record_used[i])
      record_used[i] = 1'b0;
    insert_one(24'd1);  idle(1);
    insert_one(24'd20); idle(1);
    insert_one(24'd10); idle(1);
    insert_one(24'd30); idle(1);
    insert_one(24'd40); idle(1);
    insert_one(24'd50); idle(1);
    pop_expect(24'd1);  idle(1);
    pop_expect(24'd10); idle(1);
    pop_expect(24'd20); idle(1);
    pop_expect(24'd30); idle(1);
    drain();

    // Fill to the full heap, work there, then drain
    for (int round = 0; round < 6; round++) begin
      case (round % 3)
        0: base = TIME_W'($urandom);
        1: base = ~TIME_W'(WINDOW / 2) + TIME_W'($urandom_range(255));
        default: base = TIME_W'(WINDOW) - TIME_W'($urandom_range(255));
      endcase
      while (model_deadline.size() < HEAP_ENTRIES) begin
        if ($urandom_range(5) == 0)
          operate(1'b1, 1'b1, pick_deadline($urandom_range(3)), take_record());
        else
          insert_one(pick_deadline($urandom_range(3)));
        idle(1);
      end
      random_run(3000, 90, 3);
      random_run(3000, 50, 3);
      random_run(2000, 20, 1);
      drain();
    end

    if (count != 0) begin
      $error("count %0d after drain", count);
      errors++;
    end

    $display("deadline_heap: %0d operations, %0d replaces, %0d full, %0d errors",
             operations, replaces, full_hits, errors);
    if (errors != 0)
      $fatal(1, "deadline_heap FAILED");
    $display("deadline_heap PASSED");
    $finish;
  end

endmodule
