source flow/setup.tcl
load_stage $build/5_route.odb
set block [ord::get_db_block]

# parasitics extracted from the routed wires, one nominal extraction for every corner
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $build/eco_extracted.spef
foreach corner {slow typ fast} {
  read_spef -corner $corner $build/eco_extracted.spef
}
set_propagated_clock [all_clocks]
set out $build/reports/eco.rpt
tee -file $out {report_worst_slack -max -digits 3}
tee -append -file $out {report_worst_slack -min -digits 3}
tee -append -file $out {report_tns -digits 3}

# every pin with its place, so that the nets whose pins change or move can be rerouted
proc net_signatures {} {
  set result {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}

# trunk wires lose their double-width rule: extraction gave them parasitics that timing
# could not annotate
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    lappend trunk_nets [$net getName]
  }
}

remove_fillers
set before [net_signatures]
global_route -start_incremental

# slew, capacitance and fanout, then setup with the modes held
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_utilization 75 -max_buffer_percent 2

# hold with scan_en and test_mode free, so that the shift paths and the scan data inputs are
# repaired too; the resizer keeps setup slack while it adds delay
set mode_ports [get_ports {test_mode scan_en}]
unset_case_analysis $mode_ports
repair_timing -hold -hold_margin 0.02 -max_utilization 75
set_case_analysis 0 $mode_ports

# the placed trunk buffers may move a little here, because legalisation around them left a
# resized flop on top of one on the first ECO run
set firm {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isPad]} {
    $inst setPlacementStatus PLACED
    lappend firm $inst
  }
}
detailed_placement
foreach inst $firm {
  $inst setPlacementStatus FIRM
}
check_placement -verbose

# the router cannot read back its own jogs onto the off-grid pins of the srams and pads
# (DRT-1010), so their nets are rerouted as well
set after [net_signatures]
set changed $trunk_nets
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend changed [$net getName]
      }
    }
  }
}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed $name
  }
}
foreach name [lsort -unique $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
set rerouted [llength [lsort -unique $changed]]
set file [open $out a]
puts $file "nets rerouted: $rerouted"
close $file

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
write_db $build/5_3_eco_repair.odb
