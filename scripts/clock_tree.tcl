proc fail {message} {
  puts "FAIL: $message"
  puts "clock_tree=FAIL"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {path what} {
  if {![file isfile $path]} {
    fail "$what $path does not exist"
  }
}

proc figure {key value} {
  puts "$key=$value"
  lappend ::figures "$key=$value"
}

set design [env_or CLOCK_DESIGN ""]
set corner [env_or CLOCK_CORNER slow]
set spef [env_or CLOCK_SPEF ""]
set sdc [env_or CLOCK_SDC flow/sdc/func.sdc]
set top [env_or CLOCK_TOP barbizon_chip]
set report [env_or CLOCK_REPORT ""]
set_thread_count [env_or CLOCK_THREADS 4]

if {$design eq ""} {
  fail "CLOCK_DESIGN names no database or netlist"
}
need_file $design design
need_file $sdc SDC
if {$spef ne ""} {
  need_file $spef SPEF
}

# cell, pad and SRAM views; the kit's fast SRAM view is characterized at -55 C
set corner_views {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
set corner_names {slow_1p08V_125C slow typ_1p20V_25C typ fast_1p32V_m40C fast}
if {[dict exists $corner_names $corner]} {
  set corner [dict get $corner_names $corner]
}
if {![dict exists $corner_views $corner]} {
  fail "unknown corner $corner, expected slow, typ or fast"
}
lassign [dict get $corner_views $corner] cell_view pad_view sram_view

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list $views/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib \
  $views/sg13g2_io/lib/sg13g2_io_$pad_view.lib]

# design and views
if {[string match *.odb $design]} {
  read_db $design
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isBlock]} {
        lappend libraries $views/sg13g2_sram/lib/[$master getName]_$sram_view.lib
      }
    }
  }
  foreach library $libraries {
    need_file $library Liberty
    read_liberty $library
  }
} else {
  if {$spef eq ""} {
    fail "a netlist has no placement, so it needs CLOCK_SPEF"
  }
  set lefs [list $kit/lef/sg13g2_tech.lef $kit/lef/sg13g2_stdcell.lef $kit/lef/sg13g2_io.lef \
    $kit/lef/bondpad_70x70.lef]
  set file [open $design]
  set macros [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} [read $file]]]
  close $file
  foreach macro $macros {
    lappend lefs $views/sg13g2_sram/lef/$macro.lef
    lappend libraries $views/sg13g2_sram/lib/${macro}_$sram_view.lib
  }
  foreach file [concat $lefs $libraries] {
    need_file $file view
  }
  foreach lef $lefs {
    read_lef $lef
  }
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $design
  link_design $top
}
set block [ord::get_db_block]

read_sdc $sdc
set_propagated_clock [all_clocks]
set clock [get_clocks -quiet clk_core]
if {$clock eq ""} {
  fail "the SDC defines no clock clk_core"
}

# parasitics
set notes [list "arrivals are the latest rising edges at the pins, with the SDC's late derates"]
if {$spef ne ""} {
  read_spef $spef
  set parasitics spef
} else {
  source $kit/setRC.tcl
  estimate_parasitics -placement
  set parasitics placement
  lappend notes "no SPEF was given, so wires carry placement estimates from the platform's layer RC"
}

proc has_clock {pin} {
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] eq "clk_core"} {
      return 1
    }
  }
  return 0
}

proc sta_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc lib_cell_is {master property} {
  if {![dict exists $::cell_kinds $master $property]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    dict set ::cell_kinds $master $property [expr {$cell ne "" && [get_property $cell $property]}]
  }
  return [dict get $::cell_kinds $master $property]
}

