# setup.tcl returns after its lists when define_corners is missing, as it does for yosys, so the
# command is hidden while it is sourced and a timing view can load its own corner alone
rename define_corners define_corners_hidden
source flow/setup.tcl
rename define_corners_hidden define_corners
set_thread_count $::env(FLOW_THREADS)

set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_DIR)
set top barbizon_chip
file mkdir $out

read_db $build/6_final.odb
set block [ord::get_db_block]

switch $view {
  abstract {
    # nothing is routed over a chip, so every layer that it uses is one obstruction
    write_abstract_lef -bloat_occupied_layers $out/$top.lef
  }

  netlist {
    # fillers, corners and bond pads hold no logic, and the bond pad has no verilog model
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER PAD_SPACER COVER}} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $out/$top.v
    write_verilog -include_pwr_gnd $out/$top.pg.v
  }

  scan {
    # each chain from its scan_in pad, through the buffers and delay cells that hold repair put on
    # it, along Q to SCD up to the gate in front of its scan_out pad
    set chains [open $out/scan_chains.txt w]
    for {set k 0} {$k < 4} {incr k} {
      set pad NULL
      foreach iterm [[[$block findBTerm scan_in\[$k\]] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad"} {
          set pad [$iterm getInst]
        }
      }
      set net [[$pad findITerm p2c] getNet]
      set end [$block findInst scan_out_gate_$k]
      set flops {}
      while {1} {
        set next {}
        set search [list $net]
        while {[llength $search] > 0} {
          set search [lassign $search net]
          foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD" || ($inst eq $end && $pin eq "A")} {
              lappend next $inst
            } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
              lappend search [[$inst findITerm X] getNet]
            }
          }
        }
        if {[llength $next] != 1} {
          error "scan chain $k forks or stops after [llength $flops] flops"
        }
        if {$next eq $end} {
          break
        }
        lappend flops [string map {\\\[ \[ \\\] \]} [$next getName]]
        puts $chains "$k [lindex $flops end]"
        set net [[$next findITerm Q] getNet]
      }
      puts "chain $k length [llength $flops] first [lindex $flops 0] last [lindex $flops end]"
    }
    close $chains
  }

  timing {
    set corner $::env(HANDOFF_CORNER)
    set library ${top}_[lindex [dict get $corners $corner] 0]
    define_corners $corner
    foreach lib [corner_libs $corner] {
      read_liberty $lib
    }

    # the board's driving cell would be counted into every arc of the model, the clock port's too
    set source [open $::env(FLOW_SDC)]
    set lines [split [read $source] "\n"]
    close $source
    set model_sdc $build/handoff_$corner.sdc
    set sdc [open $model_sdc w]
    puts $sdc [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
    close $sdc
    read_sdc $model_sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(HANDOFF_SPEF)/$corner.spef

    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    write_timing_model -library_name $library -cell_name $top $out/$library.lib
  }

  default {
    error "unknown hand-off view $view"
  }
}
