source flow/setup.tcl

read_verilog $build/1_synth.v
link_design barbizon_chip
read_sdc $::env(FLOW_SDC)

# abc buffers, so that the size below counts logic only
remove_buffers

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# core side
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization 0.53
set side_needed [expr {sqrt(($cell_area + $macro_area) / $utilization)}]

# square core on whole sites and rows (0.48 x 3.78 um repeats every 30.24 um), fixed at RTL
# freeze from the frozen netlist's 1,798.71 um at 53%. The repairs after the freeze fill the same
# outline to about 55%; a netlist over the floorplan check's 56% stops here
set grid 30.24
set east_stack 1550.0
set core_side 1814.40
if {[info exists ::env(CORE_SIDE)] && $::env(CORE_SIDE) ne ""} {
  set core_side $::env(CORE_SIDE)
}
set utilization_limit 0.56
set side_limit [expr {sqrt(($cell_area + $macro_area) / $utilization_limit)}]
if {$side_limit > $core_side || $east_stack > $core_side} {
  error [format "core side %.2f um is below the %.2f um needed at 56%% or the east stack's %.0f um" \
    $core_side $side_limit $east_stack]
}

# bond pad 70, seal ring 70, pad 180, then the core ring and pad escapes
set io_offset 140.0
set pad_depth 180.0
set core_margin [expr {$grid * 12}]
set die_side [expr {$core_side + 2 * $core_margin}]
set core_top [expr {$core_margin + $core_side}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin $core_top $core_top]

set report [open $build/reports/floorplan.rpt w]
puts $report [format "cell area        %10.0f um2" $cell_area]
puts $report [format "macro area       %10.0f um2" $macro_area]
puts $report [format "side for %.0f%%    %10.2f um" [expr {100 * $utilization}] $side_needed]
puts $report [format "core side        %10.2f um" $core_side]
puts $report [format "die side         %10.2f um" $die_side]
puts $report [format "utilization      %10.1f %%" [expr {100 * ($cell_area + $macro_area) / ($core_side * $core_side)}]]
close $report

# tracks on the cell grid, pitch 0.48 across and 0.42 along
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source flow/pads.tcl
source flow/macros.tcl
source flow/scan.tcl
source flow/root.tcl
source flow/pdn.tcl

# signals route on Metal2 to Metal5; Metal5 and the top metals also carry the grid
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

write_db $build/2_floorplan.odb
