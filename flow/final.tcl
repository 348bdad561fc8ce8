source flow/setup.tcl
load_stage $build/5_3_eco.odb

# names that the clock tree and its builder made: brackets outside a bus index are escaped differently by the
# extractor and the timer, which left 158 clock nets unannotated, and an instance may not
# share its name with a net in a verilog netlist
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[regexp {^(clock|clknet|clkbuf)_[^/]*[][]} [$net getName]] && [string first / [$net getName]] < 0} {
    $net rename [regsub -all {\\?[][]} [$net getName] _]
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^(clock|clknet|clkbuf)_[^/]*[][]} [$inst getName]] && [string first / [$inst getName]] < 0} {
    $inst rename [regsub -all {\\?[][]} [$inst getName] _]
  }
}
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename [$inst getName]_cell
  }
}

# supplies of the fillers and diodes added during routing
global_connect
check_placement -verbose

write_db $build/6_final.odb

# stream-out view, read by flow/gds.py with the same libraries
write_def $build/6_final.def
set lef_list [open $build/6_final_lefs.txt w]
puts $lef_list [join $lefs "\n"]
close $lef_list
