source flow/setup.tcl
source flow/antenna_views.tcl
load_stage $build/5_3_eco_repair.odb
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  error "no global routes in the database"
}

# from here on the antenna checks count each SRAM input's and cell input's own metal in its gate
# area: with these areas check_antennas on release 1.0's routed database flagged exactly the
# eight gates that a stricter copy of the kit's deck flagged in its GDS
set sram_pins [apply_sram_antenna_views]
set cell_pins [apply_cell_antenna_table]

# on a partly routed database the router routes every net from its guides over the old wires
# (220,981 violations a third into the first pass), so every signal wire goes and the guides stay
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

detailed_route -output_drc $build/reports/eco_drc.rpt -or_seed 1 -or_k 1 -drc_report_iter_step 5 -verbose 1

# diodes for what the wires broke, each round rerouted
set file [open $build/reports/eco_antenna_rounds.rpt w]
puts $file "effective gate areas: $sram_pins SRAM inputs, $cell_pins cell inputs, margin $::antenna_margin"
for {set round 0} {$round < 3} {incr round} {
  set violations [check_antennas -report_file $build/reports/eco_antennas_round$round.rpt]
  puts $file "round $round: $violations nets over the limit"
  if {$violations == 0} {
    break
  }
  set before [llength [[ord::get_db_block] getInsts]]
  remove_fillers
  set fillers [expr {$before - [llength [[ord::get_db_block] getInsts]]}]
  repair_antennas
  puts $file "round $round: [expr {[llength [[ord::get_db_block] getInsts]] + $fillers - $before}] diodes inserted"
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  detailed_route -output_drc $build/reports/eco_drc.rpt -or_seed 1 -or_k 1 -verbose 1
}
set violations [check_antennas -report_file $build/reports/eco_antennas.rpt]
puts $file "after repair: $violations nets over the limit"
close $file

# The last violations, on the rerouted database's own extraction. The ECO stage judges hold and
# the SRAM outputs' load on estimated wires, and the reroute and its diodes then move them: on
# run rc6 that stage read fast-corner hold +0.035 ns where sign-off read -0.024 ns at ring 1's
# A_ADDR[5], and ring 0's B_DOUT[23], whose one load lies 730 um away, drove 66.4 fF against
# 64 fF; on run rp1 setup came out at -0.284 ns in this view and the clock insertion at 3.576 ns.
# flow/eco_fix.tcl takes clock cells out where the insertion or an SRAM's reads need it, steps up
# clock buffers for slew, moves or adds a buffer at each SRAM output over its share of the limit,
# repairs setup and the SRAM inputs' slew, and puts a delay cell beside each hold endpoint under
# the margin. This runs in the reroute's own session, because the router given a database read
# anew re-lays every net from its guides (side run rc6-d moved setup to -0.084 ns that way), while
# here it reroutes only the changed nets.
set block [ord::get_db_block]
set out $build/reports/eco_fix.rpt
set hold_margin 0.03
# of each SRAM output's max_capacitance (0.064 pF in the kit's Liberty); sign-off's slow corner
# scales the nominal extraction by 1.12 and this flow's by 1.11
set cap_share 0.95
set sram_output_limit 64e-15
set delay_cell sg13g2_dlygate4sd1_1
# setup slack at the slow corner that an endpoint needs to take a delay cell (about 0.35 ns there)
set setup_need 0.6
set buffer_cell sg13g2_buf_4

write_db $build/5_4_eco_rerouted.odb
set spef_dir $build/eco_fix_spef
file mkdir $spef_dir
set ::env(EXTRACT_DESIGN) $build/5_4_eco_rerouted.odb
set ::env(EXTRACT_OUT) $spef_dir
exec openroad -exit -no_splash scripts/extract.tcl >& $spef_dir/extract.log
foreach corner {slow typ fast} {
  set spef $spef_dir/$corner.spef
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}
# both modes at once, as in the ECO stage, so that shift paths count too
set mode_ports [get_ports {test_mode scan_en}]
unset_case_analysis $mode_ports

proc worst {delay corner} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0]
  if {$path eq ""} {
    return none
  }
  return [format %.3f [get_property $path slack]]
}
# judged in func, with the modes held as sign-off holds them there
proc report_state {title} {
  set_case_analysis 0 $::mode_ports
  set file [open $::out a]
  puts $file $title
  foreach corner {slow typ fast} {
    puts $file [format "  %-5s  setup %8s  hold %8s" $corner [worst max $corner] [worst min $corner]]
  }
  close $file
  unset_case_analysis $::mode_ports
}
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {$x / double([$::block getDefUnits])}] [expr {$y / double([$::block getDefUnits])}]]
}

source flow/eco_fix.tcl

# only the new, resized and moved cells move: every other cell is locked around legalisation
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} {
    continue
  }
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
if {[llength $added] > 0} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set file [open $out a]
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $file [format "  placed %s %s at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits])}]]
}
close $file

foreach name [lsort -unique $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
if {[llength $changed] > 0} {
  detailed_route -output_drc $build/reports/eco_fix_drc.rpt -or_seed 1 -or_k 1 -verbose 1
  set violations [check_antennas -report_file $build/reports/eco_fix_antennas.rpt]
  if {$violations > 0} {
    remove_fillers
    repair_antennas
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    detailed_route -output_drc $build/reports/eco_fix_drc.rpt -or_seed 1 -or_k 1 -verbose 1
    set violations [check_antennas -report_file $build/reports/eco_fix_antennas.rpt]
  }
}
set file [open $out a]
puts $file "nets rerouted: [llength [lsort -unique $changed]]"
puts $file "antenna violations after the reroute: $violations"
close $file

# new nets carry no extracted parasitics here, so this is a guide; sign-off judges the result
report_state "after, new nets without parasitics"
set_case_analysis 0 $mode_ports

global_connect
write_db $build/5_3_eco.odb
if {![design_is_routed]} {
  error "unrouted nets remain"
}