# clock pins below the pad
# the walk follows pads, buffers, delay cells, inverters and clock gates, and a clock multiplexer
# only where the timer sees clk_core at its output, because case analysis selects its input
set cell_kinds {}
set tree_cells {}
set sinks {}
set held 0
set others 0
set seen {}
set port [$block findBTerm clk_core]
if {$port eq "NULL"} {
  fail "the design has no port clk_core"
}
set pending [list [list [$port getNet] 0]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin_name [[$iterm getMTerm] getName]
    set pin [sta_pin $iterm]
    set follow 0
    set flip 0
    if {$pin ne "" && [get_property $pin is_register_clock]} {
      lappend sinks [list [get_full_name $pin] $inverted $master]
      continue
    } elseif {[string match sg13g2_IOPad* $master] && $pin_name eq "pad"} {
      set follow 1
    } elseif {[string match sg13g2_*lgcp* $master] && $pin_name eq "CLK"} {
      set follow 1
    } elseif {[string match sg13g2_mux* $master] && [string match A* $pin_name]} {
      set output [get_pins -quiet [$inst getName]/X]
      if {$output ne "" && [has_clock $output]} {
        set follow 1
      } else {
        incr held
      }
    } elseif {[lib_cell_is $master is_buffer]} {
      set follow 1
      dict lappend tree_cells $master $inst
    } elseif {[lib_cell_is $master is_inverter]} {
      set follow 1
      set flip 1
      dict lappend tree_cells $master $inst
    } else {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          set output_pin [sta_pin $output]
          if {$output_pin ne "" && [has_clock $output_pin]} {
            fail "clk_core passes through [$inst getName] ($master), which this walk does not follow"
          }
        }
      }
      incr others
    }
    if {$follow} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$inverted ^ $flip}]]
        }
      }
    }
  }
}
if {[llength $sinks] == 0} {
  fail "no register or SRAM clock pin is reached from the clk_core pad"
}

# a clock net that the SPEF misses would be timed without wires
if {$parasitics eq "spef"} {
  sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated {}
  set kind ""
  set counts {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> number partial]} {
      lappend counts $number
    } elseif {[string match " *" $line]} {
      dict set unannotated [string map {\\ ""} [string trim $line]] 1
    }
  }
  set clock_unannotated {}
  foreach net [dict keys $seen] {
    foreach iterm [[$block findNet $net] getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[dict exists $unannotated $driver]} {
          lappend clock_unannotated $driver
        }
      }
    }
  }
  if {[llength $clock_unannotated] > 0} {
    fail "the SPEF leaves [llength $clock_unannotated] clk_core tree nets unannotated, first [join [lrange $clock_unannotated 0 9]]"
  }
  lassign $counts whole partly
  if {$whole + $partly > 0} {
    lappend notes "the SPEF leaves $whole drivers unannotated and $partly partly annotated, none on the clk_core tree"
  }
}

# every register clock pin of the chip carries some clock
set unclocked {}
set off_tree {}
set walked {}
foreach sink $sinks {
  dict set walked [lindex $sink 0] 1
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [sta_pin $iterm]
    if {$pin eq "" || ![get_property $pin is_register_clock]} {
      continue
    }
    set name [get_full_name $pin]
    if {[llength [get_property $pin clocks]] == 0} {
      lappend unclocked $name
    } elseif {[has_clock $pin] && ![dict exists $walked $name]} {
      lappend off_tree $name
    }
  }
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] register or SRAM clock pins have no clock arrival, first [join [lrange $unclocked 0 9]]"
}
if {[llength $off_tree] > 0} {
  fail "[llength $off_tree] clock pins see clk_core off the walked tree, first [join [lrange $off_tree 0 9]]"
}

# arrivals; a sink behind an odd number of inverters takes the falling pad edge
set fall_edge [expr {[lindex [$clock waveform] 1] * 1e9}]
set arrivals {}
set missing {}
set sram_pins 0
foreach sink $sinks {
  lassign $sink name inverted master
  set pin [get_pins $name]
  set arrival [get_property $pin arrival_max_rise]
  if {![has_clock $pin] || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend missing $name
    continue
  }
  if {$inverted} {
    set arrival [expr {$arrival - $fall_edge}]
  }
  dict set arrivals $name $arrival
  if {[string match RM_IHPSG13* $master]} {
    incr sram_pins
  }
}
if {[llength $missing] > 0} {
  fail "[llength $missing] of [llength $sinks] clk_core clock pins have no arrival, first [join [lrange $missing 0 9]]"
}

# leaf slew, the worse of both edges
set worst_slew 0.0
set slew_pin {}
set slew_limit 0.15
set slow_pins 0
dict for {name arrival} $arrivals {
  set pin [get_pins $name]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $slew_limit} {
    incr slow_pins
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set slew_pin $name
  }
}

