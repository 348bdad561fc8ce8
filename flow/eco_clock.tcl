# always-on clock cells
# the clk_core tree that is never gated, from the pad down to the clock gates, the register and sram
# clock pins and the test clock muxes, parents ahead of their loads
proc always_on_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      continue
    }
    lappend cells $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend cells {*}[always_on_cells [$output getNet]]
      }
    }
  }
  return $cells
}

proc cell_loads {inst} {
  set loads {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# clock gate, test clock mux, register and sram pins below a cell
proc clock_ends {inst} {
  set sinks {}
  foreach iterm [cell_loads $inst] {
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
      lappend sinks {*}[clock_ends $load]
    } elseif {[regexp {^sg13g2_(slgcp|mux2)} [$master getName]] || [$master isSequential] || [$master isBlock]} {
      lappend sinks [pin_name $iterm]
    }
  }
  return $sinks
}

proc drives_mux {inst} {
  foreach iterm [cell_loads $inst] {
    if {[string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc rise_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# worst slew at a cell's loads; the slow corner gives the largest
proc load_slew {inst} {
  set worst 0.0
  foreach iterm [cell_loads $inst] {
    set pin [get_pins [pin_name $iterm]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# the property queries below crash the timer while it has no graph, so time the design first
report_worst_slack -max -digits 3

set clock_cells [always_on_cells [pad_core_net clk_core]]
set clock_sinks {}
foreach inst $clock_cells {
  lappend clock_sinks {*}[clock_ends $inst]
}
set clock_sinks [lsort -unique $clock_sinks]
set latency_before {}
foreach pin $clock_sinks {
  dict set latency_before $pin [rise_arrival $pin]
}

# the latest register or sram clock pin at or below a sink, through the gated trees
proc latest_register {pin} {
  set inst [$::block findInst [file dirname $pin]]
  set master [$inst getMaster]
  if {[regexp {^sg13g2_(slgcp|buf|inv|dlygate)} [$master getName]]} {
    set latest 0.0
    foreach iterm [cell_loads $inst] {
      set latest [expr {max($latest, [latest_register [pin_name $iterm]])}]
    }
    return $latest
  }
  if {[$master isSequential] || [$master isBlock]} {
    return [rise_arrival $pin]
  }
  return 0.0
}

# each sink may run late by as much as its latest register stays inside the latest routed latency
set latency_limit {}
foreach pin $clock_sinks {
  dict set latency_limit $pin [latest_register $pin]
}
set latest [tcl::mathfunc::max {*}[dict values $latency_limit]]
foreach pin $clock_sinks {
  dict set latency_limit $pin [expr {[dict get $latency_before $pin] + $latest - [dict get $latency_limit $pin]}]
}

# buffer sizes
# 120 ps at the slow corner keeps the typical clock slew well inside the sign-off's 150 ps
set slew_target 0.12
set buffer_masters {}
foreach cell {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
  lappend buffer_masters [[ord::get_db] findMaster $cell]
}

# the root buffer and its splits keep their size, because they drive the unit clock gates as well
# and the gated sinks have no room under the insertion limit. the taps of the test clock muxes keep
# theirs too
set root_net [$block findNet $clock_root_net]
set fixed {}
foreach iterm [$root_net getITerms] {
  lappend fixed [$iterm getInst]
}
set buffers {}
set routed_masters {}
foreach inst $clock_cells {
  if {[lsearch -exact $buffer_masters [$inst getMaster]] >= 0 && [lsearch -exact $fixed $inst] < 0 && ![drives_mux $inst]} {
    lappend buffers $inst
    dict set routed_masters $inst [$inst getMaster]
  }
}

# loads first, so that each buffer sees the input pins that its loads will have; a buffer never
# grows past its routed size
set resized 0
foreach inst [lreverse $buffers] {
  set routed [$inst getMaster]
  set chosen $routed
  foreach master $buffer_masters {
    if {$master eq $routed} {
      break
    }
    $inst swapMaster $master
    if {[load_slew $inst] <= $slew_target} {
      set chosen $master
      break
    }
  }
  $inst swapMaster $chosen
  if {$chosen ne $routed} {
    incr resized
  }
}

# a smaller driver above slows the input edge of its loads, and a larger load below adds to the
# net, so a buffer that ends up past the target steps back up, top down
proc step_up {} {
  set steps 0
  foreach inst $::buffers {
    set index [lsearch -exact $::buffer_masters [$inst getMaster]]
    while {[load_slew $inst] > $::slew_target && $index < [llength $::buffer_masters] - 1} {
      incr index
      $inst swapMaster [lindex $::buffer_masters $index]
      incr steps
    }
  }
  return $steps
}
set stepped [step_up]

# delay cells
# a delay cell goes where every sink below it, test clock mux inputs included, stays at or after
# its routed latency without it, so the always-on sinks do not move ahead of the gated ones
set latency_gain {}
foreach pin $clock_sinks {
  dict set latency_gain $pin [expr {[rise_arrival $pin] - [dict get $latency_before $pin]}]
}
set removed {}
set removed_nets {}
foreach inst $clock_cells {
  if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    continue
  }
  set sinks [clock_ends $inst]
  if {[llength $sinks] == 0} {
    continue
  }
  set input [rise_arrival [$inst getName]/A]
  set step 1e9
  foreach iterm [cell_loads $inst] {
    set step [expr {min($step, [rise_arrival [pin_name $iterm]] - $input)}]
  }
  set room 1e9
  foreach pin $sinks {
    set room [expr {min($room, [dict get $latency_gain $pin])}]
  }
  if {$room < $step} {
    continue
  }
  foreach pin $sinks {
    dict set latency_gain $pin [expr {[dict get $latency_gain $pin] - $step}]
  }
  lappend removed [$inst getName]
}

# remove_buffers strips every buffer in the design when its list comes out empty, as it does for
# one list argument or for names that are not found, so the names go in one by one and are checked
if {[llength $removed] > 0} {
  if {[llength [get_cells -quiet $removed]] != [llength $removed]} {
    error "delay cells to remove not found"
  }
  set count [llength [$block getInsts]]
  foreach name $removed {
    foreach pin {A X} {
      lappend removed_nets [[[[$block findInst $name] findITerm $pin] getNet] getName]
    }
  }
  remove_buffers {*}$removed
  if {$count - [llength [$block getInsts]] != [llength $removed]} {
    error "remove_buffers took [expr {$count - [llength [$block getInsts]]}] cells for [llength $removed]"
  }
}

# latency window
# every sink should stay between its routed latency and its limit above, the first to keep the
# skew to the gated sinks and the second for insertion. a sink outside the window gets the
# buffers above it back at their routed size, nearest first, wherever that brings the sinks below
# closer to the window. a smaller buffer can also make a sink early, because it unloads the delay
# cell ahead of it
proc driver_cell {pin} {
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if {$net eq ""} {
    return NULL
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [$::block findInst [get_full_name [get_cells -of_objects $driver]]]
  }
  return NULL
}

proc window_error {pins} {
  set total 0.0
  foreach pin $pins {
    set arrival [rise_arrival $pin]
    set total [expr {$total + max(0.0, [dict get $::latency_before $pin] - $arrival) +
      max(0.0, $arrival - [dict get $::latency_limit $pin])}]
  }
  return $total
}

set restored 0
foreach pin $clock_sinks {
  set inst [driver_cell $pin]
  while {[lsearch -exact $clock_cells $inst] >= 0 && [window_error [list $pin]] > 0.001} {
    if {[dict exists $routed_masters $inst] && [$inst getMaster] ne [dict get $routed_masters $inst]} {
      set small [$inst getMaster]
      set below [clock_ends $inst]
      set miss [window_error $below]
      $inst swapMaster [dict get $routed_masters $inst]
      if {[window_error $below] < $miss} {
        incr restored
      } else {
        $inst swapMaster $small
      }
    }
    set inst [driver_cell "[$inst getName]/A"]
  }
}

# slew again, after the buffers that went back to their routed size
incr stepped [step_up]

# nets of the resized and removed cells, for the reroute, because a new master leaves the pin
# signature of a net unchanged
set clock_eco_nets {}
foreach name $removed_nets {
  if {[$block findNet $name] ne "NULL"} {
    lappend clock_eco_nets $name
  }
}
foreach inst $buffers {
  if {[$inst getMaster] ne [dict get $routed_masters $inst]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend clock_eco_nets [[$iterm getNet] getName]
      }
    }
  }
}
set clock_eco_nets [lsort -unique $clock_eco_nets]

puts "always-on clock: [llength $clock_cells] cells, $resized buffers resized, $stepped steps back up,\
  [llength $removed] delay cells removed, $restored buffers back to their routed size,\
  [llength $clock_eco_nets] nets to reroute"
