// ----------------------------------------------------------------------------
// open_batch_table.sv : open batches, one-cycle match and closing
// ----------------------------------------------------------------------------

module open_batch_table
  import dispatcher_pkg::*;
#(
  parameter int OPEN_SLOTS    = 64,
  parameter int EVICT_RESERVE = 3
) (
  input  logic                             clk,
  input  logic                             rst,

  // Arrivals from the classifier
  input  logic                             arr_valid,
  output logic                             arr_ready,
  input  logic [KEY_W-1:0]                 arr_key,
  input  logic [TIME_W-1:0]                arr_deadline,
  input  logic [DESC_W-1:0]                arr_desc,

  // Time and configuration
  input  logic [CLASSES-1:0][TIME_W-1:0]   class_time,
  input  logic [CLASSES-1:0][MARGIN_W-1:0] close_margin,
  input  logic [COUNT_W-1:0]               max_batch,

  // Link append
  output logic                             app_valid,
  output logic [DESC_W-1:0]                app_desc,
  output logic [DESC_W-1:0]                app_next,
  output logic [TIME_W-1:0]                app_deadline,

  // Closed batches
  input  logic [CLASSES-1:0]               close_ok,
  output logic                             cls_valid,
  input  logic                             cls_ready,
  output logic [CLASS_W-1:0]               cls_class,
  output logic [ALG_W-1:0]                 cls_alg,
  output logic [DICT_W-1:0]                cls_dict,
  output logic [TIME_W-1:0]                cls_deadline,
  output logic [DESC_W-1:0]                cls_head,
  output logic [DESC_W-1:0]                cls_tail,
  output logic [TIME_W-1:0]                cls_tail_deadline,
  output logic [COUNT_W-1:0]               cls_count,
  output logic [1:0]                       cls_reason,

  // Status events
  output logic                             ev_closed_size,
  output logic                             ev_closed_deadline,
  output logic                             ev_closed_evicted
);

  localparam logic [1:0] REASON_SIZE     = 2'd0;
  localparam logic [1:0] REASON_DEADLINE = 2'd1;
  localparam logic [1:0] REASON_EVICT    = 2'd2;

  localparam int FREE_W   = $clog2(OPEN_SLOTS + 1);
  localparam int RECORD_W = 2 + COUNT_W + 2 * TIME_W + 2 * DESC_W + KEY_W;

  // Eviction reserve
  // An arrival that opens a slot in cycle t lowers the free count seen in
  // t+1. The eviction marked in t+1 is CLOSING in t+2, is granted in t+2, or
  // in t+3 when the grant pacing or the record port's write cycle holds it,
  // and is FREE in t+4 at the latest. The next eviction is marked in the
  // cycle after each grant, so evictions keep pace with one new key every
  // two cycles. The free count then settles at EVICT_RESERVE - 1, and at
  // EVICT_RESERVE - 2 in the cycle after an accept when grants and openings
  // fall in opposite cycles, where no arrival can follow. A registered
  // arr_ready needs two free slots in any cycle that can precede an accept,
  // one for the arrival in the table and one for the arrival being
  // accepted, so the reserve is 3.

  initial begin
    assert (OPEN_SLOTS >= 16 && OPEN_SLOTS <= 80)
      else $error("open_batch_table: OPEN_SLOTS out of range");
    assert (EVICT_RESERVE >= 3 && EVICT_RESERVE < OPEN_SLOTS)
      else $error("open_batch_table: EVICT_RESERVE out of range");
  end

  function automatic logic [OPEN_SLOTS-1:0] prefix_or(input logic [OPEN_SLOTS-1:0] x);
    logic [OPEN_SLOTS-1:0] p;
    p = x;
    for (int step = 1; step < OPEN_SLOTS; step = step * 2)
      p = p | (p << step);
    return p;
  endfunction

  // ==========================================================================
  // Arrival register
  // ==========================================================================

  logic                 in_valid;
  logic [KEY_W-1:0]     in_key;
  logic [TIME_W-1:0]    in_deadline;
  logic [DESC_W-1:0]    in_desc;
  logic                 accept;

  assign accept = arr_valid & arr_ready;

  always_ff @(posedge clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= accept;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_key      <= arr_key;
      in_deadline <= arr_deadline;
      in_desc     <= arr_desc;
    end
  end

  // Next arrival key
  logic same_key;

  assign same_key = in_key == arr_key;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  // Each slot registers the close limit of its own class, so the table
  // passes on the next close limit instead of registering it.
  localparam int HALF_W = TIME_W / 2;

  logic [CLASSES-1:0][TIME_W-1:0] limit_next;
  logic [COUNT_W-1:0]             max_batch_q;

  // Carry-select sum, to leave the broadcast most of the cycle
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      logic [TIME_W-1:0]   margin;
      logic [HALF_W:0]     low_sum;
      logic [HALF_W-1:0]   high_sum;
      logic [HALF_W-1:0]   high_carry;
      margin     = TIME_W'(close_margin[c]);
      low_sum    = {1'b0, class_time[c][HALF_W-1:0]} + {1'b0, margin[HALF_W-1:0]};
      high_sum   = class_time[c][TIME_W-1:HALF_W] + margin[TIME_W-1:HALF_W];
      high_carry = class_time[c][TIME_W-1:HALF_W] + margin[TIME_W-1:HALF_W] + HALF_W'(1);
      limit_next[c] = {low_sum[HALF_W] ? high_carry : high_sum, low_sum[HALF_W-1:0]};
    end
  end

  always_ff @(posedge clk) begin
    max_batch_q <= max_batch;
  end

  // ==========================================================================
  // Slots
  // ==========================================================================

  logic [OPEN_SLOTS-1:0]                  slot_hit;
  logic [OPEN_SLOTS-1:0]                  slot_match;
  logic [OPEN_SLOTS-1:0]                  slot_free;
  logic [OPEN_SLOTS-1:0]                  slot_open;
  logic [OPEN_SLOTS-1:0]                  slot_closing;
  logic [OPEN_SLOTS-1:0]                  slot_evicted;
  logic [OPEN_SLOTS-1:0]                  first_free;
  logic [OPEN_SLOTS-1:0]                  evict;
  logic [OPEN_SLOTS-1:0]                  grant;
  logic [OPEN_SLOTS-1:0]                  request;
  logic [OPEN_SLOTS-1:0][KEY_W-1:0]       slot_key;
  logic [OPEN_SLOTS-1:0][DESC_W-1:0]      slot_head;
  logic [OPEN_SLOTS-1:0][DESC_W-1:0]      slot_tail;
  logic [OPEN_SLOTS-1:0][COUNT_W-1:0]     slot_count;
  logic [OPEN_SLOTS-1:0][TIME_W-1:0]      slot_deadline;
  logic [OPEN_SLOTS-1:0][TIME_W-1:0]      slot_tail_deadline;
  logic [OPEN_SLOTS-1:0][1:0]             slot_reason;
  logic [OPEN_SLOTS-1:0][RECORD_W-1:0]    slot_record;
  logic                                   any_match;

  assign any_match = |slot_match;

  for (genvar s = 0; s < OPEN_SLOTS; s++) begin : g_slot
    obt_slot #(
      .REASON_SIZE     (REASON_SIZE),
      .REASON_DEADLINE (REASON_DEADLINE),
      .REASON_EVICT    (REASON_EVICT)
    ) u_slot (
      .clk           (clk),
      .rst           (rst),
      .arrive        (in_valid),
      .accept        (accept),
      .next_key      (arr_key),
      .same_key      (same_key),
      .arr_key       (in_key),
      .arr_desc      (in_desc),
      .arr_deadline  (in_deadline),
      .any_match     (any_match),
      .first_free    (first_free[s]),
      .evict         (evict[s]),
      .grant         (grant[s]),
      .limit_next    (limit_next),
      .max_batch     (max_batch_q),
      .hit           (slot_hit[s]),
      .match         (slot_match[s]),
      .free          (slot_free[s]),
      .open          (slot_open[s]),
      .closing       (slot_closing[s]),
      .evicted       (slot_evicted[s]),
      .key           (slot_key[s]),
      .head          (slot_head[s]),
      .tail          (slot_tail[s]),
      .count         (slot_count[s]),
      .deadline      (slot_deadline[s]),
      .tail_deadline (slot_tail_deadline[s]),
      .reason        (slot_reason[s])
    );

    assign request[s]     = slot_closing[s] & close_ok[slot_key[s][KEY_W-1 -: CLASS_W]];
    assign slot_record[s] = {slot_reason[s], slot_count[s], slot_tail_deadline[s],
                             slot_deadline[s], slot_tail[s], slot_head[s], slot_key[s]};
  end

  // ==========================================================================
  // Free slot choice and free count
  // ==========================================================================

  logic [FREE_W-1:0] free_count;
  logic [FREE_W-1:0] free_kept;
  logic [FREE_W-1:0] free_taken;
  logic              opening;
  logic              grant_valid;

  assign first_free = slot_free & ~(prefix_or(slot_free) << 1);
  assign opening    = in_valid & ~any_match;

  // Both sums are formed ahead of the match, which only selects one.
  assign free_kept  = free_count + FREE_W'(grant_valid);
  assign free_taken = free_count - FREE_W'(!grant_valid);

  always_ff @(posedge clk) begin
    if (rst)
      free_count <= FREE_W'(OPEN_SLOTS);
    else if (opening)
      free_count <= free_taken;
    else
      free_count <= free_kept;
  end

  // Back-pressure
  // Ready for cycle t needs a free slot in t+1 for the arrival accepted in t,
  // after the arrival in the table and one accepted now have opened slots.
  logic [1:0] pending;

  assign pending = 2'(in_valid) + 2'(accept);

  always_ff @(posedge clk) begin
    if (rst)
      arr_ready <= 1'b0;
    else
      arr_ready <= free_count > FREE_W'(pending);
  end

  // ==========================================================================
  // Eviction
  // ==========================================================================

  // The victim is the first OPEN slot from a pointer that moves past each
  // victim. An arrival opens the lowest-index FREE slot, which is usually
  // the slot just evicted, so a fixed lowest-index choice would evict that
  // new one-member batch again at once and fill the records with batches
  // of one.
  logic                  evict_go;
  logic [OPEN_SLOTS-1:0] evict_above;
  logic [OPEN_SLOTS-1:0] open_above;
  logic [OPEN_SLOTS-1:0] reach_above;
  logic [OPEN_SLOTS-1:0] reach_open;
  logic                  use_above;
  logic [OPEN_SLOTS-1:0] victim;

  assign open_above  = slot_open & evict_above;
  assign reach_above = prefix_or(open_above);
  assign reach_open  = prefix_or(slot_open);
  assign use_above   = reach_above[OPEN_SLOTS-1];
  assign victim      = use_above ? (open_above & ~(reach_above << 1)) : (slot_open & ~(reach_open << 1));

  assign evict_go = (free_count < FREE_W'(EVICT_RESERVE)) & ~|slot_evicted;
  assign evict    = evict_go ? victim : '0;

  always_ff @(posedge clk) begin
    if (rst)
      evict_above <= '1;
    else if (evict_go && reach_open[OPEN_SLOTS-1])
      evict_above <= use_above ? (reach_above << 1) : (reach_open << 1);
  end

  // ==========================================================================
  // Link append
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst)
      app_valid <= 1'b0;
    else
      app_valid <= in_valid & any_match;
  end

  // Tail select
  // At most one open slot holds the arrival's key, because a slot opens
  // only when no open slot matches and a full slot closes in the next
  // cycle. The tail is therefore selected by the key alone and cleared
  // when no slot matches, which keeps the batch size compare out of the
  // wide select.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int b = 0; b < DESC_W; b++) begin
        logic [OPEN_SLOTS-1:0] column;
        for (int s = 0; s < OPEN_SLOTS; s++)
          column[s] = slot_tail[s][b];
        app_desc[b] <= any_match & |(column & slot_hit);
      end
      for (int b = 0; b < TIME_W; b++) begin
        logic [OPEN_SLOTS-1:0] column;
        for (int s = 0; s < OPEN_SLOTS; s++)
          column[s] = slot_tail_deadline[s][b];
        app_deadline[b] <= any_match & |(column & slot_hit);
      end
      app_next <= in_desc;
    end
  end

  // ==========================================================================
  // Close arbiter
  // ==========================================================================

  logic [RECORD_W-1:0] cls_record;

  close_arbiter #(
    .SLOTS (OPEN_SLOTS),
    .WIDTH (RECORD_W)
  ) u_close_arbiter (
    .clk         (clk),
    .rst         (rst),
    .request     (request),
    .grant       (grant),
    .grant_valid (grant_valid),
    .slot_record (slot_record),
    .out_valid   (cls_valid),
    .out_ready   (cls_ready),
    .out_record  (cls_record)
  );

  assign {cls_reason, cls_count, cls_tail_deadline, cls_deadline,
          cls_tail, cls_head, cls_class, cls_alg, cls_dict} = cls_record;

  // Status events
  logic closed;

  assign closed = cls_valid & cls_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_closed_size     <= 1'b0;
      ev_closed_deadline <= 1'b0;
      ev_closed_evicted  <= 1'b0;
    end else begin
      ev_closed_size     <= closed & (cls_reason == REASON_SIZE);
      ev_closed_deadline <= closed & (cls_reason == REASON_DEADLINE);
      ev_closed_evicted  <= closed & (cls_reason == REASON_EVICT);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // An accepted arrival joins or opens in the cycle after it was accepted
  property p_arrival_placed;
    @(posedge clk) disable iff (rst)
      accept |=> (any_match | (|first_free));
  endproperty

  a_arrival_placed : assert property (p_arrival_placed)
    else $error("open_batch_table: accepted arrival found no slot");

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ($onehot0(slot_match))
        else $error("open_batch_table: key open in two slots");
      assert ($onehot0(slot_hit))
        else $error("open_batch_table: arrival key held by two open slots");
      assert (free_count == FREE_W'($countones(slot_free)))
        else $error("open_batch_table: free count %0d, free slots %0d", free_count, $countones(slot_free));
    end
  end

endmodule
