# The edits of the last repair, sourced by flow/eco_route.tcl in the reroute's own session, on
# the rerouted database's own extraction (the slow corner of that view is the one that
# scripts/clock_tree.sh judges insertion and skew in). Needs ::block, ::out, ::mode_ports, the
# settings ahead of the source command and the procedures report_state and pin_location. Leaves
# the fillers removed and the global route open for an incremental reroute; ::added and ::changed
# name the cells to legalise and the nets to reroute.
source flow/eco_common.tcl
set slow [sta::find_scene slow]

file delete $out
report_state "before, on the rerouted database"
# the clock and setup edits in func, as sign-off and scripts/clock_tree.sh time them
set_case_analysis 0 $mode_ports
remove_fillers

# the cells by name, with their masters and places, and the nets before the edits; a new cell can
# take the handle of a cell taken out
set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set signatures [net_signatures]
set changed {}
set removed_nets {}

proc fix_note {line} {
  set file [open $::out a]
  puts $file $line
  close $file
}

proc fix_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc fix_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc fix_arrival {name} {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    return 0.0
  }
  return $arrival
}

# register and SRAM clock pins below a clock cell, through buffers, inverters, delay cells and
# clock gates, named as the timer names them; a test clock mux below sets ::fix_mux_below, since
# the cell then times the clock behind the mux in shift as well
proc fix_clock_sinks {inst} {
  set net [fix_output_net $inst]
  if {$net eq "NULL"} {
    return {}
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [$load getMaster]
    set name [$master getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $name] || $name eq $::clock_gate_cell && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks {*}[fix_clock_sinks $load]
    } elseif {[$master isBlock] && [string match *_CLK [[$iterm getMTerm] getName]]
        || [$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks [string map {\\ {}} [fix_pin_name $iterm]]
    } elseif {[string match sg13g2_mux2* $name]} {
      set ::fix_mux_below 1
    }
  }
  return $sinks
}

# the clock cell that drives a pin, or NULL at the clock root's pad
proc fix_clock_driver {name} {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set inst [$other getInst]
      if {[[$inst getMaster] isPad]} {
        return NULL
      }
      return $inst
    }
  }
  return NULL
}

proc fix_clock_input {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [fix_pin_name $iterm]
    }
  }
  return ""
}

# the clk_core register and SRAM clock pins and their arrivals at the slow corner
proc fix_clock_arrivals {} {
  set arrivals [dict create]
  set pins [all_registers -clock_pins]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~RM_IHPSG13_*"] -filter "name=~*_CLK"] {
    lappend pins $pin
  }
  foreach pin $pins {
    set clk_core 0
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] eq "clk_core"} {
        set clk_core 1
      }
    }
    if {$clk_core} {
      dict set arrivals [get_full_name $pin] [fix_arrival [get_full_name $pin]]
    }
  }
  return $arrivals
}

# a delay cell, or a clock buffer that the tree builder placed as a finer step, comes out: its
# loads join its input net. remove_buffers strips every buffer in the design when its list comes
# out empty, so the one name is checked first; a cell that it leaves (it kept clock_delay_1240 of
# rp1's tree) is marked and reported, and the caller looks for another. Returns 1 if it came out
set fix_kept {}
proc fix_remove_clock_cell {inst} {
  set name [$inst getName]
  if {[llength [get_cells -quiet $name]] != 1} {
    error "clock cell $name not found"
  }
  set nets {}
  foreach pin {A X} {
    lappend nets [[[$inst findITerm $pin] getNet] getName]
  }
  set count [llength [$::block getInsts]]
  remove_buffers $name
  set taken [expr {$count - [llength [$::block getInsts]]}]
  if {$taken == 0} {
    lappend ::fix_kept $name
    return 0
  }
  if {$taken != 1} {
    error "remove_buffers took $taken cells for $name"
  }
  lappend ::removed_nets {*}$nets
  load_unextracted_nets
  return 1
}

# a cell that moves keeps the extracted parasitics of its nets in this view, so its pins are taken
# off and put back, which drops them; load_unextracted_nets then loads the nets by their length
proc fix_drop_parasitics {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
}

