// ----------------------------------------------------------------------------
// heap_sram_level.sv : heap level in a macro with write forwarding
// ----------------------------------------------------------------------------

module heap_sram_level
  import dispatcher_pkg::*;
(
  input  logic                          clk,

  input  logic                          ren,
  input  logic [5:0]                    raddr,
  output logic [2*(TIME_W+REC_W)-1:0]   rdata,

  input  logic                          wen,
  input  logic [6:0]                    wnode,
  input  logic [TIME_W+REC_W-1:0]       wentry
);

  localparam int ENTRY_W = TIME_W + REC_W;

  logic [5:0]           waddr;
  logic [2*ENTRY_W-1:0] ram_rdata;
  logic                 read_q;
  logic [5:0]           read_addr_q;
  logic                 write_q;
  logic [6:0]           write_node_q;
  logic                 same_word;
  logic                 forward_left;
  logic                 forward_right;
  logic [ENTRY_W-1:0]   forward_entry;

  assign waddr = 6'(wnode[6:1]);

  // Macro, one node of the pair written through the mask
  sram_heap_level u_ram (
    .clk   (clk),
    .ren   (ren),
    .raddr (raddr),
    .rdata (ram_rdata),
    .wen   (wen),
    .waddr (waddr),
    .wdata ({wentry, wentry}),
    .wmask ({{ENTRY_W{wnode[0]}}, {ENTRY_W{~wnode[0]}}})
  );

  // Same-word forwarding
  // The macro returns the old word when it is read at the edge that writes
  // it, so the written node is taken from a register in the next cycle.
  // The addresses are compared from registered copies in that cycle, so the
  // late read address and write enable only load flops. The select is still
  // formed well before the macro's read data arrives.
  always_ff @(posedge clk) begin
    read_q       <= ren;
    read_addr_q  <= raddr;
    write_q      <= wen;
    write_node_q <= wnode;
  end

  assign same_word     = read_q & write_q & (read_addr_q == write_node_q[6:1]);
  assign forward_left  = same_word & ~write_node_q[0];
  assign forward_right = same_word & write_node_q[0];

  // Loaded every cycle to keep an enable off the compare path
  always_ff @(posedge clk) begin
    forward_entry <= wentry;
  end

  assign rdata = {forward_right ? forward_entry : ram_rdata[2*ENTRY_W-1:ENTRY_W],
                  forward_left  ? forward_entry : ram_rdata[ENTRY_W-1:0]};

endmodule
