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

# clock network, each instance with its driver
# a cell is entered only where the clock reaches its output, because a test clock multiplexer
# passes one clock in each mode
proc clock_reaches {pin clock} {
  foreach reached [get_property $pin clocks] {
    if {[get_full_name $reached] eq [get_full_name $clock]} {
      return 1
    }
  }
  return 0
}

proc net_capacitance {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  return [$net capacitance $::scene max]
}

set network [open $::env(POWER_CLOCK) w]
set walk_start [clock seconds]
set seen_nets {}
set seen_insts {}
set registers {}
foreach clock [all_clocks] {
  set pending {}
  foreach source [get_property $clock sources] {
    lappend pending [list [get_nets [get_full_name $source]] port 0]
  }
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net driver depth
    set pending [lrange $pending 1 end]
    set net_name [get_full_name $net]
    if {[dict exists $seen_nets $net_name]} {
      continue
    }
    dict set seen_nets $net_name 1
    set rule [[sta::sta_to_db_net $net] getNonDefaultRule]
    set trunk [expr {$rule ne "NULL" && [$rule getName] eq "clock_trunk"}]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      set cell [get_property $inst ref_name]
      set pin_name [get_property $pin lib_pin_name]
      if {[dict exists $seen_insts $name]} {
        continue
      }
      set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
      set macro [[sta::sta_to_db_inst $inst] getMaster]
      if {[$macro isBlock]} {
        set kind sram
      } elseif {[get_property $pin is_register_clock]} {
        set kind register
      } elseif {[string match *lgcp* $cell] && $pin_name eq "CLK"} {
        set kind gate
      } elseif {[llength $outputs] == 1 && [clock_reaches [lindex $outputs 0] $clock]} {
        set kind [expr {[string match *IOPad* $cell] ? "pad" : "buffer"}]
      } else {
        puts $network "other [get_full_name $clock] $name $cell $pin_name $driver"
        continue
      }
      dict set seen_insts $name 1
      lassign [sta::instance_power $inst $::scene] internal switching leakage
      set load 0
      foreach output $outputs {
        set load [expr {$load + [net_capacitance $output]}]
      }
      set density [lindex [get_property $pin activity] 0]
      set pin_load [get_property [lindex [get_lib_pins -quiet */$cell/$pin_name] 0] capacitance]
      puts $network [format "%s %s %s %s %s %d %d %.6e %.6e %.6e %.4e %.4e %.4e %s" $kind [get_full_name $clock] \
        $name $cell $driver $trunk $depth $internal $switching $leakage $load $pin_load $density $pin_name]
      if {$kind eq "register"} {
        lappend registers [list $inst $name $pin]
      }
      if {$kind in {gate pad buffer}} {
        foreach output $outputs {
          set next [get_nets -quiet -of_objects $output]
          if {$next ne "" && $next ne "NULL"} {
            lappend pending [list $next $name [expr {$depth + 1}]]
          }
        }
      }
    }
  }
}

puts "POWER clock_walk_s=[expr {[clock seconds] - $walk_start}]"

# internal power of the register clock pins: the register's internal power with every other pin
# held still at its own duty, so that the state conditions of the clock pin's tables are kept.
# every activity is read before the first is set, because a read after a set propagates them again
set still {}
foreach register $registers {
  lassign $register inst name clock_pin
  foreach pin [get_pins -of_objects $inst] {
    if {[get_full_name $pin] eq [get_full_name $clock_pin]} {
      continue
    }
    set activity [get_property $pin activity]
    if {[lindex $activity 0] > 0} {
      lappend still [list $pin [lindex $activity 1]]
    }
  }
}
foreach item $still {
  lassign $item pin duty
  set_power_activity -pins $pin -density 0 -duty $duty
}
foreach register $registers {
  lassign $register inst name clock_pin
  puts $network [format "clock_pin %s %.6e" $name [lindex [sta::instance_power $inst $::scene] 0]]
}
foreach size {2 4 8 16} {
  puts $network "buffer_pin $size [get_property [lindex [get_lib_pins -quiet */sg13g2_buf_$size/A] 0] capacitance]"
}
close $network
puts "POWER clock_pins_s=[expr {[clock seconds] - $walk_start}]"
puts "POWER clock_network=[llength [dict keys $seen_insts]] registers=[llength $registers]"
