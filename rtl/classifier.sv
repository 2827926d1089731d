// ----------------------------------------------------------------------------
// classifier.sv : budget lookup, deadline stamp and arrival queue
// ----------------------------------------------------------------------------

module classifier
  import dispatcher_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             phase,

  // header and descriptor from ingress
  input  logic                             hdr_valid,
  input  logic [TENANT_W-1:0]              hdr_tenant,
  input  logic [CLASS_W-1:0]               hdr_class,
  input  logic [ALG_W-1:0]                 hdr_alg,
  input  logic [DICT_W-1:0]                hdr_dict,
  input  logic                             desc_valid,
  input  logic [DESC_W-1:0]                desc_index,
  input  logic [TIME_W-1:0]                desc_time,
  output logic                             desc_ready,

  // initialization sweep
  input  logic                             sweep_active,
  input  logic [7:0]                       sweep_addr,

  // ring access to the budget table
  input  logic                             bud_req_valid,
  input  logic                             bud_req_write,
  input  logic [7:0]                       bud_req_addr,
  input  logic [BUDGET_W-1:0]              bud_req_data,
  output logic                             bud_req_ready,
  output logic                             bud_rsp_valid,
  output logic [BUDGET_W-1:0]              bud_rsp_data,

  // arrival to the open-batch table
  output logic                             arr_valid,
  output logic [KEY_W-1:0]                 arr_key,
  output logic [TIME_W-1:0]                arr_deadline,
  output logic [DESC_W-1:0]                arr_desc,
  input  logic                             arr_ready
);

  localparam int PAD_W = 32 - BUDGET_W;

  // ==========================================================================
  // Budget table access
  // ==========================================================================

  // Headers are read only in odd cycles, because beat 0 moves only then, so
  // the ring is given the even cycles and the two never meet
  logic        ring_access;
  logic        table_ce;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;
  logic [31:0] table_rdata;

  assign bud_req_ready = ~rst & ~sweep_active & ~phase;
  assign ring_access = bud_req_valid & bud_req_ready;

  assign table_ce = sweep_active | hdr_valid | ring_access;
  assign table_we = sweep_active | (ring_access & bud_req_write);

  // The address follows the phase, not the late header valid
  always_comb begin
    if (sweep_active) begin
      table_addr = sweep_addr;
      table_wdata = {{PAD_W{1'b0}}, DEFAULT_BUDGET};
    end
    else if (phase) begin
      table_addr = {hdr_tenant, hdr_class};
      table_wdata = {{PAD_W{1'b0}}, bud_req_data};
    end
    else begin
      table_addr = bud_req_addr;
      table_wdata = {{PAD_W{1'b0}}, bud_req_data};
    end
  end

  sram_budget u_budget (
    .clk   (clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  logic header_read;
  logic ring_done;
  logic ring_read;

  // Every ring access is answered two cycles after it is accepted, a write
  // too, because the ring node waits for an answer to each request
  always_ff @(posedge clk) begin
    if (rst) begin
      header_read <= 1'b0;
      ring_done <= 1'b0;
      ring_read <= 1'b0;
      bud_rsp_valid <= 1'b0;
    end
    else begin
      header_read <= hdr_valid & ~sweep_active;
      ring_done <= ring_access;
      ring_read <= ring_access & ~bud_req_write;
      bud_rsp_valid <= ring_done;
    end
  end

  // Ring read data
  always_ff @(posedge clk) begin
    if (ring_read) begin
      bud_rsp_data <= table_rdata[BUDGET_W-1:0];
    end
  end

  // ==========================================================================
  // Deadline
  // ==========================================================================

  // The budget is registered from the macro and added to the stamp time
  // from ingress when beat 1 arrives, so the adder starts from flops. Bits
  // 31:22 of a budget word are never used, so they read as zero.
  logic [KEY_W-1:0]    key_q;
  logic [BUDGET_W-1:0] budget_q;
  logic [TIME_W-1:0]   deadline;

  always_ff @(posedge clk) begin
    if (hdr_valid) begin
      key_q <= {hdr_class, hdr_alg, hdr_dict};
    end
    if (header_read) begin
      budget_q <= table_rdata[BUDGET_W-1:0];
    end
  end

  assign deadline = desc_time + {{(TIME_W - BUDGET_W){1'b0}}, budget_q};

  // ==========================================================================
  // Arrival queue
  // ==========================================================================

  // Two entries written by pointer, so arr_ready moves only the pointers and
  // never the wide enables. With a descriptor at most every second cycle,
  // ingress may send whenever one entry is free.
  logic [KEY_W-1:0]  entry_key      [2];
  logic [TIME_W-1:0] entry_deadline [2];
  logic [DESC_W-1:0] entry_desc     [2];
  logic              write_ptr;
  logic              read_ptr;
  logic [1:0]        entry_count;
  logic              pop;

  assign arr_valid = (entry_count != 2'd0);
  assign pop = arr_valid & arr_ready;
  assign desc_ready = ~entry_count[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      entry_count <= 2'd0;
    end
    else begin
      if (desc_valid) begin
        write_ptr <= ~write_ptr;
      end
      if (pop) begin
        read_ptr <= ~read_ptr;
      end
      entry_count <= entry_count + {1'b0, desc_valid} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (desc_valid && write_ptr == 1'(i)) begin
        entry_key[i] <= key_q;
        entry_deadline[i] <= deadline;
        entry_desc[i] <= desc_index;
      end
    end
  end

  assign arr_key = entry_key[read_ptr];
  assign arr_deadline = entry_deadline[read_ptr];
  assign arr_desc = entry_desc[read_ptr];

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(desc_valid && entry_count == 2'd2))
        else $error("classifier arrival queue overflow");
      assert (!(hdr_valid && (ring_access || header_read)))
        else $error("budget table header read out of turn");
    end
  end

endmodule
