// ----------------------------------------------------------------------------
// issue_unit.sv : engine choice, credits and batch streaming
// ----------------------------------------------------------------------------

module issue_unit
  import dispatcher_pkg::*;
#(
  parameter int STORE_LATENCY = 4
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                phase,
  input  logic                                init_done,

  // Class fronts and pop
  input  logic [CLASSES-1:0]                  front_valid,
  input  logic [CLASSES-1:0]                  front_busy,
  input  logic [CLASSES-1:0][REC_W-1:0]       front_index,
  input  logic [CLASSES-1:0][DESC_W-1:0]      front_head,
  input  logic [CLASSES-1:0][COUNT_W-1:0]     front_count,
  input  logic [CLASSES-1:0][ALGORITHMS-1:0]  front_alg_hot,
  input  logic [CLASSES-1:0][MAX_BATCH-1:0]   front_size_hot,
  output logic                                pop_valid,
  output logic [CLASS_W-1:0]                  pop_class,
  output logic [REC_W-1:0]                    pop_index,

  // Configuration
  input  logic [ALGORITHMS-1:0][ENGINES-1:0]  alg_engines,
  input  logic [ALGORITHMS-1:0]               alg_none,
  input  logic [ENGINES-1:0][CREDIT_W-1:0]    credit_limit,

  // Batch walk
  output logic                                walk_valid,
  output logic [DESC_W-1:0]                   walk_head,
  output logic [COUNT_W-1:0]                  walk_count,
  input  logic                                walk_d_valid,
  input  logic [DESC_W-1:0]                   walk_d,
  input  logic                                walk_dl_valid,
  input  logic [TIME_W-1:0]                   walk_d_deadline,

  // Frees
  output logic                                free_valid,
  output logic [DESC_W-1:0]                   free_d,

  // Store reads
  output logic                                st_rd_valid,
  output logic [DESC_W-1:0]                   st_rd_index,
  output logic                                st_rd_beat,
  input  logic [BEAT_W-1:0]                   st_rd_data,

  // Issue and credit port
  output logic                                iss_valid,
  output logic [ENGINE_W-1:0]                 iss_engine,
  output logic [BEAT_W-1:0]                   iss_data,
  output logic                                iss_beat,
  output logic                                iss_batch_end,
  output logic [CLASS_W-1:0]                  iss_class,
  output logic [TIME_W-1:0]                   iss_deadline,
  input  logic [ENGINES-1:0]                  crd_return,

  // Status events
  output logic                                ev_issued,
  output logic                                ev_no_engine
);

  localparam int LEFT_W = COUNT_W + 1;

  // The first beat leaves STORE_LATENCY + 2 cycles after the decision
  initial begin
    assert (STORE_LATENCY >= 3 && STORE_LATENCY + 2 <= 6)
      else $error("issue_unit: STORE_LATENCY out of range for the issue bound");
  end

  // ==========================================================================
  // Credit port and outstanding counts
  // ==========================================================================

  logic [ENGINES-1:0]                 crd_q;
  logic [ENGINES-1:0][CREDIT_W-1:0]   outstanding;
  logic [ENGINES-1:0][MAX_BATCH-1:0]  room;

  // Port flops take the pins without a reset gate. Returns count only
  // after the sweep, when the engines' queues are known to be empty.
  always_ff @(posedge clk) begin
    crd_q <= crd_return;
  end

  logic                decide;
  logic [ENGINE_W-1:0] pick_engine;
  logic [COUNT_W-1:0]  pick_count;
  logic [ENGINE_W-1:0] batch_engine;

  // Counts take a decision in the cycle after it, from its registers, so
  // the sum stays out of the decision path. Each room flag is formed from
  // the raised count, so the next decision two cycles later sees it.
  logic [ENGINES-1:0][CREDIT_W-1:0] raised;

  always_comb begin
    for (int e = 0; e < ENGINES; e++)
      raised[e] = outstanding[e] + ((walk_valid && batch_engine == ENGINE_W'(e)) ? CREDIT_W'(walk_count) : '0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (init_done && crd_q[e] && raised[e] != '0)
          outstanding[e] <= raised[e] - CREDIT_W'(1);
        else
          outstanding[e] <= raised[e];
      end
    end
  end

  // Room for a batch of k+1 descriptors
  always_ff @(posedge clk) begin
    if (rst) begin
      room <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++)
        for (int k = 0; k < MAX_BATCH; k++)
          room[e][k] <= (raised[e] == '0) ||
                        ({1'b0, raised[e]} + (CREDIT_W+1)'(k + 1) <= {1'b0, credit_limit[e]});
    end
  end

  // ==========================================================================
  // Decision
  // ==========================================================================

  logic [LEFT_W-1:0]                 stream_left;
  logic                              can_decide;
  logic [CLASSES-1:0][ENGINES-1:0]   capable;
  logic [CLASSES-1:0][ENGINES-1:0]   eligible;
  logic [CLASSES-1:0]                no_engine;
  logic [CLASSES-1:0]                go;
  logic [CLASSES-1:0]                take;
  logic                              any_take;
  logic [ENGINE_W-1:0]               last_engine;
  logic [ENGINES-1:0]                after_last;
  logic [CLASSES-1:0][ENGINE_W-1:0]  class_engine;
  logic [CLASS_W-1:0]                pick_class;
  logic [REC_W-1:0]                  pick_index;

  // The store takes a read of beat b in cycles of phase b, so decisions
  // are made in odd cycles and every beat 0 read falls in an even one.
  assign can_decide = init_done & phase & (stream_left <= LEFT_W'(1));

  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    logic [ENGINES-1:0] masked;

    // The front's algorithm and size come decoded, so each pick is an AND-OR
    assign no_engine[c] = |(front_alg_hot[c] & alg_none);

    for (genvar e = 0; e < ENGINES; e++) begin : g_engine
      logic [ALGORITHMS-1:0] engine_algs;

      for (genvar a = 0; a < ALGORITHMS; a++) begin : g_bit
        assign engine_algs[a] = alg_engines[a][e];
      end

      assign capable[c][e]  = |(front_alg_hot[c] & engine_algs);
      assign eligible[c][e] = capable[c][e] & (|(front_size_hot[c] & room[e]));
    end

    assign go[c] = front_valid[c] & (|eligible[c]);

    // Round robin from the engine after the previous decision's
    assign masked = eligible[c] & after_last;

    always_comb begin
      class_engine[c] = '0;
      for (int e = ENGINES - 1; e >= 0; e--)
        if (eligible[c][e])
          class_engine[c] = ENGINE_W'(e);
      if (masked != '0)
        for (int e = ENGINES - 1; e >= 0; e--)
          if (masked[e])
            class_engine[c] = ENGINE_W'(e);
    end
  end

  assign after_last = ~((ENGINES'(2) << last_engine) - ENGINES'(1));

  // Class 0 first
  // A class whose front is not known yet makes the decision wait rather
  // than pass to a lower class. The picked values come from the first class
  // that can go, which is the decided class whenever there is a decision.
  always_comb begin
    any_take = 1'b0;
    for (int c = CLASSES - 1; c >= 0; c--)
      any_take = go[c] | (~front_busy[c] & any_take);
  end

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      take[c] = go[c];
      for (int lower = 0; lower < c; lower++)
        take[c] = take[c] & ~go[lower];
    end
  end

  always_comb begin
    pick_class  = '0;
    pick_engine = '0;
    pick_count  = '0;
    pick_index  = '0;
    for (int c = 0; c < CLASSES; c++) begin
      pick_class  = pick_class | ({CLASS_W{take[c]}} & CLASS_W'(c));
      pick_engine = pick_engine | ({ENGINE_W{take[c]}} & class_engine[c]);
      pick_count  = pick_count | ({COUNT_W{take[c]}} & front_count[c]);
      pick_index  = pick_index | ({REC_W{take[c]}} & front_index[c]);
    end
  end

  assign decide = can_decide & any_take;

  // ==========================================================================
  // Decision registers
  // ==========================================================================

  logic [CLASS_W-1:0]  batch_class;

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_valid    <= 1'b0;
      walk_valid   <= 1'b0;
      ev_no_engine <= 1'b0;
      last_engine  <= ENGINE_W'(ENGINES - 1);
    end else begin
      pop_valid    <= decide;
      walk_valid   <= decide;
      ev_no_engine <= decide & no_engine[pick_class];
      if (decide)
        last_engine <= pick_engine;
    end
  end

  // The pop and walk fields load every cycle and pop_valid and walk_valid
  // qualify them, to keep the late decision off their enable
  always_ff @(posedge clk) begin
    pop_class  <= pick_class;
    pop_index  <= pick_index;
    walk_head  <= front_head[pick_class];
    walk_count <= pick_count;
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      batch_engine <= pick_engine;
      batch_class  <= pick_class;
    end
  end

  // ==========================================================================
  // Store read stream
  // ==========================================================================

  // Beat 0 of each member takes its index from the walk in the cycle the
  // walk reads that member; beat 1 repeats it in the next cycle.
  logic              read_beat;
  logic [DESC_W-1:0] read_index;
  logic              read_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_left <= '0;
      read_beat   <= 1'b0;
    end else if (decide) begin
      stream_left <= LEFT_W'({pick_count, 1'b0});
      read_beat   <= 1'b0;
    end else if (stream_left != '0) begin
      stream_left <= stream_left - LEFT_W'(1);
      read_beat   <= ~read_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (st_rd_valid && !read_beat)
      read_index <= walk_d;
  end

  assign st_rd_valid = (stream_left != '0);
  assign st_rd_beat  = read_beat;
  assign st_rd_index = read_beat ? read_index : walk_d;
  assign read_end    = (stream_left == LEFT_W'(1));

  // Free each member after its beat 1 read
  always_ff @(posedge clk) begin
    if (rst)
      free_valid <= 1'b0;
    else
      free_valid <= st_rd_valid & read_beat;
  end

  always_ff @(posedge clk) begin
    if (st_rd_valid && read_beat)
      free_d <= read_index;
  end

  // ==========================================================================
  // Beat tags, aligned with the store read data
  // ==========================================================================

  // A member's deadline arrives two cycles after its beat 0 read, as its
  // beat 0 tag moves into stage 2 and its beat 1 tag into stage 1.
  logic [STORE_LATENCY-1:0]                tag_valid;
  logic [STORE_LATENCY-1:0]                tag_beat;
  logic [STORE_LATENCY-1:0]                tag_end;
  logic [STORE_LATENCY-1:0][ENGINE_W-1:0]  tag_engine;
  logic [STORE_LATENCY-1:0][CLASS_W-1:0]   tag_class;
  logic [STORE_LATENCY-1:1][TIME_W-1:0]    tag_deadline;

  always_ff @(posedge clk) begin
    if (rst)
      tag_valid <= '0;
    else
      tag_valid <= {tag_valid[STORE_LATENCY-2:0], st_rd_valid};
  end

  always_ff @(posedge clk) begin
    tag_beat   <= {tag_beat[STORE_LATENCY-2:0], read_beat};
    tag_end    <= {tag_end[STORE_LATENCY-2:0], read_end};
    tag_engine <= {tag_engine[STORE_LATENCY-2:0], batch_engine};
    tag_class  <= {tag_class[STORE_LATENCY-2:0], batch_class};
    tag_deadline[1] <= walk_d_deadline;
    tag_deadline[2] <= walk_dl_valid ? walk_d_deadline : tag_deadline[1];
    for (int k = 3; k < STORE_LATENCY; k++)
      tag_deadline[k] <= tag_deadline[k-1];
  end

  // ==========================================================================
  // Issue port registers
  // ==========================================================================

  localparam int LAST = STORE_LATENCY - 1;

  // Engine, class and beat are forced low between beats, because their tag
  // stages have no reset and are unknown after reset until the first batch.
  always_ff @(posedge clk) begin
    if (rst) begin
      iss_valid     <= 1'b0;
      iss_engine    <= '0;
      iss_beat      <= 1'b0;
      iss_batch_end <= 1'b0;
      iss_class     <= '0;
      iss_deadline  <= '0;
      ev_issued     <= 1'b0;
    end else begin
      iss_valid     <= tag_valid[LAST];
      iss_engine    <= tag_valid[LAST] ? tag_engine[LAST] : '0;
      iss_beat      <= tag_valid[LAST] & tag_beat[LAST];
      iss_batch_end <= tag_valid[LAST] & tag_end[LAST];
      iss_class     <= tag_valid[LAST] ? tag_class[LAST] : '0;
      iss_deadline  <= tag_deadline[LAST];
      ev_issued     <= tag_valid[LAST] & tag_beat[LAST];
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[LAST])
      iss_data <= st_rd_data;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic                       first_beat_out;
  logic [STORE_LATENCY+1:0]   decide_history;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_beat_out <= 1'b0;
      decide_history <= '0;
    end else begin
      first_beat_out <= tag_valid[LAST] & ~tag_beat[LAST] & ~(iss_valid & ~iss_batch_end);
      decide_history <= {decide_history[STORE_LATENCY:0], decide};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      // Decision in cycle 0, first beat on the port in cycle STORE_LATENCY + 2
      assert (first_beat_out == decide_history[STORE_LATENCY+1])
        else $error("issue_unit: first beat not %0d cycles after its decision", STORE_LATENCY + 2);
      assert (!(st_rd_valid && !read_beat && !walk_d_valid))
        else $error("issue_unit: store read with no walk member");
      assert (!(st_rd_valid && read_beat != phase))
        else $error("issue_unit: store read out of phase");
      assert (!(decide && (front_count[pick_class] == '0 || front_count[pick_class] > COUNT_W'(MAX_BATCH))))
        else $error("issue_unit: front batch size out of range");
      for (int e = 0; e < ENGINES; e++)
        assert (outstanding[e] <= CREDIT_W'(MAX_CREDITS))
          else $error("issue_unit: engine %0d holds more than %0d descriptors", e, MAX_CREDITS);
    end
  end

endmodule
