set block [ord::get_db_block]
set scan_enable [pad_core_net scan_en]
set chains 4

# position on a hilbert curve of 2^order cells a side
proc hilbert_index {order x y} {
  set last [expr {(1 << $order) - 1}]
  set index 0
  for {set side [expr {1 << ($order - 1)}]} {$side > 0} {set side [expr {$side >> 1}]} {
    set right [expr {($x & $side) > 0}]
    set upper [expr {($y & $side) > 0}]
    set index [expr {$index + $side * $side * ((3 * $right) ^ $upper)}]
    if {!$upper} {
      if {$right} {
        set x [expr {$last - $x}]
        set y [expr {$last - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc buffered_source {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# a flop clocked through an odd number of inverters takes the falling edge
proc falling_edge {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$inversions % 2}]
}

# bz_sync is flattened into its parent, which leaves its registers as <instance>.stage1
proc sync_first_stage {inst} {
  return [string match {*.stage1*} [$inst getName]]
}

# the clock port that drives a flop in func: test clock muxes pass their A0 input there
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    switch -glob [[$cell getMaster] getName] {
      sg13g2_IOPad* {set pin pad}
      sg13g2_mux2_* {set pin A0}
      sg13g2_*lgcp_* {set pin CLK}
      default {set pin A}
    }
    set input [$cell findITerm $pin]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# fe_clk and spi_sck have no functional path between them, so a chain never joins their flops:
# each of the two domains goes in as one run between clk_core flops, at its middle on the curve
proc apart {first second} {
  return [expr {[lsort [list $first $second]] eq {fe_clk spi_sck}}]
}

# scan flops in hilbert order over the core
set core [$block getCoreArea]
set order 10
set cell [expr {max([$core dx], [$core dy]) / double(1 << $order) + 1}]
set rising {}
set falling {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} {
    continue
  }
  if {[buffered_source [[$inst findITerm SCE] getNet]] ne $scan_enable} {
    error "scan flop [$inst getName] does not shift under scan_en"
  }
  if {[falling_edge $inst]} {
    lappend falling $inst
    continue
  }
  lassign [inst_center $inst] x y
  set column [expr {int(($x - [$core xMin]) / $cell)}]
  set row [expr {int(($y - [$core yMin]) / $cell)}]
  lappend rising [list [hilbert_index $order $column $row] $inst]
}
set rising [lsort -integer -index 0 $rising]
set core_flops {}
set domains [dict create]
foreach item $rising {
  set port [clock_port [lindex $item 1]]
  dict set clock_of [lindex $item 1] $port
  if {$port in {fe_clk spi_sck}} {
    dict lappend domains $port $item
  } else {
    lappend core_flops $item
  }
}
set places {}
dict for {port items} $domains {
  set middle [lindex $items [expr {[llength $items] / 2}] 0]
  set at [expr {[lsearch -integer -sorted -bisect -index 0 $core_flops $middle] + 1}]
  if {[lsearch -exact -index 0 $places $at] >= 0} {
    incr at
  }
  lappend places [list $at $port]
}
set rising $core_flops
foreach place [lsort -integer -decreasing -index 0 $places] {
  lassign $place at port
  set rising [linsert $rising $at {*}[dict get $domains $port]]
}
foreach inst $falling {
  dict set clock_of $inst [clock_port $inst]
}

# four runs of the curve, lengths within one flop
set total [llength $rising]
set start 0
set segments {}
for {set k 0} {$k < $chains} {incr k} {
  set length [expr {$total / $chains + ($k < $total % $chains)}]
  set segment {}
  foreach item [lrange $rising $start [expr {$start + $length - 1}]] {
    lappend segment [lindex $item 1]
  }
  lappend segments $segment
  incr start $length
}

# each chain on the run nearest its pads, entered from the end nearer scan_in
proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [inst_center $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set members [dict create]
set free {}
for {set k 0} {$k < $chains} {incr k} {
  lappend free $k
}
for {set k 0} {$k < $chains} {incr k} {
  set in_pad [inst_center [$block findInst [port_pad scan_in\[$k\]]]]
  set out_pad [inst_center [$block findInst [port_pad scan_out\[$k\]]]]
  set middle [list [expr {([lindex $in_pad 0] + [lindex $out_pad 0]) / 2}] \
    [expr {([lindex $in_pad 1] + [lindex $out_pad 1]) / 2}]]
  set best -1
  foreach index $free {
    set reach [distance $middle [centroid [lindex $segments $index]]]
    if {$best < 0 || $reach < $best_reach} {
      set best $index
      set best_reach $reach
    }
  }
  set free [lsearch -all -inline -not $free $best]
  set chain [lindex $segments $best]
  set forward [expr {[distance $in_pad [inst_center [lindex $chain 0]]] + \
    [distance [inst_center [lindex $chain end]] $out_pad]}]
  set backward [expr {[distance $in_pad [inst_center [lindex $chain end]]] + \
    [distance [inst_center [lindex $chain 0]] $out_pad]}]
  if {$backward < $forward} {
    set chain [lreverse $chain]
  }
  dict set members $k $chain
}

# falling-edge flops close the shortest chains, so no lockup latch is needed
foreach inst $falling {
  set best -1
  dict for {k chain} $members {
    set reach [distance [inst_center $inst] [inst_center [lindex $chain end]]]
    if {[apart [dict get $clock_of [lindex $chain end]] [dict get $clock_of $inst]]} {
      continue
    }
    if {$best < 0 || [llength $chain] < [llength [dict get $members $best]] || \
        ([llength $chain] == [llength [dict get $members $best]] && $reach < $best_reach)} {
      set best $k
      set best_reach $reach
    }
  }
  if {$best < 0} {
    error "no chain can end on [$inst getName] without joining fe_clk and spi_sck"
  }
  dict lappend members $best $inst
}

# a synchronizer's first stage never ends a chain
dict for {k chain} $members {
  set last [expr {[llength $chain] - 1}]
  set index $last
  while {$index >= 0 && [sync_first_stage [lindex $chain $index]]} {
    incr index -1
  }
  if {$index < 0} {
    error "scan chain $k holds only synchronizer first stages"
  }
  if {$index != $last} {
    set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
    dict set members $k $chain
  }
}

dict for {k chain} $members {
  foreach first [lrange $chain 0 end-1] second [lrange $chain 1 end] {
    if {[apart [dict get $clock_of $first] [dict get $clock_of $second]]} {
      error "scan chain $k joins [$first getName] and [$second getName], of fe_clk and spi_sck"
    }
  }
}

# stitch: scan_in pad, Q to SCD along the chain, then scan_out through an and with scan_en
set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set report [open $build/reports/scan_chains.rpt w]
set lists [open $build/reports/scan_chains.txt w]
dict for {k chain} $members {
  set in_pad [$block findInst [port_pad scan_in\[$k\]]]
  set previous [[$in_pad findITerm p2c] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in_$k]
    [$in_pad findITerm p2c] connect $previous
  }
  set wire 0
  set position [inst_center $in_pad]
  foreach inst $chain {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan_q]
      $output connect $previous
    }
    set wire [expr {$wire + [distance $position [inst_center $inst]]}]
    set position [inst_center $inst]
    puts $lists "$k [$inst getName]"
  }

  # the pad's tie-low gives way to the gate
  set out_pad [$block findInst [port_pad scan_out\[$k\]]]
  set pad_input [$out_pad findITerm c2p]
  set pad_net [$pad_input getNet]
  if {$pad_net ne "NULL"} {
    foreach iterm [$pad_net getITerms] {
      set tie [$iterm getInst]
      if {[[$tie getMaster] getName] eq "sg13g2_tielo"} {
        odb::dbInst_destroy $tie
      }
    }
  } else {
    set pad_net [odb::dbNet_create $block scan_out_$k]
    $pad_input connect $pad_net
  }
  set gate [odb::dbInst_create $block $and_master scan_out_gate_$k]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm X] connect $pad_net
  lassign $position x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set wire [expr {$wire + [distance $position [inst_center $out_pad]]}]

  set last [lindex $chain end]
  puts $report [format "chain %d length %5d wire %8.0f um first %s last %s%s" $k [llength $chain] \
    [expr {double($wire) / [$block getDefUnits]}] [[lindex $chain 0] getName] [$last getName] \
    [expr {[lsearch -exact $falling $last] >= 0 ? " (falling edge)" : ""}]]
}
close $lists
close $report
