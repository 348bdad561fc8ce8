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
set row_height [expr {[[$root_buffer getBBox] yMax] - [[$root_buffer getBBox] yMin]}]
set max_fanout 8

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a macro's clock pin lies on its edge, far from its center
proc pin_center {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  return [inst_center [$iterm getInst]]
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
    lassign [pin_center $iterm] x y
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

proc new_clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# load clustering: points are {x y item}; k-means seeded by farthest points, then split again
# until every cluster is within its span (half perimeter) and count
proc span {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc point_centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc kmeans {points k} {
  set centers [list [lrange [lindex $points 0] 0 1]]
  while {[llength $centers] < $k} {
    set best -1
    set far {}
    foreach point $points {
      lassign $point x y
      set near 1e18
      foreach center $centers {
        lassign $center cx cy
        set near [expr {min($near, abs($x - $cx) + abs($y - $cy))}]
      }
      if {$near > $best} {
        set best $near
        set far [list $x $y]
      }
    }
    lappend centers $far
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $k {}]
    foreach point $points {
      lassign $point x y
      set near 1e18
      set index 0
      for {set i 0} {$i < $k} {incr i} {
        lassign [lindex $centers $i] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $near} {
          set near $distance
          set index $i
        }
      }
      lset members $index [concat [lindex $members $index] [list $point]]
    }
    set moved {}
    foreach group $members center $centers {
      lappend moved [expr {[llength $group] ? [point_centroid $group] : $center}]
    }
    if {$moved eq $centers} {
      break
    }
    set centers $moved
  }
  set clusters {}
  foreach group $members {
    if {[llength $group] > 0} {
      lappend clusters $group
    }
  }
  return $clusters
}

proc split_points {points max_span max_count} {
  if {[llength $points] <= $max_count && [span $points] <= $max_span} {
    return [list $points]
  }
  set k [expr {max(2, int(ceil(double([llength $points]) / $max_count)))}]
  set clusters [kmeans $points $k]
  if {[llength $clusters] < 2} {
    set half [expr {[llength $points] / 2}]
    set clusters [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]]
  }
  set result {}
  foreach cluster $clusters {
    lappend result {*}[split_points $cluster $max_span $max_count]
  }
  return $result
}

proc load_points {iterms} {
  set points {}
  foreach iterm $iterms {
    lappend points [list {*}[pin_center $iterm] $iterm]
  }
  return $points
}

proc point_items {points} {
  set items {}
  foreach point $points {
    lappend items [lindex $point 2]
  }
  return $items
}

# register clock gates whose registers spread far get one copy per group of registers, each
# placed at its group, so that no gated tree spans the block; the copies share enable and test enable
set gate_span [expr {300 * $dbu}]
set gate_count 64
set gates_split 0
set gate_copies 0
set gates_moved 0
set split_gates {}
set enable_master [[ord::get_db] findMaster sg13g2_buf_4]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell || [$inst getPlacementStatus] eq "FIRM"} {
    continue
  }
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [clock_loads $net]
  if {[llength $loads] < 2} {
    continue
  }
  set registers_only 1
  foreach iterm $loads {
    if {![[[$iterm getInst] getMaster] isSequential] || [[$iterm getMTerm] getName] ne "CLK"} {
      set registers_only 0
    }
  }
  set clusters [list [load_points $loads]]
  if {$registers_only} {
    set clusters [split_points [lindex $clusters 0] $gate_span $gate_count]
  }
  set index 0
  set copies {}
  foreach cluster $clusters {
    lassign [point_centroid $cluster] x y
    if {$index == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$index"]
      foreach pin {GATE SCE} {
        set pin_net [[$inst findITerm $pin] getNet]
        if {$pin_net ne "NULL"} {
          [$gate findITerm $pin] connect $pin_net
        }
      }
      [$gate findITerm CLK] connect [[$inst findITerm CLK] getNet]
      set gated [new_clock_net "[$net getName]_copy$index"]
      [$gate findITerm GCLK] connect $gated
      move_loads [point_items $cluster] $gated
      incr gate_copies
    }
    $gate setLocation [expr {int($x) - [[$gate getMaster] getWidth] / 2}] [expr {int($y)}]
    $gate setPlacementStatus PLACED
    lappend copies $gate
    incr index
  }
  incr gates_moved
  if {[llength $clusters] > 1} {
    lappend split_gates $copies
    incr gates_split
  }
}

