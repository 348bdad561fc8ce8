proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design [env_or EXTRACT_DESIGN ""]
set out [env_or EXTRACT_OUT build/clock_report/spef]
set rules [env_or EXTRACT_RULES $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules]
set spread [env_or EXTRACT_RC_SPREAD 0.11]

foreach {file what} [list $design "routed database" $rules "extraction rules"] {
  if {![file isfile $file]} {
    fail "$what '$file' does not exist"
  }
}
file mkdir $out

read_db $design
set block [ord::get_db_block]

# only a routed database has wires to extract
set signal_nets 0
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
if {$routed_nets == 0} {
  fail "$design has no routed signal nets"
}
puts "routed signal nets: $routed_nets of $signal_nets"

# one nominal extraction; the slow and fast corners take resistance, ground and coupling
# capacitance scaled up and down by the spread, because the rules hold a single process corner
define_process_corner -ext_model_index 0 typ
extract_parasitics -ext_model_file $rules
write_spef $out/typ.spef

set high [expr {1.0 + $spread}]
adjust_rc -res_factor $high -cc_factor $high -gndc_factor $high
write_spef $out/slow.spef

# adjust_rc scales the extracted values, not the last adjusted ones
set low [expr {1.0 - $spread}]
adjust_rc -res_factor $low -cc_factor $low -gndc_factor $low
write_spef $out/fast.spef

foreach corner {slow typ fast} {
  puts "spef_$corner=$out/$corner.spef"
}
