// ----------------------------------------------------------------------------
// head_buffer.sv : sorted front entries of one class
// ----------------------------------------------------------------------------

module head_buffer
  import dispatcher_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              heap_phase,

  input  logic                              close_valid,
  input  logic [TIME_W-1:0]                 close_deadline,
  input  logic [REC_W-1:0]                  close_index,
  input  logic [REC_DICT_LSB+DICT_W-1:0]    close_record,

  input  logic                              pop,
  input  logic [REC_W-1:0]                  pop_index,

  input  logic [7:0]                        heap_count,
  output logic                              heap_valid,
  output logic                              heap_insert,
  output logic                              heap_pop,
  output logic [TIME_W-1:0]                 heap_insert_deadline,
  output logic [REC_W-1:0]                  heap_insert_index,
  input  logic [TIME_W-1:0]                 heap_pop_deadline,
  input  logic [REC_W-1:0]                  heap_pop_index,
  output logic                              heap_room,

  output logic                              read_request,
  output logic [REC_W-1:0]                  read_index,
  input  logic                              read_grant,
  input  logic                              fill_valid,
  input  logic [REC_W-1:0]                  fill_index,
  input  logic [REC_DICT_LSB+DICT_W-1:0]    fill_record,

  output logic                              front_valid,
  output logic                              front_busy,
  output logic [TIME_W-1:0]                 front_deadline,
  output logic [REC_W-1:0]                  front_index,
  output logic [REC_DICT_LSB+DICT_W-1:0]    front_record,
  output logic [ALGORITHMS-1:0]             front_alg_hot,
  output logic [MAX_BATCH-1:0]              front_size_hot
);

  localparam int DEPTH    = HEAD_DEPTH;
  localparam int RECORD_W = REC_DICT_LSB + DICT_W;

  // Signed 24-bit difference, a earlier than b
  // The sign is the top bits' difference and the borrow out of the lower
  // bits, formed as a compare tree of bit pairs.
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

  function automatic logic [ALGORITHMS-1:0] alg_hot(input logic [REC_DICT_LSB+DICT_W-1:0] value);
    return ALGORITHMS'(1) << value[REC_DICT_LSB-1:REC_ALG_LSB];
  endfunction

  function automatic logic [MAX_BATCH-1:0] size_hot(input logic [REC_DICT_LSB+DICT_W-1:0] value);
    return MAX_BATCH'(1) << value[REC_ALG_LSB-1:REC_COUNT_LSB];
  endfunction

  // Entries, sorted, valid from slot 0 up
  // An entry taken from the heap waits for its record from the macro.
  logic [DEPTH-1:0]     valid;
  logic [DEPTH-1:0]     waiting;
  logic [DEPTH-1:0]     asked;
  logic [TIME_W-1:0]    deadline [DEPTH];
  logic [REC_W-1:0]     index    [DEPTH];
  logic [RECORD_W-1:0]  record   [DEPTH];

  // Entry waiting for a heap start
  logic                 pending_valid;
  logic [TIME_W-1:0]    pending_deadline;
  logic [REC_W-1:0]     pending_index;

  logic [DEPTH-1:0]     fill_hit;
  logic [DEPTH-1:0]     ask;
  logic [DEPTH-1:0]     filled_waiting;
  logic [DEPTH-1:0]     filled_asked;
  logic [RECORD_W-1:0]  filled_record [DEPTH];

  logic                 pop_first;
  logic                 pop_second;

  logic [DEPTH-1:0]     shifted_valid;
  logic [DEPTH-1:0]     shifted_waiting;
  logic [DEPTH-1:0]     shifted_asked;
  logic [TIME_W-1:0]    shifted_deadline [DEPTH];
  logic [REC_W-1:0]     shifted_index    [DEPTH];
  logic [RECORD_W-1:0]  shifted_record   [DEPTH];

  logic [DEPTH-1:0]     shift;
  logic [DEPTH-1:0]     close_before;
  logic [DEPTH-1:0]     close_earlier;
  logic [DEPTH-1:0]     close_slot;
  logic                 heap_empty;
  logic                 refill;
  logic                 to_buffer;
  logic                 to_heap;
  logic                 displace;
  logic [DEPTH-1:0]     append_slot;

  logic [DEPTH-1:0]     next_valid;
  logic [DEPTH-1:0]     next_waiting;
  logic [DEPTH-1:0]     next_asked;
  logic [TIME_W-1:0]    next_deadline [DEPTH];
  logic [REC_W-1:0]     next_index    [DEPTH];
  logic [RECORD_W-1:0]  next_record   [DEPTH];

  // Record reads
  // Each waiting entry asks once, lowest slot first. The data is matched by
  // record index, so an entry that moved or left meanwhile is still served
  // or the data is dropped.
  always_comb begin
    ask = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (valid[i] & waiting[i] & ~asked[i]) begin
        ask    = '0;
        ask[i] = 1'b1;
      end
    end
  end

  always_comb begin
    read_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (ask[i])
        read_index = index[i];
    end
  end

  assign read_request = |ask;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      fill_hit[i]       = valid[i] & waiting[i] & fill_valid & (index[i] == fill_index);
      filled_waiting[i] = waiting[i] & ~fill_hit[i];
      filled_asked[i]   = asked[i] | (read_grant & ask[i]);
      filled_record[i]  = fill_hit[i] ? fill_record : record[i];
    end
  end

  // Issue pop
  // The pop names the record its decision saw. A close placed ahead of that
  // entry between decision and pop has moved it to slot 1, so slot 0 stays.
  assign pop_first  = pop & valid[0] & (index[0] == pop_index);
  assign pop_second = pop & ~pop_first;

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      shift[i] = (i == 0) ? pop_first : (pop && i < DEPTH - 1);
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (shift[i]) begin
        shifted_valid[i]    = valid[i+1];
        shifted_waiting[i]  = filled_waiting[i+1];
        shifted_asked[i]    = filled_asked[i+1];
        shifted_deadline[i] = deadline[i+1];
        shifted_index[i]    = index[i+1];
        shifted_record[i]   = filled_record[i+1];
      end else begin
        shifted_valid[i]    = valid[i] & ~((i == 0) ? pop_first : pop);
        shifted_waiting[i]  = filled_waiting[i];
        shifted_asked[i]    = filled_asked[i];
        shifted_deadline[i] = deadline[i];
        shifted_index[i]    = index[i];
        shifted_record[i]   = filled_record[i];
      end
    end
  end

  // Heap start, in heap phase only
  // The waiting insert always goes at the first start. A refill is asked
  // for from the count before this cycle's pop.
  assign heap_empty = (heap_count == '0) & ~pending_valid;
  assign refill     = heap_phase & ~valid[DEPTH-1] & ~heap_empty;

  assign heap_valid           = heap_phase & (pending_valid | refill);
  assign heap_insert          = pending_valid;
  assign heap_pop             = refill;
  assign heap_insert_deadline = pending_deadline;
  assign heap_insert_index    = pending_index;

  assign heap_room = pending_valid ? (heap_count < 8'(HEAP_ENTRIES - 1)) : (heap_count < 8'(HEAP_ENTRIES));

  // Close placement
  // A close goes into the buffer ahead of the first later entry, or at the
  // end while the heap is empty. Otherwise it goes to the heap. The close
  // is compared with every entry before the pop shift, which then picks
  // the result of the entry that lands in each slot.
  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      close_before[i] = earlier(close_deadline, deadline[i]);
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (shift[i])
        close_earlier[i] = shifted_valid[i] & close_before[(i + 1) % DEPTH];
      else
        close_earlier[i] = shifted_valid[i] & close_before[i];
      close_slot[i] = ~shifted_valid[i] | close_earlier[i];
    end
  end

  assign to_buffer = close_valid & ((|close_earlier) | (~shifted_valid[DEPTH-1] & heap_empty));
  assign to_heap   = close_valid & ~to_buffer;
  assign displace  = to_buffer & shifted_valid[DEPTH-1];

  // Refill goes behind the last entry
  always_comb begin
    append_slot[0] = ~shifted_valid[0];
    for (int i = 1; i < DEPTH; i++)
      append_slot[i] = ~shifted_valid[i] & shifted_valid[i-1];
  end

  // Next entries
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      next_valid[i]    = shifted_valid[i];
      next_waiting[i]  = shifted_waiting[i];
      next_asked[i]    = shifted_asked[i];
      next_deadline[i] = shifted_deadline[i];
      next_index[i]    = shifted_index[i];
      next_record[i]   = shifted_record[i];

      if (to_buffer && close_slot[i]) begin
        if (i > 0 && close_slot[i-1]) begin
          next_valid[i]    = shifted_valid[i-1];
          next_waiting[i]  = shifted_waiting[i-1];
          next_asked[i]    = shifted_asked[i-1];
          next_deadline[i] = shifted_deadline[i-1];
          next_index[i]    = shifted_index[i-1];
          next_record[i]   = shifted_record[i-1];
        end else begin
          next_valid[i]    = 1'b1;
          next_waiting[i]  = 1'b0;
          next_asked[i]    = 1'b0;
          next_deadline[i] = close_deadline;
          next_index[i]    = close_index;
          next_record[i]   = close_record;
        end
      end

      if (refill && append_slot[i]) begin
        next_valid[i]    = 1'b1;
        next_waiting[i]  = 1'b1;
        next_asked[i]    = 1'b0;
        next_deadline[i] = heap_pop_deadline;
        next_index[i]    = heap_pop_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid   <= '0;
      waiting <= '0;
      asked   <= '0;
    end else begin
      valid   <= next_valid;
      waiting <= next_waiting;
      asked   <= next_asked;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      deadline[i] <= next_deadline[i];
      index[i]    <= next_index[i];
      record[i]   <= next_record[i];
    end
  end

  // Heap insert in waiting
  // It is written only in close cycles and taken at the next heap start,
  // which is always the following cycle.
  always_ff @(posedge clk) begin
    if (rst)
      pending_valid <= 1'b0;
    else if (to_heap || displace)
      pending_valid <= 1'b1;
    else if (heap_valid)
      pending_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (to_heap) begin
      pending_deadline <= close_deadline;
      pending_index    <= close_index;
    end else if (displace) begin
      pending_deadline <= shifted_deadline[DEPTH-1];
      pending_index    <= shifted_index[DEPTH-1];
    end
  end

  // Front decodes
  // Slot 0's ready flag, algorithm and size are registered beside the entry
  // for the issue decision. The decodes are taken on each source of slot 0
  // ahead of the shift and close selects, which stay off the decode.
  logic                   front_close;
  logic [ALGORITHMS-1:0]  fill_alg_hot;
  logic [MAX_BATCH-1:0]   fill_size_hot;
  logic [ALGORITHMS-1:0]  kept_alg_hot;
  logic [MAX_BATCH-1:0]   kept_size_hot;

  assign front_close = to_buffer & close_slot[0];

  assign fill_alg_hot  = alg_hot(fill_record);
  assign fill_size_hot = size_hot(fill_record);

  always_comb begin
    if (pop_first) begin
      kept_alg_hot  = fill_hit[1] ? fill_alg_hot : alg_hot(record[1]);
      kept_size_hot = fill_hit[1] ? fill_size_hot : size_hot(record[1]);
    end else begin
      kept_alg_hot  = fill_hit[0] ? fill_alg_hot : alg_hot(record[0]);
      kept_size_hot = fill_hit[0] ? fill_size_hot : size_hot(record[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      front_valid <= 1'b0;
    else
      front_valid <= next_valid[0] & ~next_waiting[0];
  end

  always_ff @(posedge clk) begin
    front_alg_hot  <= front_close ? alg_hot(close_record) : kept_alg_hot;
    front_size_hot <= front_close ? size_hot(close_record) : kept_size_hot;
  end

  // Front
  assign front_deadline = deadline[0];
  assign front_index    = index[0];
  assign front_record   = record[0];

  // Class holds a batch whose front is not known yet
  assign front_busy = ~front_valid & (valid[0] | pending_valid | (heap_count != '0));

  // Checks
  pop_names_front : assert property (@(posedge clk) disable iff (rst)
    pop |-> (front_valid & pop_first) | (valid[1] & ~waiting[1] & pop_second & (index[1] == pop_index)));
  close_not_in_heap_phase : assert property (@(posedge clk) disable iff (rst)
    close_valid |-> ~heap_phase & ~pending_valid);

endmodule
