source flow/setup.tcl
load_stage $build/5_route.odb
set block [ord::get_db_block]

# names that the clock tree and its builder made: brackets outside a bus index are escaped
# differently by the extractor and the timer, and an instance that shares its name with a net
# (clock_root) turns the net's inner nodes into pins of the instance, so the parasitics of 158
# clock nets were dropped until the names were fixed
foreach net [$block getNets] {
  if {[regexp {^(clock|clknet|clkbuf)_[^/]*[][]} [$net getName]] && [string first / [$net getName]] < 0} {
    $net rename [regsub -all {\\?[][]} [$net getName] _]
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^(clock|clknet|clkbuf)_[^/]*[][]} [$inst getName]] && [string first / [$inst getName]] < 0} {
    $inst rename [regsub -all {\\?[][]} [$inst getName] _]
  }
}
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename [$inst getName]_cell
  }
}

# parasitics of each corner, from the project's extraction in a session of its own
write_db $build/5_3_eco_names.odb
set spef_dir $build/eco_spef
file mkdir $spef_dir
set ::env(EXTRACT_DESIGN) $build/5_3_eco_names.odb
set ::env(EXTRACT_OUT) $spef_dir
exec openroad -exit -no_splash scripts/extract.tcl >& $spef_dir/extract.log

# the extractor writes '|' as the divider: with the timer's '/', flat nets whose names hold
# '/' (clknet_0_u_core/u_spi/_311_) were not found and stayed unannotated
foreach corner {slow typ fast} {
  set spef $spef_dir/$corner.spef
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}
set_propagated_clock [all_clocks]

source flow/eco_common.tcl

proc report_corners {out title} {
  set file [open $out a]
  puts $file $title
  foreach corner {slow typ fast} {
    set line [format "  %-5s" $corner]
    foreach {check delay} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0]
      if {$path eq ""} {
        append line [format "  %s %8s" $check none]
      } else {
        append line [format "  %s %8.3f" $check [get_property $path slack]]
      }
    }
    puts $file $line
  }
  close $file
}

set out $build/reports/eco.rpt
file delete $out
report_corners $out "before repair, func"
tee -append -file $out {report_tns -digits 3}
tee -append -file $out {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# the always-on clock, sized down to its loads. It goes ahead of the incremental global route,
# which stops on a resized cell's pins (GRT-0703), and its nets are rerouted by name below
source flow/eco_clock.tcl
set file [open $out a]
puts $file "always-on clock: [llength $clock_cells] cells, $resized buffers resized, $stepped steps back up,\
  [llength $removed] delay cells removed, $restored buffers back to their routed size"
close $file

# the trunks keep their double-width rule, and the global route keeps their guides unless their
# pins change. Stripped of the rule and routed again at the default width, as up to the release
# run, they came out later: on that run's routed database the ECO gave setup -0.016 ns at sign-off
# and the rule kept gave +0.070 ns, with insertion 3.462 ns at the slow corner against rc1's 3.538

remove_fillers
set before [net_signatures]
global_route -start_incremental

# buffers left driving nothing, such as two of r2's clock tree: an unloaded net has no wire,
# so the extraction writes nothing for it and the clock tree report stops on the driver
set unloaded 0
while 1 {
  set found {}
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf_|dlygate|inv_)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1
          && [llength [$net getBTerms]] == 0} {
        lappend found $inst $net
      }
    }
  }
  if {$found eq ""} {
    break
  }
  foreach {inst net} $found {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr unloaded
  }
}
set file [open $out a]
puts $file "unloaded buffers removed: $unloaded"
close $file

# slew, capacitance and fanout with test_mode and scan_en free, because the resizer leaves
# nets under case analysis alone and the test_mode tree reached 3.8 ns at clock control
set mode_ports [get_ports {test_mode scan_en}]
unset_case_analysis $mode_ports
foreach round {1 2} {
  repair_design -slew_margin 10 -cap_margin 10
  load_unextracted_nets
}
set_case_analysis 0 $mode_ports

# sram outputs: repair_design leaves a net that a macro drives alone, and the reroute below takes
# each sram net again, so history 1's A_DOUT[48], read at 64.4 fF here with 260 um of wire to its
# one load, came out at 67.9 fF at sign-off in run rc2-e against the macro's 64 fF. An sram output
# loaded here with more than 80% of that limit, whose one load is a buffer, gets that buffer beside
# its pin, on the side of the macro that the pin faces, so that the buffer, made at least a buf_4,
# drives the wire. This view keeps both nets' routed parasitics until the reroute. A new buffer
# there instead (run rc2-f) kept the old wire's reduced parasitics on the sram pin in this view,
# and repair_design then put a buf_1 between them
set sram_cap_limit 64e-15
set sram_loads_moved 0
set sram_outputs_left {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~RM_IHPSG13_*"] -filter "direction==output"] {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0 || $net eq "NULL"
      || [$net capacitance [sta::find_scene slow] max] < 0.8 * $sram_cap_limit} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set loads {}
  foreach other [[$iterm getNet] getITerms] {
    if {$other ne $iterm} {
      lappend loads [$other getInst]
    }
  }
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
    lappend sram_outputs_left [get_full_name $pin]
    continue
  }
  set load [lindex $loads 0]
  place_beside_pin $load $iterm
  if {[[$load getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
    replace_cell [get_cells [$load getName]] sg13g2_buf_4
  }
  incr sram_loads_moved
}
set file [open $out a]
puts $file "sram output loads moved to their pins: $sram_loads_moved; left: $sram_outputs_left"
close $file

# setup with the modes held. Sign-off read 0.23 to 0.26 ns less setup slack than this stage's own
# view on each of three routed databases (release candidate rc1, rc1 without the always-on clock
# step, and a second pass on that one), since the rerouted nets come out longer than their
# half-perimeter and carry resistance that the estimate leaves out, so that gap is the margin
set setup_margin 0.30
foreach round {1 2} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 75 -max_buffer_percent 2
  load_unextracted_nets
}

