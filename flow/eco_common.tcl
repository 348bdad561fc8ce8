# Procedures of the ECO stage and of the last repair in the reroute's session. Sourced after the
# extracted parasitics are read, with the routed database loaded and ::block set.

# a net that a repair makes or changes loses its parasitics, and the timer then gave it no wire at
# all (EST-0027): on r2 an enable buffer that routing loaded with 183 fF was sized for its pins
# alone, and setup missed by 0.509 ns at sign-off. Such nets get the signal wire capacitance over
# their half-perimeter as a load, and each repair runs a second time on them. The resizer's own
# placement estimate cannot be mixed with the extracted parasitics in this version (EST-0104).
# Routed nets carry more than their half-perimeter: on the release run's routed database the
# extracted slow-corner wire capacitance of 35,427 nets over 20 um had a 75th percentile of 1.21
# times the estimate with two pins, rising to 1.59 with nine or more (scripts/wire_factor.tcl), so
# the estimate is scaled by that percentile for the net's pin count. The report gives each name
# as the database holds it, with the brackets of generate blocks escaped. Up to run rc2-e the
# escapes were taken off, so that 7,241 of the 8,649 unannotated drivers in rc2-e's repaired
# database were not found and kept no wire at all, among them the buf_1 that left history 0's
# A_DIN[42] at 0.893 ns at sign-off while this stage read 0.072 ns
set wire_cap_per_um [expr {[est::wire_signal_capacitance [sta::find_scene slow]] * 1e-6}]
set routed_wire_factor {1 1.0 2 1.21 3 1.22 4 1.29 5 1.34 6 1.43 7 1.47 8 1.55 9 1.59}
proc load_unextracted_nets {} {
  sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set count 0
  foreach line [split $text "\n"] {
    if {![string match " *" $line]} {
      continue
    }
    set name [string trim $line]
    set slash [string last / $name]
    set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach pin [[$iterm getNet] getITerms] {
      lassign [$pin getAvgXY] found x y
      if {!$found} {
        lassign [[$pin getInst] getLocation] x y
      }
      lappend xs $x
      lappend ys $y
    }
    set net [get_nets -quiet [[$iterm getNet] getName]]
    if {[llength $xs] < 2 || $net eq ""} {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set length [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) \
      / [$::block getDefUnits]}]
    set factor [dict get $::routed_wire_factor [expr {min([llength $xs], 9)}]]
    set_load [expr {$length * $::wire_cap_per_um * $factor * 1e12}] $net
    incr count
  }
  return $count
}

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
      lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}


# a cell beside a macro pin, off the macro edge that the pin lies on, 4 um out; returns the edge.
# Up to run rp1 the ECO stage looked only at the top and bottom edges, so that the load of the
# filter SRAM's A_DOUT[23], whose pins face east, went 270 um below the pin
proc place_beside_pin {cell iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "no place for pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set box [[$iterm getInst] getBBox]
  set step [expr {4 * [$::block getDefUnits]}]
  set edges [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
    [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
  set side [lindex [lsort -real -stride 2 -index 0 $edges] 1]
  switch $side {
    west {set x [expr {[$box xMin] - $step - [[$cell getMaster] getWidth]}]}
    east {set x [expr {[$box xMax] + $step}]}
    south {set y [expr {[$box yMin] - $step - [[$cell getMaster] getHeight]}]}
    north {set y [expr {[$box yMax] + $step}]}
  }
  $cell setLocation [expr {int($x)}] [expr {int($y)}]
  return $side
}