# the copies of a gate take their enable and test enable through a buffer among them, so that the
# enable's driver sees one load as before
set enable_buffers 0
foreach copies $split_gates {
  set inst [lindex $copies 0]
  foreach pin {GATE SCE} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set index 0
    for {set first 0} {$first < [llength $copies]} {incr first $max_fanout} {
      set group [lrange $copies $first [expr {$first + $max_fanout - 1}]]
      set pins {}
      foreach copy $group {
        lappend pins [$copy findITerm $pin]
      }
      lassign [centroid $pins] x y
      set name "[$inst getName]_[string tolower $pin]$index"
      set buffer [new_buffer $name $enable_master $x $y]
      set buffered [odb::dbNet_create $block $name]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $buffered
      move_loads $pins $buffered
      incr enable_buffers
      incr index
    }
  }
}
detailed_placement
set report_lines [list "register clock gates at their registers: $gates_moved, $gates_split split into $gate_copies more copies, $enable_buffers enable buffers"]

# branches: one per root gate, and the always-on loads by unit
set branches {}
set always_on {}
foreach iterm [clock_loads $root_net] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $clock_gate_cell && [string match */u_clock_control/* [$inst getName]]} {
    set name [regsub {^.*/u_clock_control/} [$inst getName] ""]
    set name [regsub -all {\.u_gate|\\} $name ""]
    set name [regsub -all {[][]} $name _]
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
set index 0
dict for {name loads} $always_on {
  set name always_on_[regsub -all {[^A-Za-z0-9+]} $name ""]
  set name [string map {+ _} $name]
  set head [new_buffer clock_${name}_head $trunk_master [expr {$root_x + (20 + 14 * $index) * $dbu}] \
    [expr {[$core yMin] + $row_height}]]
  set net [new_clock_net clock_${name}_head]
  [$head findITerm A] connect $root_net
  [$head findITerm X] connect $net
  move_loads $loads $net
  dict set branches $name head $head
  dict set branches $name loads $loads
  incr index
}

