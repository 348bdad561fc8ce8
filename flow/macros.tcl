# srams by master, histories and rings in index order
set rings {}
set histories {}
set contexts {}
set filters {}
set monitors {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch -glob $master {
    RM_IHPSG13_2P_256x32* {lappend rings $name}
    RM_IHPSG13_1P_256x48* {lappend filters $name}
    RM_IHPSG13_1P_256x32* {lappend monitors $name}
    RM_IHPSG13_1P_256x64* {
      if {[regexp -nocase {hist} $name]} {
        lappend histories $name
      } else {
        lappend contexts $name
      }
    }
  }
}
set rings [lsort -dictionary $rings]
set histories [lsort -dictionary $histories]
if {[llength $rings] != 2 || [llength $contexts] != 1 || [llength $filters] != 1 ||
    [llength $monitors] != 1 || [llength $histories] != 3} {
  error "unexpected srams: rings $rings, context $contexts, histories $histories, filter $filters, monitor $monitors"
}
set ring0 [lindex $rings 0]
set ring1 [lindex $rings 1]
set context [lindex $contexts 0]
set filter [lindex $filters 0]
set monitor [lindex $monitors 0]
lassign $histories history0 history1 history2

proc macro_size {name} {
  set master [[$::block findInst $name] getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# pin channel in front of the pin edge: every signal pin's escape may turn along the edge,
# on one of the two layers that run parallel to it and to either side, so the channel holds
# a quarter of the pins at that layer's track pitch (0.42 um across a north or south edge,
# 0.48 um across an east or west one), rounded up to 5 um
proc pin_channel {name} {
  set inst [$::block findInst $name]
  set pins 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr pins
    }
  }
  set pitch [expr {[$inst getOrient] in {R90 R270} ? 0.48 : 0.42}]
  return [expr {5.0 * ceil($pins * $pitch / 4 / 5.0)}]
}

# lower left corner of the placed outline, on the manufacturing grid; R90 and R270 swap width and height
proc put_macro {name x y orientation} {
  set inst [$::block findInst $name]
  set x [expr {5 * round(($::core_margin + $x) * $::dbu / 5.0)}]
  set y [expr {5 * round(($::core_margin + $y) * $::dbu / 5.0)}]
  $inst setOrient $orientation
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

lassign [macro_size $ring0] ring_width ring_height
lassign [macro_size $context] wide_width sram_height
lassign [macro_size $filter] filter_width -
lassign [macro_size $monitor] monitor_width -

# pins of every sram lie on its south edge: R0 faces south, MX north, R90 east, R270 west
set end_gap 10.0
set ring0_channel [pin_channel $ring0]
set ring1_channel [pin_channel $ring1]

# north edge: ring0 west and ring1 east, pins south over the lanes
put_macro $ring0 0 [expr {$core_side - $ring_height}] R0
put_macro $ring1 [expr {$core_side - $ring_width}] [expr {$core_side - $ring_height}] R0

# west edge: the context sram under ring0's pin channel, pins east toward the lanes, the filter sram below
set context_y [expr {$core_side - $ring_height - $end_gap - $ring0_channel - $wide_width}]
put_macro $context 0 $context_y R90
put_macro $filter 0 [expr {$context_y - $end_gap - $filter_width}] R90

# east edge: history 0 under ring1's pin channel, the monitor below it end to end
set east_x [expr {$core_side - $sram_height}]
set history0_y [expr {$core_side - $ring_height - $end_gap - $ring1_channel - $wide_width}]
put_macro $history0 $east_x $history0_y R270
put_macro $monitor $east_x [expr {$history0_y - $end_gap - $monitor_width}] R270

# south edge: history 2 in the southeast corner, history 1 west of it, clear of the root corner
put_macro $history2 [expr {$core_side - $wide_width}] 0 MX
put_macro $history1 [expr {$core_side - 2 * $wide_width - $end_gap}] 0 MX

set monitor_gap [expr {$history0_y - $end_gap - $monitor_width - $sram_height}]
if {$monitor_gap < $end_gap + [pin_channel $history2]} {
  error [format "east stack short by %.1f um" [expr {$end_gap + [pin_channel $history2] - $monitor_gap}]]
}

# halos: rows stop 10 um short of every sram, and its pin channel is held to 30% density
cut_rows -halo_width_x $end_gap -halo_width_y $end_gap
foreach name [concat $rings $contexts $filters $monitors $histories] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  set depth [expr {$end_gap + [pin_channel $name]}]
  switch [$inst getOrient] {
    R0 {set region [list $x0 [expr {$y0 - $depth}] $x1 $y0]}
    MX {set region [list $x0 $y1 $x1 [expr {$y1 + $depth}]]}
    R90 {set region [list $x1 $y0 [expr {$x1 + $depth}] $y1]}
    R270 {set region [list [expr {$x0 - $depth}] $y0 $x0 $y1]}
  }
  create_blockage -region $region -max_density 30
  lappend pin_channels [list $name [pin_channel $name]]
}

set report [open $build/reports/floorplan.rpt a]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "%-45s %-34s %-4s %8.2f %8.2f %8.2f %8.2f" [$inst getName] \
      [[$inst getMaster] getName] [$inst getOrient] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
foreach channel $pin_channels {
  puts $report [format "pin channel %-45s %5.1f um" {*}$channel]
}
close $report
