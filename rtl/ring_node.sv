// ----------------------------------------------------------------------------
// ring_node.sv : one register stage of the ring daisy chain
// ----------------------------------------------------------------------------

module ring_node
  import dispatcher_pkg::*;
#(
  parameter logic [7:0] PAGE = 8'h00
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              flush,
  // upstream
  input  logic              in_valid,
  output logic              in_ready,
  input  logic [RING_W-1:0] in_frame,
  // downstream
  output logic              out_valid,
  input  logic              out_ready,
  output logic [RING_W-1:0] out_frame,
  // register access
  output logic              req_valid,
  input  logic              req_ready,
  output logic              req_write,
  output logic [7:0]        req_addr,
  output logic [31:0]       req_data,
  input  logic              rsp_valid,
  input  logic              rsp_served,
  input  logic [31:0]       rsp_data
);

  logic              valid;
  logic              pending;
  logic              waiting;
  logic              done;
  logic              stale;
  logic [RING_W-1:0] frame;

  logic              in_hit;
  logic              take_in;
  logic              take_out;
  logic              accept;
  logic              answer;
  logic              busy;

  // Handshakes
  assign in_hit    = in_frame[FRAME_ADDR_LSB+8 +: 8] == PAGE;
  assign in_ready  = ~valid & ~flush;
  assign take_in   = in_valid & in_ready;
  assign out_valid = valid & done;
  assign take_out  = out_valid & out_ready;
  assign accept    = pending & req_ready;
  assign answer    = waiting & rsp_valid;
  assign busy      = pending | waiting;

  // Frame state
  // A flush drops an idle frame at once. A frame whose access has started
  // is marked stale and dropped when its response arrives, so every
  // request is held until accepted and every response is consumed.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else if (take_in) begin
      valid <= 1'b1;
    end else if (take_out) begin
      valid <= 1'b0;
    end else if (answer && (stale || flush)) begin
      valid <= 1'b0;
    end else if (flush && !busy) begin
      valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (take_in) begin
      pending <= in_hit;
    end else if (accept) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
    end else if (accept) begin
      waiting <= 1'b1;
    end else if (answer) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else if (take_in) begin
      done <= ~in_hit;
    end else if (answer) begin
      done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stale <= 1'b0;
    end else if (take_in) begin
      stale <= 1'b0;
    end else if (flush && busy) begin
      stale <= 1'b1;
    end
  end

  // Frame word, served bit and read data
  always_ff @(posedge clk) begin
    if (take_in) begin
      frame <= in_frame;
    end else if (answer) begin
      frame[FRAME_SERVED] <= rsp_served;
      if (!frame[FRAME_WRITE] && rsp_served) begin
        frame[31:0] <= rsp_data;
      end
    end
  end

  assign out_frame = frame;
  assign req_valid = pending;
  assign req_write = frame[FRAME_WRITE];
  assign req_addr  = frame[FRAME_ADDR_LSB +: 8];
  assign req_data  = frame[31:0];

endmodule