# the root buffer drives at most eight loads: groups of root gates and heads by position, each
# behind a buffer of its own in the root cluster
set root_loads [lsort -command {apply {{a b} {
  expr {[lindex [inst_center [$a getInst]] 0] - [lindex [inst_center [$b getInst]] 0]}
}}} [clock_loads $root_net]]
set split_master [[ord::get_db] findMaster sg13g2_buf_8]
set groups [expr {int(ceil(double([llength $root_loads]) / $max_fanout))}]
set size [expr {int(ceil(double([llength $root_loads]) / $groups))}]
for {set index 0} {$index < $groups} {incr index} {
  set loads [lrange $root_loads [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
  lassign [centroid $loads] x y
  set buffer [new_buffer clock_root_split$index $split_master $x [expr {[$core yMin] + 3 * $row_height}]]
  set net [new_clock_net clock_root_split$index]
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm X] connect $net
  move_loads $loads $net
}

# trunks: buffers no more than 500 um apart, vertical first so that trunks climb the west side.
# a branch whose loads spread wide gets one tap per cluster of loads, so that the tree below each
# tap stays shallow. its trunk runs straight to the farthest cluster, and every other cluster
# branches off at the last trunk buffer that still lies on a shortest path to it (within 50 um),
# so that the farthest one sees no extra stage
set trunk_slack [expr {50 * $dbu}]
set tap_span [expr {350 * $dbu}]
set tap_count 48
set branch_first [expr {150 * $dbu}]
create_ndr -name clock_trunk -spacing {*2} -width {*2}
set trunk_nets {}
set tap_nets {}

# buffers along an L from x y to tx ty, the first at most first_step away; returns each stop as
# x y and the net that its buffer drives
proc spine {net x y tx ty name first_step} {
  set rise [expr {abs($ty - $y)}]
  set run [expr {$rise + abs($tx - $x)}]
  set stops {}
  if {$run <= $first_step} {
    lappend stops $run
  } else {
    lappend stops $first_step
    set rest [expr {$run - $first_step}]
    set count [expr {max(1, int(ceil(double($rest) / $::trunk_step)))}]
    for {set index 1} {$index <= $count} {incr index} {
      lappend stops [expr {$first_step + $rest * $index / $count}]
    }
  }
  set result {}
  foreach along $stops {
    if {$along <= $rise} {
      set point_x $x
      set point_y [expr {$y + ($ty > $y ? $along : -$along)}]
    } else {
      set point_y $ty
      set point_x [expr {$x + ($tx > $x ? 1 : -1) * ($along - $rise)}]
    }
    dict incr ::trunk_index $name
    set buffer_name clock_${name}_trunk[dict get $::trunk_index $name]
    set buffer [new_buffer $buffer_name $::trunk_master $point_x $point_y]
    set next [new_clock_net $buffer_name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $next
    lappend ::trunk_nets $net
    lappend result [list $point_x $point_y $next $along]
    set net $next
  }
  return $result
}

proc build_trunk {net x y clusters name first_step} {
  set far [lindex $clusters 0]
  set distance -1
  foreach cluster $clusters {
    set d [expr {abs([dict get $cluster x] - $x) + abs([dict get $cluster y] - $y)}]
    if {$d > $distance} {
      set distance $d
      set far $cluster
    }
  }
  set stops [spine $net $x $y [dict get $far x] [dict get $far y] $name $first_step]
  set tap [lindex $stops end 2]
  move_loads [dict get $far loads] $tap
  lappend ::tap_nets $tap
  set attached {}
  foreach cluster $clusters {
    if {$cluster eq $far} {
      continue
    }
    set scores [list [expr {abs([dict get $cluster x] - $x) + abs([dict get $cluster y] - $y)}]]
    for {set index 0} {$index < [llength $stops] - 1} {incr index} {
      lassign [lindex $stops $index] stop_x stop_y stop_net along
      lappend scores [expr {$along + abs([dict get $cluster x] - $stop_x) + abs([dict get $cluster y] - $stop_y)}]
    }
    set shortest [tcl::mathfunc::min {*}$scores]
    set nearest 0
    for {set index 0} {$index < [llength $scores]} {incr index} {
      if {[lindex $scores $index] <= $shortest + $::trunk_slack} {
        set nearest $index
      }
    }
    dict lappend attached $nearest $cluster
  }
  dict for {index group} $attached {
    if {$index == 0} {
      build_trunk $net $x $y $group $name $::branch_first
    } else {
      lassign [lindex $stops [expr {$index - 1}]] stop_x stop_y stop_net
      build_trunk $stop_net $stop_x $stop_y $group $name $::branch_first
    }
  }
}

set trunk_index {}
set trunk_lines {}
dict for {name branch} $branches {
  set head [dict get $branch head]
  set loads [dict get $branch loads]
  if {[llength $loads] == 0} {
    continue
  }
  set clusters {}
  set farthest 0
  lassign [inst_center $head] x y
  foreach points [split_points [load_points $loads] $tap_span $tap_count] {
    lassign [point_centroid $points] cluster_x cluster_y
    lappend clusters [dict create x [expr {int($cluster_x)}] y [expr {int($cluster_y)}] loads [point_items $points]]
    set farthest [expr {max($farthest, abs($cluster_x - $x) + abs($cluster_y - $y))}]
  }
  set first [expr {[$head getMaster] eq $trunk_master ? $trunk_step : $row_height}]
  set before [llength $trunk_nets]
  build_trunk [first_output_net $head] $x $y $clusters $name $first
  lappend trunk_lines [format "%-24s %5d loads %3d taps %6.0f um to the farthest %3d buffers" $name [llength $loads] \
    [llength $clusters] [expr {$farthest / $dbu}] [expr {[llength $trunk_nets] - $before}]]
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

# a test clock mux that the tree builder took as a sink would add its own tree below a full one,
# so in shift its input moves up to the net that the tree was built from
proc tree_root_net {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

clock_tree_synthesis -clk_nets [join $clock_nets " "] -root_buf sg13g2_buf_8 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 100 \
  -distance_between_buffers 150
detailed_placement

# the tree builder leaves a few nets at twice the fanout limit: their loads go behind buffers by position
set fanout_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads [clock_loads $net]
  if {[llength $loads] <= $max_fanout} {
    continue
  }
  set index 0
  foreach cluster [split_points [load_points $loads] [expr {10000 * $dbu}] $max_fanout] {
    lassign [point_centroid $cluster] x y
    set name "[$net getName]_fanout$index"
    set buffer [new_buffer $name $split_master [expr {int($x)}] [expr {int($y)}]]
    set next [new_clock_net $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $next
    move_loads [point_items $cluster] $next
    incr fanout_buffers
    incr index
  }
}
detailed_placement
lappend report_lines "buffers after the tree builder for nets above fanout $max_fanout: $fanout_buffers"

set mux_inputs 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_mux2* [[$inst getMaster] getName]]} {
    continue
  }
  set input [$inst findITerm A1]
  set net [$input getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set root [tree_root_net $net]
  if {$root ne $net} {
    $input disconnect
    $input connect $root
    incr mux_inputs
  }
}
lappend report_lines "test clock mux inputs moved to their tree's root net: $mux_inputs"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# worst slew at the loads of a cell's output, either edge
proc load_slew {inst} {
  set net [first_output_net $inst]
  set worst 0.0
  if {$net eq "NULL"} {
    return $worst
  }
  foreach iterm [clock_loads $net] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    foreach edge {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $edge]
      if {[string is double -strict $slew]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
  }
  return $worst
}

# clock buffers below the trunks and the root, smallest first; the trunks keep buf_16
set size_masters {}
foreach cell {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
  lappend size_masters [[ord::get_db] findMaster $cell]
}
proc sizable_buffers {} {
  set result {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" || [lsearch -exact $::size_masters [$inst getMaster]] < 0} {
      continue
    }
    set net [first_output_net $inst]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend result $inst
    }
  }
  return $result
}

