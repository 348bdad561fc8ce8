read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]

# one feed point for each core supply pad, on its net's ring where the ring passes the pad
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set net [[$inst findITerm [expr {$master eq "sg13g2_IOPadVdd" ? "vdd" : "vss"}]] getNet]
  set pad [$inst getBBox]
  set horizontal [expr {[$pad getDX] < [$pad getDY]}]
  set centre [expr {$horizontal ? ([$pad xMin] + [$pad xMax]) / 2 : ([$pad yMin] + [$pad yMax]) / 2}]
  set best ""
  set joined 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      if {[$wire xMin] < [$pad xMax] && [$wire xMax] > [$pad xMin] && [$wire yMin] < [$pad yMax] && [$wire yMax] > [$pad yMin]} {
        set joined 1
      }
      if {[$wire getWireShapeType] ne "RING"} {
        continue
      }
      if {$horizontal} {
        set along [expr {[$wire xMin] <= $centre && $centre <= [$wire xMax] && [$wire getDX] > [$wire getDY]}]
        set distance [expr {min(abs([$wire yMin] - [$pad yMax]), abs([$pad yMin] - [$wire yMax]))}]
      } else {
        set along [expr {[$wire yMin] <= $centre && $centre <= [$wire yMax] && [$wire getDY] > [$wire getDX]}]
        set distance [expr {min(abs([$wire xMin] - [$pad xMax]), abs([$pad xMin] - [$wire xMax]))}]
      }
      if {$along && ($best eq "" || $distance < [lindex $best 0])} {
        set x [expr {$horizontal ? $centre : ([$wire xMin] + [$wire xMax]) / 2}]
        set y [expr {$horizontal ? ([$wire yMin] + [$wire yMax]) / 2 : $centre}]
        set best [list $distance [[$wire getTechLayer] getName] $x $y]
      }
    }
  }
  if {$best eq ""} {
    puts "SOURCE [$net getName] [$inst getName] none"
    continue
  }
  lassign $best distance layer x y
  puts [format "SOURCE %s %s %s %.2f %.2f gap_um=%.2f joined=%d" [$net getName] [$inst getName] $layer \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($distance) / $dbu}] $joined]
}
