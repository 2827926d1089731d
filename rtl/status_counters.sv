// ----------------------------------------------------------------------------
// status_counters.sv : event counters and the time register
// ----------------------------------------------------------------------------

module status_counters
  import dispatcher_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  // events, one cycle each
  input  logic              ev_accepted,
  input  logic              ev_issued,
  input  logic              ev_closed_size,
  input  logic              ev_closed_deadline,
  input  logic              ev_closed_evicted,
  input  logic              ev_framing_error,
  input  logic              ev_no_engine,
  input  logic [TIME_W-1:0] now,
  // access from the ring node
  input  logic              req_valid,
  input  logic              req_write,
  input  logic [7:0]        req_addr,
  input  logic [31:0]       req_data,
  output logic              rsp_valid,
  output logic              rsp_served,
  output logic [31:0]       rsp_data,
  // time preset
  output logic              now_load,
  output logic [TIME_W-1:0] now_load_time
);

  localparam int         COUNTERS = 7;
  localparam logic [7:0] NOW_ADDR = REG_STATUS_BASE[7:0] + 8'd7;

  logic                now_write;
  logic [COUNTERS-1:0] count_write;

  assign now_write = req_valid & req_write & (req_addr == NOW_ADDR);

  for (genvar i = 0; i < COUNTERS; i++) begin : g_write
    assign count_write[i] = req_valid & req_write & (req_addr == REG_STATUS_BASE[7:0] + 8'(i));
  end

  logic [COUNTERS-1:0]       event_reg;
  logic [COUNTERS-1:0][31:0] count;
  logic [31:0]               read_value;

  // Event registers
  // The event sources are spread over the block, so each pulse is
  // registered here first and counted one cycle late.
  always_ff @(posedge clk) begin
    if (rst) begin
      event_reg <= '0;
    end else begin
      event_reg <= {ev_no_engine, ev_framing_error, ev_closed_evicted,
                    ev_closed_deadline, ev_closed_size, ev_issued,
                    ev_accepted};
    end
  end

  // Counters, in register order
  // A ring write loads the counter and drops an event of the same cycle.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_count
    always_ff @(posedge clk) begin
      if (rst) begin
        count[i] <= '0;
      end else if (count_write[i]) begin
        count[i] <= req_data;
      end else if (event_reg[i]) begin
        count[i] <= count[i] + 32'd1;
      end
    end
  end

  // Read response, one cycle after the request
  // Writes are served like reads. The node returns a write's own data.
  always_comb begin
    case (req_addr[2:0])
      3'd0:    read_value = count[0];
      3'd1:    read_value = count[1];
      3'd2:    read_value = count[2];
      3'd3:    read_value = count[3];
      3'd4:    read_value = count[4];
      3'd5:    read_value = count[5];
      3'd6:    read_value = count[6];
      default: read_value = 32'(now);
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_served <= req_addr[7:3] == REG_STATUS_BASE[7:3];
    rsp_data   <= read_value;
  end

  // Time preset, loaded into the time base in the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      now_load <= 1'b0;
    end else begin
      now_load <= now_write;
    end
  end

  always_ff @(posedge clk) begin
    if (now_write) begin
      now_load_time <= req_data[TIME_W-1:0];
    end
  end

endmodule