# sram inputs whose driver sits across the pin channel: the resizer left history 2's A_DIN[6]
# at 0.61 ns on r2 against the macro's 0.595 ns, and on the release run a buf_1 475 um from
# history 0's A_DIN[42] gave 0.899 ns at sign-off, so a buffer that drives an sram input above
# 0.35 ns in this stage's view is made larger. That goes ahead of the hold repair, which then
# sees the faster sram inputs: made larger after it, 125 drivers took the fast corner's hold in
# this view from +0.059 to +0.040 ns
set sram_slew_target 0.35
set sram_drivers_resized 0
set larger {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
foreach round {1 2} {
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~RM_IHPSG13_*"] -filter "direction==input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [get_property $pin slew_max] < $sram_slew_target} {
      continue
    }
    foreach driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]] {
      set master [get_property $driver ref_name]
      if {[dict exists $larger $master]} {
        replace_cell $driver [dict get $larger $master]
        incr sram_drivers_resized
      }
    }
  }
  load_unextracted_nets
}
set file [open $out a]
puts $file "sram input drivers made larger: $sram_drivers_resized"
close $file

# hold with the modes free, so that the shift paths are repaired too. The scan inputs get
# the tester's minimum input delay, since func holds them at 0 and gives them no delay: their
# hold in shift, from the pad to the head of each chain, is then repaired on the data path.
# On r1 this stage read hold +0.050 ns after repair where sign-off then read -0.039 ns at the
# fast corner, since repaired nets carry only estimates and the reroute moves wires, hence the
# margin of 0.10 ns
set scan_inputs [get_ports {scan_in[*]}]
unset_case_analysis $mode_ports
unset_case_analysis $scan_inputs
set_input_delay -clock clk_core -min 0.0 $scan_inputs
set_input_delay -clock clk_core -max 0.0 $scan_inputs
repair_timing -hold -hold_margin 0.10 -max_utilization 75
load_unextracted_nets
report_checks -path_delay min -from $scan_inputs -group_path_count 4 -endpoint_path_count 1 -format end \
  -digits 3 >> $out
set_case_analysis 0 $scan_inputs

# slew and capacitance once more, on the nets that the setup and hold repairs made
repair_design -slew_margin 10 -cap_margin 10
set file [open $out a]
puts $file "nets without extracted parasitics, loaded by their length: [load_unextracted_nets]"
close $file
set_case_analysis 0 $mode_ports

# ties beside their loads: placement can carry a tie hundreds of microns from an sram's pin
# channel (3.6 ns of slew on a bit-mask pin of history 0 in r2), and repair_design leaves
# constant nets alone
set tie_moves 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set output [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set load NULL
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set load $iterm
      break
    }
  }
  if {$load eq "NULL"} {
    continue
  }
  lassign [$load getAvgXY] found x y
  if {!$found} {
    lassign [[$load getInst] getLocation] x y
  }
  lassign [$inst getLocation] tie_x tie_y
  if {abs($x - $tie_x) + abs($y - $tie_y) > 20 * [$block getDefUnits]} {
    $inst setLocation $x $y
    incr tie_moves
  }
}
set file [open $out a]
puts $file "ties moved beside their loads: $tie_moves"
close $file

# the placed trunk buffers may move a little here, because legalisation around them left a
# resized flop on top of one on the first ECO run
set firm {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isPad]} {
    $inst setPlacementStatus PLACED
    lappend firm $inst
  }
}
detailed_placement
foreach inst $firm {
  $inst setPlacementStatus FIRM
}
check_placement -verbose

# nets that the repairs made or changed carry no extracted parasitics (EST-0027), so this is
# only a guide; the rerouted database is judged by sign-off
report_corners $out "after legalisation, func"
tee -append -file $out {report_tns -digits 3}
tee -append -file $out {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# the router cannot read back its own jogs onto the off-grid pins of the srams and pads
# (DRT-1010), so their nets are rerouted as well
set after [net_signatures]
set changed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend changed [$net getName]
      }
    }
  }
}
lappend changed {*}$clock_eco_nets
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed $name
  }
}
foreach name [lsort -unique $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
set rerouted [llength [lsort -unique $changed]]
set file [open $out a]
puts $file "nets rerouted: $rerouted"
close $file

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
write_db $build/5_3_eco_repair.odb
