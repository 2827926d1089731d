// ----------------------------------------------------------------------------
// deadline_heap.sv : pipelined 255-entry deadline heap of one class
// ----------------------------------------------------------------------------

module deadline_heap
  import dispatcher_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic               op_valid,
  input  logic               op_insert,
  input  logic               op_pop,
  input  logic [TIME_W-1:0]  insert_deadline,
  input  logic [REC_W-1:0]   insert_record,

  output logic [TIME_W-1:0]  pop_deadline,
  output logic [REC_W-1:0]   pop_record,
  output logic [7:0]         count
);

  localparam int ENTRY_W      = TIME_W + REC_W;
  localparam int LEVELS       = 8;
  localparam int SRAM_LEVEL   = 5;

  // Signed 24-bit difference, a earlier than b
  function automatic logic earlier(input logic [TIME_W-1:0] a, input logic [TIME_W-1:0] b);
    logic [TIME_W-1:0] difference;
    difference = a - b;
    return difference[TIME_W-1];
  endfunction

  logic [ENTRY_W-1:0]    root;
  logic [ENTRY_W-1:0]    insert_entry;
  logic                  empty;
  logic                  is_insert;
  logic                  is_pop;
  logic                  is_replace;
  logic                  replace_returns_entry;

  // Stage inputs, index = stage that takes them
  logic                  stage_valid [LEVELS];
  logic [1:0]            stage_kind  [LEVELS];
  logic [6:0]            stage_node  [LEVELS];
  logic [ENTRY_W-1:0]    stage_entry [LEVELS];
  logic [ENTRY_W-1:0]    stage_swap_entry [LEVELS];
  logic                  stage_swap  [LEVELS];
  logic                  stage_empty [LEVELS];

  // Stage outputs to the next stage
  logic                  next_valid [LEVELS];
  logic                  next_insert [LEVELS];
  logic [1:0]            next_kind  [LEVELS];
  logic [6:0]            next_node  [LEVELS];
  logic [ENTRY_W-1:0]    next_entry [LEVELS];
  logic [ENTRY_W-1:0]    next_swap_entry [LEVELS];
  logic                  next_swap  [LEVELS];
  logic                  next_empty [LEVELS];

  // Level ports
  logic                  write_valid [LEVELS];
  logic [6:0]            write_node  [LEVELS];
  logic [ENTRY_W-1:0]    write_entry [LEVELS];
  logic                  read_valid  [LEVELS];
  logic [5:0]            read_pair   [LEVELS];
  logic [2*ENTRY_W-1:0]  level_pair  [LEVELS + 1];

  // Request
  // A replace whose entry is not after the root leaves the heap unchanged
  // and returns that entry, so the caller always gets the earliest of both.
  assign insert_entry = {insert_deadline, insert_record};
  assign empty        = count == '0;
  assign is_insert    = op_valid & op_insert & ~op_pop;
  assign is_pop       = op_valid & op_pop & ~op_insert;
  assign is_replace   = op_valid & op_insert & op_pop;

  assign replace_returns_entry = empty | ~earlier(root[ENTRY_W-1:REC_W], insert_deadline);

  assign {pop_deadline, pop_record} = (op_insert & replace_returns_entry) ? insert_entry : root;

  assign stage_valid[0] = is_insert | is_pop | (is_replace & ~replace_returns_entry);
  assign stage_kind[0]  = {op_pop, op_insert};
  assign stage_node[0]  = '0;
  assign stage_entry[0] = insert_entry;
  assign stage_swap_entry[0] = '0;
  assign stage_swap[0]  = 1'b0;
  assign stage_empty[0] = empty;

  // Entry count
  always_ff @(posedge clk) begin
    if (rst)
      count <= '0;
    else if (is_insert)
      count <= count + 8'd1;
    else if (is_pop)
      count <= count - 8'd1;
  end

  // Root, level 0
  always_ff @(posedge clk) begin
    if (write_valid[0])
      root <= write_entry[0];
  end

  assign level_pair[0] = {root, root};

  // Stages
  for (genvar level = 0; level < LEVELS; level++) begin : g_stage
    if (level > 0) begin : g_link
      assign stage_valid[level] = next_valid[level-1];
      assign stage_kind[level]  = next_kind[level-1];
      assign stage_node[level]  = next_node[level-1];
      assign stage_entry[level] = next_entry[level-1];
      assign stage_swap_entry[level] = next_swap_entry[level-1];
      assign stage_swap[level]  = next_swap[level-1];
      assign stage_empty[level] = next_empty[level-1];
    end

    heap_stage #(
      .LEVEL (level)
    ) u_stage (
      .clk            (clk),
      .rst            (rst),
      .in_valid       (stage_valid[level]),
      .in_kind        (stage_kind[level]),
      .in_node        (stage_node[level]),
      .in_entry       (stage_entry[level]),
      .in_swap_entry  (stage_swap_entry[level]),
      .in_swap        (stage_swap[level]),
      .in_empty       (stage_empty[level]),
      .self_pair      (level_pair[level]),
      .child_pair     (level_pair[level+1]),
      .write_valid    (write_valid[level]),
      .write_node     (write_node[level]),
      .write_entry    (write_entry[level]),
      .out_valid      (next_valid[level]),
      .out_insert     (next_insert[level]),
      .out_kind       (next_kind[level]),
      .out_node       (next_node[level]),
      .out_entry      (next_entry[level]),
      .out_swap_entry (next_swap_entry[level]),
      .out_swap       (next_swap[level]),
      .out_empty      (next_empty[level])
    );
  end

  assign level_pair[LEVELS] = '0;

  // Level reads
  // Level L is read one cycle ahead of its use: for a pop or replace that
  // enters stage L-1 (the children of its node) or an insert that enters
  // stage L (its own node). Both never happen in one cycle, because
  // operations start two cycles apart. The address is picked by the insert
  // read, which is known early, and not by the hole read, which waits for
  // the compare of a replace. Without a read the address is not used.
  assign read_valid[0] = 1'b0;
  assign read_pair[0]  = '0;
  assign read_valid[1] = 1'b1;
  assign read_pair[1]  = '0;

  for (genvar level = 2; level < LEVELS; level++) begin : g_read
    logic hole_read;
    logic insert_read;

    assign hole_read   = next_valid[level-2] & next_kind[level-2][1];
    assign insert_read = next_insert[level-1] & ~next_empty[level-1];

    assign read_valid[level] = hole_read | insert_read;
    assign read_pair[level]  = insert_read ? 6'(next_node[level-1] >> 1) : 6'(next_node[level-2]);
  end

  // Levels 1 to 7
  for (genvar level = 1; level < LEVELS; level++) begin : g_level
    if (level < SRAM_LEVEL) begin : g_flop
      heap_flop_level #(
        .LEVEL (level)
      ) u_level (
        .clk    (clk),
        .raddr  (read_pair[level]),
        .rdata  (level_pair[level]),
        .wen    (write_valid[level]),
        .wnode  (write_node[level]),
        .wentry (write_entry[level])
      );
    end else begin : g_sram
      heap_sram_level u_level (
        .clk    (clk),
        .ren    (read_valid[level]),
        .raddr  (read_pair[level]),
        .rdata  (level_pair[level]),
        .wen    (write_valid[level]),
        .wnode  (write_node[level]),
        .wentry (write_entry[level])
      );
    end
  end

  // Checks
  one_start_in_two : assert property (@(posedge clk) disable iff (rst)
    op_valid |=> ~op_valid);
  no_pop_when_empty : assert property (@(posedge clk) disable iff (rst)
    is_pop |-> ~empty);
  no_insert_when_full : assert property (@(posedge clk) disable iff (rst)
    is_insert |-> count != 8'(HEAP_ENTRIES));

endmodule
