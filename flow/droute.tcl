source flow/setup.tcl
load_stage $build/5_1_groute.odb
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  error "no global routes in the database"
}

detailed_route -output_drc $build/reports/droute_drc.rpt -output_maze $build/maze.log \
  -or_seed 1 -or_k 1 -drc_report_iter_step 5 -verbose 1

# diodes for what the wires broke, up to three more rounds
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  detailed_route -output_drc $build/reports/droute_drc.rpt -or_seed 1 -or_k 1 -verbose 1
}
check_antennas -report_file $build/reports/droute_antennas.rpt

global_connect
write_db $build/5_route.odb

if {![design_is_routed]} {
  error "unrouted nets remain"
}