proc fix_removable {inst} {
  if {[$inst getName] in $::fix_kept} {
    return 0
  }
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_dlygate* $master]} {
    return 1
  }
  set net [fix_output_net $inst]
  return [expr {[string match clock_delay_* [$inst getName]] && $master in {sg13g2_buf_1 sg13g2_buf_2}
    && $net ne "NULL" && [llength [$net getITerms]] == 2}]
}

# Insertion. Run rp1 left the always-on clock control registers at 3.576 ns in this view against
# the 3.5 ns limit, behind a chain of seven delay cells. A sink later than the target loses the
# removable cell nearest to it on its path whose sinks all stay at or after the earliest sink, so
# that the skew cannot grow; up to 30 cells
set insertion_target 3.45
report_worst_slack -max -digits 3
set arrivals [fix_clock_arrivals]
set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
set insertion_removed {}
for {set count 0} {$count < 30} {incr count} {
  set latest_pin ""
  set latest 0.0
  dict for {pin arrival} $arrivals {
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin $pin
    }
  }
  if {$latest <= $insertion_target} {
    break
  }
  set chosen NULL
  set inst [fix_clock_driver $latest_pin]
  while {$inst ne "NULL"} {
    if {[fix_removable $inst]} {
      set input [fix_arrival [fix_clock_input $inst]]
      set step [expr {[fix_arrival [fix_pin_name [$inst findITerm X]]] - $input}]
      set ::fix_mux_below 0
      set sinks [fix_clock_sinks $inst]
      if {[llength $sinks] > 0 && !$::fix_mux_below} {
        set lowest 1e9
        foreach sink $sinks {
          if {[dict exists $arrivals $sink]} {
            set lowest [expr {min($lowest, [dict get $arrivals $sink])}]
          }
        }
        if {$lowest - $step >= $earliest + 0.02} {
          set chosen $inst
          break
        }
      }
    }
    set input [fix_clock_input $inst]
    if {$input eq ""} {
      break
    }
    set inst [fix_clock_driver $input]
  }
  if {$chosen eq "NULL"} {
    fix_note [format "insertion: %s at %.3f ns has no cell left to take out" $latest_pin $latest]
    break
  }
  set line [format "%s (%s) above %s at %.3f ns" [$chosen getName] [[$chosen getMaster] getName] \
    $latest_pin $latest]
  if {[fix_remove_clock_cell $chosen]} {
    lappend insertion_removed $line
    set arrivals [fix_clock_arrivals]
  }
}
fix_note "insertion target $insertion_target ns: [llength $insertion_removed] clock cells taken out"
foreach line $insertion_removed {
  fix_note "  $line"
}

# Clock slew. Sign-off judges clock pins at the typical corner against 150 ps, and rp1 gave
# 187.5 ps at six flops of one leaf whose buf_4 read 0.29 ns at the slow corner here; the typical
# slew runs about two thirds of the slow one. A clock buffer with a register or clock gate pin
# above 0.19 ns at the slow corner steps up one size, in up to three rounds
set clock_slew_target 0.19
set clock_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set slew_resized {}
for {set round 0} {$round < 3} {incr round} {
  set drivers [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $clock_slew_target} {
      continue
    }
    set driver [fix_clock_driver [get_full_name $pin]]
    if {$driver ne "NULL"} {
      dict set drivers $driver [get_property $pin slew_max]
    }
  }
  if {[dict size $drivers] == 0} {
    break
  }
  foreach driver [dict keys $drivers] {
    set index [lsearch -exact $clock_sizes [[$driver getMaster] getName]]
    if {$index < 0 || $index == [llength $clock_sizes] - 1} {
      fix_note [format "clock slew: %s (%s) cannot step up" [$driver getName] [[$driver getMaster] getName]]
      continue
    }
    replace_cell [get_cells [$driver getName]] [lindex $clock_sizes [expr {$index + 1}]]
    lappend slew_resized [format "%s to %s, %.3f ns" [$driver getName] [lindex $clock_sizes [expr {$index + 1}]] \
      [dict get $drivers $driver]]
  }
  load_unextracted_nets
}
fix_note "clock buffers stepped up for slew: [llength $slew_resized]"
foreach line $slew_resized {
  fix_note "  $line"
}

