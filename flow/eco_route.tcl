source flow/setup.tcl
load_stage $build/5_3_eco_repair.odb
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  error "no global routes in the database"
}

# on a partly routed database the router routes every net from its guides over the old wires
# (220,981 violations a third into the first pass), so every signal wire goes and the guides stay
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

detailed_route -output_drc $build/reports/eco_drc.rpt -or_seed 1 -or_k 1 -drc_report_iter_step 5 -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  detailed_route -output_drc $build/reports/eco_drc.rpt -or_seed 1 -or_k 1 -verbose 1
}
check_antennas -report_file $build/reports/eco_antennas.rpt

global_connect
write_db $build/5_3_eco.odb
if {![design_is_routed]} {
  error "unrouted nets remain"
}
