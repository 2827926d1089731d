// ----------------------------------------------------------------------------
// ring_unit.sv : register ring port, crossings and node chain
// ----------------------------------------------------------------------------

module ring_unit
  import dispatcher_pkg::*;
(
  // clk domain
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              init_done,
  input  logic                              test_en,
  // ring port, ring_clk domain
  input  logic                              ring_clk,
  input  logic                              ring_rst_n,
  input  logic                              ring_in_valid,
  output logic                              ring_in_ready,
  input  logic [RING_W-1:0]                 ring_in_data,
  output logic                              ring_out_valid,
  input  logic                              ring_out_ready,
  output logic [RING_W-1:0]                 ring_out_data,
  // configuration
  output logic [ALGORITHMS-1:0][ENGINES-1:0] alg_engines,
  output logic [ALGORITHMS-1:0]             alg_none,
  output logic [ENGINES-1:0][CREDIT_W-1:0]  credit_limit,
  output logic [CLASSES-1:0][MARGIN_W-1:0]  close_margin,
  output logic [COUNT_W-1:0]                max_batch,
  // budget table in the classifier
  output logic                              bud_req_valid,
  input  logic                              bud_req_ready,
  output logic                              bud_req_write,
  output logic [7:0]                        bud_req_addr,
  output logic [BUDGET_W-1:0]               bud_req_data,
  input  logic                              bud_rsp_valid,
  input  logic [BUDGET_W-1:0]               bud_rsp_data,
  // status events
  input  logic                              ev_accepted,
  input  logic                              ev_issued,
  input  logic                              ev_closed_size,
  input  logic                              ev_closed_deadline,
  input  logic                              ev_closed_evicted,
  input  logic                              ev_framing_error,
  input  logic                              ev_no_engine,
  input  logic [TIME_W-1:0]                 now,
  // time preset
  output logic                              now_load,
  output logic [TIME_W-1:0]                 now_load_time
);

  localparam int NODES = 3;

  // ring_clk domain
  logic              ring_rst;
  logic              ring_up;
  logic              clk_up_ring;
  logic              ring_run;
  logic              ring_clear;
  logic              in_valid_reg;
  logic              in_ready_reg;
  logic [RING_W-1:0] in_data_reg;
  logic              ring_push;
  logic [2:0]        request_count;
  logic [3:0]        request_room;
  logic              ring_take;
  logic              ring_pop;
  logic              response_empty;
  logic [RING_W-1:0] response_data;

  // clk domain
  logic              clk_up;
  logic              ring_up_clk;
  logic              clk_run;
  logic              clk_hold;
  logic              clk_clear;
  logic              clk_live;
  logic              request_empty;
  logic [RING_W-1:0] request_data;
  logic              response_full;

  // node chain, link n feeds node n
  logic [NODES:0]                 link_valid;
  logic [NODES:0]                 link_ready;
  logic [NODES:0][RING_W-1:0]     link_frame;
  logic [NODES-1:0]               req_valid;
  logic [NODES-1:0]               req_ready;
  logic [NODES-1:0]               req_write;
  logic [NODES-1:0][7:0]          req_addr;
  logic [NODES-1:0][31:0]         req_data;
  logic [NODES-1:0]               rsp_valid;
  logic [NODES-1:0]               rsp_served;
  logic [NODES-1:0][31:0]         rsp_data;

  // ==========================================================================
  // Link state of the two domains
  // ==========================================================================

  // Each side runs only while it is out of reset and sees the other side's
  // up flag. A side going into reset drops its flag first and clears its
  // FIFO pointers later (one ring_clk cycle, or two clk cycles), so the
  // other side has stopped before a pointer jump can reach it.

  reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .rst         (ring_rst)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_up <= 1'b0;
    end else begin
      ring_up <= 1'b1;
    end
  end

  sync_wrap #(.WIDTH(1)) u_clk_up_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (clk_up),
    .q   (clk_up_ring)
  );

  assign ring_run   = ring_up & clk_up_ring;
  assign ring_clear = ~clk_up_ring;

  always_ff @(posedge clk) begin
    if (rst) begin
      clk_up <= 1'b0;
    end else begin
      clk_up <= init_done;
    end
  end

  sync_wrap #(.WIDTH(1)) u_ring_up_sync (
    .clk (clk),
    .rst (rst),
    .d   (ring_up),
    .q   (ring_up_clk)
  );

  assign clk_run = clk_up & ring_up_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      clk_hold <= 1'b1;
    end else begin
      clk_hold <= ~clk_run;
    end
  end

  // Not reset: it must follow clk_hold a cycle late, also during reset
  always_ff @(posedge clk) begin
    clk_clear <= clk_hold;
  end

  assign clk_live = clk_run & ~clk_clear;

  // ==========================================================================
  // Ring port, request side
  // ==========================================================================

  // The port inputs go straight into flops. A transfer is known one cycle
  // later, so the ready flop keeps room for the frame in the port register
  // and for one more that may arrive in the current cycle.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_valid_reg <= 1'b0;
      in_ready_reg <= 1'b0;
    end else begin
      in_valid_reg <= ring_in_valid;
      in_ready_reg <= ring_in_ready;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data_reg <= ring_in_data;
  end

  assign ring_push    = in_valid_reg & in_ready_reg & ring_run;
  assign request_room = 4'(request_count) + 4'(ring_push) + 4'(ring_in_ready);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_in_ready <= 1'b0;
    end else begin
      ring_in_ready <= ring_run & (request_room < 4'd4);
    end
  end

  async_fifo #(.WIDTH(RING_W)) u_request_fifo (
    .wr_clk   (ring_clk),
    .wr_clear (ring_clear),
    .wr_push  (ring_push),
    .wr_data  ({in_data_reg[FRAME_WRITE], 1'b0, in_data_reg[FRAME_SERVED-1:0]}),
    .wr_full  (),
    .wr_count (request_count),
    .rd_clk   (clk),
    .rd_clear (clk_clear),
    .rd_pop   (link_valid[0] & link_ready[0]),
    .rd_empty (request_empty),
    .rd_data  (request_data)
  );

  // ==========================================================================
  // Node chain, clk domain
  // ==========================================================================

  assign link_valid[0] = ~request_empty & clk_live;
  assign link_frame[0] = request_data;

  for (genvar n = 0; n < NODES; n++) begin : g_node
    ring_node #(.PAGE(8'(n))) u_node (
      .clk        (clk),
      .rst        (rst),
      .flush      (~clk_live),
      .in_valid   (link_valid[n]),
      .in_ready   (link_ready[n]),
      .in_frame   (link_frame[n]),
      .out_valid  (link_valid[n+1]),
      .out_ready  (link_ready[n+1]),
      .out_frame  (link_frame[n+1]),
      .req_valid  (req_valid[n]),
      .req_ready  (req_ready[n]),
      .req_write  (req_write[n]),
      .req_addr   (req_addr[n]),
      .req_data   (req_data[n]),
      .rsp_valid  (rsp_valid[n]),
      .rsp_served (rsp_served[n]),
      .rsp_data   (rsp_data[n])
    );
  end

  // Node 0, budget table
  assign bud_req_valid = req_valid[0];
  assign bud_req_write = req_write[0];
  assign bud_req_addr  = req_addr[0];
  assign bud_req_data  = req_data[0][BUDGET_W-1:0];
  assign req_ready[0]  = bud_req_ready;
  assign rsp_valid[0]  = bud_rsp_valid;
  assign rsp_served[0] = 1'b1;
  assign rsp_data[0]   = 32'(bud_rsp_data);

  // Node 1, configuration
  assign req_ready[1] = 1'b1;

  config_regs u_config_regs (
    .clk            (clk),
    .rst            (rst),
    .test_en        (test_en),
    .req_valid      (req_valid[1]),
    .req_write      (req_write[1]),
    .req_addr       (req_addr[1]),
    .req_data       (req_data[1]),
    .rsp_valid      (rsp_valid[1]),
    .rsp_served     (rsp_served[1]),
    .rsp_data       (rsp_data[1]),
    .cap_mask       (),
    .default_engine (),
    .alg_engines    (alg_engines),
    .alg_none       (alg_none),
    .credit_limit   (credit_limit),
    .close_margin   (close_margin),
    .max_batch      (max_batch)
  );

  // Node 2, status and time
  assign req_ready[2] = 1'b1;

  status_counters u_status_counters (
    .clk                (clk),
    .rst                (rst),
    .ev_accepted        (ev_accepted),
    .ev_issued          (ev_issued),
    .ev_closed_size     (ev_closed_size),
    .ev_closed_deadline (ev_closed_deadline),
    .ev_closed_evicted  (ev_closed_evicted),
    .ev_framing_error   (ev_framing_error),
    .ev_no_engine       (ev_no_engine),
    .now                (now),
    .req_valid          (req_valid[2]),
    .req_write          (req_write[2]),
    .req_addr           (req_addr[2]),
    .req_data           (req_data[2]),
    .rsp_valid          (rsp_valid[2]),
    .rsp_served         (rsp_served[2]),
    .rsp_data           (rsp_data[2]),
    .now_load           (now_load),
    .now_load_time      (now_load_time)
  );

  // ==========================================================================
  // Response FIFO and ring port, response side
  // ==========================================================================

  assign link_ready[NODES] = ~response_full & clk_live;

  async_fifo #(.WIDTH(RING_W)) u_response_fifo (
    .wr_clk   (clk),
    .wr_clear (clk_clear),
    .wr_push  (link_valid[NODES] & link_ready[NODES]),
    .wr_data  (link_frame[NODES]),
    .wr_full  (response_full),
    .wr_count (),
    .rd_clk   (ring_clk),
    .rd_clear (ring_clear),
    .rd_pop   (ring_pop),
    .rd_empty (response_empty),
    .rd_data  (response_data)
  );

  // ring_out_ready selects the load of the port flops in the same cycle,
  // as a valid/ready sender must; it passes two gates and no flop.
  assign ring_take = ring_out_ready | ~ring_out_valid;
  assign ring_pop  = ring_take & ~response_empty & ring_run;

  always_ff @(posedge ring_clk) begin
    if (ring_rst || !ring_run) begin
      ring_out_valid <= 1'b0;
    end else if (ring_take) begin
      ring_out_valid <= ~response_empty;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_data <= '0;
    end else if (ring_pop) begin
      ring_out_data <= response_data;
    end
  end

endmodule
