// ----------------------------------------------------------------------------
// async_fifo.sv : four-word asynchronous FIFO, Gray pointers
// ----------------------------------------------------------------------------

module async_fifo #(
  parameter int WIDTH = 64
) (
  // write side
  input  logic             wr_clk,
  input  logic             wr_clear,
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic [2:0]       wr_count,
  // read side
  input  logic             rd_clk,
  input  logic             rd_clear,
  input  logic             rd_pop,
  output logic             rd_empty,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 4;
  localparam int PTR_W = 3;

  logic [WIDTH-1:0] word [DEPTH];

  logic [PTR_W-1:0] wr_bin;
  logic [PTR_W-1:0] wr_bin_next;
  logic [PTR_W-1:0] wr_gray;
  logic [PTR_W-1:0] rd_gray_sync;
  logic [PTR_W-1:0] rd_bin_sync;

  logic [PTR_W-1:0] rd_bin;
  logic [PTR_W-1:0] rd_bin_next;
  logic [PTR_W-1:0] rd_gray;
  logic [PTR_W-1:0] wr_gray_sync;

  // ==========================================================================
  // Write side
  // ==========================================================================

  // Words are written in the write domain and held until the read pointer
  // passes them, so only the Gray pointers need synchronizers.
  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      word[wr_bin[1:0]] <= wr_data;
    end
  end

  assign wr_bin_next = wr_bin + 3'd1;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  sync_wrap #(.WIDTH(PTR_W)) u_rd_gray_sync (
    .clk (wr_clk),
    .rst (wr_clear),
    .d   (rd_gray),
    .q   (rd_gray_sync)
  );

  // Occupancy seen by the writer
  assign rd_bin_sync[2] = rd_gray_sync[2];
  assign rd_bin_sync[1] = rd_gray_sync[2] ^ rd_gray_sync[1];
  assign rd_bin_sync[0] = rd_gray_sync[2] ^ rd_gray_sync[1] ^ rd_gray_sync[0];
  assign wr_count       = wr_bin - rd_bin_sync;
  assign wr_full        = wr_gray == {~rd_gray_sync[2:1], rd_gray_sync[0]};

  // ==========================================================================
  // Read side
  // ==========================================================================

  assign rd_bin_next = rd_bin + 3'd1;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  sync_wrap #(.WIDTH(PTR_W)) u_wr_gray_sync (
    .clk (rd_clk),
    .rst (rd_clear),
    .d   (wr_gray),
    .q   (wr_gray_sync)
  );

  assign rd_empty = rd_gray == wr_gray_sync;
  assign rd_data  = word[rd_bin[1:0]];

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge wr_clk) begin
    if (!wr_clear) begin
      assert (!(wr_push && wr_full))
        else $error("async_fifo: push while full");
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_clear) begin
      assert (!(rd_pop && rd_empty))
        else $error("async_fifo: pop while empty");
    end
  end

endmodule