# each buffer takes the smallest size that holds its loads' slew to the target
proc size_buffers {target} {
  set changed 0
  foreach inst [lreverse [sizable_buffers]] {
    set before [$inst getMaster]
    set chosen [lindex $::size_masters end]
    foreach master $::size_masters {
      $inst swapMaster $master
      if {[load_slew $inst] <= $target} {
        set chosen $master
        break
      }
    }
    $inst swapMaster $chosen
    if {$chosen ne $before} {
      incr changed
    }
  }
  return $changed
}
# a clock gate or test clock mux is too weak for a long net: a buffer beside it takes its loads
set driver_buffers 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name ne $clock_gate_cell && ![string match sg13g2_mux2* $master_name]} {
    continue
  }
  set net [first_output_net $inst]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [load_slew $inst] <= 0.10} {
    continue
  }
  lassign [inst_center $inst] x y
  set name "[$inst getName]_drive"
  set buffer [new_buffer $name $split_master $x [expr {$y + $row_height}]]
  set next [new_clock_net $name]
  set loads [clock_loads $net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $next
  move_loads $loads $next
  incr driver_buffers
}
detailed_placement
estimate_parasitics -placement
lappend report_lines "buffers beside clock gates and test clock muxes on long nets: $driver_buffers"

# 90 ps here and 110 ps below leave room for the leaf nets' growth at routing
set sized [size_buffers 0.09]
estimate_parasitics -placement
lappend report_lines "clock buffers resized for 90 ps load slew: $sized"
set delay_cell sg13g2_dlygate4sd1_1
set delay_master [[ord::get_db] findMaster $delay_cell]

