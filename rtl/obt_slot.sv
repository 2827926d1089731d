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
  input  logic [KEY_W-1:0]                 arr_key,
  input  logic [DESC_W-1:0]                arr_desc,
  input  logic [TIME_W-1:0]                arr_deadline,
  input  logic                             any_match,
  input  logic                             first_free,

  input  logic                             evict,
  input  logic                             grant,
  input  logic [CLASSES-1:0][TIME_W-1:0]   close_limit,
  input  logic [COUNT_W-1:0]               max_batch,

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
  logic                due;
  logic                tail_earlier;
  logic                load_new;
  logic                join_batch;
  logic                opening;
  logic                close_now;
  logic [CLASS_W-1:0]  slot_class;
  logic [TIME_W-1:0]   slack;
  logic [TIME_W-1:0]   lead;

  // Key compare
  assign full  = count >= max_batch;
  assign match = open & ~full & (key == arr_key);

  // Deadline compares, sign of 24-bit differences
  // Both compares use only this slot's own registers, to keep them off the
  // broadcast. A member's deadline enters the batch deadline in the cycle
  // after its join and the due flag is registered, so a batch made due by a
  // join becomes CLOSING up to three cycles after it and may take joins then.
  assign slot_class   = key[KEY_W-1 -: CLASS_W];
  assign slack        = close_limit[slot_class] - deadline;
  assign lead         = tail_deadline - deadline;
  assign tail_earlier = lead[TIME_W-1];

  always_ff @(posedge clk) begin
    if (rst)
      due <= 1'b0;
    else
      due <= open & ~slack[TIME_W-1];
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
