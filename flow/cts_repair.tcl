source flow/setup.tcl
load_stage $build/4_1_tree.odb
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage tree_timing

# slew and capacitance after the tree, then setup and hold in func
repair_design -match_cell_footprint
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100 -max_utilization 70 -skip_buffering
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization 70
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
write_db $build/4_2_func.odb

estimate_parasitics -placement
report_stage cts_func
report_sram_reads cts_func
tee -file $build/reports/cts_func_hold.rpt {report_checks -path_delay min -scenes fast -group_path_count 20 \
  -endpoint_path_count 1 -format end -digits 3}