# the mean slow-corner delay of the clock cells of one type already placed, from the arrivals at
# their pins, because the timing arc's delay property read another corner here
proc cell_step {master default} {
  set delays {}
  foreach inst [$::block getInsts] {
    set output_net [first_output_net $inst]
    if {[$inst getMaster] eq $master && $output_net ne "NULL" && [$output_net getSigType] eq "CLOCK"} {
      set input [get_property [get_pins [$inst getName]/A] arrival_max_rise]
      set output [get_property [get_pins [$inst getName]/X] arrival_max_rise]
      if {$input ne "" && $output ne "" && $input ne "INF" && $output ne "INF"} {
        lappend delays [expr {$output - $input}]
      }
    }
  }
  if {[llength $delays] == 0} {
    return $default
  }
  return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

proc delay_step {} {
  return [cell_step $::delay_master 0.22]
}

# cells in series between a net and some of its loads, placed at x y
set delay_index 0
proc insert_cells {net loads masters x y} {
  foreach master $masters {
    set name clock_delay_$::delay_index
    incr ::delay_index
    set delay [new_buffer $name $master $x $y]
    set next [new_clock_net $name]
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $next
    set net $next
  }
  move_loads $loads $net
}

# delay cells ahead of one clock input pin
proc delay_pin {iterm count} {
  if {$count > 0} {
    lassign [inst_center [$iterm getInst]] x y
    insert_cells [$iterm getNet] [list $iterm] [lrepeat $count $::delay_master] $x [expr {$y + $::row_height}]
  }
  return [expr {max($count, 0)}]
}

proc max_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return $latest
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
    set latest [expr {max($latest, [max_arrival [lindex $group 1]])}]
  }
  return $latest
}

set latencies [branch_latencies $branches]
set before $latencies

# balance to the latest sink, top down, timed again after each level: delay cells ahead of each
# tap (below the root gates, so that they toggle only while their branch runs), then ahead of each
# group of sinks (a register clock gate, or the sinks that one leaf net drives), and last single
# buffers as a finer step. the tap level leaves 0.15 ns, because a delay cell into a large buffer
# input is up to 0.13 ns slower than its step, and the next levels can only add. each level is
# planned in full before any cell goes in: an edited net loses its parasitics until the next
# estimate, and the arrivals behind it then read early.
set upper_margin 0.15
set target 0.0
dict for {name branch} $branches {
  set groups [sink_groups [first_output_net [dict get $branch head]]]
  set target [expr {max($target, [latest_group $groups])}]
}

set branch_cells 0

set step [delay_step]
set plan {}
foreach tap $tap_nets {
  foreach iterm [$tap getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set groups [sink_groups $tap]
  if {[llength $groups] == 0} {
    continue
  }
  set room [expr {$target - [latest_group $groups] - $upper_margin}]
  lappend plan [list [$driver findITerm A] [expr {int(floor($room / $step))}]]
}
set tap_cells 0
foreach entry $plan {
  incr tap_cells [delay_pin {*}$entry]
}
detailed_placement
estimate_parasitics -placement

# a delay cell gives a slow edge, so a chain ends in a clock buffer unless it feeds a clock gate
set step [delay_step]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set buffer_step 0.14
set single_master [[ord::get_db] findMaster sg13g2_buf_2]
set single_step 0.10
proc gate_pin {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getName] eq $::clock_gate_cell}]
}
set plan {}
dict for {name branch} $branches {
  foreach group [sink_groups [first_output_net [dict get $branch head]]] {
    lassign $group loads pins
    set latest [max_arrival $pins]
    if {$latest == 0.0} {
      continue
    }
    set room [expr {$target - $latest}]
    if {[llength $loads] == 1 && [gate_pin [lindex $loads 0]]} {
      lappend plan [list $loads [expr {int(floor(($room - 0.06) / $step))}]]
    } elseif {[llength $loads] == 1} {
      if {$room > 0.7 * $single_step} {
        lappend plan [list $loads [expr {max(0, int(floor(($room - $single_step - 0.05) / $step)))}] $single_master]
      }
    } elseif {$room > 0.7 * $buffer_step} {
      lappend plan [list $loads [expr {max(0, int(floor(($room - $buffer_step - 0.05) / $step)))}]]
    }
  }
}
set group_cells 0
set chains 0
foreach entry $plan {
  lassign $entry loads count end_master
  if {[llength $loads] == 1 && $end_master eq ""} {
    set count [delay_pin [lindex $loads 0] $count]
  } else {
    if {$end_master eq ""} {
      set end_master $buffer_master
    }
    lassign [centroid $loads] x y
    insert_cells [[lindex $loads 0] getNet] $loads [concat [lrepeat $count $delay_master] $end_master] $x $y
    incr count
  }
  if {$count > 0} {
    incr group_cells $count
    incr chains
  }
}
detailed_placement
estimate_parasitics -placement

