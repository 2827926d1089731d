// ----------------------------------------------------------------------------
// link_manager_tb.sv : random append, close, walk and free traffic
// ----------------------------------------------------------------------------

module link_manager_tb;
  import dispatcher_pkg::*;

  localparam int SLOTS      = 12;
  localparam int CLOSED_MAX = 256;

  int unsigned seed;
  int          cycles;
  int          arrive_pct;
  int          close_pct;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                sweep_active;
  logic [7:0]          sweep_addr;
  logic                init_done;
  logic                alloc_valid;
  logic [DESC_W-1:0]   alloc_index;
  logic                alloc_take;
  logic                app_valid;
  logic [DESC_W-1:0]   app_desc;
  logic [DESC_W-1:0]   app_next;
  logic [TIME_W-1:0]   app_deadline;
  logic                cls_valid;
  logic [DESC_W-1:0]   cls_tail;
  logic [TIME_W-1:0]   cls_tail_deadline;
  logic                cls_link_ready;
  logic                walk_valid;
  logic [DESC_W-1:0]   walk_head;
  logic [COUNT_W-1:0]  walk_count;
  logic                walk_d_valid;
  logic [DESC_W-1:0]   walk_d;
  logic                walk_d_last;
  logic                walk_dl_valid;
  logic [TIME_W-1:0]   walk_d_deadline;
  logic                free_valid;
  logic [DESC_W-1:0]   free_d;

  init_sweep u_sweep (
    .clk          (clk),
    .rst          (rst),
    .sweep_active (sweep_active),
    .sweep_addr   (sweep_addr),
    .init_done    (init_done)
  );

  link_manager u_dut (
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

  // ==========================================================================
  // Reference state
  // ==========================================================================

  bit                live [DESCRIPTORS];
  int                slot_n [SLOTS];
  logic [DESC_W-1:0] slot_desc [SLOTS][MAX_BATCH];
  logic [TIME_W-1:0] slot_dl [SLOTS][MAX_BATCH];
  bit                slot_closing [SLOTS];
  int                slot_joined [SLOTS];

  int                closed_n [CLOSED_MAX];
  logic [DESC_W-1:0] closed_desc [CLOSED_MAX][MAX_BATCH];
  logic [TIME_W-1:0] closed_dl [CLOSED_MAX][MAX_BATCH];
  int                closed_time [CLOSED_MAX];
  int                closed_head;
  int                closed_tail;

  // Walk in progress
  int                walk_batch;
  int                walk_member;
  int                walk_next_ok;
  logic [TIME_W-1:0] dl_expect [64];
  int                dl_head;
  int                dl_tail;
  int                frees_reserved;
  logic [DESC_W-1:0] free_pipe [2];
  bit                free_pipe_v [2];

  logic              spare_valid;
  logic [DESC_W-1:0] spare_index;
  int                close_slot;

  int                now_cycle;
  int                errors;
  int                taken;
  int                walked;
  int                freed;
  int                first_take;
  int                last_take;
  int                first_walk;
  int                last_walk;
  bit                draining;
  int                alloc_wait;
  bit                phase;

  assign alloc_take = alloc_valid & ~spare_valid & ~rst;

  task automatic fail(input string text);
    errors++;
    if (errors < 10)
      $display("ERROR cycle %0d: %s", now_cycle, text);
  endtask


  // ==========================================================================
  // Traffic
  // ==========================================================================

  always @(posedge clk) begin
    now_cycle = now_cycle + 1;
    app_valid  <= 1'b0;
    walk_valid <= 1'b0;
    free_valid <= 1'b0;
    if (rst) begin
      now_cycle      = 0;
      phase          = 1'b0;
      spare_valid    = 1'b0;
      cls_valid     <= 1'b0;
      closed_head    = 0;
      closed_tail    = 0;
      walk_batch     = -1;
      dl_head        = 0;
      dl_tail        = 0;
      walk_next_ok   = 0;
      frees_reserved = 0;
      free_pipe_v[0] = 1'b0;
      free_pipe_v[1] = 1'b0;
      taken          = 0;
      walked         = 0;
      freed          = 0;
      draining       = 1'b0;
      alloc_wait     = 0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_n[s] = 0;
        slot_closing[s] = 1'b0;
      end
      for (int d = 0; d < DESCRIPTORS; d++)
        live[d] = 1'b0;
    end else begin
      phase = ~phase;
      if (now_cycle > cycles)
        draining = 1'b1;

      // Allocation taken into the spare register
      if (init_done && !spare_valid && !alloc_valid && !draining)
        alloc_wait++;
      if (alloc_take) begin
        if ($isunknown(alloc_index))
          fail("allocated index unknown");
        else if (live[alloc_index])
          fail($sformatf("descriptor %0d allocated while live", alloc_index));
        else
          live[alloc_index] = 1'b1;
        spare_valid = 1'b1;
        spare_index = alloc_index;
        if (taken == 0)
          first_take = now_cycle;
        last_take = now_cycle;
        taken++;
      end

      // Arrival every second cycle at most, joining or opening a slot
      else if (spare_valid && !draining && phase == 1'b0 && ($urandom % 100) < arrive_pct) begin
        int s;
        int n;
        logic [TIME_W-1:0] dl;
        s = $urandom % SLOTS;
        dl = TIME_W'($urandom);
        if (!slot_closing[s] && slot_n[s] < MAX_BATCH) begin
          n = slot_n[s];
          if (n > 0) begin
            app_valid    <= 1'b1;
            app_desc     <= slot_desc[s][n-1];
            app_next     <= spare_index;
            app_deadline <= slot_dl[s][n-1];
          end
          slot_desc[s][n] = spare_index;
          slot_dl[s][n] = dl;
          slot_n[s] = n + 1;
          slot_joined[s] = now_cycle;
          spare_valid = 1'b0;
        end
      end

      // Close handshake
      if (cls_valid && cls_link_ready) begin
        cls_valid <= 1'b0;
        closed_n[closed_tail % CLOSED_MAX] = slot_n[close_slot];
        closed_time[closed_tail % CLOSED_MAX] = now_cycle;
        for (int m = 0; m < MAX_BATCH; m++) begin
          closed_desc[closed_tail % CLOSED_MAX][m] = slot_desc[close_slot][m];
          closed_dl[closed_tail % CLOSED_MAX][m] = slot_dl[close_slot][m];
        end
        closed_tail++;
        slot_n[close_slot] = 0;
        slot_closing[close_slot] = 1'b0;
      end else if (!cls_valid) begin
        int s;
        s = $urandom % SLOTS;
        // The table grants a close two cycles after the last join at the earliest
        if (slot_n[s] > 0 && now_cycle > slot_joined[s] + 1 && (slot_n[s] == MAX_BATCH || draining || ($urandom % 100) < close_pct)
            && closed_tail - closed_head < CLOSED_MAX - 1) begin
          slot_closing[s] = 1'b1;
          close_slot = s;
          cls_valid         <= 1'b1;
          cls_tail          <= slot_desc[s][slot_n[s]-1];
          cls_tail_deadline <= slot_dl[s][slot_n[s]-1];
        end
      end

      // Frees two cycles after each member's walk read
      if (free_pipe_v[1]) begin
        free_valid <= 1'b1;
        free_d     <= free_pipe[1];
        live[free_pipe[1]] = 1'b0;
        frees_reserved--;
        freed++;
      end
      free_pipe_v[1] = free_pipe_v[0];
      free_pipe[1]   = free_pipe[0];
      free_pipe_v[0] = 1'b0;

      // Walk output check
      if (walk_d_valid) begin
        if (walk_batch < 0)
          fail("walk output with no walk");
        else begin
          if (walk_d !== closed_desc[walk_batch % CLOSED_MAX][walk_member])
            fail($sformatf("walk member %0d is %0d, expected %0d", walk_member, walk_d,
                           closed_desc[walk_batch % CLOSED_MAX][walk_member]));
          if (walk_d_last !== (walk_member == closed_n[walk_batch % CLOSED_MAX] - 1))
            fail("walk last flag wrong");
          dl_expect[dl_tail % 64] = closed_dl[walk_batch % CLOSED_MAX][walk_member];
          dl_tail++;
          free_pipe_v[0] = 1'b1;
          free_pipe[0]   = walk_d;
          if (walked == 0)
            first_walk = now_cycle;
          last_walk = now_cycle;
          walked++;
          walk_member++;
          if (walk_member == closed_n[walk_batch % CLOSED_MAX])
            walk_batch = -1;
        end
      end
      if (walk_dl_valid) begin
        if (dl_head == dl_tail)
          fail("walk deadline with no walk");
        else begin
          if (walk_d_deadline !== dl_expect[dl_head % 64])
            fail($sformatf("walk deadline %h, expected %h", walk_d_deadline, dl_expect[dl_head % 64]));
          dl_head++;
        end
      end

      // New walk in an odd cycle, two cycles after its close at the earliest
      if (phase == 1'b1 && closed_head != closed_tail && now_cycle >= walk_next_ok &&
          now_cycle >= closed_time[closed_head % CLOSED_MAX] + 2) begin
        int n;
        n = closed_n[closed_head % CLOSED_MAX];
        walk_valid   <= 1'b1;
        walk_head    <= closed_desc[closed_head % CLOSED_MAX][0];
        walk_count   <= COUNT_W'(n);
        walk_batch    = closed_head;
        walk_member   = 0;
        walk_next_ok  = now_cycle + 2 * n;
        frees_reserved += n;
        closed_head++;
      end
    end
  end

  // ==========================================================================
  // End of test
  // ==========================================================================

  initial begin
    int total;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 20000;
    if (!$value$plusargs("arrive=%d", arrive_pct))
      arrive_pct = 100;
    if (!$value$plusargs("close=%d", close_pct))
      close_pct = 20;
    void'($urandom(seed));
    errors = 0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    wait (now_cycle > cycles);
    wait (closed_head == closed_tail && walk_batch < 0 && !cls_valid);
    repeat (60) @(posedge clk);
    total = 0;
    for (int b = 0; b < 4; b++)
      total += int'(u_dut.list_count[b]);
    total += int'(u_dut.fq_count) + int'(alloc_valid) + int'(spare_valid);
    for (int s = 0; s < SLOTS; s++)
      total += slot_n[s];
    if (total != DESCRIPTORS)
      fail($sformatf("descriptors lost: %0d accounted for", total));
    if (walked != freed)
      fail("walked and freed differ");
    $display("link_manager_tb seed %0d: taken %0d walked %0d", seed, taken, walked);
    $display("  cycles without an index %0d", alloc_wait);
    if (taken > 1)
      $display("  allocation: %0.3f cycles per descriptor", real'(last_take - first_take) / real'(taken - 1));
    if (walked > 1)
      $display("  walk:       %0.3f cycles per descriptor", real'(last_walk - first_walk) / real'(walked - 1));
    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

endmodule
