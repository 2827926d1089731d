// ----------------------------------------------------------------------------
// dispatcher_smoke_tb.sv : a few descriptors through the whole top
// ----------------------------------------------------------------------------

// Drives and samples at the falling edge. Batches close by size (eight of
// one key) and by deadline (the default budget, about 16,000 cycles).
module dispatcher_smoke_tb;
  import dispatcher_pkg::*;

  localparam int MAX_SENT = 4096;

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         sq_valid;
  logic         sq_ready;
  logic [255:0] sq_data;
  logic         sq_last;
  logic         iss_valid;
  logic [2:0]   iss_engine;
  logic [255:0] iss_data;
  logic         iss_beat;
  logic         iss_batch_end;
  logic [1:0]   iss_class;
  logic [23:0]  iss_deadline;
  logic [7:0]   crd_return;
  logic         ring_in_valid;
  logic         ring_in_ready;
  logic [63:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_ready;
  logic [63:0]  ring_out_data;
  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  initial begin
    clk = 1'b0;
    forever #0.4545 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #2.5 ring_clk = ~ring_clk;
  end

  dispatcher #(.OPEN_SLOTS(64)) u_dut (.*);

  // ==========================================================================
  // Reference
  // ==========================================================================

  logic [255:0] sent_beat0 [MAX_SENT];
  logic [255:0] sent_beat1 [MAX_SENT];
  bit           sent_out [MAX_SENT];
  int           sent;
  int           received;
  int           batches;
  int           errors;
  int           cycle;
  int           engine_queue [8];
  int           batch_member;
  logic [21:0]  batch_key;
  int           current;
  int           stream_count;
  int           first_live;
  int           stream_keys;

  task automatic fail(input string text);
    errors++;
    if (errors < 10)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // ==========================================================================
  // Ingress
  // ==========================================================================

  task automatic send(input logic [1:0] cls, input logic [3:0] alg, input logic [15:0] dict);
    logic [255:0] beat0;
    logic [255:0] beat1;
    for (int w = 0; w < 8; w++) begin
      beat0[w*32 +: 32] = $urandom;
      beat1[w*32 +: 32] = $urandom;
    end
    beat0[HDR_TENANT_LSB +: TENANT_W] = TENANT_W'(sent % 4);
    beat0[HDR_CLASS_LSB +: CLASS_W] = cls;
    beat0[HDR_ALG_LSB +: ALG_W] = alg;
    beat0[HDR_DICT_LSB +: DICT_W] = dict;
    sent_beat0[sent] = beat0;
    sent_beat1[sent] = beat1;
    sent_out[sent] = 1'b0;
    sent++;
    for (int b = 0; b < 2; b++) begin
      sq_valid = 1'b1;
      sq_last  = (b == 1);
      sq_data  = (b == 0) ? beat0 : beat1;
      while (!sq_ready)
        @(negedge clk);
      @(negedge clk);
    end
    sq_valid = 1'b0;
  endtask

  // ==========================================================================
  // Engines and issue port checks
  // ==========================================================================

  always @(negedge clk) begin
    cycle++;
    for (int e = 0; e < 8; e++) begin
      crd_return[e] = 1'b0;
      if (engine_queue[e] > 0 && ($urandom % 4) == 0) begin
        crd_return[e] = 1'b1;
        engine_queue[e]--;
      end
    end
    if (rst_n) begin
      if ($isunknown({iss_valid, sq_ready, ring_in_ready, ring_out_valid}))
        fail($sformatf("control output unknown after reset: %b", {iss_valid, sq_ready, ring_in_ready, ring_out_valid}));
      if (iss_valid) begin
        if (!iss_beat) begin
          current = -1;
          for (int i = 0; i < sent; i++)
            if (sent_beat0[i] === iss_data)
              current = i;
          if (current < 0)
            fail("beat 0 matches no descriptor sent");
          else if (current < first_live)
            fail($sformatf("descriptor %0d sent before the reset was issued after it", current));
          else if (sent_out[current])
            fail($sformatf("descriptor %0d issued twice", current));
          else begin
            logic [21:0] key;
            key = {iss_data[HDR_CLASS_LSB +: CLASS_W], iss_data[HDR_ALG_LSB +: ALG_W],
                   iss_data[HDR_DICT_LSB +: DICT_W]};
            if (batch_member == 0)
              batch_key = key;
            else if (key != batch_key)
              fail("batch mixes keys");
            if (iss_class != key[21:20])
              fail("issue class differs from the descriptor's");
            if ($isunknown(iss_deadline))
              fail("deadline unknown");
          end
        end else begin
          if (current >= 0) begin
            if (sent_beat1[current] !== iss_data)
              fail("beat 1 differs");
            sent_out[current] = 1'b1;
          end
          received++;
          batch_member++;
          engine_queue[iss_engine]++;
          if (iss_batch_end) begin
            if (sent < 64)
              $display("cycle %0d: batch of %0d to engine %0d, class %0d", cycle, batch_member, iss_engine, iss_class);
            batch_member = 0;
            batches++;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Stall counters, printed with +stats
  // ==========================================================================

  int stall_link;
  int stall_order;
  int busy_held;
  int free_held;
  int no_front;
  int decisions;

  always @(negedge clk) begin
    if (rst_n && u_dut.init_done) begin
      if (u_dut.cls_valid && !u_dut.cls_link_ready)
        stall_link++;
      if (u_dut.cls_valid && !u_dut.cls_order_ready)
        stall_order++;
      if (u_dut.u_issue_unit.can_decide) begin
        if (u_dut.u_issue_unit.decide)
          decisions++;
        else if (|u_dut.front_busy)
          busy_held++;
        else if (|u_dut.front_valid)
          free_held++;
        else
          no_front++;
      end
    end
  end

  final begin
    if ($test$plusargs("stats"))
      $display("closes held by link %0d, by order %0d; decisions %0d, held for a busy front %0d, held otherwise %0d, no front %0d",
               stall_link, stall_order, decisions, busy_held, free_held, no_front);
  end

  // ==========================================================================
  // Ring read of one status counter
  // ==========================================================================

  logic [63:0] ring_response;
  bit          ring_answered;

  always @(negedge ring_clk) begin
    if (ring_out_valid && ring_out_ready) begin
      ring_response = ring_out_data;
      ring_answered = 1'b1;
    end
  end

  task automatic ring_read(input logic [15:0] address, output logic [31:0] value);
    ring_answered = 1'b0;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {1'b0, 1'b0, 14'd0, address, 32'd0};
    while (!ring_in_ready)
      @(negedge ring_clk);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    for (int t = 0; t < 200 && !ring_answered; t++)
      @(negedge ring_clk);
    if (!ring_answered)
      fail("ring frame did not return");
    else if (!ring_response[FRAME_SERVED])
      fail("ring frame not served");
    value = ring_response[31:0];
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] accepted;
    // The reset synchronizer's output is unknown until rst_n has been
    // sampled low, so the design's checks wait for that
    $assertoff;
    sent = 0;
    first_live = 0;
    received = 0;
    batches = 0;
    errors = 0;
    cycle = 0;
    batch_member = 0;
    current = -1;
    for (int e = 0; e < 8; e++)
      engine_queue[e] = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    sq_valid = 1'b0;
    sq_last = 1'b0;
    sq_data = '0;
    crd_return = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    // Long enough for three edges of the slower ring clock
    repeat (40) @(negedge clk);
    $asserton;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (5) @(negedge clk);
    if (sq_ready !== 1'b0)
      fail("ready during the sweep");
    while (!sq_ready)
      @(negedge clk);
    $display("cycle %0d: ready after reset", cycle);

    // With +midreset, rst_n alone drops while a batch streams out and
    // another is open. Nothing sent before it may come out after it.
    if ($test$plusargs("midreset")) begin
      for (int i = 0; i < 8; i++)
        send(2'd0, 4'd1, 16'h0050);
      send(2'd1, 4'd1, 16'h0051);
      while (!iss_valid)
        @(negedge clk);
      repeat (3) @(negedge clk);
      rst_n = 1'b0;
      repeat (40) @(negedge clk);
      for (int e = 0; e < 8; e++)
        engine_queue[e] = 0;
      batch_member = 0;
      received = 0;
      first_live = sent;
      rst_n = 1'b1;
      repeat (5) @(negedge clk);
      while (!sq_ready)
        @(negedge clk);
      $display("cycle %0d: ready after the second reset", cycle);
    end

    // A batch closed by size
    for (int i = 0; i < 8; i++)
      send(2'd0, 4'd1, 16'h00A0);

    // Two interleaved keys, closed by size
    for (int i = 0; i < 16; i++)
      send(2'(1 + i % 2), 4'd2, 16'h00B0 + 16'(i % 2));

    // Short batches that close by deadline
    for (int i = 0; i < 3; i++)
      send(2'd3, 4'd5, 16'h00D0);
    send(2'd2, 4'd6, 16'h00E0);

    for (int t = 0; t < 20000 && received < sent - first_live; t++)
      @(negedge clk);

    // Optional stream of random keys to look at the sustained rates
    if ($value$plusargs("stream=%d", stream_count) && stream_count > 0) begin
      int first_in;
      int first_out_count;
      int first_out_cycle;
      if (!$value$plusargs("keys=%d", stream_keys))
        stream_keys = 4;
      first_in = cycle;
      first_out_count = received;
      first_out_cycle = -1;
      fork
        begin
          for (int i = 0; i < stream_count; i++) begin
            int k;
            k = int'($urandom % stream_keys);
            send(2'(k % 4), 4'(k / 4), 16'h1000 + 16'(k));
          end
          $display("stream in: %0.3f cycles per descriptor", real'(cycle - first_in) / real'(stream_count));
          $display("stream out while the input ran: %0.3f cycles per descriptor",
                   real'(cycle - first_out_cycle) / real'(received - first_out_count - 1));
        end
        begin
          while (received == first_out_count)
            @(negedge clk);
          first_out_cycle = cycle;
        end
      join
      for (int t = 0; t < 40000 && received < sent - first_live; t++)
        @(negedge clk);
    end

    ring_read(REG_STATUS_BASE, accepted);
    if (accepted != 32'(sent - first_live))
      fail($sformatf("ring reads %0d descriptors accepted, %0d sent", accepted, sent));

    for (int i = first_live; i < sent; i++)
      if (!sent_out[i])
        fail($sformatf("descriptor %0d never issued", i));
    $display("dispatcher_smoke_tb: sent %0d, issued %0d in %0d batches", sent - first_live, received, batches);
    if (errors == 0 && received == sent - first_live)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

endmodule