# finer step: buffers ahead of the group's single entry pin (the clock gate, the buffer that ends
# a chain, or a lone sink)
set trim_master [[ord::get_db] findMaster sg13g2_buf_2]
set trim_cells 0
for {set pass 0} {$pass < 2} {incr pass} {
  set trim_step [cell_step $trim_master 0.115]
  set plan {}
  dict for {name branch} $branches {
    foreach group [sink_groups [first_output_net [dict get $branch head]]] {
      lassign $group loads pins
      set latest [max_arrival $pins]
      if {$latest == 0.0} {
        continue
      }
      set room [expr {$target - $latest}]
      set entry [lindex $loads 0]
      if {[llength $loads] > 1} {
        set entry NULL
        foreach iterm [[[lindex $loads 0] getNet] getITerms] {
          if {[$iterm isOutputSignal] && [string match clock_delay_* [[$iterm getInst] getName]]} {
            set entry [[$iterm getInst] findITerm A]
          }
        }
      }
      set count [expr {$trim_step > 0.02 ? int(floor($room / $trim_step + 0.3)) : 0}]
      if {$entry ne "NULL" && $count > 0} {
        lappend plan [list $entry $count]
      }
    }
  }
  foreach entry $plan {
    lassign $entry iterm count
    lassign [inst_center [$iterm getInst]] x y
    insert_cells [$iterm getNet] [list $iterm] [lrepeat $count $trim_master] $x [expr {$y + $row_height}]
    incr trim_cells $count
  }
  detailed_placement
  estimate_parasitics -placement
}
lappend report_lines [format "balance target %.3f ns: delay cells %d ahead of taps, %d in %d chains inside branches; %d buffers as finer steps" \
  $target $tap_cells $group_cells $chains $trim_cells]

# the fe_clk and spi_sck trees below the test clock muxes: groups below one net balanced to its
# latest sink with delay chains, each register clock gate's own tree first
proc balance_below {net} {
  set groups [sink_groups $net]
  set latest [latest_group $groups]
  set cells 0
  if {$latest == 0.0} {
    return 0
  }
  set step [delay_step]
  # an SRAM clock pin gets a chain of its own that ends at the pin, because one buffer between two
  # SRAMs leaves a slow edge at both
  set single {}
  foreach group $groups {
    lassign $group loads pins
    if {[llength $loads] == 1 && [gate_pin [lindex $loads 0]]} {
      lappend single $group
      continue
    }
    set others {}
    foreach iterm $loads pin $pins {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend single [list [list $iterm] [list $pin]]
      } else {
        lappend others $iterm $pin
      }
    }
    if {[llength $others] > 0} {
      lappend single [list [dict keys $others] [dict values $others]]
    }
  }
  foreach group $single {
    lassign $group loads pins
    set room [expr {$latest - [max_arrival $pins]}]
    if {[llength $loads] == 1 && [gate_pin [lindex $loads 0]]} {
      incr cells [delay_pin [lindex $loads 0] [expr {int(floor(($room - 0.06) / $step))}]]
    } elseif {$room > 0.7 * $::buffer_step} {
      set count [expr {max(0, int(floor(($room - $::buffer_step - 0.05) / $step)))}]
      lassign [centroid $loads] x y
      insert_cells [[lindex $loads 0] getNet] $loads [concat [lrepeat $count $::delay_master] $::buffer_master] $x $y
      incr cells [expr {$count + 1}]
    }
  }
  return $cells
}

