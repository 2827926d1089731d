// ----------------------------------------------------------------------------
// slot_deadline.sv : slot deadline compare, RTL and mutant
// ----------------------------------------------------------------------------

// The tail compare of obt_slot, once as in the RTL and once with bit 0 of
// the equality vector lost in the first pair term, as the mutant has it.
module slot_deadline_pair (
  input  logic [23:0] tail_deadline,
  input  logic [23:0] deadline,
  output logic [23:0] next_original,
  output logic [23:0] next_mutant,
  output logic        within
);
  localparam int TIME_W = 24;

  function automatic logic sign_clear(input logic [TIME_W-1:0] a, input logic [TIME_W-1:0] b, input logic mutate);
    logic [TIME_W-2:0] greater;
    logic [TIME_W-2:0] equal;
    greater = a[TIME_W-2:0] & ~b[TIME_W-2:0];
    equal   = ~(a[TIME_W-2:0] ^ b[TIME_W-2:0]);
    for (int span = 1; span < TIME_W - 1; span = span * 2) begin
      for (int low = 0; low + span < TIME_W - 1; low = low + 2 * span) begin
        greater[low] = greater[low + span] | (equal[low + span] & greater[low]);
        if (mutate && span == 1 && low == 0)
          equal[low] = equal[low + span] & 1'b0;
        else
          equal[low] = equal[low + span] & equal[low];
      end
    end
    sign_clear = a[TIME_W-1] ^ b[TIME_W-1] ^ (greater[0] | equal[0]);
  endfunction

  // the two deadlines of a batch lie less than 2^23 apart (specification, section 6.1)
  assign within = 24'(tail_deadline - deadline) != 24'h80_0000;

  // load_new low: the deadline register keeps its value or takes the tail's
  assign next_original = ~sign_clear(tail_deadline, deadline, 1'b0) ? tail_deadline : deadline;
  assign next_mutant   = ~sign_clear(tail_deadline, deadline, 1'b1) ? tail_deadline : deadline;
endmodule
