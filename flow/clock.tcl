source flow/setup.tcl
source flow/clock_latency.tcl
load_stage $build/3_place.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set root_net [$block findNet $clock_root_net]
set root_buffer [$block findInst $clock_root_buffer]
set trunk_cell sg13g2_buf_16
set trunk_master [[ord::get_db] findMaster $trunk_cell]
set trunk_step [expr {500 * $dbu}]

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [inst_center [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc new_buffer {name master x y} {
  set buffer [odb::dbInst_create $::block $master $name]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# branches: one per root gate, and the always-on loads by unit
set branches {}
set always_on {}
foreach iterm [clock_loads $root_net] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $clock_gate_cell && [string match */u_clock_control/* [$inst getName]]} {
    set name [regsub {^.*/u_clock_control/} [$inst getName] ""]
    set name [regsub -all {\.u_gate|\\} $name ""]
    dict set branches $name head $inst
    dict set branches $name loads [clock_loads [[$inst findITerm GCLK] getNet]]
  } else {
    set path [split [$inst getName] /]
    set unit [expr {[llength $path] > 2 ? [lindex $path 1] : "core"}]
    if {[$inst getPlacementStatus] eq "FIRM"} {
      set unit root
    }
    dict lappend always_on $unit $iterm
  }
}

# each always-on group gets a head buffer in the root cluster, beside the root gates
lassign [inst_center $root_buffer] root_x root_y
set row_height [expr {[[$root_buffer getBBox] yMax] - [[$root_buffer getBBox] yMin]}]
set index 0
dict for {name loads} $always_on {
  set name always_on_[regsub -all {[^A-Za-z0-9+]} $name ""]
  set name [string map {+ _} $name]
  set head [new_buffer clock_${name}_head $trunk_master [expr {$root_x + (20 + 14 * $index) * $dbu}] \
    [expr {[$core yMin] + $row_height}]]
  set net [odb::dbNet_create $block clock_${name}_head]
  $net setSigType CLOCK
  [$head findITerm A] connect $root_net
  [$head findITerm X] connect $net
  move_loads $loads $net
  dict set branches $name head $head
  dict set branches $name loads $loads
  incr index
}

# trunks: buffers no more than 500 um apart from each head to the centroid of its loads, north
# first so that trunks climb the west side, the last buffer at the centroid driving the tap net;
# a root gate is too weak for a long wire, so its first trunk buffer stands beside it
create_ndr -name clock_trunk -spacing {*2} -width {*2}
set trunk_nets {}
set tap_nets {}
set report_lines {}
dict for {name branch} $branches {
  set head [dict get $branch head]
  set loads [dict get $branch loads]
  if {[llength $loads] == 0} {
    continue
  }
  lassign [centroid $loads] target_x target_y
  lassign [inst_center $head] x y
  set rise [expr {abs($target_y - $y)}]
  set run [expr {$rise + abs($target_x - $x)}]
  set count [expr {max(1, int(ceil(double($run) / $trunk_step)))}]
  set first [expr {[$head getMaster] eq $trunk_master ? 1 : 0}]
  set net [first_output_net $head]
  for {set index $first} {$index <= $count} {incr index} {
    set along [expr {$run * $index / $count}]
    if {$along <= $rise} {
      set point_x $x
      set point_y [expr {$y + ($target_y > $y ? $along : -$along)}]
    } else {
      set point_y $target_y
      set point_x [expr {$x + ($target_x > $x ? 1 : -1) * ($along - $rise)}]
    }
    if {$index == 0} {
      set point_y [expr {$y + $row_height}]
    }
    set buffer [new_buffer clock_${name}_trunk$index $trunk_master $point_x $point_y]
    set next [odb::dbNet_create $block clock_${name}_trunk$index]
    $next setSigType CLOCK
    move_loads [clock_loads $net] $next
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $next
    lappend trunk_nets $net
    set net $next
  }
  lappend tap_nets $net
  dict set branches $name tap $net
  lappend report_lines [format "%-24s %5d loads %6.0f um %d buffers" $name [llength $loads] \
    [expr {double($run) / $dbu}] [expr {$count + 1 - $first}]]
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

detailed_placement
foreach net [concat $trunk_nets $tap_nets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setPlacementStatus FIRM
    }
  }
}

# register clock gates move to the middle of their registers, so that their own trees stay short
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell || [$inst getPlacementStatus] eq "FIRM"} {
    continue
  }
  set loads [clock_loads [first_output_net $inst]]
  if {[llength $loads] > 1} {
    lassign [centroid $loads] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    incr moved
  }
}
detailed_placement
lappend report_lines "register clock gates moved to their registers: $moved"

# trees below the taps, through every clock gate and test clock mux under them, and the other clocks
set clock_nets {}
set pending [concat $tap_nets [list [pad_core_net fe_clk] [pad_core_net spi_sck]]]
set seen {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set sinks 0
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$master_name eq $clock_gate_cell && $pin eq "CLK" || [string match sg13g2_mux2* $master_name] && $pin ne "S"} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    incr sinks
  }
  if {$sinks > 1} {
    lappend clock_nets [$net getName]
  }
}

