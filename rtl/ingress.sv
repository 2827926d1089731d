// ----------------------------------------------------------------------------
// ingress.sv : ingress port, skid buffer, framing and store write stream
// ----------------------------------------------------------------------------

module ingress
  import dispatcher_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                phase,
  input  logic                init_done,
  input  logic [CLASSES-1:0][TIME_W-1:0] class_time,

  // ingress port
  input  logic                sq_valid,
  output logic                sq_ready,
  input  logic [BEAT_W-1:0]   sq_data,
  input  logic                sq_last,

  // descriptor allocation
  input  logic                alloc_valid,
  input  logic [DESC_W-1:0]   alloc_index,
  output logic                alloc_take,

  // header and descriptor to the classifier
  output logic                hdr_valid,
  output logic [TENANT_W-1:0] hdr_tenant,
  output logic [CLASS_W-1:0]  hdr_class,
  output logic [ALG_W-1:0]    hdr_alg,
  output logic [DICT_W-1:0]   hdr_dict,
  output logic                desc_valid,
  output logic [DESC_W-1:0]   desc_index,
  output logic [TIME_W-1:0]   desc_time,
  input  logic                desc_ready,
  output logic                index_wait,

  // store write stream
  output logic                st_wr_valid,
  output logic [DESC_W-1:0]   st_wr_index,
  output logic                st_wr_beat,
  output logic [BEAT_W-1:0]   st_wr_data,

  // status events
  output logic                ev_accepted,
  output logic                ev_framing_error
);

  localparam int DEPTH = 3;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  // The inputs go straight into flops without reset, because a reset gate
  // would sit on the port. A beat is taken only when the ready flop was high.
  logic              port_valid;
  logic              port_last;
  logic [BEAT_W-1:0] port_data;
  logic              ready_q;
  logic              ready_seen;

  always_ff @(posedge clk) begin
    port_valid <= sq_valid;
    port_last <= sq_last;
    port_data <= sq_data;
  end

  assign sq_ready = ready_q;

  logic beat_in;

  assign beat_in = port_valid & ready_seen;

  // ==========================================================================
  // Framing and stamp time at the port
  // ==========================================================================

  // Framing is settled here, in pin order. A stray beat 1 is dropped at
  // once, and a beat 0 that replaces one still queued overwrites it in
  // place. One that replaces a beat 0 already moved on waits for the next
  // beat 0 phase, one cycle that the join bound still covers.
  logic               port_expect;
  logic [CLASS_W-1:0] port_class;
  logic [TIME_W-1:0]  port_time;
  logic               stray;
  logic               replace;
  logic               enter;

  assign stray = beat_in & port_last & ~port_expect;
  assign replace = beat_in & ~port_last & port_expect;
  assign enter = beat_in & ~stray;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_expect <= 1'b0;
      port_class <= '0;
    end
    else if (beat_in) begin
      port_expect <= ~port_last;
      if (!port_last) begin
        port_class <= port_data[HDR_CLASS_LSB +: CLASS_W];
      end
    end
  end

  // The deadline counts from the class time of the cycle in which beat 1
  // sits in the port flops, however long the descriptor waits after it
  assign port_time = class_time[port_class];

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  // Two entries hold the beats in flight behind the registered ready, and a
  // third holds a beat for one cycle until its bank phase comes round
  logic [BEAT_W-1:0] queue_data [DEPTH];
  logic [TIME_W-1:0] queue_time [DEPTH];
  logic [DEPTH-1:0]  queue_last;
  logic [1:0]        queue_head;
  logic [1:0]        queue_tail;
  logic [1:0]        queue_newest;
  logic [1:0]        queue_count;
  logic              queue_empty;

  assign queue_empty = (queue_count == 2'd0);
  assign queue_newest = (queue_tail == 2'd0) ? 2'(DEPTH - 1) : queue_tail - 2'd1;

  logic              src_valid;
  logic              src_last;
  logic [BEAT_W-1:0] src_data;
  logic [TIME_W-1:0] src_time;

  assign src_valid = queue_empty ? enter : 1'b1;
  assign src_last = queue_empty ? port_last : queue_last[queue_head];
  assign src_data = queue_empty ? port_data : queue_data[queue_head];
  assign src_time = queue_empty ? port_time : queue_time[queue_head];

  // ==========================================================================
  // Framing and phase alignment
  // ==========================================================================

  // A beat moves on only in the cycle before its phase: beat 0 is presented
  // to the store in even cycles and beat 1 in odd cycles
  logic              expect_beat1;
  logic              spare_valid;
  logic [DESC_W-1:0] spare_index;
  logic [DESC_W-1:0] current_index;
  logic              phase_ok;
  logic              move_beat0;
  logic              move_beat1;
  logic              move;

  assign phase_ok = (phase != src_last);
  assign move_beat0 = src_valid & ~src_last & phase_ok & (expect_beat1 | spare_valid);
  assign move_beat1 = src_valid & src_last & phase_ok & desc_ready;
  assign move = move_beat0 | move_beat1;

  // Index wait, for the join latency check
  assign index_wait = src_valid & ~src_last & phase_ok & ~expect_beat1 & ~spare_valid;

  // Queue update
  // A replacing beat 0 overwrites the newest entry unless that entry leaves
  // in this cycle, when it is pushed and replaces it further on.
  logic       push;
  logic       pop;
  logic       overwrite;
  logic [1:0] count_next;

  assign pop = ~queue_empty & move;
  assign overwrite = replace & ~queue_empty & ~(pop & (queue_count == 2'd1));
  assign push = enter & ~overwrite & (~queue_empty | ~move);
  assign count_next = queue_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 2'd0;
    end
    else begin
      if (pop) begin
        queue_head <= (queue_head == 2'(DEPTH - 1)) ? 2'd0 : queue_head + 2'd1;
      end
      if (push) begin
        queue_tail <= (queue_tail == 2'(DEPTH - 1)) ? 2'd0 : queue_tail + 2'd1;
      end
      queue_count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if ((push && queue_tail == 2'(i)) || (overwrite && queue_newest == 2'(i))) begin
        queue_data[i] <= port_data;
        queue_last[i] <= port_last;
        queue_time[i] <= port_time;
      end
    end
  end

  // Ready
  // Raised only when the queue can take both the beat that may be in the
  // port flops and one more, so no beat is lost while ready is still high
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      ready_seen <= 1'b0;
    end
    else begin
      ready_q <= init_done & ({1'b0, count_next} + {2'b0, ready_q} <= 3'(DEPTH - 1));
      ready_seen <= ready_q;
    end
  end

  // ==========================================================================
  // Descriptor index
  // ==========================================================================

  // One index is taken ahead, so beat 0 never waits for the allocator. A
  // beat 0 that replaces a pending one keeps the pending index.
  assign alloc_take = alloc_valid & ~spare_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
      expect_beat1 <= 1'b0;
    end
    else begin
      if (alloc_take) begin
        spare_valid <= 1'b1;
      end
      else if (move_beat0 && !expect_beat1) begin
        spare_valid <= 1'b0;
      end
      if (move_beat0) begin
        expect_beat1 <= 1'b1;
      end
      else if (move_beat1) begin
        expect_beat1 <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_take) begin
      spare_index <= alloc_index;
    end
    if (move_beat0 && !expect_beat1) begin
      current_index <= spare_index;
    end
  end

  // ==========================================================================
  // Write stream register
  // ==========================================================================

  logic              out_valid;
  logic              out_beat;
  logic [DESC_W-1:0] out_index;
  logic [BEAT_W-1:0] out_data;
  logic [TIME_W-1:0] out_time;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      ev_accepted <= 1'b0;
      ev_framing_error <= 1'b0;
    end
    else begin
      out_valid <= move;
      ev_accepted <= move_beat1;
      ev_framing_error <= stray | replace;
    end
  end

  always_ff @(posedge clk) begin
    out_beat <= src_last;
    out_index <= (move_beat0 && !expect_beat1) ? spare_index : current_index;
    if (move) begin
      out_data <= src_data;
    end
    if (move_beat1) begin
      out_time <= src_time;
    end
  end

  assign st_wr_valid = out_valid;
  assign st_wr_index = out_index;
  assign st_wr_beat = out_beat;
  assign st_wr_data = out_data;

  // The header leaves as beat 0 moves, one cycle ahead of the store write,
  // so the budget read completes before the deadline sum
  assign hdr_valid = move_beat0;
  assign hdr_tenant = src_data[HDR_TENANT_LSB +: TENANT_W];
  assign hdr_class = src_data[HDR_CLASS_LSB +: CLASS_W];
  assign hdr_alg = src_data[HDR_ALG_LSB +: ALG_W];
  assign hdr_dict = src_data[HDR_DICT_LSB +: DICT_W];
  assign desc_valid = out_valid & out_beat;
  assign desc_index = out_index;
  assign desc_time = out_time;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && !pop && queue_count == 2'(DEPTH)))
        else $error("ingress skid buffer overflow");
      assert (!(out_valid && out_beat != phase))
        else $error("store write out of phase");
      assert (!(move_beat1 && !expect_beat1))
        else $error("ingress beat 1 without a pending beat 0");
      assert (!(overwrite && queue_last[queue_newest]))
        else $error("ingress replaced a queued beat 1");
    end
  end

endmodule
