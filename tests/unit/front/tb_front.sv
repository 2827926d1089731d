// ----------------------------------------------------------------------------
// tb_front.sv : unit testbench of ingress, classifier and store
// ----------------------------------------------------------------------------

module tb_front;

  import dispatcher_pkg::*;

  // ==========================================================================
  // Clock, reset, phase and sweep
  // ==========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic phase;
  logic sweep_active;
  logic [7:0] sweep_addr;
  logic init_done;
  int   cyc = 0;

  always #0.5 clk = ~clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end
    else begin
      phase <= ~phase;
    end
  end

  // Sweep stand-in: starts the cycle after reset and lasts 256 cycles
  logic sweep_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b0;
      sweep_addr <= 8'd0;
      sweep_done <= 1'b0;
      init_done <= 1'b0;
    end
    else if (!sweep_active && !sweep_done) begin
      sweep_active <= 1'b1;
      sweep_addr <= 8'd0;
    end
    else if (sweep_active) begin
      sweep_addr <= sweep_addr + 8'd1;
      if (sweep_addr == 8'd255) begin
        sweep_active <= 1'b0;
        sweep_done <= 1'b1;
        init_done <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Units under test
  // ==========================================================================

  logic                sq_valid;
  logic                sq_ready;
  logic [BEAT_W-1:0]   sq_data;
  logic                sq_last;
  logic                alloc_valid;
  logic [DESC_W-1:0]   alloc_index;
  logic                alloc_take;
  logic                hdr_valid;
  logic [TENANT_W-1:0] hdr_tenant;
  logic [CLASS_W-1:0]  hdr_class;
  logic [ALG_W-1:0]    hdr_alg;
  logic [DICT_W-1:0]   hdr_dict;
  logic                desc_valid;
  logic [DESC_W-1:0]   desc_index;
  logic [TIME_W-1:0]   desc_time;
  logic                index_wait;
  logic                desc_ready;
  logic                st_wr_valid;
  logic [DESC_W-1:0]   st_wr_index;
  logic                st_wr_beat;
  logic [BEAT_W-1:0]   st_wr_data;
  logic                ev_accepted;
  logic                ev_framing_error;

  logic [CLASSES-1:0][TIME_W-1:0] class_time;
  logic                bud_req_valid;
  logic                bud_req_write;
  logic [7:0]          bud_req_addr;
  logic [BUDGET_W-1:0] bud_req_data;
  logic                bud_req_ready;
  logic                bud_rsp_valid;
  logic [BUDGET_W-1:0] bud_rsp_data;
  logic                arr_valid;
  logic [KEY_W-1:0]    arr_key;
  logic [TIME_W-1:0]   arr_deadline;
  logic [DESC_W-1:0]   arr_desc;
  logic                arr_ready;

  logic                st_rd_valid;
  logic [DESC_W-1:0]   st_rd_index;
  logic                st_rd_beat;
  logic [BEAT_W-1:0]   st_rd_data;

  ingress u_ingress (
    .clk              (clk),
    .rst              (rst),
    .phase            (phase),
    .init_done        (init_done),
    .class_time       (class_time),
    .sq_valid         (sq_valid),
    .sq_ready         (sq_ready),
    .sq_data          (sq_data),
    .sq_last          (sq_last),
    .alloc_valid      (alloc_valid),
    .alloc_index      (alloc_index),
    .alloc_take       (alloc_take),
    .hdr_valid        (hdr_valid),
    .hdr_tenant       (hdr_tenant),
    .hdr_class        (hdr_class),
    .hdr_alg          (hdr_alg),
    .hdr_dict         (hdr_dict),
    .desc_valid       (desc_valid),
    .desc_index       (desc_index),
    .desc_time        (desc_time),
    .desc_ready       (desc_ready),
    .index_wait       (index_wait),
    .st_wr_valid      (st_wr_valid),
    .st_wr_index      (st_wr_index),
    .st_wr_beat       (st_wr_beat),
    .st_wr_data       (st_wr_data),
    .ev_accepted      (ev_accepted),
    .ev_framing_error (ev_framing_error)
  );

  classifier u_classifier (
    .clk           (clk),
    .rst           (rst),
    .phase         (phase),
    .hdr_valid     (hdr_valid),
    .hdr_tenant    (hdr_tenant),
    .hdr_class     (hdr_class),
    .hdr_alg       (hdr_alg),
    .hdr_dict      (hdr_dict),
    .desc_valid    (desc_valid),
    .desc_index    (desc_index),
    .desc_time     (desc_time),
    .desc_ready    (desc_ready),
    .sweep_active  (sweep_active),
    .sweep_addr    (sweep_addr),
    .bud_req_valid (bud_req_valid),
    .bud_req_write (bud_req_write),
    .bud_req_addr  (bud_req_addr),
    .bud_req_data  (bud_req_data),
    .bud_req_ready (bud_req_ready),
    .bud_rsp_valid (bud_rsp_valid),
    .bud_rsp_data  (bud_rsp_data),
    .arr_valid     (arr_valid),
    .arr_key       (arr_key),
    .arr_deadline  (arr_deadline),
    .arr_desc      (arr_desc),
    .arr_ready     (arr_ready)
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

  // ==========================================================================
  // Test knobs
  // ==========================================================================

  localparam int READ_LATENCY = 4;

  bit source_on     = 1'b0;
  int source_gap    = 0;
  int framing_rate  = 0;
  int hot_tenants   = 64;
  int stall_rate    = 0;
  int long_stall    = 0;
  int alloc_gap     = 0;
  int ring_rate     = 0;
  int ring_writes   = 50;
  int read_rate     = 100;
  int free_rate     = 100;
  int expect_latency = -1;
  int start_phase   = -1;
  int bound_latency = -1;

  // ==========================================================================
  // Reference state
  // ==========================================================================

  typedef struct {
    logic [BEAT_W-1:0] beat0;
    logic [BEAT_W-1:0] beat1;
    int                start;
  } descriptor_t;

  typedef struct {
    int                due;
    logic [BEAT_W-1:0] data;
  } read_t;

  typedef struct {
    int                  due;
    bit                  read;
    logic [BUDGET_W-1:0] data;
  } response_t;

  int errors = 0;

  descriptor_t expected [$];
  int          taken [$];
  logic [TIME_W-1:0] deadlines [$];
  read_t       reads [$];
  response_t   responses [$];
  int          pool [$];
  int          live [$];

  logic [BEAT_W-1:0]   model_store [DESCRIPTORS][2];
  logic [BUDGET_W-1:0] model_budget [256];

  bit                model_beat1;
  logic [BEAT_W-1:0] model_beat0;

  int accepted_model = 0;
  int framing_model = 0;
  int accepted_seen = 0;
  int framing_seen = 0;
  int arrivals = 0;
  int reads_checked = 0;
  int collisions = 0;
  int ring_served = 0;
  int ring_wait = 0;
  int ring_wait_max = 0;
  int latency_max = 0;
  int replaced_seen = 0;
  int bound_checked = 0;
  int bound_max = 0;
  int pool_empty = 0;
  int sweep_ring = 0;
  int dropped_seen = 0;

  // header in flight through the classifier, and the class time of each
  // beat 1 in the cycle after its transfer (cycle 0)
  bit                  head_pending;
  logic [BUDGET_W-1:0] head_budget;
  logic [BUDGET_W-1:0] desc_budget;
  bit                  stamp_pending;
  logic [CLASS_W-1:0]  stamp_class;
  logic [TIME_W-1:0]   stamps [$];

  // accept window for throughput figures
  int accept_first = -1;
  int accept_last = -1;
  int accept_count = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cyc, text);
    end
  endtask

  function automatic logic [BEAT_W-1:0] random_beat();
    logic [BEAT_W-1:0] beat;
    for (int i = 0; i < BEAT_W / 32; i++) begin
      beat[32*i +: 32] = $urandom;
    end
    beat[HDR_TENANT_LSB +: TENANT_W] = TENANT_W'($urandom_range(hot_tenants - 1));
    return beat;
  endfunction

  function automatic logic [KEY_W-1:0] key_of(input logic [BEAT_W-1:0] beat);
    return {beat[HDR_CLASS_LSB +: CLASS_W], beat[HDR_ALG_LSB +: ALG_W], beat[HDR_DICT_LSB +: DICT_W]};
  endfunction

  function automatic logic [7:0] word_of(input logic [BEAT_W-1:0] beat);
    return {beat[HDR_TENANT_LSB +: TENANT_W], beat[HDR_CLASS_LSB +: CLASS_W]};
  endfunction

  task automatic reset_model();
    expected.delete();
    taken.delete();
    deadlines.delete();
    reads.delete();
    responses.delete();
    live.delete();
    pool.delete();
    for (int i = 0; i < DESCRIPTORS; i++) begin
      pool.push_back((i * 389) % DESCRIPTORS);
    end
    model_beat1 = 1'b0;
    head_pending = 1'b0;
    stamp_pending = 1'b0;
    stamps.delete();
  endtask

  // ==========================================================================
  // Stimulus and checks, one process so the order inside a cycle is fixed
  // ==========================================================================

  bit                source_offer = 1'b0;
  bit                source_beat1 = 1'b0;
  bit                ring_offer = 1'b0;
  int                stall_left = 0;
  bit                read_second = 1'b0;
  int                read_index = 0;
  int                class_step = 0;
  bit                reset_before = 1'b0;
  bit                reset_request = 1'b1;
  logic              next_phase;

  initial begin
    sq_valid = 1'b0;
    sq_last = 1'b0;
    sq_data = '0;
    alloc_valid = 1'b0;
    alloc_index = '0;
    bud_req_valid = 1'b0;
    bud_req_write = 1'b0;
    bud_req_addr = '0;
    bud_req_data = '0;
    arr_ready = 1'b1;
    st_rd_valid = 1'b0;
    st_rd_index = '0;
    st_rd_beat = 1'b0;
    for (int c = 0; c < CLASSES; c++) begin
      class_time[c] = 24'hFFFF00 + TIME_W'(c * 16);
    end
    reset_model();
  end

  always @(posedge clk) begin
    // ------------------------------------------------------------ reset
    if (rst) begin
      if (reset_before && sq_ready) begin
        fail("sq_ready high during reset");
      end
      if (sq_valid && sq_ready) begin
        source_offer = 1'b0;
      end
      reset_model();
      ring_offer = 1'b0;
      bud_req_valid <= 1'b0;
      st_rd_valid <= 1'b0;
      read_second = 1'b0;
      alloc_valid <= 1'b0;
    end
    else begin
      if (!init_done && sq_ready) begin
        fail("sq_ready high during the sweep");
      end

      // ------------------------------------------------------------ unknowns
      if ($isunknown({sq_ready, alloc_take, hdr_valid, desc_valid, st_wr_valid, arr_valid,
                      bud_req_ready, bud_rsp_valid, ev_accepted, ev_framing_error, desc_ready})) begin
        fail("control output unknown");
      end

      // ------------------------------------------------------------ stamp time
      if (stamp_pending) begin
        stamps.push_back(class_time[stamp_class]);
        stamp_pending = 1'b0;
      end

      // ------------------------------------------------------------ source side
      if (sq_valid && sq_ready) begin
        if (!model_beat1) begin
          if (sq_last) begin
            framing_model++;
            dropped_seen++;
          end
          else begin
            model_beat0 = sq_data;
            model_beat1 = 1'b1;
          end
        end
        else if (!sq_last) begin
          framing_model++;
          replaced_seen++;
          model_beat0 = sq_data;
        end
        else begin
          expected.push_back('{beat0: model_beat0, beat1: sq_data, start: cyc + 1});
          stamp_pending = 1'b1;
          stamp_class = model_beat0[HDR_CLASS_LSB +: CLASS_W];
          model_beat1 = 1'b0;
          accepted_model++;
        end
        source_offer = 1'b0;
      end

      // ------------------------------------------------------------ allocator
      if (alloc_valid && alloc_take) begin
        taken.push_back(int'(alloc_index));
        void'(pool.pop_front());
      end

      // ------------------------------------------------------------ classifier model
      if (head_pending) begin
        desc_budget = head_budget;
        head_pending = 1'b0;
      end
      if (hdr_valid) begin
        head_budget = model_budget[{hdr_tenant, hdr_class}];
        head_pending = 1'b1;
        if (bud_req_valid && bud_req_write && bud_req_addr == {hdr_tenant, hdr_class}) begin
          collisions++;
        end
        if (bud_req_ready) begin
          fail("ring served in a header cycle");
        end
      end
      if (desc_valid) begin
        if (stamps.size() == 0) begin
          fail("descriptor without a stamp time");
        end
        else begin
          deadlines.push_back(stamps.pop_front() + TIME_W'(desc_budget));
        end
      end
      if (sweep_active) begin
        model_budget[sweep_addr] = DEFAULT_BUDGET;
      end

      // ------------------------------------------------------------ ring
      if (bud_req_valid && bud_req_ready) begin
        if (bud_req_write) begin
          model_budget[bud_req_addr] = bud_req_data;
          responses.push_back('{due: cyc + 2, read: 1'b0, data: 'x});
        end
        else begin
          responses.push_back('{due: cyc + 2, read: 1'b1, data: model_budget[bud_req_addr]});
        end
        ring_offer = 1'b0;
        ring_served++;
        if (ring_wait > ring_wait_max) begin
          ring_wait_max = ring_wait;
        end
      end
      else if (bud_req_valid) begin
        ring_wait++;
        if (sweep_active) begin
          sweep_ring++;
        end
      end
      if (bud_rsp_valid) begin
        if (responses.size() == 0 || responses[0].due != cyc) begin
          fail("unexpected budget response");
        end
        else begin
          if (responses[0].read && bud_rsp_data !== responses[0].data) begin
            fail($sformatf("budget read %h, expected %h", bud_rsp_data, responses[0].data));
          end
          void'(responses.pop_front());
        end
      end
      else if (responses.size() > 0 && responses[0].due <= cyc) begin
        fail("budget response missing");
        void'(responses.pop_front());
      end

      // ------------------------------------------------------------ arrivals
      if (arr_valid && arr_ready) begin
        arrivals++;
        if (expected.size() == 0 || taken.size() == 0 || deadlines.size() == 0) begin
          fail("arrival without a descriptor");
        end
        else begin
          if (arr_key !== key_of(expected[0].beat0)) begin
            fail($sformatf("arrival key %h, expected %h", arr_key, key_of(expected[0].beat0)));
          end
          if (int'(arr_desc) != taken[0]) begin
            fail($sformatf("arrival index %0d, expected %0d", arr_desc, taken[0]));
          end
          if (arr_deadline !== deadlines[0]) begin
            fail($sformatf("arrival deadline %h, expected %h", arr_deadline, deadlines[0]));
          end
          if (expect_latency >= 0 && cyc - expected[0].start != expect_latency) begin
            fail($sformatf("arrival latency %0d, expected %0d", cyc - expected[0].start, expect_latency));
          end
          if (stall_rate == 0 && alloc_gap == 0 && cyc - expected[0].start > latency_max) begin
            latency_max = cyc - expected[0].start;
          end
          if (bound_latency >= 0) begin
            bound_checked++;
            if (cyc - expected[0].start > bound_max) begin
              bound_max = cyc - expected[0].start;
            end
            if (cyc - expected[0].start > bound_latency) begin
              fail($sformatf("uncontended arrival latency %0d, bound %0d", cyc - expected[0].start, bound_latency));
            end
          end
          model_store[taken[0]][0] = expected[0].beat0;
          model_store[taken[0]][1] = expected[0].beat1;
          live.push_back(taken[0]);
          void'(expected.pop_front());
          void'(taken.pop_front());
          void'(deadlines.pop_front());
        end
      end

      // ------------------------------------------------------------ events
      if (ev_accepted) begin
        accepted_seen++;
        if (accept_first < 0) begin
          accept_first = cyc;
        end
        accept_last = cyc;
        accept_count++;
      end
      if (ev_framing_error) begin
        framing_seen++;
      end

      // ------------------------------------------------------------ store reads
      if (reads.size() > 0 && reads[0].due == cyc) begin
        if (st_rd_data !== reads[0].data) begin
          fail($sformatf("store read data mismatch, due %0d", reads[0].due));
        end
        reads_checked++;
        void'(reads.pop_front());
      end
    end

    // ------------------------------------------------------------ next cycle
    reset_before = rst;
    next_phase = rst ? 1'b0 : ~phase;
    rst <= reset_request;
    cyc++;

    // source
    if (!source_offer && (source_on || source_beat1) && !($urandom_range(99) < source_gap)
        && (start_phase < 0 || next_phase == start_phase[0])) begin
      logic last;
      last = source_beat1;
      if ($urandom_range(99) < framing_rate) begin
        last = ~last;
      end
      source_beat1 = ~last;
      sq_valid <= 1'b1;
      sq_last <= last;
      sq_data <= random_beat();
      source_offer = 1'b1;
      start_phase = -1;
    end
    else if (!source_offer) begin
      sq_valid <= 1'b0;
      sq_last <= 1'bx;
      sq_data <= 'x;
    end

    // allocator
    if (!rst && pool.size() == 0) begin
      pool_empty++;
    end
    if (!rst) begin
      alloc_valid <= (pool.size() > 0) && !($urandom_range(99) < alloc_gap);
      alloc_index <= (pool.size() > 0) ? DESC_W'(pool[0]) : 'x;
    end

    // open-batch table back-pressure
    if (stall_left > 0) begin
      stall_left--;
      arr_ready <= 1'b0;
    end
    else if (long_stall > 0 && $urandom_range(999) < long_stall) begin
      stall_left = $urandom_range(60, 10);
      arr_ready <= 1'b0;
    end
    else begin
      arr_ready <= !($urandom_range(99) < stall_rate);
    end

    // ring requests
    if (!ring_offer && !rst && $urandom_range(99) < ring_rate) begin
      logic [7:0] word;
      word = {6'($urandom_range(hot_tenants - 1)), 2'($urandom)};
      bud_req_valid <= 1'b1;
      bud_req_write <= $urandom_range(99) < ring_writes;
      bud_req_addr <= word;
      bud_req_data <= BUDGET_W'($urandom);
      ring_offer = 1'b1;
      ring_wait = 0;
    end
    else if (!ring_offer) begin
      bud_req_valid <= 1'b0;
    end

    // store reads: beat b only when the next cycle has phase b
    st_rd_valid <= 1'b0;
    if (!rst && read_second) begin
      st_rd_valid <= 1'b1;
      st_rd_index <= DESC_W'(read_index);
      st_rd_beat <= 1'b1;
      reads.push_back('{due: cyc + READ_LATENCY, data: model_store[read_index][1]});
      read_second = 1'b0;
    end
    else if (!rst && phase && live.size() > 0 && $urandom_range(99) < read_rate) begin
      int pick;
      pick = $urandom_range(live.size() - 1);
      read_index = live[pick];
      st_rd_valid <= 1'b1;
      st_rd_index <= DESC_W'(read_index);
      st_rd_beat <= 1'b0;
      reads.push_back('{due: cyc + READ_LATENCY, data: model_store[read_index][0]});
      read_second = 1'b1;
      if ($urandom_range(99) < free_rate) begin
        live.delete(pick);
        pool.push_back(read_index);
      end
    end

    // time base stand-in: irregular steps, starting just below the wrap
    class_step++;
    if (class_step == 3) begin
      class_step = 0;
      for (int c = 0; c < CLASSES; c++) begin
        class_time[c] <= class_time[c] + TIME_W'(c + 1);
      end
    end
  end

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_accepted(input int n);
    int target;
    target = accepted_model + n;
    while (accepted_model < target) begin
      @(posedge clk);
    end
  endtask

  task automatic drain();
    int guard;
    source_on = 1'b0;
    guard = 0;
    while ((expected.size() > 0 || reads.size() > 0 || live.size() > 0 || source_offer) && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 20000) begin
      fail($sformatf("drain timed out, %0d descriptors and %0d reads left", expected.size(), reads.size()));
    end
    wait_cycles(8);
  endtask

  task automatic throughput(input string name, input int first_phase, input int latency);
    real per_descriptor;
    drain();
    source_gap = 0;
    framing_rate = 0;
    stall_rate = 0;
    long_stall = 0;
    alloc_gap = 0;
    ring_rate = 0;
    read_rate = 100;
    free_rate = 100;
    start_phase = first_phase;
    expect_latency = latency;
    accept_first = -1;
    accept_count = 0;
    source_on = 1'b1;
    wait_accepted(200);
    source_on = 1'b0;
    drain();
    expect_latency = -1;
    per_descriptor = real'(accept_last - accept_first) / real'(accept_count - 1);
    $display("%s: %0d descriptors, %0.3f cycles per descriptor", name, accept_count, per_descriptor);
    if (accept_last - accept_first != 2 * (accept_count - 1)) begin
      fail($sformatf("%s: throughput below one descriptor every two cycles", name));
    end
  endtask

  task automatic check_counts(input string name);
    if (accepted_seen != accepted_model) begin
      fail($sformatf("%s: %0d accepted events, expected %0d", name, accepted_seen, accepted_model));
    end
    if (framing_seen != framing_model) begin
      fail($sformatf("%s: %0d framing events, expected %0d", name, framing_seen, framing_model));
    end
    $display("%s: accepted %0d, framing errors %0d, arrivals %0d, store reads %0d, errors %0d",
             name, accepted_seen, framing_seen, arrivals, reads_checked, errors);
  endtask

  initial begin
    // power-on reset with beat 0 already offered
    sq_valid = 1'b1;
    sq_last = 1'b0;
    sq_data = random_beat();
    source_offer = 1'b1;
    source_beat1 = 1'b1;
    wait_cycles(6);
    reset_request = 1'b0;
    @(posedge clk);
    while (!sq_ready) begin
      if (!sq_valid) begin
        fail("held beat was withdrawn");
      end
      @(posedge clk);
    end
    if (!(sq_valid && sq_ready)) begin
      fail("held beat not offered when ready rose");
    end
    $display("reset: ready rose at cycle %0d, held beat taken", cyc);

    // first descriptor completes the held beat
    source_on = 1'b1;
    wait_accepted(4);
    drain();

    // full rate in both alignments
    throughput("aligned", 0, 2);
    throughput("misaligned", 1, 3);
    $display("uncontended latency: at most %0d cycles from beat 1 in the port flops to arrival", latency_max);

    // framing errors without back-pressure, so the join, one cycle after
    // the arrival, must come within 5 cycles of cycle 0
    framing_rate = 20;
    source_gap = 0;
    bound_latency = 4;
    bound_checked = 0;
    source_on = 1'b1;
    wait_accepted(600);
    source_gap = 25;
    wait_accepted(600);
    drain();
    check_counts("framing bound");
    bound_latency = -1;
    $display("framing bound: %0d arrivals checked, at most %0d cycles from cycle 0 to arrival", bound_checked, bound_max);
    if (bound_checked < 200) begin
      fail("too few uncontended arrivals under framing errors");
    end

    // random traffic with framing errors and back-pressure
    source_gap = 20;
    framing_rate = 6;
    stall_rate = 30;
    long_stall = 10;
    alloc_gap = 10;
    ring_rate = 30;
    read_rate = 60;
    free_rate = 70;
    source_on = 1'b1;
    wait_accepted(3000);
    drain();
    check_counts("random");

    // ring writes aimed at the words in use
    ring_wait_max = 0;
    hot_tenants = 2;
    source_gap = 0;
    framing_rate = 2;
    stall_rate = 10;
    long_stall = 0;
    alloc_gap = 0;
    ring_rate = 80;
    ring_writes = 80;
    read_rate = 100;
    free_rate = 100;
    source_on = 1'b1;
    wait_accepted(1500);
    drain();
    check_counts("collisions");
    $display("collisions: %0d same-word ring writes met a header read, ring waited at most %0d cycles",
             collisions, ring_wait_max);
    if (collisions < 20) begin
      fail("too few ring and classifier collisions");
    end
    if (ring_wait_max > 1) begin
      fail("ring waited more than one cycle for the budget table");
    end

    // allocator starved by slow reads and frees
    hot_tenants = 64;
    framing_rate = 2;
    stall_rate = 0;
    ring_rate = 10;
    read_rate = 5;
    free_rate = 100;
    source_on = 1'b1;
    wait_accepted(1400);
    read_rate = 100;
    free_rate = 100;
    drain();
    check_counts("starved");
    $display("starved: allocator empty in %0d cycles", pool_empty);
    if (pool_empty == 0) begin
      fail("allocator never ran empty");
    end

    // reset in mid-traffic, with a beat held across its end
    ring_rate = 50;
    hot_tenants = 64;
    source_gap = 10;
    framing_rate = 3;
    stall_rate = 20;
    ring_rate = 20;
    ring_writes = 50;
    read_rate = 70;
    free_rate = 70;
    source_on = 1'b1;
    wait_accepted(300);
    while (!(sq_valid && !sq_ready)) begin
      @(posedge clk);
    end
    reset_request = 1'b1;
    wait_cycles(4);
    accepted_seen = 0;
    framing_seen = 0;
    accepted_model = 0;
    framing_model = 0;
    reset_request = 1'b0;
    @(posedge clk);
    while (!sq_ready) begin
      @(posedge clk);
    end
    if (!sq_valid) begin
      fail("held beat not offered after the mid-traffic reset");
    end
    wait_accepted(500);
    drain();
    check_counts("after reset");
    $display("ring requests held during the sweep: %0d cycles", sweep_ring);
    if (sweep_ring == 0) begin
      fail("no ring request met the sweep");
    end

    $display("replaced beats %0d, dropped beats %0d", replaced_seen, dropped_seen);
    if (replaced_seen == 0 || dropped_seen == 0) begin
      fail("framing cases not covered");
    end
    if (errors == 0) begin
      $display("PASS tb_front");
      $finish;
    end
    else begin
      $fatal(1, "FAIL tb_front: %0d errors", errors);
    end
  end

  initial begin
    #200000;
    $fatal(1, "FAIL tb_front: time-out");
  end

endmodule