clock_tree_synthesis -clk_nets [join $clock_nets " "] -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 150 -balance_levels
detailed_placement

# balance with delay cells: first each branch as a whole, ahead of its head, so that its latest
# group of sinks meets the latest of the chip, then each early group inside a branch, ahead of its
# register clock gate or of the sinks that a leaf net drives directly
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delay_cell sg13g2_dlygate4sd1_1
set delay_master [[ord::get_db] findMaster $delay_cell]

# the first chain takes the cell's slow-corner delay into a clock pin, later ones the mean of the
# cells already placed
proc delay_step {} {
  set delays {}
  foreach inst [$::block getInsts] {
    if {[$inst getMaster] eq $::delay_master} {
      lappend delays [get_property [get_timing_edges -from [get_pins [$inst getName]/A] \
        -to [get_pins [$inst getName]/X]] delay_max_rise]
    }
  }
  if {[llength $delays] == 0} {
    return 0.22
  }
  return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

# a chain of delay cells between a net and some of its loads, placed at x y; a delay cell is too
# weak for more than one clock pin, so a chain into several sinks ends in a clock buffer
set delay_index 0
proc insert_delay {net loads count x y} {
  if {[llength $loads] > 1} {
    lappend masters {*}[lrepeat [expr {$count - 1}] $::delay_master] [[ord::get_db] findMaster sg13g2_buf_8]
  } else {
    set masters [lrepeat $count $::delay_master]
  }
  foreach master $masters {
    set name clock_delay_$::delay_index
    incr ::delay_index
    set delay [new_buffer $name $master $x $y]
    set next [odb::dbNet_create $::block $name]
    $next setSigType CLOCK
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $next
    set net $next
  }
  move_loads $loads $net
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# groups below a net: one per register clock gate, one per net for the sinks it drives directly
proc sink_groups {net} {
  set groups {}
  set direct {}
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master getName] eq $::clock_gate_cell && $pin eq "CLK"} {
      lappend groups [list $iterm [clock_sinks [first_output_net $inst]]]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
      lappend groups {*}[sink_groups [first_output_net $inst]]
    } elseif {[$master isBlock] && [string match *_CLK $pin] || [$master isSequential] && $pin eq "CLK"} {
      lappend direct $iterm
    }
  }
  if {[llength $direct] > 0} {
    set pins {}
    foreach iterm $direct {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend groups [list $direct $pins]
  }
  return $groups
}

proc latest_group {groups} {
  set latest 0.0
  foreach group $groups {
    set latest [expr {max($latest, [mean_arrival [lindex $group 1]])}]
  }
  return $latest
}

set latencies [branch_latencies $branches]
set before $latencies

set target 0.0
set branch_latest {}
dict for {name branch} $branches {
  set groups [sink_groups [first_output_net [dict get $branch head]]]
  dict set branch_latest $name [latest_group $groups]
  set target [expr {max($target, [dict get $branch_latest $name])}]
}

set step [delay_step]
set branch_cells 0
dict for {name branch} $branches {
  set count [expr {int(floor(($target - [dict get $branch_latest $name]) / $step + 0.25))}]
  if {$count > 0} {
    set head [dict get $branch head]
    set input [expr {[$head getMaster] eq $trunk_master ? "A" : "CLK"}]
    lassign [inst_center $head] x y
    set clock_input [$head findITerm $input]
    insert_delay [$clock_input getNet] [list $clock_input] $count $x [expr {$y + 2 * $row_height}]
    incr branch_cells $count
  }
}
detailed_placement
estimate_parasitics -placement

set step [delay_step]
set group_cells 0
set chains 0
dict for {name branch} $branches {
  foreach group [sink_groups [first_output_net [dict get $branch head]]] {
    lassign $group loads pins
    set count [expr {int(floor(($target - [mean_arrival $pins]) / $step + 0.25))}]
    if {$count > 0} {
      lassign [centroid $loads] x y
      insert_delay [[lindex $loads 0] getNet] $loads $count $x $y
      incr group_cells $count
      incr chains
    }
  }
}
detailed_placement
estimate_parasitics -placement
set latencies [branch_latencies $branches]
lappend report_lines [format "balance target %.3f ns: %d delay cells ahead of branch heads, %d in %d chains inside branches" \
  $target $branch_cells $group_cells $chains]

check_placement -verbose

global_connect
write_db $build/4_1_tree.odb

set out $build/reports/clock.rpt
set file [open $out w]
puts $file "trunks"
foreach line $report_lines {
  puts $file $line
}
puts $file ""
close $file
report_branch_latencies $before "before balancing" $out
report_branch_latencies $latencies "balanced" $out
tee -append -file $out {report_clock_skew -setup -scenes slow -digits 3}
report_stage tree
report_sram_reads tree
