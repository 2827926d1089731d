// ----------------------------------------------------------------------------
// dispatcher.sv : batch coalescing dispatcher, top level
// ----------------------------------------------------------------------------

// Open-batch slots of the level; a derivative's file list defines the
// count ahead of this file.
`ifndef DISPATCHER_OPEN_SLOTS
`define DISPATCHER_OPEN_SLOTS 16
`endif

module dispatcher
  import dispatcher_pkg::*;
#(
  parameter int OPEN_SLOTS = `DISPATCHER_OPEN_SLOTS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // Ingress, west
  input  logic         sq_valid,
  output logic         sq_ready,
  input  logic [255:0] sq_data,
  input  logic         sq_last,

  // Issue, east
  output logic         iss_valid,
  output logic [2:0]   iss_engine,
  output logic [255:0] iss_data,
  output logic         iss_beat,
  output logic         iss_batch_end,
  output logic [1:0]   iss_class,
  output logic [23:0]  iss_deadline,

  // Credits, east
  input  logic [7:0]   crd_return,

  // Ring, south, ring_clk domain
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [63:0]  ring_out_data,

  // Scan, south
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // ==========================================================================
  // Reset, phase and initialization
  // ==========================================================================

  logic       rst;
  logic       phase;
  logic       sweep_active;
  logic [7:0] sweep_addr;
  logic       init_done;

  reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst         (rst)
  );

  // Phase 0 in the first cycle after reset and in every even cycle after it
  always_ff @(posedge clk) begin
    if (rst)
      phase <= 1'b0;
    else
      phase <= ~phase;
  end

  init_sweep u_init_sweep (
    .clk          (clk),
    .rst          (rst),
    .sweep_active (sweep_active),
    .sweep_addr   (sweep_addr),
    .init_done    (init_done)
  );

  // Chains are stitched by the flow, so the RTL only holds the pins
  assign scan_out = '0;

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  // Allocation
  logic                                alloc_valid;
  logic [DESC_W-1:0]                   alloc_index;
  logic                                alloc_take;

  // Ingress to classifier and store
  logic                                hdr_valid;
  logic [TENANT_W-1:0]                 hdr_tenant;
  logic [CLASS_W-1:0]                  hdr_class;
  logic [ALG_W-1:0]                    hdr_alg;
  logic [DICT_W-1:0]                   hdr_dict;
  logic                                desc_valid;
  logic [DESC_W-1:0]                   desc_index;
  logic [TIME_W-1:0]                   desc_time;
  logic                                desc_ready;
  logic                                index_wait;
  logic                                st_wr_valid;
  logic [DESC_W-1:0]                   st_wr_index;
  logic                                st_wr_beat;
  logic [BEAT_W-1:0]                   st_wr_data;

  // Classifier to open-batch table
  logic                                arr_valid;
  logic                                arr_ready;
  logic [KEY_W-1:0]                    arr_key;
  logic [TIME_W-1:0]                   arr_deadline;
  logic [DESC_W-1:0]                   arr_desc;

  // Time
  logic [TIME_W-1:0]                   now;
  logic                                tick;
  logic [CLASSES-1:0][TIME_W-1:0]      class_time;
  logic                                now_load;
  logic [TIME_W-1:0]                   now_load_time;

  // Append and close
  logic                                app_valid;
  logic [DESC_W-1:0]                   app_desc;
  logic [DESC_W-1:0]                   app_next;
  logic [TIME_W-1:0]                   app_deadline;
  logic                                cls_valid;
  logic                                cls_ready;
  logic                                cls_order_ready;
  logic                                cls_link_ready;
  logic [CLASS_W-1:0]                  cls_class;
  logic [ALG_W-1:0]                    cls_alg;
  logic [DICT_W-1:0]                   cls_dict;
  logic [TIME_W-1:0]                   cls_deadline;
  logic [DESC_W-1:0]                   cls_head;
  logic [DESC_W-1:0]                   cls_tail;
  logic [TIME_W-1:0]                   cls_tail_deadline;
  logic [COUNT_W-1:0]                  cls_count;
  logic [1:0]                          cls_reason;
  logic [CLASSES-1:0]                  close_ok;

  // Order to issue
  logic [CLASSES-1:0]                  front_valid;
  logic [CLASSES-1:0]                  front_busy;
  logic [CLASSES-1:0][REC_W-1:0]       front_index;
  logic [CLASSES-1:0][TIME_W-1:0]      front_deadline;
  logic [CLASSES-1:0][DESC_W-1:0]      front_head;
  logic [CLASSES-1:0][COUNT_W-1:0]     front_count;
  logic [CLASSES-1:0][ALGORITHMS-1:0] front_alg_hot;
  logic [CLASSES-1:0][MAX_BATCH-1:0]   front_size_hot;
  logic [CLASSES-1:0][DICT_W-1:0]      front_dict;
  logic                                pop_valid;
  logic [CLASS_W-1:0]                  pop_class;
  logic [REC_W-1:0]                    pop_index;

  // Walk, frees and store reads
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
  logic                                st_rd_valid;
  logic [DESC_W-1:0]                   st_rd_index;
  logic                                st_rd_beat;
  logic [BEAT_W-1:0]                   st_rd_data;

  // Configuration and budget access
  logic [ALGORITHMS-1:0][ENGINES-1:0]  alg_engines;
  logic [ALGORITHMS-1:0]               alg_none;
  logic [ENGINES-1:0][CREDIT_W-1:0]    credit_limit;
  logic [CLASSES-1:0][MARGIN_W-1:0]    close_margin;
  logic [COUNT_W-1:0]                  max_batch;
  logic                                bud_req_valid;
  logic                                bud_req_ready;
  logic                                bud_req_write;
  logic [7:0]                          bud_req_addr;
  logic [BUDGET_W-1:0]                 bud_req_data;
  logic                                bud_rsp_valid;
  logic [BUDGET_W-1:0]                 bud_rsp_data;

  // Status events
  logic                                ev_accepted;
  logic                                ev_issued;
  logic                                ev_closed_size;
  logic                                ev_closed_deadline;
  logic                                ev_closed_evicted;
  logic                                ev_framing_error;
  logic                                ev_no_engine;

  // ==========================================================================
  // Arrival path
  // ==========================================================================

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

  time_base u_time_base (
    .clk            (clk),
    .rst            (rst),
    .front_valid    (front_valid),
    .front_deadline (front_deadline),
    .load_valid     (now_load),
    .load_time      (now_load_time),
    .now            (now),
    .tick           (tick),
    .class_time     (class_time)
  );

  // ==========================================================================
  // Batching and order
  // ==========================================================================

  // A close moves only when both the order and the link manager take it
  assign cls_ready = cls_order_ready & cls_link_ready;

  open_batch_table #(
    .OPEN_SLOTS (OPEN_SLOTS)
  ) u_open_batch_table (
    .clk                (clk),
    .rst                (rst),
    .arr_valid          (arr_valid),
    .arr_ready          (arr_ready),
    .arr_key            (arr_key),
    .arr_deadline       (arr_deadline),
    .arr_desc           (arr_desc),
    .class_time         (class_time),
    .close_margin       (close_margin),
    .max_batch          (max_batch),
    .app_valid          (app_valid),
    .app_desc           (app_desc),
    .app_next           (app_next),
    .app_deadline       (app_deadline),
    .close_ok           (close_ok),
    .cls_valid          (cls_valid),
    .cls_ready          (cls_ready),
    .cls_class          (cls_class),
    .cls_alg            (cls_alg),
    .cls_dict           (cls_dict),
    .cls_deadline       (cls_deadline),
    .cls_head           (cls_head),
    .cls_tail           (cls_tail),
    .cls_tail_deadline  (cls_tail_deadline),
    .cls_count          (cls_count),
    .cls_reason         (cls_reason),
    .ev_closed_size     (ev_closed_size),
    .ev_closed_deadline (ev_closed_deadline),
    .ev_closed_evicted  (ev_closed_evicted)
  );

  batch_order u_batch_order (
    .clk            (clk),
    .rst            (rst),
    .cls_valid      (cls_valid & cls_link_ready),
    .cls_ready      (cls_order_ready),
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
    .front_alg_hot  (front_alg_hot),
    .front_size_hot (front_size_hot),
    .front_dict     (front_dict),
    .pop_valid      (pop_valid),
    .pop_class      (pop_class),
    .pop_index      (pop_index)
  );

  // ==========================================================================
  // Link RAM, store and issue
  // ==========================================================================

  link_manager u_link_manager (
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
    .cls_ready         (cls_ready),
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

  descriptor_store u_descriptor_store (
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

  issue_unit u_issue_unit (
    .clk             (clk),
    .rst             (rst),
    .phase           (phase),
    .init_done       (init_done),
    .front_valid     (front_valid),
    .front_busy      (front_busy),
    .front_index     (front_index),
    .front_head      (front_head),
    .front_count     (front_count),
    .front_alg_hot   (front_alg_hot),
    .front_size_hot  (front_size_hot),
    .pop_valid       (pop_valid),
    .pop_class       (pop_class),
    .pop_index       (pop_index),
    .alg_engines     (alg_engines),
    .alg_none        (alg_none),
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
  // Register ring
  // ==========================================================================

  ring_unit u_ring_unit (
    .clk                (clk),
    .rst                (rst),
    .init_done          (init_done),
    .test_en            (scan_en),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_ready      (ring_in_ready),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_ready     (ring_out_ready),
    .ring_out_data      (ring_out_data),
    .alg_engines        (alg_engines),
    .alg_none           (alg_none),
    .credit_limit       (credit_limit),
    .close_margin       (close_margin),
    .max_batch          (max_batch),
    .bud_req_valid      (bud_req_valid),
    .bud_req_ready      (bud_req_ready),
    .bud_req_write      (bud_req_write),
    .bud_req_addr       (bud_req_addr),
    .bud_req_data       (bud_req_data),
    .bud_rsp_valid      (bud_rsp_valid),
    .bud_rsp_data       (bud_rsp_data),
    .ev_accepted        (ev_accepted),
    .ev_issued          (ev_issued),
    .ev_closed_size     (ev_closed_size),
    .ev_closed_deadline (ev_closed_deadline),
    .ev_closed_evicted  (ev_closed_evicted),
    .ev_framing_error   (ev_framing_error),
    .ev_no_engine       (ev_no_engine),
    .now                (now),
    .now_load           (now_load),
    .now_load_time      (now_load_time)
  );

  // ==========================================================================
  // Join latency check
  // ==========================================================================

  // Cycle 0 is the cycle in which beat 1 sits in the port flops, one cycle
  // after its transfer at the pins. Descriptors keep their order up to the
  // table, so a small queue of transfer times pairs each pin transfer with
  // its acceptance by the table, and the join completes one cycle after
  // that. The bound applies to a descriptor that met no back-pressure from
  // its transfer to its acceptance: the table took every arrival offered,
  // the classifier kept desc_ready high, and no beat 0 at the head of the
  // skid buffer waited for a descriptor index. The transfer cycle counts
  // because a stall that ends there can leave the skid buffer's head one
  // bank phase late.
  logic       join_expect_beat1;
  logic [7:0] join_clock;
  logic [7:0] join_stamp [8];
  logic [7:0] join_held;
  logic [2:0] join_head;
  logic [2:0] join_tail;
  logic [3:0] join_count;
  logic       join_push;
  logic       join_pop;
  logic       join_stall;

  assign join_push  = sq_valid & sq_ready & sq_last & join_expect_beat1;
  assign join_pop   = arr_valid & arr_ready & (join_count != 4'd0);
  assign join_stall = ~desc_ready | (arr_valid & ~arr_ready) | index_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      join_expect_beat1 <= 1'b0;
      join_clock        <= '0;
      join_head         <= '0;
      join_tail         <= '0;
      join_count        <= '0;
      join_held         <= '0;
    end else begin
      join_clock <= join_clock + 8'd1;
      if (sq_valid && sq_ready)
        join_expect_beat1 <= ~sq_last;
      if (join_push) begin
        join_stamp[join_tail] <= join_clock + 8'd1;
        join_tail <= join_tail + 3'd1;
      end
      if (join_pop)
        join_head <= join_head + 3'd1;
      join_count <= join_count + 4'(join_push) - 4'(join_pop);
      for (int i = 0; i < 8; i++) begin
        if (join_push && join_tail == 3'(i))
          join_held[i] <= join_stall;
        else if (join_stall)
          join_held[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && init_done && join_pop && !join_held[join_head]) begin
      assert (8'(join_clock + 8'd1 - join_stamp[join_head]) <= 8'd5)
        else $error("dispatcher: join %0d cycles after the last ingress beat",
                    8'(join_clock + 8'd1 - join_stamp[join_head]));
    end
  end

endmodule
