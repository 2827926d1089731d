# ----------------------------------------------------------------------------
# func.sdc : functional mode constraints, 1.2 GHz grade
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 833  [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

set_clock_uncertainty -setup 27  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks ring_clk]

source constraints/g12/common.sdc

# ----------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_side  [at_mean_arrival clk]
set ring_side [at_mean_arrival ring_clk]

# Ingress (west)
set sq_in  [get_ports {sq_valid sq_data[*] sq_last}]
set sq_out [get_ports sq_ready]
set_input_delay  {*}$clk_side -max 542 $sq_in
set_input_delay  {*}$clk_side -min 0   $sq_in
set_output_delay {*}$clk_side -max 542 $sq_out
set_output_delay {*}$clk_side -min 0   $sq_out

# Issue and credit (east)
set iss_out [get_ports {iss_valid iss_engine[*] iss_data[*] iss_beat iss_batch_end iss_class[*] iss_deadline[*]}]
set crd_in  [get_ports {crd_return[*]}]
set_input_delay  {*}$clk_side -max 376 $crd_in
set_input_delay  {*}$clk_side -min 0   $crd_in
set_output_delay {*}$clk_side -max 376 $iss_out
set_output_delay {*}$clk_side -min 0   $iss_out

# Ring port (south), on ring_clk
set ring_in  [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_out [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_side -max 2500 $ring_in
set_input_delay  {*}$ring_side -min 0    $ring_in
set_output_delay {*}$ring_side -max 2500 $ring_out
set_output_delay {*}$ring_side -min 0    $ring_out

# Resets and scan, half their clock. Chain 16 runs on ring_clk.
set clk_test_in   [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set clk_test_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set ring_test_in  [get_ports {ring_rst_n scan_in[16]}]
set ring_test_out [get_ports {scan_out[16]}]
set_input_delay  {*}$clk_side  -max 416.5 $clk_test_in
set_input_delay  {*}$clk_side  -min 0     $clk_test_in
set_output_delay {*}$clk_side  -max 416.5 $clk_test_out
set_output_delay {*}$clk_side  -min 0     $clk_test_out
set_input_delay  {*}$ring_side -max 2500  $ring_test_in
set_input_delay  {*}$ring_side -min 0     $ring_test_in
set_output_delay {*}$ring_side -max 2500  $ring_test_out
set_output_delay {*}$ring_side -min 0     $ring_test_out

# scan_en is timed on clk and also reaches the ring_clk scan flops, where
# it is static in this mode. That crossing is bounded like the others.
set_max_delay 833 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks ring_clk]
