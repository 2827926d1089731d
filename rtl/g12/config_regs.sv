// ----------------------------------------------------------------------------
// config_regs.sv : ring-loaded configuration registers
// ----------------------------------------------------------------------------

module config_regs
  import dispatcher_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                test_en,
  // access from the ring node
  input  logic                                req_valid,
  input  logic                                req_write,
  input  logic [7:0]                          req_addr,
  input  logic [31:0]                         req_data,
  output logic                                rsp_valid,
  output logic                                rsp_served,
  output logic [31:0]                         rsp_data,
  // configuration
  output logic [ALGORITHMS-1:0][7:0]          cap_mask,
  output logic [ENGINE_W-1:0]                 default_engine,
  output logic [ALGORITHMS-1:0][ENGINES-1:0]  alg_engines,
  output logic [ALGORITHMS-1:0]               alg_none,
  output logic [ENGINES-1:0][CREDIT_W-1:0]    credit_limit,
  output logic [CLASSES-1:0][MARGIN_W-1:0]    close_margin,
  output logic [COUNT_W-1:0]                  max_batch
);

  logic                  cap_hit;
  logic                  default_hit;
  logic                  credit_hit;
  logic                  margin_hit;
  logic                  batch_hit;
  logic                  write;
  logic [CREDIT_W-1:0]   credit_value;
  logic [COUNT_W-1:0]    batch_value;
  logic [31:0]           read_value;

  // ==========================================================================
  // Address decode, offsets within the page
  // ==========================================================================

  assign cap_hit     = req_addr[7:4] == REG_CAP_MASK_BASE[7:4];
  assign default_hit = req_addr == REG_DEFAULT_ENG[7:0];
  assign credit_hit  = req_addr[7:3] == REG_CREDIT_BASE[7:3];
  assign margin_hit  = req_addr[7:2] == REG_MARGIN_BASE[7:2];
  assign batch_hit   = req_addr == REG_MAX_BATCH[7:0];
  assign write       = req_valid & req_write;

  // ==========================================================================
  // Clamped write values
  // ==========================================================================

  always_comb begin
    if (req_data == 32'd0) begin
      credit_value = CREDIT_W'(1);
    end else if (req_data > 32'(MAX_CREDITS)) begin
      credit_value = CREDIT_W'(MAX_CREDITS);
    end else begin
      credit_value = req_data[CREDIT_W-1:0];
    end
  end

  always_comb begin
    if (req_data == 32'd0) begin
      batch_value = COUNT_W'(1);
    end else if (req_data > 32'(MAX_BATCH)) begin
      batch_value = COUNT_W'(MAX_BATCH);
    end else begin
      batch_value = req_data[COUNT_W-1:0];
    end
  end

  // ==========================================================================
  // Registers, one clock gate each
  // ==========================================================================

  // Each register loads only on its own write or on reset, so its clock
  // gate replaces the load multiplexer.
  for (genvar a = 0; a < ALGORITHMS; a++) begin : g_cap
    logic       gclk;
    logic [7:0] value;

    cg_wrap u_cg (
      .clk      (clk),
      .en       (write & cap_hit & (req_addr[3:0] == 4'(a))),
      .test_en  (test_en),
      .rst_sync (rst),
      .gclk     (gclk)
    );

    always_ff @(posedge gclk) begin
      if (rst) begin
        value <= DEFAULT_CAP;
      end else begin
        value <= req_data[7:0];
      end
    end

    assign cap_mask[a] = value;
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_credit
    logic                gclk;
    logic [CREDIT_W-1:0] value;

    cg_wrap u_cg (
      .clk      (clk),
      .en       (write & credit_hit & (req_addr[2:0] == 3'(e))),
      .test_en  (test_en),
      .rst_sync (rst),
      .gclk     (gclk)
    );

    always_ff @(posedge gclk) begin
      if (rst) begin
        value <= DEFAULT_CREDITS;
      end else begin
        value <= credit_value;
      end
    end

    assign credit_limit[e] = value;
  end

  for (genvar c = 0; c < CLASSES; c++) begin : g_margin
    logic                gclk;
    logic [MARGIN_W-1:0] value;

    cg_wrap u_cg (
      .clk      (clk),
      .en       (write & margin_hit & (req_addr[1:0] == 2'(c))),
      .test_en  (test_en),
      .rst_sync (rst),
      .gclk     (gclk)
    );

    always_ff @(posedge gclk) begin
      if (rst) begin
        value <= DEFAULT_MARGIN;
      end else begin
        value <= req_data[MARGIN_W-1:0];
      end
    end

    assign close_margin[c] = value;
  end

  logic default_gclk;
  logic batch_gclk;

  cg_wrap u_default_cg (
    .clk      (clk),
    .en       (write & default_hit),
    .test_en  (test_en),
    .rst_sync (rst),
    .gclk     (default_gclk)
  );

  always_ff @(posedge default_gclk) begin
    if (rst) begin
      default_engine <= '0;
    end else begin
      default_engine <= req_data[ENGINE_W-1:0];
    end
  end

  cg_wrap u_batch_cg (
    .clk      (clk),
    .en       (write & batch_hit),
    .test_en  (test_en),
    .rst_sync (rst),
    .gclk     (batch_gclk)
  );

  always_ff @(posedge batch_gclk) begin
    if (rst) begin
      max_batch <= DEFAULT_BATCH;
    end else begin
      max_batch <= batch_value;
    end
  end

  // ==========================================================================
  // Engines of each algorithm
  // ==========================================================================

  // The issue decision reads each algorithm's engines, with the default
  // engine in place of an empty mask, from flops of their own. They take
  // the mask and default engine that load at the same edge, so they always
  // match them.
  logic [ENGINE_W-1:0] next_default;

  assign next_default = (write & default_hit) ? req_data[ENGINE_W-1:0] : default_engine;

  for (genvar a = 0; a < ALGORITHMS; a++) begin : g_engines
    logic [7:0] next_mask;

    assign next_mask = (write & cap_hit & (req_addr[3:0] == 4'(a))) ? req_data[7:0] : cap_mask[a];

    always_ff @(posedge clk) begin
      if (rst) begin
        alg_none[a]    <= DEFAULT_CAP == '0;
        alg_engines[a] <= (DEFAULT_CAP == '0) ? ENGINES'(1) : DEFAULT_CAP;
      end else begin
        alg_none[a]    <= next_mask == '0;
        alg_engines[a] <= (next_mask == '0) ? (ENGINES'(1) << next_default) : next_mask;
      end
    end
  end

  // ==========================================================================
  // Read response, one cycle after the request
  // ==========================================================================

  always_comb begin
    read_value = '0;
    if (cap_hit) begin
      read_value[7:0] = cap_mask[req_addr[3:0]];
    end
    if (default_hit) begin
      read_value[ENGINE_W-1:0] = default_engine;
    end
    if (credit_hit) begin
      read_value[CREDIT_W-1:0] = credit_limit[req_addr[2:0]];
    end
    if (margin_hit) begin
      read_value[MARGIN_W-1:0] = close_margin[req_addr[1:0]];
    end
    if (batch_hit) begin
      read_value[COUNT_W-1:0] = max_batch;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_served <= cap_hit | default_hit | credit_hit | margin_hit | batch_hit;
    rsp_data   <= read_value;
  end

endmodule
