// ----------------------------------------------------------------------------
// issue_unit_tb.sv : issue unit with link manager, store and stub order
// ----------------------------------------------------------------------------

// The bench drives and samples at the falling edge, so it never races the
// design's registers.
module issue_unit_tb;
  import dispatcher_pkg::*;

  localparam int QUEUE_MAX = 128;

  int unsigned seed;
  int          batches;
  int          size_mode;
  int          hold_cycles;
  int          credit_mode;
  int          busy_pct;
  real         max_rate;

  logic clk;
  logic rst;
  logic phase;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always_ff @(posedge clk) begin
    if (rst)
      phase <= 1'b0;
    else
      phase <= ~phase;
  end

  // ==========================================================================
  // Devices
  // ==========================================================================

  logic                                sweep_active;
  logic [7:0]                          sweep_addr;
  logic                                init_done;
  logic                                alloc_valid;
  logic [DESC_W-1:0]                   alloc_index;
  logic                                alloc_take;
  logic                                app_valid;
  logic [DESC_W-1:0]                   app_desc;
  logic [DESC_W-1:0]                   app_next;
  logic [TIME_W-1:0]                   app_deadline;
  logic                                cls_valid;
  logic [DESC_W-1:0]                   cls_tail;
  logic [TIME_W-1:0]                   cls_tail_deadline;
  logic                                cls_link_ready;
  logic                                walk_valid;
  logic [DESC_W-1:0]                   walk_head;
  logic [COUNT_W-1:0]                  walk_count;
  logic                                walk_d_valid;
  logic [DESC_W-1:0]                   walk_d;
  logic                                walk_d_last;
  logic                                walk_dl_valid;
  logic [TIME_W-1:0]                   walk_d_deadline;
  logic                                free_valid;
  logic [DESC_W-1:0]                   free_d;
  logic                                st_wr_valid;
  logic [DESC_W-1:0]                   st_wr_index;
  logic                                st_wr_beat;
  logic [BEAT_W-1:0]                   st_wr_data;
  logic                                st_rd_valid;
  logic [DESC_W-1:0]                   st_rd_index;
  logic                                st_rd_beat;
  logic [BEAT_W-1:0]                   st_rd_data;
  logic [CLASSES-1:0]                  front_valid;
  logic [CLASSES-1:0]                  front_busy;
  logic [CLASSES-1:0][REC_W-1:0]       front_index;
  logic [CLASSES-1:0][DESC_W-1:0]      front_head;
  logic [CLASSES-1:0][COUNT_W-1:0]     front_count;
  logic [CLASSES-1:0][ALG_W-1:0]       front_alg;
  logic                                pop_valid;
  logic [CLASS_W-1:0]                  pop_class;
  logic [REC_W-1:0]                    pop_index;
  logic [ALGORITHMS-1:0][ENGINES-1:0]  cap_mask;
  logic [ENGINE_W-1:0]                 default_engine;
  logic [ENGINES-1:0][CREDIT_W-1:0]    credit_limit;
  logic                                iss_valid;
  logic [ENGINE_W-1:0]                 iss_engine;
  logic [BEAT_W-1:0]                   iss_data;
  logic                                iss_beat;
  logic                                iss_batch_end;
  logic [CLASS_W-1:0]                  iss_class;
  logic [TIME_W-1:0]                   iss_deadline;
  logic [ENGINES-1:0]                  crd_return;
  logic                                ev_issued;
  logic                                ev_no_engine;

  init_sweep u_sweep (
    .clk          (clk),
    .rst          (rst),
    .sweep_active (sweep_active),
    .sweep_addr   (sweep_addr),
    .init_done    (init_done)
  );

  link_manager u_link (
    .clk               (clk),
    .rst               (rst),
    .sweep_active      (sweep_active),
    .sweep_addr        (sweep_addr),
    .alloc_valid       (alloc_valid),
    .alloc_index       (alloc_index),
    .alloc_take        (alloc_take),
    .app_valid         (app_valid),
    .app_desc          (app_desc),
    .app_next          (app_next),
    .app_deadline      (app_deadline),
    .cls_valid         (cls_valid),
    .cls_ready         (cls_link_ready),
    .cls_tail          (cls_tail),
    .cls_tail_deadline (cls_tail_deadline),
    .cls_link_ready    (cls_link_ready),
    .walk_valid        (walk_valid),
    .walk_head         (walk_head),
    .walk_count        (walk_count),
    .walk_d_valid      (walk_d_valid),
    .walk_d            (walk_d),
    .walk_d_last       (walk_d_last),
    .walk_dl_valid     (walk_dl_valid),
    .walk_d_deadline   (walk_d_deadline),
    .free_valid        (free_valid),
    .free_d            (free_d)
  );

  descriptor_store u_store (
    .clk         (clk),
    .rst         (rst),
    .st_wr_valid (st_wr_valid),
    .st_wr_index (st_wr_index),
    .st_wr_beat  (st_wr_beat),
    .st_wr_data  (st_wr_data),
    .st_rd_valid (st_rd_valid),
    .st_rd_index (st_rd_index),
    .st_rd_beat  (st_rd_beat),
    .st_rd_data  (st_rd_data)
  );

  issue_unit u_dut (
    .clk             (clk),
    .rst             (rst),
    .phase           (phase),
    .init_done       (init_done),
    .front_valid     (front_valid),
    .front_busy      (front_busy),
    .front_index     (front_index),
    .front_head      (front_head),
    .front_count     (front_count),
    .front_alg       (front_alg),
    .pop_valid       (pop_valid),
    .pop_class       (pop_class),
    .pop_index       (pop_index),
    .cap_mask        (cap_mask),
    .default_engine  (default_engine),
    .credit_limit    (credit_limit),
    .walk_valid      (walk_valid),
    .walk_head       (walk_head),
    .walk_count      (walk_count),
    .walk_d_valid    (walk_d_valid),
    .walk_d          (walk_d),
    .walk_dl_valid   (walk_dl_valid),
    .walk_d_deadline (walk_d_deadline),
    .free_valid      (free_valid),
    .free_d          (free_d),
    .st_rd_valid     (st_rd_valid),
    .st_rd_index     (st_rd_index),
    .st_rd_beat      (st_rd_beat),
    .st_rd_data      (st_rd_data),
    .iss_valid       (iss_valid),
    .iss_engine      (iss_engine),
    .iss_data        (iss_data),
    .iss_beat        (iss_beat),
    .iss_batch_end   (iss_batch_end),
    .iss_class       (iss_class),
    .iss_deadline    (iss_deadline),
    .crd_return      (crd_return),
    .ev_issued       (ev_issued),
    .ev_no_engine    (ev_no_engine)
  );

  // ==========================================================================
  // Reference state
  // ==========================================================================

  logic [BEAT_W-1:0]  shadow [DESCRIPTORS][2];
  logic [TIME_W-1:0]  shadow_dl [DESCRIPTORS];
  bit                 live [DESCRIPTORS];

  // Closed batches per class, as the stub order holds them
  int                 q_n [CLASSES][QUEUE_MAX];
  logic [DESC_W-1:0]  q_desc [CLASSES][QUEUE_MAX][MAX_BATCH];
  logic [ALG_W-1:0]   q_alg [CLASSES][QUEUE_MAX];
  int                 q_head [CLASSES];
  int                 q_tail [CLASSES];
  bit                 release_fronts;

  // Popped batches in issue order
  int                 iss_n [1024];
  logic [DESC_W-1:0]  iss_desc [1024][MAX_BATCH];
  logic [ALG_W-1:0]   iss_alg [1024];
  logic [CLASS_W-1:0] iss_cls [1024];
  int                 issued_head;
  int                 issued_tail;
  int                 out_member;
  bit                 out_beat;

  int                 engine_queue [ENGINES];
  int                 engine_wait [ENGINES];
  int                 errors;
  int                 now_cycle;
  int                 produced;
  int                 descriptors_out;
  int                 batches_out;
  int                 first_out;
  int                 last_out;
  int                 no_engine_seen;

  task automatic fail(input string text);
    errors++;
    if (errors < 10)
      $display("ERROR cycle %0d: %s", now_cycle, text);
  endtask

  // ==========================================================================
  // Stub order: per-class queues, the front moves in the cycle of the pop
  // ==========================================================================

  task automatic show_fronts();
    for (int c = 0; c < CLASSES; c++) begin
      front_valid[c] = release_fronts && (q_head[c] != q_tail[c]);
      front_busy[c]  = !front_valid[c] && ($urandom_range(99) < busy_pct);
      front_index[c] = REC_W'(q_head[c]);
      front_head[c]  = q_desc[c][q_head[c] % QUEUE_MAX][0];
      front_count[c] = COUNT_W'(q_n[c][q_head[c] % QUEUE_MAX]);
      front_alg[c]   = q_alg[c][q_head[c] % QUEUE_MAX];
    end
  endtask

  // Busy flags as the decision sampled them
  logic [CLASSES-1:0] decided_busy;

  always @(posedge clk)
    decided_busy = front_busy;

  always @(negedge clk) begin
    if (!rst && pop_valid) begin
      int c;
      c = int'(pop_class);
      for (int h = 0; h < c; h++)
        if (decided_busy[h])
          fail($sformatf("class %0d decided while class %0d was busy", c, h));
      if (pop_index !== REC_W'(q_head[c]))
        fail("pop names another record");
      if (q_head[c] == q_tail[c])
        fail("pop of an empty class");
      else begin
        iss_n[issued_tail % 1024] = q_n[c][q_head[c] % QUEUE_MAX];
        iss_alg[issued_tail % 1024] = q_alg[c][q_head[c] % QUEUE_MAX];
        iss_cls[issued_tail % 1024] = CLASS_W'(c);
        for (int m = 0; m < MAX_BATCH; m++)
          iss_desc[issued_tail % 1024][m] = q_desc[c][q_head[c] % QUEUE_MAX][m];
        issued_tail++;
        q_head[c]++;
      end
    end
    show_fronts();
  end

  // ==========================================================================
  // Producer: allocate, write the store, append, close, queue
  // ==========================================================================

  logic [DESC_W-1:0] members [MAX_BATCH];

  task automatic produce_batch(input int n, input int c, input logic [ALG_W-1:0] alg);
    for (int m = 0; m < n; m++) begin
      logic [BEAT_W-1:0] beat0;
      logic [BEAT_W-1:0] beat1;
      logic [TIME_W-1:0] dl;

      // Index, taken at the next rising edge
      while (!alloc_valid)
        @(negedge clk);
      alloc_take = 1'b1;
      members[m] = alloc_index;
      @(negedge clk);
      alloc_take = 1'b0;
      if ($isunknown(members[m]) || live[members[m]])
        fail($sformatf("bad allocation %0d", members[m]));
      live[members[m]] = 1'b1;

      // Beat 0 in an even cycle, beat 1 in the odd cycle after
      for (int w = 0; w < BEAT_W / 32; w++) begin
        beat0[w*32 +: 32] = $urandom;
        beat1[w*32 +: 32] = $urandom;
      end
      dl = TIME_W'($urandom);
      shadow[members[m]][0] = beat0;
      shadow[members[m]][1] = beat1;
      shadow_dl[members[m]] = dl;
      while (phase != 1'b0)
        @(negedge clk);
      st_wr_valid = 1'b1;
      st_wr_index = members[m];
      st_wr_beat  = 1'b0;
      st_wr_data  = beat0;
      @(negedge clk);
      st_wr_beat  = 1'b1;
      st_wr_data  = beat1;
      if (m > 0) begin
        app_valid    = 1'b1;
        app_desc     = members[m-1];
        app_next     = members[m];
        app_deadline = shadow_dl[members[m-1]];
      end
      @(negedge clk);
      st_wr_valid = 1'b0;
      app_valid   = 1'b0;
      produced++;
    end

    // Close two cycles after the last join
    @(negedge clk);
    cls_valid         = 1'b1;
    cls_tail          = members[n-1];
    cls_tail_deadline = shadow_dl[members[n-1]];
    while (!cls_link_ready)
      @(negedge clk);
    @(negedge clk);
    cls_valid = 1'b0;
    q_n[c][q_tail[c] % QUEUE_MAX] = n;
    q_alg[c][q_tail[c] % QUEUE_MAX] = alg;
    for (int m = 0; m < MAX_BATCH; m++)
      q_desc[c][q_tail[c] % QUEUE_MAX][m] = members[m];
    q_tail[c]++;
    show_fronts();
  endtask

  // ==========================================================================
  // Engines: each returns one credit per descriptor after a short wait
  // ==========================================================================

  always @(negedge clk) begin
    if (rst) begin
      crd_return = '0;
      for (int e = 0; e < ENGINES; e++) begin
        engine_queue[e] = 0;
        engine_wait[e] = 0;
      end
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        crd_return[e] = 1'b0;
        if (engine_queue[e] > 0) begin
          if (engine_wait[e] > 0)
            engine_wait[e]--;
          else begin
            crd_return[e] = 1'b1;
            engine_queue[e]--;
            engine_wait[e] = (credit_mode == 0) ? 0 : int'($urandom % 8);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Issue port checks
  // ==========================================================================

  always @(negedge clk) begin
    now_cycle = now_cycle + 1;
    if (rst) begin
      out_member = 0;
      out_beat = 1'b0;
    end else begin
      if ($isunknown({iss_valid, iss_engine, iss_beat, iss_batch_end, iss_class, ev_issued, ev_no_engine}))
        fail($sformatf("control output unknown after reset: %b %b %b %b %b %b %b", iss_valid, iss_engine, iss_beat, iss_batch_end, iss_class, ev_issued, ev_no_engine));
      if (ev_no_engine)
        no_engine_seen++;
      if (iss_valid) begin
        int b;
        logic [DESC_W-1:0] d;
        logic [ENGINES-1:0] capable;
        b = issued_head % 1024;
        if (issued_head == issued_tail)
          fail("beat with no popped batch");
        d = iss_desc[b][out_member];
        capable = cap_mask[iss_alg[b]];
        if (capable == '0)
          capable = ENGINES'(1) << default_engine;
        if (iss_beat !== out_beat)
          fail("beat order wrong");
        if (iss_data !== shadow[d][out_beat])
          fail($sformatf("data of descriptor %0d beat %0d wrong", d, out_beat));
        if (iss_deadline !== shadow_dl[d])
          fail($sformatf("deadline of descriptor %0d is %h, expected %h", d, iss_deadline, shadow_dl[d]));
        if (iss_class !== iss_cls[b])
          fail("class wrong");
        if (!capable[iss_engine])
          fail($sformatf("engine %0d not capable of algorithm %0d", iss_engine, iss_alg[b]));
        if (iss_batch_end !== (out_beat && out_member == iss_n[b] - 1))
          fail("batch end wrong");
        if (out_member == 0 && !out_beat) begin
          if (engine_queue[iss_engine] != 0 && engine_queue[iss_engine] + iss_n[b] > int'(credit_limit[iss_engine]))
            fail($sformatf("engine %0d over its credit limit", iss_engine));
          engine_queue[iss_engine] += iss_n[b];
          batches_out++;
        end
        if (out_beat) begin
          live[d] = 1'b0;
          if (descriptors_out == 0)
            first_out = now_cycle;
          last_out = now_cycle;
          descriptors_out++;
          out_member++;
          if (out_member == iss_n[b]) begin
            out_member = 0;
            issued_head++;
          end
        end
        out_beat = ~out_beat;
      end else if (out_beat || out_member != 0)
        fail("gap inside a batch");
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("batches=%d", batches))
      batches = 300;
    if (!$value$plusargs("size=%d", size_mode))
      size_mode = 0;
    if (!$value$plusargs("hold=%d", hold_cycles))
      hold_cycles = 0;
    if (!$value$plusargs("credit=%d", credit_mode))
      credit_mode = 1;
    if (!$value$plusargs("busy=%d", busy_pct))
      busy_pct = 0;
    if (!$value$plusargs("max_rate=%f", max_rate))
      max_rate = 0.0;
    void'($urandom(seed));
    rst = 1'b1;
    errors = 0;
    now_cycle = 0;
    produced = 0;
    descriptors_out = 0;
    batches_out = 0;
    no_engine_seen = 0;
    issued_head = 0;
    issued_tail = 0;
    release_fronts = (hold_cycles == 0);
    for (int c = 0; c < CLASSES; c++) begin
      q_head[c] = 0;
      q_tail[c] = 0;
    end
    for (int d = 0; d < DESCRIPTORS; d++)
      live[d] = 1'b0;
    alloc_take  = 1'b0;
    app_valid   = 1'b0;
    cls_valid   = 1'b0;
    st_wr_valid = 1'b0;
    default_engine = ENGINE_W'($urandom);
    for (int a = 0; a < ALGORITHMS; a++)
      cap_mask[a] = (a == 3) ? '0 : ENGINES'($urandom | (1 << (a % ENGINES)));
    for (int e = 0; e < ENGINES; e++)
      credit_limit[e] = (credit_mode == 0) ? CREDIT_W'(16) : CREDIT_W'(1 + $urandom % 16);
    show_fronts();
    repeat (4) @(negedge clk);
    rst = 1'b0;
    wait (init_done);
    @(negedge clk);

    fork
      begin
        for (int i = 0; i < batches; i++) begin
          int n;
          int c;
          n = (size_mode == 0) ? 1 + int'($urandom % MAX_BATCH) : size_mode;
          c = int'($urandom % CLASSES);
          while (q_tail[c] - q_head[c] >= QUEUE_MAX - 1)
            @(negedge clk);
          produce_batch(n, c, ALG_W'($urandom));
        end
      end
      begin
        if (hold_cycles > 0) begin
          repeat (hold_cycles) @(negedge clk);
          release_fronts = 1'b1;
        end
      end
    join

    while (issued_head != issued_tail || q_head[0] != q_tail[0] || q_head[1] != q_tail[1] ||
           q_head[2] != q_tail[2] || q_head[3] != q_tail[3])
      @(negedge clk);
    repeat (40) @(negedge clk);
    if (issued_head != issued_tail || out_member != 0)
      fail("batches left unissued");
    for (int d = 0; d < DESCRIPTORS; d++)
      if (live[d])
        fail($sformatf("descriptor %0d never issued", d));
    $display("issue_unit_tb seed %0d size %0d: produced %0d, issued %0d descriptors in %0d batches, %0d without engine",
             seed, size_mode, produced, descriptors_out, batches_out, no_engine_seen);
    if (descriptors_out > 1) begin
      real rate;
      rate = real'(last_out - first_out) / real'(descriptors_out - 1);
      $display("  issue: %0.3f cycles per descriptor", rate);
      if (max_rate > 0.0 && rate > max_rate)
        fail($sformatf("issue rate %0.3f above %0.3f", rate, max_rate));
    end
    if (errors == 0 && descriptors_out == produced)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

endmodule
