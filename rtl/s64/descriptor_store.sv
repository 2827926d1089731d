// ----------------------------------------------------------------------------
// descriptor_store.sv : store banks with the row read merged eastwards
// ----------------------------------------------------------------------------

module descriptor_store
  import dispatcher_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // write stream
  input  logic              st_wr_valid,
  input  logic [DESC_W-1:0] st_wr_index,
  input  logic              st_wr_beat,
  input  logic [BEAT_W-1:0] st_wr_data,

  // read port
  input  logic              st_rd_valid,
  input  logic [DESC_W-1:0] st_rd_index,
  input  logic              st_rd_beat,
  output logic [BEAT_W-1:0] st_rd_data
);

  localparam int BANKS = 8;
  localparam int ROW_BANKS = 4;

  // ==========================================================================
  // Write pipeline
  // ==========================================================================

  logic              wr_valid_q;
  logic [2:0]        wr_bank_q;
  logic [7:0]        wr_addr_q;
  logic [BEAT_W-1:0] wr_data_q;

  // Midway register of the west-to-bank run, so neither hop exceeds about
  // 150 um
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid_q <= 1'b0;
    end
    else begin
      wr_valid_q <= st_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    wr_bank_q <= {st_wr_index[DESC_W-1:8], st_wr_beat};
    wr_addr_q <= st_wr_index[7:0];
    wr_data_q <= st_wr_data;
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [BANKS-1:0]  wr_en;
  logic [BANKS-1:0]  rd_en;
  logic [BEAT_W-1:0] bank_data [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign wr_en[b] = wr_valid_q && (wr_bank_q == 3'(b));
    assign rd_en[b] = st_rd_valid && ({st_rd_index[DESC_W-1:8], st_rd_beat} == 3'(b));

    store_bank u_bank (
      .clk     (clk),
      .rst     (rst),
      .wr_en   (wr_en[b]),
      .wr_addr (wr_addr_q),
      .wr_data (wr_data_q),
      .rd_en   (rd_en[b]),
      .rd_addr (st_rd_index[7:0]),
      .rd_data (bank_data[b])
    );
  end

  // ==========================================================================
  // Read select pipeline
  // ==========================================================================

  logic [BANKS-1:0] sel_access;
  logic [BANKS-1:0] sel_macro;
  logic [BANKS-1:0] sel_capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      sel_access <= '0;
      sel_macro <= '0;
      sel_capture <= '0;
    end
    else begin
      sel_access <= rd_en;
      sel_macro <= sel_access;
      sel_capture <= sel_macro;
    end
  end

  // ==========================================================================
  // Row merge
  // ==========================================================================

  // Banks 0 to 3 form the south row and banks 4 to 7 the north row, each
  // counted from the west.
  logic [BEAT_W-1:0] bank_hit [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_hit
    assign bank_hit[b] = bank_data[b] & {BEAT_W{sel_capture[b]}};
  end

  // Each bank merges its hit into the bus from its west neighbour, so one
  // bus runs east over each row. The keep holds every hop as a net, because
  // synthesis otherwise rebuilds the merge as a tree at the row register.
  // Between banks the bus is carried inverted, which makes every hop one
  // gate on the inverted outputs of the capture flops.
  (* keep *) logic [BEAT_W-1:0] row_bus_n [2][ROW_BANKS-1];
  (* keep *) logic [BEAT_W-1:0] row_bus   [2];

  for (genvar r = 0; r < 2; r++) begin : g_row
    assign row_bus_n[r][0] = ~bank_hit[ROW_BANKS*r];
    assign row_bus_n[r][1] = row_bus_n[r][0] & ~bank_hit[ROW_BANKS*r+1];
    assign row_bus_n[r][2] = row_bus_n[r][1] & ~bank_hit[ROW_BANKS*r+2];
    assign row_bus[r] = ~row_bus_n[r][2] | bank_hit[ROW_BANKS*r+3];
  end

  // The row that was not read holds zero, so the last stage is an OR.
  logic [BEAT_W-1:0] row_q [2];

  always_ff @(posedge clk) begin
    row_q[0] <= row_bus[0];
    row_q[1] <= row_bus[1];
  end

  assign st_rd_data = row_q[0] | row_q[1];

endmodule
