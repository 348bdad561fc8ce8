source flow/setup.tcl
load_stage $build/4_cts.odb
set_propagated_clock [all_clocks]

# metal2 carries most pin escapes, so it is held back the most; the router then spends far
# less time on it
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

pin_access
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $build/reports/groute_congestion.rpt \
      -verbose} message]} {
  write_db $build/5_1_groute_failed.odb
  error "global route: $message"
}

# repairs on the routed lengths: long nets buffered, then setup and hold, each followed by
# legalisation and incremental rerouting of the nets that moved
estimate_parasitics -global_routing
report_stage groute_initial

repair_design -max_wire_length 800 -slew_margin 20 -cap_margin 20 -match_cell_footprint
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/groute_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_utilization 70 -max_buffer_percent 2
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization 70
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/groute_congestion_timing.rpt

estimate_parasitics -global_routing
report_stage groute
report_sram_reads groute
tee -file $build/reports/groute_hold.rpt {report_checks -path_delay min -scenes fast -group_path_count 20 \
  -endpoint_path_count 1 -format end -digits 3}

# diodes where the wires gather too much metal, rerouted incrementally
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose

# fillers before detailed routing, without decap cells
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

global_connect
write_db $build/5_1_groute.odb