# buffers and inverters on the walked tree
set tree_area 0.0
set tree_counts {}
set dbu [$block getDefUnits]
foreach master [lsort [dict keys $tree_cells]] {
  set count [llength [lsort -unique [dict get $tree_cells $master]]]
  set lef [[ord::get_db] findMaster $master]
  set area [expr {double([$lef getWidth]) * [$lef getHeight] / $dbu / $dbu}]
  set tree_area [expr {$tree_area + $count * $area}]
  lappend tree_counts "$master:$count"
}

set ordered [lsort -real -stride 2 -index 1 $arrivals]
set count [dict size $arrivals]
lassign [lrange $ordered 0 1] min_pin min_arrival
lassign [lrange $ordered end-1 end] max_pin max_arrival
set sum 0.0
dict for {name arrival} $arrivals {
  set sum [expr {$sum + $arrival}]
}
set mean_arrival [expr {$sum / $count}]
set spread [expr {$max_arrival - $min_arrival}]

# launch and capture pairs: every sink against the sinks that start paths into its inputs
set timed_skew 0.0
set timed_pair {}
set pairs 0
foreach name [dict keys $arrivals] {
  set cell [get_cells -of_objects [get_pins $name]]
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      lappend inputs $pin
    }
  }
  if {[llength $inputs] == 0} {
    continue
  }
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set launch [get_full_name $start]
    if {![dict exists $arrivals $launch]} {
      continue
    }
    incr pairs
    set difference [expr {abs([dict get $arrivals $launch] - [dict get $arrivals $name])}]
    if {$difference > $timed_skew} {
      set timed_skew $difference
      set timed_pair [list $launch $name]
    }
  }
}

set figures {}
figure clock_corner $corner
figure clock_parasitics $parasitics
figure clock_pins $count
figure clock_register_pins [expr {$count - $sram_pins}]
figure clock_sram_pins $sram_pins
figure clock_insertion_min_ns [format %.3f $min_arrival]
figure clock_insertion_mean_ns [format %.3f $mean_arrival]
figure clock_insertion_max_ns [format %.3f $max_arrival]
figure clock_skew_ns [format %.3f $spread]
figure clock_skew_timed_ns [format %.3f $timed_skew]
figure clock_timed_pairs $pairs
figure clock_leaf_slew_ns [format %.3f $worst_slew]
figure clock_leaf_slew_pin $slew_pin
figure clock_leaf_slew_over_150ps $slow_pins
figure clock_tree_cells [join $tree_counts " "]
figure clock_tree_cell_area_um2 [format %.0f $tree_area]
figure clock_min_pin $min_pin
figure clock_max_pin $max_pin
figure clock_timed_launch_pin [lindex $timed_pair 0]
figure clock_timed_capture_pin [lindex $timed_pair 1]
figure clock_held_by_case_analysis $held
figure clock_other_loads $others

set verdict PASS
set insertion_limit 3.5
set skew_limit 0.6
if {$max_arrival > $insertion_limit} {
  set verdict FAIL
  puts "FAIL: insertion delay [format %.3f $max_arrival] ns at $max_pin exceeds $insertion_limit ns"
}
if {$spread > $skew_limit} {
  set verdict FAIL
  puts "FAIL: skew [format %.3f $spread] ns exceeds $skew_limit ns"
}
foreach note $notes {
  puts "note: $note"
}
puts "clock_tree=$verdict"

if {$report ne ""} {
  set file [open $report w]
  puts $file [join $figures "\n"]
  foreach note $notes {
    puts $file "note: $note"
  }
  puts $file ""
  puts $file "earliest and latest clk_core clock pins, late arrival from the pad (ns)"
  foreach {name arrival} [concat [lrange $ordered 0 19] [lrange $ordered end-19 end]] {
    puts $file [format "%8.3f  %s" $arrival $name]
  }
  puts $file ""
  puts $file "sram clock pins (ns)"
  foreach sink $sinks {
    lassign $sink name inverted master
    if {[string match RM_IHPSG13* $master]} {
      puts $file [format "%8.3f  %s" [dict get $arrivals $name] $name]
    }
  }
  puts $file "clock_tree=$verdict"
  close $file
}

if {$verdict ne "PASS"} {
  exit 1
}
