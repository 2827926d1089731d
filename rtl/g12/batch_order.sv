// ----------------------------------------------------------------------------
// batch_order.sv : closed-batch records and per-class deadline order
// ----------------------------------------------------------------------------

module batch_order
  import dispatcher_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,

  input  logic                                cls_valid,
  output logic                                cls_ready,
  input  logic [CLASS_W-1:0]                  cls_class,
  input  logic [TIME_W-1:0]                   cls_deadline,
  input  logic [DESC_W-1:0]                   cls_head,
  input  logic [COUNT_W-1:0]                  cls_count,
  input  logic [ALG_W-1:0]                    cls_alg,
  input  logic [DICT_W-1:0]                   cls_dict,
  output logic [CLASSES-1:0]                  close_ok,

  output logic [CLASSES-1:0]                  front_valid,
  output logic [CLASSES-1:0]                  front_busy,
  output logic [CLASSES-1:0][REC_W-1:0]       front_index,
  output logic [CLASSES-1:0][TIME_W-1:0]      front_deadline,
  output logic [CLASSES-1:0][DESC_W-1:0]      front_head,
  output logic [CLASSES-1:0][COUNT_W-1:0]     front_count,
  output logic [CLASSES-1:0][ALGORITHMS-1:0]  front_alg_hot,
  output logic [CLASSES-1:0][MAX_BATCH-1:0]   front_size_hot,
  output logic [CLASSES-1:0][DICT_W-1:0]      front_dict,

  input  logic                                pop_valid,
  input  logic [CLASS_W-1:0]                  pop_class,
  input  logic [REC_W-1:0]                    pop_index
);

  localparam int RECORD_W = REC_DICT_LSB + DICT_W;
  localparam int GROUPS   = RECORDS / 16;

  // Macro phase
  // Records are written in write cycles and read in the others. Closes are
  // taken the cycle before a write cycle, heaps start in read cycles.
  logic write_phase;

  always_ff @(posedge clk) begin
    if (rst)
      write_phase <= 1'b0;
    else
      write_phase <= ~write_phase;
  end

  // ==========================================================================
  // Record index free list
  // ==========================================================================

  logic [RECORDS-1:0]   free;
  logic                 alloc_valid;
  logic [REC_W-1:0]     alloc_index;
  logic [GROUPS-1:0]    group_free;
  logic [3:0]           first_group;
  logic [15:0]          group_bits;
  logic [3:0]           first_bit;
  logic [REC_W-1:0]     next_free;
  logic                 accept;
  logic                 release_record;
  logic [REC_W-1:0]     release_index;

  always_comb begin
    for (int g = 0; g < GROUPS; g++)
      group_free[g] = |free[g*16 +: 16];
  end

  always_comb begin
    first_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_free[g])
        first_group = 4'(g);
    end
  end

  assign group_bits = free[first_group*16 +: 16];

  always_comb begin
    first_bit = '0;
    for (int b = 15; b >= 0; b--) begin
      if (group_bits[b])
        first_bit = 4'(b);
    end
  end

  assign next_free = {first_group, first_bit};

  // The next index is held ready, so a close takes it at once
  always_ff @(posedge clk) begin
    if (rst) begin
      free        <= {{(RECORDS - 1){1'b1}}, 1'b0};
      alloc_valid <= 1'b1;
      alloc_index <= '0;
    end else begin
      if (accept || !alloc_valid) begin
        alloc_valid <= |group_free;
        alloc_index <= next_free;
        if (|group_free)
          free[next_free] <= 1'b0;
      end
      if (release_record)
        free[release_index] <= 1'b1;
    end
  end

  // ==========================================================================
  // Close input and record write
  // ==========================================================================

  logic                   heap_room [CLASSES];
  logic                   close_valid;
  logic [CLASS_W-1:0]     close_class;
  logic [TIME_W-1:0]      close_deadline;
  logic [REC_W-1:0]       close_index;
  logic [RECORD_W-1:0]    close_record;

  always_comb begin
    for (int c = 0; c < CLASSES; c++)
      close_ok[c] = alloc_valid & heap_room[c];
  end

  assign cls_ready = ~write_phase & close_ok[cls_class];
  assign accept    = cls_valid & cls_ready;

  always_ff @(posedge clk) begin
    if (rst)
      close_valid <= 1'b0;
    else
      close_valid <= accept;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      close_class    <= cls_class;
      close_deadline <= cls_deadline;
      close_index    <= alloc_index;
      close_record   <= {cls_dict, cls_alg, 3'(cls_count - COUNT_W'(1)), cls_head};
    end
  end

  // ==========================================================================
  // Record reads
  // ==========================================================================

  logic [CLASSES-1:0]   read_request;
  logic [REC_W-1:0]     read_index [CLASSES];
  logic [CLASSES-1:0]   read_grant;
  logic [REC_W-1:0]     granted_index;
  logic                 fill_valid;
  logic [REC_W-1:0]     fill_index;
  logic [63:0]          record_rdata;

  // Class 0 first, as at issue
  always_comb begin
    read_grant    = '0;
    granted_index = '0;
    for (int c = CLASSES - 1; c >= 0; c--) begin
      if (!write_phase && read_request[c]) begin
        read_grant    = '0;
        read_grant[c] = 1'b1;
        granted_index = read_index[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      fill_valid <= 1'b0;
    else
      fill_valid <= |read_grant;
  end

  always_ff @(posedge clk) begin
    if (|read_grant)
      fill_index <= granted_index;
  end

  sram_record u_record (
    .clk   (clk),
    .ce    (close_valid | (|read_grant)),
    .we    (close_valid),
    .addr  (close_valid ? close_index : granted_index),
    .wdata (64'(close_record)),
    .rdata (record_rdata)
  );

  // ==========================================================================
  // Classes
  // ==========================================================================

  logic [RECORD_W-1:0]  front_record [CLASSES];

  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    logic               heap_valid;
    logic               heap_insert;
    logic               heap_pop;
    logic [TIME_W-1:0]  heap_insert_deadline;
    logic [REC_W-1:0]   heap_insert_index;
    logic [TIME_W-1:0]  heap_pop_deadline;
    logic [REC_W-1:0]   heap_pop_index;
    logic [7:0]         heap_count;

    head_buffer u_buffer (
      .clk                  (clk),
      .rst                  (rst),
      .heap_phase           (~write_phase),
      .close_valid          (close_valid && close_class == CLASS_W'(c)),
      .close_deadline       (close_deadline),
      .close_index          (close_index),
      .close_record         (close_record),
      .pop                  (pop_valid && pop_class == CLASS_W'(c)),
      .pop_index            (pop_index),
      .heap_count           (heap_count),
      .heap_valid           (heap_valid),
      .heap_insert          (heap_insert),
      .heap_pop             (heap_pop),
      .heap_insert_deadline (heap_insert_deadline),
      .heap_insert_index    (heap_insert_index),
      .heap_pop_deadline    (heap_pop_deadline),
      .heap_pop_index       (heap_pop_index),
      .heap_room            (heap_room[c]),
      .read_request         (read_request[c]),
      .read_index           (read_index[c]),
      .read_grant           (read_grant[c]),
      .fill_valid           (fill_valid),
      .fill_index           (fill_index),
      .fill_record          (record_rdata[RECORD_W-1:0]),
      .front_valid          (front_valid[c]),
      .front_busy           (front_busy[c]),
      .front_deadline       (front_deadline[c]),
      .front_index          (front_index[c]),
      .front_record         (front_record[c]),
      .front_alg_hot        (front_alg_hot[c]),
      .front_size_hot       (front_size_hot[c])
    );

    deadline_heap u_heap (
      .clk             (clk),
      .rst             (rst),
      .op_valid        (heap_valid),
      .op_insert       (heap_insert),
      .op_pop          (heap_pop),
      .insert_deadline (heap_insert_deadline),
      .insert_record   (heap_insert_index),
      .pop_deadline    (heap_pop_deadline),
      .pop_record      (heap_pop_index),
      .count           (heap_count)
    );

    assign front_head[c]  = front_record[c][REC_COUNT_LSB-1:REC_HEAD_LSB];
    assign front_count[c] = COUNT_W'(front_record[c][REC_ALG_LSB-1:REC_COUNT_LSB]) + COUNT_W'(1);
    assign front_dict[c]  = front_record[c][RECORD_W-1:REC_DICT_LSB];
  end

  // Issue pop frees the record index
  assign release_record = pop_valid;
  assign release_index  = pop_index;

  // Checks
  released_index_was_taken : assert property (@(posedge clk) disable iff (rst)
    release_record |-> ~free[release_index]);

endmodule
