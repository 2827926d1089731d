// ----------------------------------------------------------------------------
// descriptor_store.sv : eight store banks, write pipeline and read mux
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
  // Row mux
  // ==========================================================================

  // Banks 0 to 3 form one macro row and banks 4 to 7 the other. Each row
  // register takes the AND-OR of its four captures, so the row that was not
  // read holds zero and the last stage is an OR.
  logic [BEAT_W-1:0] row_data [2];
  logic [BEAT_W-1:0] row_q    [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      row_data[r] = '0;
      for (int b = 0; b < 4; b++) begin
        row_data[r] = row_data[r] | (bank_data[4*r+b] & {BEAT_W{sel_capture[4*r+b]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    row_q[0] <= row_data[0];
    row_q[1] <= row_data[1];
  end

  assign st_rd_data = row_q[0] | row_q[1];

endmodule
