// ----------------------------------------------------------------------------
// dispatcher_tb_slots.sv : testbench at a chosen open-slot count
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module dispatcher_tb_slots #(parameter int SLOTS = 16);

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         sq_valid;
  logic         sq_ready;
  logic [255:0] sq_data;
  logic         sq_last;
  logic         iss_valid;
  logic [2:0]   iss_engine;
  logic [255:0] iss_data;
  logic         iss_beat;
  logic         iss_batch_end;
  logic [1:0]   iss_class;
  logic [23:0]  iss_deadline;
  logic [7:0]   crd_return;
  logic         ring_in_valid;
  logic         ring_in_ready;
  logic [63:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_ready;
  logic [63:0]  ring_out_data;
  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  initial $display("SUMMARY slots: OPEN_SLOTS = %0d", SLOTS);

  dispatcher #(.OPEN_SLOTS(SLOTS)) dut (.*);

  dispatcher_env env (.*);

endmodule
