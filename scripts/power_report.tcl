set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_db $::env(POWER_ODB)

# typical corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
                RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# parasitics
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "POWER parasitics=spef"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "POWER parasitics=placement_estimate"
}

# clock tree
# before the tree is built the clock nets are unbuffered, and slews of several ns at the flops
# would be read far outside the internal power tables: take ideal clocks with the leaf
# transition of the trial tree (30 ps at the typical corner) until there is a tree
set slews {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*dfr*"] -filter "name == CLK"] {
  lappend slews [get_property $pin slew_max]
}
set slews [lsort -real $slews]
set median_slew [lindex $slews [expr {[llength $slews] / 2}]]
puts "POWER flop_clock_slew_ns=[format %.3f $median_slew]"
if {$median_slew > 0.3} {
  unset_propagated_clock [all_clocks]
  set_clock_transition 0.03 [all_clocks]
  puts "POWER clocks=ideal_30ps"
} else {
  puts "POWER clocks=propagated"
}

# activity of the window
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# activity as the power calculation takes it, which can differ from the file's
# OpenSTA does not propagate activity through an SRAM's clock-to-output arcs, so the load
# of each driver left without activity is written out for an estimate of what is missed
set scene [sta::cmd_scene]
set pins [open $::env(POWER_PINS) w]
foreach pin [get_pins *] {
  set direction [get_property $pin direction]
  set activity [get_property $pin activity]
  set line "[get_full_name $pin] $direction $activity"
  if {$direction eq "output" && [lindex $activity 2] eq "unknown"} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL"} {
      append line " [$net capacitance $scene max]"
    }
  }
  puts $pins $line
}
close $pins

puts "POWER report begin"
report_power -digits 6
puts "POWER report end"
