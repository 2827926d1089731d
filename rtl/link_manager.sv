// ----------------------------------------------------------------------------
// link_manager.sv : link RAM banks, free lists, append, walk
// ----------------------------------------------------------------------------

module link_manager
  import dispatcher_pkg::*;
#(
  parameter int FREE_DEPTH   = 4,
  parameter int FREE_KEEP    = 2,
  parameter int APPEND_DEPTH = 4
) (
  input  logic                 clk,
  input  logic                 rst,

  // Initialization sweep
  input  logic                 sweep_active,
  input  logic [7:0]           sweep_addr,

  // Allocation to the ingress
  output logic                 alloc_valid,
  output logic [DESC_W-1:0]    alloc_index,
  input  logic                 alloc_take,

  // Append from the open-batch table
  input  logic                 app_valid,
  input  logic [DESC_W-1:0]    app_desc,
  input  logic [DESC_W-1:0]    app_next,
  input  logic [TIME_W-1:0]    app_deadline,

  // Close from the open-batch table
  input  logic                 cls_valid,
  input  logic                 cls_ready,
  input  logic [DESC_W-1:0]    cls_tail,
  input  logic [TIME_W-1:0]    cls_tail_deadline,
  output logic                 cls_link_ready,

  // Batch walk for the issue unit
  input  logic                 walk_valid,
  input  logic [DESC_W-1:0]    walk_head,
  input  logic [COUNT_W-1:0]   walk_count,
  output logic                 walk_d_valid,
  output logic [DESC_W-1:0]    walk_d,
  output logic                 walk_d_last,
  output logic                 walk_dl_valid,
  output logic [TIME_W-1:0]    walk_d_deadline,

  // Frees from the issue unit
  input  logic                 free_valid,
  input  logic [DESC_W-1:0]    free_d
);

  localparam int BANKS   = 4;
  localparam int WORD_W  = 8;
  localparam int CNT_W   = 9;
  localparam int FQ_W    = $clog2(FREE_DEPTH);
  localparam int AQ_W    = $clog2(APPEND_DEPTH);

  initial begin
    assert (FREE_DEPTH >= 2 && FREE_DEPTH <= 32 && (1 << FQ_W) == FREE_DEPTH)
      else $error("link_manager: FREE_DEPTH must be a power of two up to 32");
    assert (FREE_KEEP >= 1 && FREE_KEEP + 2 <= FREE_DEPTH)
      else $error("link_manager: FREE_KEEP must leave two entries of the free queue");
    assert (APPEND_DEPTH >= 2 && (1 << AQ_W) == APPEND_DEPTH)
      else $error("link_manager: APPEND_DEPTH must be a power of two");
  end

  // ==========================================================================
  // Append queue
  // ==========================================================================

  // Shift queue with its head in entry 0, so the head is a register
  logic [APPEND_DEPTH-1:0][DESC_W-1:0] aq_desc;
  logic [APPEND_DEPTH-1:0][LINK_W-1:0] aq_entry;
  logic [APPEND_DEPTH-1:0]             aq_full;
  logic [AQ_W:0]                       aq_count;
  logic                                aq_valid;
  logic [DESC_W-1:0]                   aq_top_desc;
  logic [LINK_W-1:0]                   aq_top_entry;
  logic                                aq_pop;

  assign aq_valid     = aq_full[0];
  assign aq_top_desc  = aq_desc[0];
  assign aq_top_entry = aq_entry[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      aq_full  <= '0;
      aq_count <= '0;
    end else begin
      for (int i = 0; i < APPEND_DEPTH; i++) begin
        logic below;
        logic here;
        below = (i + 1 < APPEND_DEPTH) ? aq_full[(i + 1) % APPEND_DEPTH] : 1'b0;
        here  = aq_pop ? below : aq_full[i];
        aq_full[i] <= here | (app_valid & (aq_count - (AQ_W+1)'(aq_pop) == (AQ_W+1)'(i)));
      end
      aq_count <= aq_count + (AQ_W+1)'(app_valid) - (AQ_W+1)'(aq_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < APPEND_DEPTH; i++) begin
      if (app_valid && aq_count - (AQ_W+1)'(aq_pop) == (AQ_W+1)'(i)) begin
        aq_desc[i]  <= app_desc;
        aq_entry[i] <= {app_next, app_deadline};
      end else if (aq_pop && i + 1 < APPEND_DEPTH) begin
        aq_desc[i]  <= aq_desc[(i + 1) % APPEND_DEPTH];
        aq_entry[i] <= aq_entry[(i + 1) % APPEND_DEPTH];
      end
    end
  end

  // ==========================================================================
  // Close buffer
  // ==========================================================================

  // A close is taken only with the append queue empty, so every member
  // entry of the batch is written before its tail entry can be walked.
  logic              cb_valid;
  logic [DESC_W-1:0] cb_desc;
  logic [LINK_W-1:0] cb_entry;
  logic              cb_done;
  logic              cb_walked;
  logic              close_take;

  assign cls_link_ready = ~cb_valid & ~aq_valid & ~sweep_active;
  assign close_take     = cls_valid & cls_ready;

  always_ff @(posedge clk) begin
    if (rst)
      cb_valid <= 1'b0;
    else if (close_take)
      cb_valid <= 1'b1;
    else if (cb_done || cb_walked)
      cb_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (close_take) begin
      cb_desc  <= cls_tail;
      cb_entry <= {DESC_W'(0), cls_tail_deadline};
    end
  end

  // ==========================================================================
  // Free queue
  // ==========================================================================

  // Freed indices go straight back to the allocator. Only a queue above
  // FREE_KEEP entries writes its top to the free list. That write yields
  // only to the walk, so it is granted within two cycles and the queue
  // holds at most FREE_KEEP + 2 entries.
  logic [FREE_DEPTH-1:0][DESC_W-1:0] fq_desc;
  logic [FREE_DEPTH-1:0]             fq_full;
  logic [FQ_W:0]                     fq_count;
  logic [FQ_W:0]                     fq_left;
  logic                              fq_valid;
  logic                              fq_over;
  logic [DESC_W-1:0]                 fq_top;
  logic                              fq_pop;
  logic                              fq_recycle;
  logic [1:0]                        fq_pops;

  assign fq_valid = fq_full[0];
  assign fq_over  = fq_count > (FQ_W+1)'(FREE_KEEP);
  assign fq_top   = fq_desc[0];
  assign fq_pops  = 2'(fq_pop) + 2'(fq_recycle);
  assign fq_left  = fq_count - (FQ_W+1)'(fq_pops);

  always_ff @(posedge clk) begin
    if (rst) begin
      fq_full  <= '0;
      fq_count <= '0;
    end else begin
      for (int i = 0; i < FREE_DEPTH; i++)
        fq_full[i] <= ((FQ_W+1)'(i) < fq_left) | (free_valid & (fq_left == (FQ_W+1)'(i)));
      fq_count <= fq_left + (FQ_W+1)'(free_valid);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < FREE_DEPTH; i++) begin
      if (free_valid && fq_left == (FQ_W+1)'(i))
        fq_desc[i] <= free_d;
      else if (fq_pops == 2'd1 && i + 1 < FREE_DEPTH)
        fq_desc[i] <= fq_desc[(i + 1) % FREE_DEPTH];
      else if (fq_pops == 2'd2 && i + 2 < FREE_DEPTH)
        fq_desc[i] <= fq_desc[(i + 2) % FREE_DEPTH];
    end
  end

  // ==========================================================================
  // Walk sequencing
  // ==========================================================================

  // The head is read in the cycle of the request and each further member
  // two cycles after its predecessor, once the predecessor's next pointer
  // has come back. The issue unit's store reads run on the same cycles.
  logic               walk_read;
  logic [DESC_W-1:0]  walk_addr;
  logic [COUNT_W-1:0] walk_left;
  logic [COUNT_W-1:0] walk_left_next;
  logic               walk_go;
  logic               walk_rd_q;
  logic [1:0]         walk_bank_q;
  logic               walk_more_q;
  logic [DESC_W-1:0]  walk_next_q;

  assign walk_read      = walk_valid | walk_go;
  assign walk_addr      = walk_valid ? walk_head : walk_next_q;
  assign walk_left_next = walk_valid ? (walk_count - COUNT_W'(1)) : (walk_left - COUNT_W'(1));

  assign walk_d_valid   = walk_read;
  assign walk_d         = walk_addr;
  assign walk_d_last    = (walk_left_next == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_rd_q     <= 1'b0;
      walk_more_q   <= 1'b0;
      walk_go       <= 1'b0;
      walk_left     <= '0;
      walk_dl_valid <= 1'b0;
    end else begin
      walk_rd_q     <= walk_read;
      walk_more_q   <= walk_read & (walk_left_next != '0);
      walk_go       <= walk_rd_q & walk_more_q;
      walk_dl_valid <= walk_rd_q;
      if (walk_read)
        walk_left <= walk_left_next;
    end
  end

  // ==========================================================================
  // Free lists
  // ==========================================================================

  logic [BANKS-1:0][DESC_W-1:0] list_head;
  logic [BANKS-1:0][DESC_W-1:0] list_tail;
  logic [BANKS-1:0][CNT_W-1:0]  list_count;
  logic [BANKS-1:0]             head_pending;
  logic [BANKS-1:0][LINK_W-1:0] bank_rdata;

  // ==========================================================================
  // Bank arbitration
  // ==========================================================================

  // Priority on each bank: walk, free, close, append, allocation. Walks
  // fall in even cycles only, so a free write always has the odd cycle of
  // its bank. Each request is masked by the requests above it, not by
  // their grants, to keep the chain short. The result is the same, because
  // a refused request is refused for a request above it on the same bank.
  logic [BANKS-1:0] req_walk;
  logic             walk_close;
  logic [BANKS-1:0] req_close;
  logic [BANKS-1:0] req_append;
  logic [BANKS-1:0] req_free;
  logic [BANKS-1:0] use_walk;
  logic [BANKS-1:0] use_close;
  logic [BANKS-1:0] use_append;
  logic [BANKS-1:0] use_free;
  logic [BANKS-1:0] use_alloc;
  logic [BANKS-1:0] list_empty;
  logic             free_direct;
  logic             free_go;
  logic [1:0]       free_bank;

  // A free into an empty list needs no write
  assign free_bank   = fq_top[9:8];
  assign free_direct = list_empty[free_bank];

  for (genvar b = 0; b < BANKS; b++) begin : g_use
    assign list_empty[b] = (list_count[b] == '0);
    assign req_walk[b]   = walk_read & (walk_addr[9:8] == 2'(b));
    assign req_close[b]  = cb_valid & (cb_desc[9:8] == 2'(b));
    assign req_append[b] = aq_valid & (aq_top_desc[9:8] == 2'(b));
    assign req_free[b]   = fq_over & ~sweep_active & ~free_direct & (free_bank == 2'(b));
    assign use_walk[b]   = req_walk[b];
    assign use_free[b]   = req_free[b] & ~req_walk[b];
    assign use_close[b]  = req_close[b] & ~req_walk[b] & ~req_free[b];
    assign use_append[b] = req_append[b] & ~req_walk[b] & ~req_free[b] & ~req_close[b];
  end

  // A walk that reaches a tail whose close write still waits takes the
  // deadline from the close buffer, and the write is dropped. The walk
  // holds that bank, so the close cannot be written in the same cycle.
  assign walk_close = walk_read & cb_valid & (cb_desc == walk_addr);
  assign cb_walked  = walk_close;

  assign cb_done = |use_close;
  assign aq_pop  = |use_append;
  assign free_go = fq_over & ~sweep_active & (free_direct | (|use_free));
  assign fq_pop  = free_go;

  // ==========================================================================
  // Allocation
  // ==========================================================================

  // Each refill takes the head of the idle bank with the most free entries,
  // so that live descriptors stay spread over the banks. The ranking is one
  // cycle old, which only weakens the preference.
  logic [BANKS-1:0][BANKS-1:0] rank_better;
  logic [BANKS-1:0]            alloc_ok;
  logic [BANKS-1:0]            alloc_pick;
  logic                        alloc_fill;
  logic [1:0]                  alloc_bank;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++)
      for (int j = 0; j < BANKS; j++)
        rank_better[b][j] <= (list_count[j] > list_count[b]) ||
                             ((list_count[j] == list_count[b]) && (j < b));
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_alloc
    assign alloc_ok[b]   = ~list_empty[b] & ~head_pending[b] & ~req_walk[b] & ~req_close[b] &
                           ~req_append[b] & ~req_free[b];
    assign alloc_pick[b] = alloc_ok[b] & ~|(alloc_ok & rank_better[b]);
  end

  // A freed index waiting in the queue is reused without a link access
  assign fq_recycle = ~alloc_valid & ~sweep_active & (fq_count > (FQ_W+1)'(fq_pop));
  assign alloc_fill = ~alloc_valid & ~sweep_active & ~fq_recycle & |alloc_pick;

  always_comb begin
    alloc_bank = 2'd0;
    for (int b = 0; b < BANKS; b++)
      if (alloc_pick[b])
        alloc_bank = 2'(b);
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_alloc_use
    assign use_alloc[b] = alloc_fill & alloc_pick[b] & (list_count[b] != CNT_W'(1));
  end

  always_ff @(posedge clk) begin
    if (rst)
      alloc_valid <= 1'b0;
    else if (alloc_fill || fq_recycle)
      alloc_valid <= 1'b1;
    else if (alloc_take)
      alloc_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (fq_recycle)
      alloc_index <= fq_pop ? fq_desc[1] : fq_top;
    else if (alloc_fill)
      alloc_index <= list_head[alloc_bank];
  end

  // ==========================================================================
  // Free list state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      head_pending <= '0;
      for (int b = 0; b < BANKS; b++) begin
        list_head[b]  <= {2'(b), 8'd0};
        list_tail[b]  <= {2'(b), 8'd255};
        list_count[b] <= CNT_W'(256);
      end
    end else begin
      head_pending <= use_alloc;
      for (int b = 0; b < BANKS; b++) begin
        if (head_pending[b])
          list_head[b] <= bank_rdata[b][LINK_W-1 -: DESC_W];
        if (free_go && free_bank == 2'(b)) begin
          list_tail[b] <= fq_top;
          if (free_direct)
            list_head[b] <= fq_top;
        end
        if (alloc_fill && alloc_pick[b])
          list_count[b] <= list_count[b] - CNT_W'(1);
        else if (free_go && free_bank == 2'(b))
          list_count[b] <= list_count[b] + CNT_W'(1);
      end
    end
  end

  // ==========================================================================
  // Link RAM banks
  // ==========================================================================

  logic [BANKS-1:0]              bank_ce;
  logic [BANKS-1:0]              bank_we;
  logic [BANKS-1:0][WORD_W-1:0]  bank_addr;
  logic [BANKS-1:0][LINK_W-1:0]  bank_wdata;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_ce[b] = sweep_active | use_walk[b] | use_close[b] | use_append[b] |
                   use_free[b] | use_alloc[b];
      bank_we[b] = sweep_active | use_close[b] | use_append[b] | use_free[b];

      if (sweep_active)
        bank_addr[b] = sweep_addr;
      else if (use_walk[b])
        bank_addr[b] = walk_addr[7:0];
      else if (use_close[b])
        bank_addr[b] = cb_desc[7:0];
      else if (use_append[b])
        bank_addr[b] = aq_top_desc[7:0];
      else if (use_free[b])
        bank_addr[b] = list_tail[b][7:0];
      else
        bank_addr[b] = list_head[b][7:0];

      // Sweep chains word w to word w+1 of its own bank
      if (sweep_active)
        bank_wdata[b] = {2'(b), sweep_addr + 8'd1, TIME_W'(0)};
      else if (use_close[b])
        bank_wdata[b] = cb_entry;
      else if (use_append[b])
        bank_wdata[b] = aq_top_entry;
      else
        bank_wdata[b] = {fq_top, TIME_W'(0)};
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sram_link u_sram (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata[b]),
      .rdata (bank_rdata[b])
    );
  end

  // ==========================================================================
  // Walk read data
  // ==========================================================================

  logic              walk_close_q;
  logic [TIME_W-1:0] walk_close_deadline;

  always_ff @(posedge clk) begin
    if (walk_read) begin
      walk_bank_q         <= walk_addr[9:8];
      walk_close_q        <= walk_close;
      walk_close_deadline <= cb_entry[TIME_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (walk_rd_q) begin
      walk_next_q     <= bank_rdata[walk_bank_q][LINK_W-1 -: DESC_W];
      walk_d_deadline <= walk_close_q ? walk_close_deadline : bank_rdata[walk_bank_q][TIME_W-1:0];
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(walk_valid && walk_go))
        else $error("link_manager: walk requested while a walk runs");
      assert (!(walk_valid && walk_count == '0))
        else $error("link_manager: walk of an empty batch");
      assert (!(app_valid && aq_count == (AQ_W+1)'(APPEND_DEPTH)))
        else $error("link_manager: append queue overflow");
      assert (!(free_valid && fq_count == (FQ_W+1)'(FREE_DEPTH)))
        else $error("link_manager: free queue overflow");
      assert (!(close_take && !cls_link_ready))
        else $error("link_manager: close taken while not ready");
      assert (!(alloc_take && !alloc_valid))
        else $error("link_manager: allocation taken while none is ready");
      assert (!(sweep_active && (walk_valid || app_valid || close_take || free_valid)))
        else $error("link_manager: request during the initialization sweep");
      assert (!(fq_pop && fq_recycle && fq_count < (FQ_W+1)'(2)))
        else $error("link_manager: free queue popped twice with one entry");
      for (int i = 0; i < APPEND_DEPTH; i++)
        assert (!(walk_read && aq_full[i] && aq_desc[i] == walk_addr))
          else $error("link_manager: walk reads an entry whose append waits");
    end
  end

endmodule
