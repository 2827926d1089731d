// ----------------------------------------------------------------------------
// obt_slot.sv : one slot of the open-batch table
// ----------------------------------------------------------------------------

module obt_slot
  import dispatcher_pkg::*;
#(
  parameter logic [1:0] REASON_SIZE     = 2'd0,
  parameter logic [1:0] REASON_DEADLINE = 2'd1,
  parameter logic [1:0] REASON_EVICT    = 2'd2
) (
  input  logic                             clk,
  input  logic                             rst,

  input  logic                             arrive,
  input  logic                             accept,
  input  logic [KEY_W-1:0]                 next_key,
  input  logic                             same_key,
  input  logic [KEY_W-1:0]                 arr_key,
  input  logic [DESC_W-1:0]                arr_desc,
  input  logic [TIME_W-1:0]                arr_deadline,
  input  logic                             any_match,
  input  logic                             first_free,

  input  logic                             evict,
  input  logic                             grant,
  input  logic [CLASSES-1:0][TIME_W-1:0]   limit_next,
  input  logic [COUNT_W-1:0]               max_batch,

  output logic                             hit,
  output logic                             match,
  output logic                             free,
  output logic                             open,
  output logic                             closing,
  output logic                             evicted,
  output logic [KEY_W-1:0]                 key,
  output logic [DESC_W-1:0]                head,
  output logic [DESC_W-1:0]                tail,
  output logic [COUNT_W-1:0]               count,
  output logic [TIME_W-1:0]                deadline,
  output logic [TIME_W-1:0]                tail_deadline,
  output logic [1:0]                       reason
);

  logic                full;
  logic                key_equal;
  logic                due;
  logic                tail_earlier;
  logic                load_new;
  logic                join_batch;
  logic                opening;
  logic                close_now;
  logic [CLASS_W-1:0]  limit_class;
  logic [TIME_W-1:0]   limit;
  logic                limit_reached;

  // Sign of a - b clear
  // The carry into the top bit is a tree compare of the lower bits, because
  // the subtract built as a ripple chain missed the clock.
  function automatic logic sign_clear(input logic [TIME_W-1:0] a, input logic [TIME_W-1:0] b);
    logic [TIME_W-2:0] greater;
    logic [TIME_W-2:0] equal;
    greater = a[TIME_W-2:0] & ~b[TIME_W-2:0];
    equal   = ~(a[TIME_W-2:0] ^ b[TIME_W-2:0]);
    for (int span = 1; span < TIME_W - 1; span = span * 2) begin
      for (int low = 0; low + span < TIME_W - 1; low = low + 2 * span) begin
        greater[low] = greater[low + span] | (equal[low + span] & greater[low]);
        equal[low]   = equal[low + span] & equal[low];
      end
    end
    return a[TIME_W-1] ^ b[TIME_W-1] ^ (greater[0] | equal[0]);
  endfunction

  // Match
  assign full  = count >= max_batch;
  assign hit   = open & key_equal;
  assign match = hit & ~full;

  // Key compare a cycle ahead
  // key_equal is loaded with the compare of the next cycle's key and arrival
  // key, so the match loop starts at a flop. The key changes only at
  // load_new and the arrival key only at accept, and the flag holds
  // otherwise. Its value before the first load_new is unknown, but a slot
  // opens only through load_new, so match never sees it.
  always_ff @(posedge clk) begin
    if (load_new)
      key_equal <= accept ? same_key : 1'b1;
    else if (accept)
      key_equal <= key == next_key;
  end

  // Close limit of the slot's class
  // limit is loaded every cycle with the next close limit of the class that
  // key holds while the slot is open, and of the arrival's class otherwise,
  // since an open slot keeps its key and a slot opens only from load_new.
  // In every cycle in which the slot is open, limit then holds class_time +
  // close_margin of its class from the cycle before, and the due compare
  // reads two local flops.
  assign limit_class = open ? key[KEY_W-1 -: CLASS_W] : arr_key[KEY_W-1 -: CLASS_W];

  always_ff @(posedge clk) begin
    limit <= limit_next[limit_class];
  end

  // Deadline compares, sign of 24-bit differences
  // A member's deadline enters the batch deadline in the cycle after its
  // join and the due flag is registered, so a batch made due by a join
  // becomes CLOSING up to three cycles after it and may take joins then.
  assign limit_reached = sign_clear(limit, deadline);
  assign tail_earlier  = ~sign_clear(tail_deadline, deadline);

  always_ff @(posedge clk) begin
    if (rst)
      due <= 1'b0;
    else
      due <= open & limit_reached;
  end

  // Slot events
  // The first free slot takes the arrival's fields whether or not another
  // slot matches, so the global match result only reaches the state flops.
  assign load_new   = arrive & first_free;
  assign join_batch = arrive & match;
  assign opening    = load_new & ~any_match;
  assign close_now  = open & (full | due | evict);

  // Slot state
  always_ff @(posedge clk) begin
    if (rst) begin
      open    <= 1'b0;
      closing <= 1'b0;
    end else begin
      open    <= (open & ~close_now) | opening;
      closing <= (closing & ~grant) | close_now;
    end
  end

  assign free    = ~open & ~closing;
  assign evicted = closing & (reason == REASON_EVICT);

  // Close reason
  always_ff @(posedge clk) begin
    if (close_now) begin
      if (full)
        reason <= REASON_SIZE;
      else if (due)
        reason <= REASON_DEADLINE;
      else
        reason <= REASON_EVICT;
    end
  end

  // Batch fields
  always_ff @(posedge clk) begin
    if (load_new) begin
      key  <= arr_key;
      head <= arr_desc;
    end
    if (load_new | join_batch) begin
      tail          <= arr_desc;
      tail_deadline <= arr_deadline;
    end
    if (load_new)
      count <= COUNT_W'(1);
    else if (join_batch)
      count <= count + COUNT_W'(1);
    if (load_new)
      deadline <= arr_deadline;
    else if (tail_earlier)
      deadline <= tail_deadline;
  end

endmodule