set test_muxes {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_mux2* [[$inst getMaster] getName]] && [[$inst findITerm A1] getNet] ne "NULL" &&
      [[[$inst findITerm A1] getNet] getSigType] eq "CLOCK"} {
    lappend test_muxes $inst
  }
}
set mux_cells 0
foreach mux $test_muxes {
  set gates {}
  foreach group [sink_groups [first_output_net $mux]] {
    set loads [lindex $group 0]
    if {[llength $loads] == 1 && [gate_pin [lindex $loads 0]]} {
      lappend gates [lindex $loads 0]
    }
  }
  foreach gate $gates {
    incr mux_cells [balance_below [first_output_net [$gate getInst]]]
  }
  detailed_placement
  estimate_parasitics -placement
  incr mux_cells [balance_below [first_output_net $mux]]
  detailed_placement
  estimate_parasitics -placement
}

# in shift each mux passes clk_core, so its clock input is taken from the point of the clk_core tree
# (a cell in the chain ahead of its tap, or any trunk within 700 um, gated or not, since the test
# enable opens every gate) where the sinks behind the mux land nearest the mean of the others.
# func timing cannot see that path, so the delay behind the mux is taken from its fe_clk or
# spi_sck input. a new tap goes through a buffer of its own, so that the trunk or chain keeps its
# delay
set total 0.0
set count 0
dict for {name figures} [branch_latencies $branches] {
  set total [expr {$total + [dict get $figures mean] * [dict get $figures count]}]
  incr count [dict get $figures count]
}
set shift_mean [expr {$total / $count}]
set tap_reach [expr {700 * $dbu}]
set tap_master [[ord::get_db] findMaster sg13g2_buf_8]
set tap_step 0.15
set tap_wire 0.0003
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
set mux_lines {}
foreach mux $test_muxes {
  set sinks [clock_sinks [first_output_net $mux]]
  if {[llength $sinks] == 0} {
    continue
  }
  set sum 0.0
  set timed 0
  foreach sink $sinks {
    set arrival [get_property [get_pins $sink] arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr timed
    }
  }
  set source [get_property [get_pins [$mux getName]/A0] arrival_max_rise]
  if {$timed == 0 || ![string is double -strict $source] || abs($source) > 1e6} {
    continue
  }
  set behind [expr {$sum / $timed - $source}]
  set input [$mux findITerm A1]
  set current [$input getNet]
  lassign [inst_center $mux] mux_x mux_y
  set best $current
  set best_arrival [get_property [get_pins [$mux getName]/A1] arrival_max_rise]
  set best_error [expr {abs($best_arrival + $behind - $shift_mean)}]
  set best_driver NULL

  # candidates: the chain ahead of the present tap, and every trunk net within reach of the mux
  set candidates {}
  set net $current
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    lappend candidates $net
    if {![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  lappend candidates {*}$trunk_nets {*}$tap_nets
  foreach net [lsort -unique $candidates] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || $net eq $current} {
      continue
    }
    lassign [inst_center [$driver getInst]] x y
    set distance [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
    if {$distance > $tap_reach} {
      continue
    }
    set arrival [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    set arrival [expr {$arrival + $tap_step + $tap_wire * $distance / $dbu}]
    set error [expr {abs($arrival + $behind - $shift_mean)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
      set best_arrival $arrival
      set best_driver [$driver getInst]
    }
  }

  # a tap that is still early takes delay cells ahead of its buffer
  set step [delay_step]
  set count [expr {max(0, int(floor(($shift_mean - $best_arrival - $behind - 0.05) / $step)))}]
  if {$best ne $current || $count > 0} {
    set reference [expr {$best_driver eq "NULL" ? $mux : $best_driver}]
    lassign [inst_center $reference] x y
    $input disconnect
    set tap [new_buffer "[$mux getName]_tap" $tap_master $x [expr {$y - $row_height}]]
    set tapped [new_clock_net "[$mux getName]_tap"]
    [$tap findITerm A] connect $best
    [$tap findITerm X] connect $tapped
    $input connect $tapped
    insert_cells $best [list [$tap findITerm A]] [lrepeat $count $delay_master] $x [expr {$y - $row_height}]
    incr mux_cells $count
    set best_arrival [expr {$best_arrival + $count * $step}]
  }
  lappend mux_lines [format "%s clock input on %s, %.3f ns behind the mux, shift mean %.3f ns expected against %.3f" \
    [$mux getName] [$best getName] $behind [expr {$best_arrival + $behind}] $shift_mean]
}
detailed_placement
estimate_parasitics -placement
lappend report_lines "delay cells below the test clock muxes: $mux_cells" {*}$mux_lines

# leaf slew: a buffer whose loads still see more than 110 ps takes the next size up
set upsized 0
for {set pass 0} {$pass < 3} {incr pass} {
  set changed 0
  foreach inst [sizable_buffers] {
    set index [lsearch -exact $size_masters [$inst getMaster]]
    if {$index < [llength $size_masters] - 1 && [load_slew $inst] > 0.11} {
      $inst swapMaster [lindex $size_masters [expr {$index + 1}]]
      incr changed
    }
  }
  incr upsized $changed
  if {$changed == 0} {
    break
  }
}
lappend report_lines "clock buffers upsized for 110 ps load slew: $upsized"
detailed_placement
estimate_parasitics -placement
set latencies [branch_latencies $branches]

check_placement -verbose

global_connect
write_db $build/4_1_tree.odb

# clock cells by kind
set kinds {trunk {^clock_.*_(trunk[0-9]+|head|split[0-9]+)$} tree {^clkbuf_} fanout {_fanout[0-9]+$}
  enable {_(gate|sce)[0-9]+$} gate_copies {_copy[0-9]+$}}
set counts [dict create trunk 0 tree 0 fanout 0 enable 0 gate_copies 0 delay 0 finer 0 chain_end 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match clock_delay_* $name]} {
    dict incr counts [expr {$master eq $delay_cell ? "delay" : $master eq "sg13g2_buf_2" ? "finer" : "chain_end"}]
    continue
  }
  dict for {kind pattern} $kinds {
    if {[regexp $pattern $name]} {
      dict incr counts $kind
      break
    }
  }
}
lappend report_lines [format "clock cells: %d trunk buffers, %d tree buffers, %d fanout buffers, %d delay cells, %d finer-step buffers, %d chain-end buffers, %d gate copies, %d enable buffers" \
  [dict get $counts trunk] [dict get $counts tree] [dict get $counts fanout] [dict get $counts delay] \
  [dict get $counts finer] [dict get $counts chain_end] [dict get $counts gate_copies] [dict get $counts enable]]

# clock nets above the fanout limit
set wide {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [clock_loads $net]] > $max_fanout} {
    lappend wide "[$net getName] [llength [clock_loads $net]]"
  }
}
lappend report_lines "clock nets above fanout $max_fanout: [llength $wide] [join $wide {, }]"

set out $build/reports/clock.rpt
set file [open $out w]
puts $file "trunks"
foreach line [concat $trunk_lines $report_lines] {
  puts $file $line
}
puts $file ""
close $file
report_branch_latencies $before "before balancing" $out
report_branch_latencies $latencies "balanced" $out
tee -append -file $out {report_clock_skew -setup -scenes slow -digits 3}
report_stage tree
report_sram_reads tree
