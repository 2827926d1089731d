// ----------------------------------------------------------------------------
// heap_stage.sv : one level of heap operation logic
// ----------------------------------------------------------------------------

module heap_stage
  import dispatcher_pkg::*;
#(
  parameter int LEVEL = 1
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          in_valid,
  input  logic [1:0]                    in_kind,
  input  logic [6:0]                    in_node,
  input  logic [TIME_W+REC_W-1:0]       in_entry,
  input  logic [TIME_W+REC_W-1:0]       in_swap_entry,
  input  logic                          in_swap,
  input  logic                          in_empty,

  input  logic [2*(TIME_W+REC_W)-1:0]   self_pair,
  input  logic [2*(TIME_W+REC_W)-1:0]   child_pair,

  output logic                          write_valid,
  output logic [6:0]                    write_node,
  output logic [TIME_W+REC_W-1:0]       write_entry,

  output logic                          out_valid,
  output logic                          out_insert,
  output logic [1:0]                    out_kind,
  output logic [6:0]                    out_node,
  output logic [TIME_W+REC_W-1:0]       out_entry,
  output logic [TIME_W+REC_W-1:0]       out_swap_entry,
  output logic                          out_swap,
  output logic                          out_empty
);

  localparam int ENTRY_W    = TIME_W + REC_W;
  localparam int LEAF_LEVEL = 7;
  localparam int NODE_COUNT_W    = (LEVEL < LEAF_LEVEL) ? LEAF_LEVEL - LEVEL : 1;
  localparam int CHILDREN   = 2 << LEVEL;

  localparam logic [1:0] KIND_INSERT  = 2'b01;
  localparam logic [1:0] KIND_POP     = 2'b10;
  localparam logic [1:0] KIND_REPLACE = 2'b11;

  // Signed 24-bit difference, a earlier than b
  // The sign is the top bits' difference and the borrow out of the lower
  // bits. The borrow is formed as a compare tree of bit pairs, to keep the
  // depth logarithmic on the macro read data.
  function automatic logic earlier(input logic [TIME_W-1:0] a, input logic [TIME_W-1:0] b);
    logic [31:0] less;
    logic [31:0] equal;
    less  = '0;
    equal = '1;
    for (int i = 0; i < TIME_W - 1; i++) begin
      less[i]  = ~a[i] & b[i];
      equal[i] = a[i] ~^ b[i];
    end
    for (int span = 16; span >= 1; span = span / 2) begin
      for (int i = 0; i < span; i++) begin
        less[i]  = less[2*i+1] | (equal[2*i+1] & less[2*i]);
        equal[i] = equal[2*i+1] & equal[2*i];
      end
    end
    return a[TIME_W-1] ^ b[TIME_W-1] ^ less[0];
  endfunction

  logic                 op_valid;
  logic [1:0]           op_kind;
  logic [6:0]           op_node;
  logic [ENTRY_W-1:0]   op_entry;
  logic                 op_empty;

  logic [ENTRY_W-1:0]   self_entry;
  logic [ENTRY_W-1:0]   left_entry;
  logic [ENTRY_W-1:0]   right_entry;
  logic [ENTRY_W-1:0]   child_entry;
  logic [NODE_COUNT_W-1:0]   left_count;
  logic [NODE_COUNT_W-1:0]   right_count;
  logic                 present_left;
  logic                 present_right;

  logic                 is_insert;
  logic                 is_pop;
  logic                 is_replace;
  logic                 insert_before_left;
  logic                 insert_before_right;
  logic                 insert_before_self;
  logic                 insert_right;
  logic                 pick_right;
  logic                 any_child;
  logic                 child_before_entry;
  logic                 sift;
  logic                 count_update;
  logic                 update_right;

  // Operation register
  // The root stage takes the request in its own cycle.
  if (LEVEL == 0) begin : g_root
    assign op_valid = in_valid;
    assign op_kind  = in_kind;
    assign op_node  = '0;
    assign op_entry = in_swap ? in_swap_entry : in_entry;
    assign op_empty = in_empty;
  end else begin : g_register
    logic               swap;
    logic [ENTRY_W-1:0] carried_entry;
    logic [ENTRY_W-1:0] swap_entry;

    always_ff @(posedge clk) begin
      if (rst)
        op_valid <= 1'b0;
      else
        op_valid <= in_valid;
    end

    // Fields load every cycle, the valid bit qualifies them, so that the
    // late compare result does not also drive a load enable
    always_ff @(posedge clk) begin
      op_kind       <= in_kind;
      op_node       <= in_node;
      carried_entry <= in_entry;
      swap_entry    <= in_swap_entry;
      swap          <= in_swap;
      op_empty      <= in_empty;
    end

    // The insert compare of the level above picks the carried entry here,
    // a cycle later, so that it loads one flop rather than the whole entry.
    // The pick is done before this level's read data arrives.
    assign op_entry = swap ? swap_entry : carried_entry;
  end

  // Subtree counts of the next level
  if (LEVEL < LEAF_LEVEL) begin : g_counts
    logic [NODE_COUNT_W-1:0] count [CHILDREN];
    logic [LEVEL:0]     left_index;
    logic [LEVEL:0]     right_index;
    logic [NODE_COUNT_W-1:0] left_update;
    logic [NODE_COUNT_W-1:0] right_update;
    logic                    load_valid;
    logic [LEVEL:0]          load_index;
    logic [NODE_COUNT_W-1:0] load_count;

    assign left_index    = (LEVEL + 1)'({op_node, 1'b0});
    assign right_index   = (LEVEL + 1)'({op_node, 1'b1});
    assign left_count    = count[left_index];
    assign right_count   = count[right_index];
    assign present_left  = left_count != '0;
    assign present_right = right_count != '0;

    // Count write, one cycle late
    // The compare only picks which child's new count is held for the write,
    // so it drives a few flops instead of every count of the level. An
    // operation reaches a stage two cycles after the one before at the
    // earliest, so the write is done before the next operation reads it.
    assign left_update  = is_insert ? left_count + NODE_COUNT_W'(1) : left_count - NODE_COUNT_W'(1);
    assign right_update = is_insert ? right_count + NODE_COUNT_W'(1) : right_count - NODE_COUNT_W'(1);

    always_ff @(posedge clk) begin
      if (rst)
        load_valid <= 1'b0;
      else
        load_valid <= count_update;
    end

    always_ff @(posedge clk) begin
      load_index <= (LEVEL + 1)'({op_node, update_right});
      load_count <= update_right ? right_update : left_update;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        for (int i = 0; i < CHILDREN; i++)
          count[i] <= '0;
      end else if (load_valid) begin
        count[load_index] <= load_count;
      end
    end

    load_before_next_operation : assert property (@(posedge clk) disable iff (rst)
      load_valid |-> ~op_valid);
  end else begin : g_leaf
    assign left_count    = '0;
    assign right_count   = '0;
    assign present_left  = 1'b0;
    assign present_right = 1'b0;
  end

  // Entries seen by the operation
  assign self_entry  = op_node[0] ? self_pair[2*ENTRY_W-1:ENTRY_W] : self_pair[ENTRY_W-1:0];
  assign left_entry  = child_pair[ENTRY_W-1:0];
  assign right_entry = child_pair[2*ENTRY_W-1:ENTRY_W];

  assign is_insert  = op_valid & (op_kind == KIND_INSERT);
  assign is_pop     = op_valid & (op_kind == KIND_POP);
  assign is_replace = op_valid & (op_kind == KIND_REPLACE);

  // Insert: keep the earlier of the carried entry and this node
  // Both nodes of the read pair are compared, and the node's own side picks
  // the result after the compare rather than ahead of it.
  assign insert_before_left  = earlier(op_entry[ENTRY_W-1:REC_W], self_pair[ENTRY_W-1:REC_W]);
  assign insert_before_right = earlier(op_entry[ENTRY_W-1:REC_W], self_pair[2*ENTRY_W-1:ENTRY_W+REC_W]);
  assign insert_before_self  = op_node[0] ? insert_before_right : insert_before_left;
  assign insert_right       = right_count < left_count;

  // Pop and replace: the earlier child moves up into the hole
  assign pick_right = present_right
                    & (~present_left | earlier(right_entry[ENTRY_W-1:REC_W], left_entry[ENTRY_W-1:REC_W]));
  assign any_child  = present_left | present_right;
  assign child_entry = pick_right ? right_entry : left_entry;
  assign child_before_entry = pick_right ? earlier(right_entry[ENTRY_W-1:REC_W], op_entry[ENTRY_W-1:REC_W])
                                         : earlier(left_entry[ENTRY_W-1:REC_W], op_entry[ENTRY_W-1:REC_W]);
  assign sift = any_child & child_before_entry;

  // Write of this level
  assign write_valid = (is_insert & (op_empty | insert_before_self))
                     | (is_pop & any_child)
                     | is_replace;
  assign write_node  = op_node;
  assign write_entry = (is_pop | (is_replace & sift)) ? child_entry : op_entry;

  // Count of the child taken
  assign count_update = (is_insert & ~op_empty) | (is_pop & any_child);
  assign update_right = is_insert ? insert_right : pick_right;

  // Operation for the next level
  // A pop that leaves level 6 moves no entry, so it ends there.
  if (LEVEL < LEAF_LEVEL) begin : g_next
    assign out_insert = is_insert & ~op_empty;
    assign out_valid  = out_insert
                      | ((LEVEL < LEAF_LEVEL - 1) & is_pop & any_child)
                      | (is_replace & sift);
    assign out_kind  = op_kind;
    assign out_node  = 7'({op_node, update_right});
    assign out_entry      = op_entry;
    assign out_swap_entry = self_entry;
    assign out_swap       = is_insert & insert_before_self;
    assign out_empty = (insert_right ? right_count : left_count) == '0;
  end else begin : g_last
    assign out_valid = 1'b0;
    assign out_insert = 1'b0;
    assign out_kind  = '0;
    assign out_node  = '0;
    assign out_entry = '0;
    assign out_swap_entry = '0;
    assign out_swap  = 1'b0;
    assign out_empty = 1'b0;
  end

  // Checks
  insert_has_room : assert property (@(posedge clk) disable iff (rst)
    (is_insert & ~op_empty) |-> ((LEVEL < LEAF_LEVEL) && ((~&left_count) | (~&right_count))));

endmodule
