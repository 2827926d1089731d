// ----------------------------------------------------------------------------
// reset_x_tb.sv : four-state check of control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD_NS  = 0.909;
  localparam real RING_PERIOD_NS = 5.0;
  localparam int  SWEEP_LIMIT    = 400;
  localparam int  DRAIN_LIMIT    = 2000;
  localparam int  RING_LIMIT     = 64;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         sq_valid = 1'b0;
  logic [255:0] sq_data = '0;
  logic         sq_last = 1'b0;
  logic [7:0]   crd_return = '0;
  logic         ring_in_valid = 1'b0;
  logic [63:0]  ring_in_data = '0;
  logic         ring_out_ready = 1'b1;

  wire          sq_ready;
  wire          iss_valid;
  wire  [2:0]   iss_engine;
  wire  [255:0] iss_data;
  wire          iss_beat;
  wire          iss_batch_end;
  wire  [1:0]   iss_class;
  wire  [23:0]  iss_deadline;
  wire          ring_in_ready;
  wire          ring_out_valid;
  wire  [63:0]  ring_out_data;
  wire  [16:0]  scan_out;

  dispatcher dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .sq_valid       (sq_valid),
    .sq_ready       (sq_ready),
    .sq_data        (sq_data),
    .sq_last        (sq_last),
    .iss_valid      (iss_valid),
    .iss_engine     (iss_engine),
    .iss_data       (iss_data),
    .iss_beat       (iss_beat),
    .iss_batch_end  (iss_batch_end),
    .iss_class      (iss_class),
    .iss_deadline   (iss_deadline),
    .crd_return     (crd_return),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  always #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;

  // ==========================================================================
  // Unknown control outputs
  // ==========================================================================

  bit    check_clk;
  bit    check_ring;
  int    errors;
  int    unknown_cycles [string];
  string phase_name = "power-up";

  task automatic report(string what);
    errors++;
    $error("%s: %s", phase_name, what);
  endtask

  // The first unknown cycle of each output in each phase is reported, the
  // rest only counted, so that one run shows every output that fails.
  task automatic check_known(string name, logic [16:0] value);
    string key = {phase_name, ": ", name};
    if (!$isunknown(value))
      return;
    if (!unknown_cycles.exists(key)) begin
      unknown_cycles[key] = 0;
      report($sformatf("%s is unknown (%b) at %t", name, value, $realtime));
    end
    unknown_cycles[key]++;
  endtask

  always @(negedge clk) begin
    if (check_clk) begin
      check_known("sq_ready", sq_ready);
      check_known("iss_valid", iss_valid);
      check_known("iss_beat", iss_beat);
      check_known("iss_batch_end", iss_batch_end);
      check_known("iss_engine", iss_engine);
      check_known("iss_class", iss_class);
      check_known("scan_out", scan_out);
    end
  end

  always @(negedge ring_clk) begin
    if (check_ring) begin
      check_known("ring_in_ready", ring_in_ready);
      check_known("ring_out_valid", ring_out_valid);
    end
  end

  // ==========================================================================
  // Credits: every issued descriptor returns one credit
  // ==========================================================================

  int issued;
  int owed [8];

  always @(posedge clk) begin
    if (rst_n && iss_valid === 1'b1 && iss_beat === 1'b1) begin
      issued <= issued + 1;
      if (!$isunknown(iss_engine))
        owed[iss_engine] <= owed[iss_engine] + 1;
    end
  end

  always @(negedge clk) begin
    for (int engine = 0; engine < 8; engine++) begin
      crd_return[engine] <= rst_n && owed[engine] > 0;
      if (rst_n && owed[engine] > 0)
        owed[engine] <= owed[engine] - 1;
    end
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // One beat, held until sq_ready takes it; gives up when the block is reset
  task automatic send_beat(logic [255:0] data, logic last);
    @(negedge clk);
    sq_valid = 1'b1;
    sq_data  = data;
    sq_last  = last;
    do @(posedge clk); while (sq_ready !== 1'b1 && rst_n);
    @(negedge clk);
    sq_valid = 1'b0;
  endtask

  // Groups of eight of one key, so that each batch closes on size at once
  task automatic send_batches(int groups, int first_key);
    logic [255:0] header;
    for (int group = 0; group < groups; group++) begin
      for (int member = 0; member < 8; member++) begin
        header        = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        header[25:20] = 6'(member * 7 + group);
        header[27:26] = 2'(group);
        header[31:28] = 4'(first_key + group);
        header[47:32] = 16'(first_key * 31 + group);
        send_beat(header, 1'b0);
        send_beat({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom}, 1'b1);
      end
    end
  endtask

  task automatic wait_issued(int count);
    int waited = 0;
    while (issued < count && waited < DRAIN_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (issued < count)
      report($sformatf("%0d of %0d descriptors issued", issued, count));
    else
      $display("%s: %0d descriptors issued by %t", phase_name, issued, $realtime);
  endtask

  task automatic wait_sweep();
    int waited = 0;
    while (sq_ready !== 1'b1 && waited < SWEEP_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (sq_ready !== 1'b1)
      report("sq_ready never rose after the sweep");
  endtask

  // One frame in, its response out; a read of register address 0x0200 here
  task automatic ring_access(logic write, logic [15:0] address, logic [31:0] data, bit expect_response);
    int waited = 0;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {write, 1'b0, 14'd0, address, data};
    do @(posedge ring_clk); while (ring_in_ready !== 1'b1 && ring_rst_n && waited++ < RING_LIMIT);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    if (!expect_response)
      return;
    waited = 0;
    while (!(ring_out_valid === 1'b1 && ring_out_data[47:32] === address) && waited < RING_LIMIT) begin
      @(posedge ring_clk);
      waited++;
    end
    if (waited >= RING_LIMIT)
      report($sformatf("no response to the ring frame at %04h", address));
    else
      $display("%s: ring frame at %04h served, data %08h", phase_name, address, ring_out_data[31:0]);
  endtask

  task automatic hold_reset(ref logic reset_n, input int cycles, input bit ring);
    reset_n = 1'b0;
    repeat (cycles) begin
      if (ring)
        @(posedge ring_clk);
      else
        @(posedge clk);
    end
    @(negedge ring_clk);
    reset_n = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int sent;

    $timeformat(-9, 3, " ns", 0);

    // Both resets from power-up
    phase_name = "both resets";
    repeat (4) @(posedge ring_clk);
    check_clk  = 1'b1;
    check_ring = 1'b1;
    @(negedge ring_clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    wait_sweep();
    fork
      send_batches(3, 1);
      ring_access(1'b1, 16'h0005, 32'd200, 1'b1);
    join
    sent = 24;
    wait_issued(sent);
    ring_access(1'b0, 16'h0200, 32'd0, 1'b1);

    // rst_n alone in mid-traffic
    phase_name = "rst_n alone";
    fork
      send_batches(2, 5);
    join_none
    repeat (40) @(posedge clk);
    disable fork;
    sq_valid = 1'b0;
    hold_reset(rst_n, 20, 1'b0);
    issued = 0;
    owed   = '{default: 0};
    wait_sweep();
    send_batches(2, 7);
    wait_issued(16);
    ring_access(1'b0, 16'h0201, 32'd0, 1'b1);

    // ring_rst_n alone with frames in flight
    phase_name = "ring_rst_n alone";
    fork
      begin
        ring_access(1'b1, 16'h0124, 32'd8, 1'b0);
        ring_access(1'b0, 16'h0124, 32'd0, 1'b0);
      end
      begin
        repeat (2) @(posedge ring_clk);
        hold_reset(ring_rst_n, 4, 1'b1);
      end
    join
    repeat (16) @(posedge ring_clk);
    ring_access(1'b0, 16'h0207, 32'd0, 1'b1);
    issued = 0;
    send_batches(1, 9);
    wait_issued(8);

    repeat (20) @(posedge clk);
    foreach (unknown_cycles[key])
      $display("%s unknown in %0d cycles", key, unknown_cycles[key]);
    if (errors == 0)
      $display("RESET X PASS");
    else
      $display("RESET X FAIL");
    $finish;
  end

  initial begin
    #200us;
    report("watchdog");
    $display("RESET X FAIL");
    $finish;
  end

endmodule
