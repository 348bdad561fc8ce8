source flow/setup.tcl
load_stage $build/5_3_eco.odb

# supplies of the fillers and diodes added during routing
global_connect
check_placement -verbose

write_db $build/6_final.odb

# stream-out view, read by flow/gds.py with the same libraries
write_def $build/6_final.def
set lef_list [open $build/6_final_lefs.txt w]
puts $lef_list [join $lefs "\n"]
close $lef_list
