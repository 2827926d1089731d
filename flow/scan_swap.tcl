# ----------------------------------------------------------------------------
# scan_swap.tcl : flops swapped for their scan twins
# ----------------------------------------------------------------------------

source flow/common.tcl

read_checkpoint $run_dir/2_pdn.def

set db       [ord::get_db]
set block    [ord::get_db_block]
set scan_en  [$block findNet scan_en]

# DFFHQNx1..3 become SDFHx1..3 of the same flavour, under the same name.
# The twin has two more pins, so the flop is made anew rather than swapped:
# CLK, D and QN keep their nets, SE joins scan_en now, and SI is wired when
# the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L)$} $master -> drive flavour]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin for [$inst getName] ($master)"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_en
  incr swapped
}

# Every flop must now be a scan flop.
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    puts "scan_swap: plain flop left: [$inst getName]"
    incr plain
  }
}
puts "scan_swap: $swapped flops swapped, $plain left"
if {$plain} {
  error "scan_swap: flops without a scan twin"
}

save_checkpoint $run_dir/3_scan_swap.def
