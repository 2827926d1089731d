# ----------------------------------------------------------------------------
# common.sdc : drivers, loads, derates and crossings, 1.2 GHz grade
# ----------------------------------------------------------------------------

# Times in ps, capacitances in fF, as the ASAP7 libraries give them.

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# The flow sets clock_tree_built once the tree exists; sign-off sets it too.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# The issue data registers sit far from their east-edge pins. Without this
# limit the longest wires reached the pins with 400 ps edges at SS, and the
# timing models lumped those wires into the pin capacitance.
set_max_transition 150 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The macros have a typical view only, so they carry 10% either way.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------

# Registers of one clock whose names match, for the crossing exceptions.
proc registers_named {clock pattern} {
  set found {}
  foreach cell [all_registers -clock $clock -cells] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

# Every synchronizer's first stage samples a register of the other clock: a
# Gray pointer of a ring FIFO or the other side's link-up flag. The bound of
# one clk period keeps a pointer change one bit wide at its receiver, and
# hold does not apply between unrelated clocks.
foreach {source_clock target_clock} {clk ring_clk ring_clk clk} {
  set first_stages [registers_named $target_clock *meta_reg*]
  set_max_delay 833 -ignore_clock_latency -from [get_clocks $source_clock] -to $first_stages
  set_false_path -hold -from [get_clocks $source_clock] -to $first_stages
}

# FIFO words are written a whole synchronizer delay before the read pointer
# can select them, so their read path is bounded like the pointers.
foreach {source_clock target_clock} {clk ring_clk ring_clk clk} {
  set words [registers_named $source_clock *_fifo.word*]
  set_max_delay 833 -ignore_clock_latency -from $words -to [get_clocks $target_clock]
  set_false_path -hold -from $words -to [get_clocks $target_clock]
}
