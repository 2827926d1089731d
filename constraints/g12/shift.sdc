# ----------------------------------------------------------------------------
# shift.sdc : scan shift mode constraints, 1.2 GHz grade
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks, both from the tester
# ----------------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 27  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks ring_clk]

source constraints/g12/common.sdc

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# Shift holds scan_en high, which also opens every clock gate by its test pin.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port budgets, half the tester period on every port
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_side  [at_mean_arrival clk]
set ring_side [at_mean_arrival ring_clk]

set clk_in   [get_ports {sq_valid sq_data[*] sq_last crd_return[*] rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set clk_out  [get_ports {sq_ready iss_valid iss_engine[*] iss_data[*] iss_beat iss_batch_end iss_class[*] iss_deadline[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set ring_in  [get_ports {ring_in_valid ring_in_data[*] ring_out_ready ring_rst_n scan_in[16]}]
set ring_out [get_ports {ring_in_ready ring_out_valid ring_out_data[*] scan_out[16]}]

set_input_delay  {*}$clk_side  -max 5000 $clk_in
set_input_delay  {*}$clk_side  -min 0    $clk_in
set_output_delay {*}$clk_side  -max 5000 $clk_out
set_output_delay {*}$clk_side  -min 0    $clk_out
set_input_delay  {*}$ring_side -max 5000 $ring_in
set_input_delay  {*}$ring_side -min 0    $ring_in
set_output_delay {*}$ring_side -max 5000 $ring_out
set_output_delay {*}$ring_side -min 0    $ring_out
