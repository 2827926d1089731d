// ----------------------------------------------------------------------------
// heap_flop_level.sv : heap level held in flops
// ----------------------------------------------------------------------------

module heap_flop_level
  import dispatcher_pkg::*;
#(
  parameter int LEVEL = 1
) (
  input  logic                          clk,

  input  logic [5:0]                    raddr,
  output logic [2*(TIME_W+REC_W)-1:0]   rdata,

  input  logic                          wen,
  input  logic [6:0]                    wnode,
  input  logic [TIME_W+REC_W-1:0]       wentry
);

  localparam int NODES   = 1 << LEVEL;
  localparam int ENTRY_W = TIME_W + REC_W;

  logic [ENTRY_W-1:0]  entry [NODES];
  logic [5:0]          raddr_q;
  logic [LEVEL-1:0]    left;
  logic [LEVEL-1:0]    right;

  // Registered read address, so that a read behaves like the macro levels
  // It loads every cycle, to keep the late read enable off its flops. As
  // with a macro, the pair is only used in the cycle after a read.
  always_ff @(posedge clk) begin
    raddr_q <= raddr;
  end

  always_ff @(posedge clk) begin
    if (wen)
      entry[wnode[LEVEL-1:0]] <= wentry;
  end

  // Sibling pair, left node in the low half
  assign left  = LEVEL'({raddr_q, 1'b0});
  assign right = LEVEL'({raddr_q, 1'b1});
  assign rdata = {entry[right], entry[left]};

endmodule