# SRAM reads. The tree builder balanced each SRAM clock pin to the latest register, so on rp1 the
# navigation filter's SRAM clock came 3.41 ns after the pad through eight delay cells of its own,
# and its 5.6 ns access then left its reads into the host-path registers 0.38 ns short at
# sign-off. An SRAM clock pin whose own port's outputs miss setup by more than the margin loses
# delay cells of its own chain (cells that drive nothing else), one step each, while it stays
# within 0.5 ns of the latest sink (the skew limit of 0.6 ns, less a margin); its inputs' setup
# is repaired below with the rest
set read_margin 0.15
set skew_budget 0.50
set arrivals [fix_clock_arrivals]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set read_removed {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~RM_IHPSG13_*"] -filter "name=~*_CLK"] {
  set clock_pin [get_full_name $pin]
  set port [string index [file tail $clock_pin] 0]
  set worst 1e9
  foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
    if {[string index [file tail [get_full_name $output]] 0] ne $port} {
      continue
    }
    set slack [get_property $output slack_max]
    if {$slack ne "" && $slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  if {$worst >= $read_margin} {
    continue
  }
  # the private chain, nearest the pin first
  set chain {}
  set inst [fix_clock_driver $clock_pin]
  while {$inst ne "NULL" && [llength [[fix_output_net $inst] getITerms]] == 2} {
    if {[fix_removable $inst]} {
      lappend chain $inst
    }
    set input [fix_clock_input $inst]
    if {$input eq ""} {
      break
    }
    set inst [fix_clock_driver $input]
  }
  set gained 0.0
  foreach inst $chain {
    if {$worst + $gained >= $read_margin} {
      break
    }
    set arrival [fix_arrival $clock_pin]
    set step [expr {[fix_arrival [fix_pin_name [$inst findITerm X]]] - [fix_arrival [fix_clock_input $inst]]}]
    if {$arrival - $step < $latest - $skew_budget} {
      break
    }
    set line [format "%s (%s) ahead of %s, outputs at %.3f ns" [$inst getName] \
      [[$inst getMaster] getName] $clock_pin $worst]
    if {[fix_remove_clock_cell $inst]} {
      lappend read_removed $line
      set gained [expr {$gained + $step}]
    }
  }
}
fix_note "SRAM read clocks: [llength $read_removed] delay cells taken out"
foreach line $read_removed {
  fix_note "  $line"
}
fix_note "clock cells that remove_buffers kept: $fix_kept"

# The clock edits above go ahead of the incremental global route: with it open, remove_buffers
# merges the two nets' global routes at the removed cell's pin, and on rp1's rerouted database
# that stopped the run (GRT-0703, no segment ends at the pin position). Their nets are then marked
# for the incremental route by taking one load pin off and putting it back
global_route -start_incremental
set clock_nets {}
foreach name $removed_nets {
  if {[$block findNet $name] ne "NULL"} {
    lappend clock_nets $name
  }
}
dict for {name pins} [net_signatures] {
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne $pins} {
    lappend clock_nets $name
  }
}
foreach name [lsort -unique $clock_nets] {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
}
load_unextracted_nets
fix_note "nets of the clock edits marked for the incremental route: [llength [lsort -unique $clock_nets]]"

