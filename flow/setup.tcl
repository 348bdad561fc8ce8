set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set sram_masters {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}

# corner name, cell library, pad library, SRAM library suffix
set corners {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C   typ_1p2V_3p3V_25C    typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

# sram views from the kit: the platform's copies of 256x48 and 256x64 give a max_capacitance
# of 6.4e-14 pF on every output, which stops the resizer
proc sram_view {master kind suffix} {
  return $::sram_views/$kind/$master$suffix
}

proc corner_libs {corner} {
  lassign [dict get $::corners $corner] cells pads srams
  set libs [list $::kit/lib/sg13g2_stdcell_$cells.lib $::kit/lib/sg13g2_io_$pads.lib]
  foreach master $::sram_masters {
    lappend libs [sram_view $master lib _$srams.lib]
  }
  return $libs
}

set lefs [list $kit/lef/sg13g2_tech.lef $kit/lef/sg13g2_stdcell.lef $kit/lef/sg13g2_io.lef \
  $kit/lef/bondpad_70x70.lef]
foreach master $sram_masters {
  lappend lefs [sram_view $master lef .lef]
}

# pads are never logic, the rest follows the platform
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdfrbpq_*}
set clock_gate_cell sg13g2_slgcp_1

set build $::env(FLOW_BUILD)
file mkdir $build/reports

# clock root, made at the floorplan
set clock_root_buffer clock_root
set clock_root_net clock_root

# yosys takes only the lists above
if {[info commands define_corners] eq ""} {
  return
}

set threads 8
if {[info exists ::env(FLOW_THREADS)] && $::env(FLOW_THREADS) ne ""} {
  set threads $::env(FLOW_THREADS)
}
set_thread_count $threads

foreach lef $lefs {
  read_lef $lef
}

define_corners {*}[dict keys $corners]
foreach corner [dict keys $corners] {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# the pad on a port, and the net on its core side
proc port_pad {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  error "no pad on port $port"
}

proc pad_core_net {port} {
  set pad [[ord::get_db_block] findInst [port_pad $port]]
  return [[$pad findITerm p2c] getNet]
}

# the flow holds slew to 1 ns, well inside Liberty's limits, so that repair_design buffers a weak
# gate on a long or detoured net before it costs 2 ns at global route
proc load_stage {odb} {
  read_db $odb
  read_sdc $::env(FLOW_SDC)
  source $::kit/setRC.tcl
  set_dont_use $::dont_use
  set_max_transition 1.0 [current_design]
}

proc report_stage {stage} {
  set out $::build/reports/$stage.rpt
  tee -file $out {report_tns -digits 3}
  tee -append -file $out {report_wns -digits 3}
  tee -append -file $out {report_worst_slack -max -digits 3}
  tee -append -file $out {report_design_area}
  tee -append -file $out {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  tee -append -file $out {report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -format end -digits 3}
  tee -append -file $out {report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 3 \
    -format full_clock_expanded -fields {fanout cap slew} -digits 3}
}

# each sram read port to the registers that take its data
proc report_sram_reads {stage} {
  set out $::build/reports/${stage}_sram.rpt
  set lines [list [format "%-44s %-4s %5s %8s  %s" sram port pins slack endpoint]]
  set paths {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach port {A B} {
      set connected 0
      foreach iterm [$inst getITerms] {
        if {[string match ${port}_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
          incr connected
        }
      }
      if {$connected == 0} {
        continue
      }
      set pins [get_pins [$inst getName]/${port}_DOUT*]
      set path [find_timing_paths -through $pins -path_delay max -scenes slow]
      if {[llength $path] == 0} {
        lappend lines [format "%-44s %-4s %5d %8s" [$inst getName] $port $connected untimed]
        continue
      }
      set path [lindex $path 0]
      lappend lines [format "%-44s %-4s %5d %8.3f  %s" [$inst getName] $port $connected \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
      lappend paths $pins
    }
  }
  set file [open $out w]
  puts $file [join $lines "\n"]
  puts $file ""
  close $file
  foreach pins $paths {
    report_checks -through $pins -path_delay max -scenes slow -format full_clock_expanded \
      -fields {fanout cap slew} -digits 3 >> $out
  }
}
