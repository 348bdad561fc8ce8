source flow/setup.tcl
load_stage $build/5_route.odb

# an instance may not share its name with a net in a verilog netlist, as the clock root
# buffer did on databases from before its rename
set block [ord::get_db_block]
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