# SRAM outputs: the net's total load at the slow corner against the pin's limit. A lone buffer
# load moves beside the pin and becomes at least a buf_4, as in the ECO stage: on rp1 a new
# buffer ahead of the filter SRAM's A_DOUT[23] and its buf_8 added 0.23 ns to a path that then
# missed setup by 0.38 ns. Other loads get a new buffer beside the pin
set buffered {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set pin [get_pins $name]
    set load [[$pin net] capacitance $slow max]
    if {$load <= $cap_share * $sram_output_limit} {
      continue
    }
    set loads {}
    foreach other [[$iterm getNet] getITerms] {
      if {$other ne $iterm} {
        lappend loads $other
      }
    }
    set first [lindex $loads 0]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[$first getInst] getMaster] getName]]} {
      set buffer [$first getInst]
      set side [place_beside_pin $buffer $iterm]
      if {[[$buffer getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
        replace_cell [get_cells [$buffer getName]] sg13g2_buf_4
      }
      fix_drop_parasitics $buffer
      lappend buffered [format "%s %.1f fF against %.1f, its buffer %s moved beside the pin (%s edge)" \
        $name [expr {$load * 1e15}] [expr {$sram_output_limit * 1e15}] [$buffer getName] $side]
      continue
    }
    set sta_loads {}
    foreach other [sta::net_load_pins [$pin net]] {
      lappend sta_loads $other
    }
    set index [llength $buffered]
    insert_buffer -buffer_cell $buffer_cell -net [$pin net] -load_pins $sta_loads \
      -location [pin_location $iterm] -buffer_name eco_fix_cap$index -net_name eco_fix_cap_net$index
    lappend buffered [format "%s %.1f fF against %.1f, buffered" $name [expr {$load * 1e15}] \
      [expr {$sram_output_limit * 1e15}]]
  }
}
load_unextracted_nets
fix_note "sram outputs over their share of the limit: [llength $buffered]"
foreach line $buffered {
  fix_note "  $line"
}

# Setup, with the modes held as sign-off holds them in func. This view read 0.004 ns less setup
# slack than sign-off on rp1's worst path, and the reroute of the changed nets moves their wires,
# hence the margin. No buffer comes out here, for the reason given above the incremental route
set fix_setup_margin 0.10
foreach round {1 2} {
  repair_timing -setup -setup_margin $fix_setup_margin -repair_tns 100 -max_utilization 75 -max_buffer_percent 1 \
    -skip_buffer_removal
  load_unextracted_nets
}

# SRAM inputs: sign-off holds them to 0.595 ns, and rp1 gave history 1's A_DIN[13] 0.672 ns
# there. A driver of an SRAM input above 0.45 ns in this view steps up, in up to two rounds
set sram_input_target 0.45
# the next drive strength of the same function that the kit has
proc fix_larger {master} {
  if {![regexp {^(.*_)(\d+)$} $master -> base size]} {
    return ""
  }
  foreach next {2 4 8 16} {
    if {$next > $size && [[ord::get_db] findMaster $base$next] ne "NULL" && "$base$next" ni $::dont_use} {
      return $base$next
    }
  }
  return ""
}
set input_resized {}
for {set round 0} {$round < 2} {incr round} {
  set drivers {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~RM_IHPSG13_*"] -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $sram_input_target} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction==output"]] {
      dict set drivers [get_full_name $driver] [format "%s %.3f ns" [get_full_name $pin] $slew]
    }
  }
  dict for {driver why} $drivers {
    set master [get_property [get_cells $driver] ref_name]
    set next [fix_larger $master]
    if {$next ne ""} {
      replace_cell [get_cells $driver] $next
      lappend input_resized "$driver $master to $next, $why"
    } else {
      lappend input_resized "$driver $master left, $why"
    }
  }
  load_unextracted_nets
}
fix_note "sram input drivers: [llength $input_resized]"
foreach line $input_resized {
  fix_note "  $line"
}

