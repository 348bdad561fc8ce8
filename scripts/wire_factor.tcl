# Routed wire capacitance against the half-perimeter estimate that the ECO gives a repaired net,
# by pin count: the 50th, 75th and 90th percentile of extracted over estimated, for signal nets
# longer than 20 um. Run in openroad with WIRE_DB (routed database), WIRE_SPEF (its slow-corner
# SPEF from scripts/extract.tcl) and FLOW_BUILD set; WIRE_OUT names the table.
source flow/setup.tcl
foreach name {WIRE_DB WIRE_SPEF WIRE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach file [list $::env(WIRE_DB) $::env(WIRE_SPEF)] {
  if {![file isfile $file]} {
    puts "FAIL: $file does not exist"
    exit 1
  }
}
load_stage $::env(WIRE_DB)
set block [ord::get_db_block]
set cap_per_um [expr {[est::wire_signal_capacitance [sta::find_scene slow]] * 1e-6}]

# total capacitance of each net in the SPEF, in farads
set spef [open $::env(WIRE_SPEF)]
set names {}
set total {}
set scale 0
while {[gets $spef line] >= 0} {
  if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
    set scale [expr {$value * [dict get {PF 1e-12 FF 1e-15} $unit]}]
  } elseif {[regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
    dict set names $index $name
  } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> name cap]} {
    if {[dict exists $names $name]} {
      set name [dict get $names $name]
    }
    dict set total [string map {\\ ""} $name] [expr {$cap * $scale}]
  }
}
close $spef
if {$scale == 0 || [dict size $total] == 0} {
  puts "FAIL: no *C_UNIT or no *D_NET in $::env(WIRE_SPEF)"
  exit 1
}

set ratios {}
set matched 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set name [string map {\\ ""} [$net getName]]
  if {![dict exists $total $name]} {
    continue
  }
  set xs {}
  set ys {}
  foreach pin [$net getITerms] {
    lassign [$pin getAvgXY] found x y
    if {!$found} {
      lassign [[$pin getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set length [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) \
    / [$block getDefUnits]}]
  if {$length <= 20} {
    continue
  }
  incr matched
  dict lappend ratios [expr {min([llength $xs], 9)}] [expr {[dict get $total $name] / ($length * $cap_per_um)}]
}
if {$matched == 0} {
  puts "FAIL: no net of the database matched the SPEF"
  exit 1
}

set out [open $::env(WIRE_OUT) w]
puts $out [format "%-5s %7s %6s %6s %6s" pins nets p50 p75 p90]
foreach pins [lsort -integer [dict keys $ratios]] {
  set values [lsort -real [dict get $ratios $pins]]
  set count [llength $values]
  set row [format "%-5s %7d" [expr {$pins == 9 ? "9+" : $pins}] $count]
  foreach fraction {0.50 0.75 0.90} {
    append row [format " %6.2f" [lindex $values [expr {int($fraction * $count)}]]]
  }
  puts $out $row
}
close $out
puts "nets compared: $matched"
puts [exec cat $::env(WIRE_OUT)]