# Slew and capacitance at the Liberty's limits, which sign-off judges. On rp2's rerouted database
# this view read 2.61 ns at a nand4_1 that drives 150 fF over 230 um, and sign-off 2.67 ns against
# 2.507 ns. The flow's own limit of 1 ns gives way here to a 2.35 ns ceiling, so that every pin
# within 6% of the Liberty's slew limit is listed. Its net gets the next size of its driver, or a
# buffer beside a driver that has none, in up to two rounds. Pads and SRAM pins have their own
# rules above and their own rows at sign-off
set slew_ceiling 2.35
proc fix_check_pins {} {
  set file $::out.checks
  report_check_types -max_slew -max_capacitance -violators -no_line_splits > $file
  set stream [open $file]
  set pins {}
  foreach line [split [read $stream] "\n"] {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)\s*$} $line -> name]} {
      error "unparsed line of the slew and capacitance report: $line"
    }
    # a top-level port has no instance
    if {[string first / $name] >= 0} {
      lappend pins $name
    }
  }
  close $stream
  file delete $file
  return [lsort -unique $pins]
}
set slew_fixed {}
set_max_transition $slew_ceiling [current_design]
for {set round 0} {$round < 2} {incr round} {
  set nets [dict create]
  foreach name [fix_check_pins] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {[[[$iterm getInst] getMaster] getType] ne "CORE"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] getType] ne "CORE"} {
      continue
    }
    dict set nets [$net getName] [list $driver $name]
  }
  if {[dict size $nets] == 0} {
    break
  }
  dict for {name entry} $nets {
    lassign $entry driver why
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [get_pins $why]
    set detail [format "%s slew %.3f ns" $why [get_property $pin slew_max]]
    set next [fix_larger $master]
    if {$next ne ""} {
      replace_cell [get_cells [$inst getName]] $next
      lappend slew_fixed "[$inst getName] $master to $next, $detail"
      continue
    }
    set driver_pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    set index [llength $slew_fixed]
    insert_buffer -buffer_cell $buffer_cell -net [$driver_pin net] -load_pins [sta::net_load_pins [$driver_pin net]] \
      -location [pin_location $driver] -buffer_name eco_fix_slew$index -net_name eco_fix_slew_net$index
    lappend slew_fixed "[$inst getName] $master buffered, $detail"
  }
  load_unextracted_nets
}
set_max_transition 1.0 [current_design]
unset_case_analysis $mode_ports
fix_note "slew and capacitance, nets repaired: [llength $slew_fixed]"
foreach line $slew_fixed {
  fix_note "  $line"
}

# hold endpoints under the margin at any corner, in up to three rounds; an endpoint whose setup
# slack at the slow corner could not take a delay cell is left and reported
set delayed {}
set left {}
for {set round 0} {$round < 3} {incr round} {
  # one entry an endpoint pin, at its worst corner
  set ends {}
  set seen [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $hold_margin -sort_by_slack] {
    set pin [get_property $path endpoint]
    if {![dict exists $seen $pin]} {
      dict set seen $pin 1
      lappend ends [list $pin [get_property $path slack]]
    }
  }
  if {[llength $ends] == 0} {
    break
  }
  foreach end $ends {
    lassign $end pin slack
    set name [get_full_name $pin]
    set setup [lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0]
    if {$setup ne "" && [get_property $setup slack] < $setup_need} {
      lappend left [format "%s hold %.3f ns, setup %.3f ns" $name $slack [get_property $setup slack]]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set index [llength $delayed]
    insert_buffer -buffer_cell $delay_cell -net [$pin net] -load_pins $pin \
      -location [pin_location $iterm] -buffer_name eco_fix_hold$index -net_name eco_fix_hold_net$index
    lappend delayed [format "%s hold %.3f ns, round %d" $name $slack $round]
  }
  load_unextracted_nets
  if {[llength $left] > 0} {
    break
  }
}
fix_note "hold endpoints delayed: [llength $delayed]"
foreach line $delayed {
  fix_note "  $line"
}
fix_note "hold endpoints left: [llength $left]"
foreach line $left {
  fix_note "  $line"
}

# cells to legalise: the new ones and the ones that changed size or place
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $routed_cells [$inst getName]] ||
      [list [[$inst getMaster] getName] [$inst getLocation]] ne [dict get $routed_cells [$inst getName]]} {
    lappend added $inst
  }
}
# nets to reroute: every net whose pins, their cells' masters or places changed, and what is left
# of the nets of the cells taken out
dict for {name pins} [net_signatures] {
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne $pins} {
    lappend changed $name
  }
}
foreach name $removed_nets {
  if {[$block findNet $name] ne "NULL"} {
    lappend changed $name
  }
}
set changed [lsort -unique $changed]
