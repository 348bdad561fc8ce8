# hold in shift, with every flop on clk_core and every scan data input timed; the func stage
# cannot see these paths because scan_en and test_mode are held at 0 there
source flow/setup.tcl
load_stage $build/4_2_func.odb
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization 70
detailed_placement
check_placement -verbose

global_connect
write_db $build/4_cts.odb

estimate_parasitics -placement
set out $build/reports/cts_shift.rpt
tee -file $out {report_worst_slack -min -digits 3}
tee -append -file $out {report_worst_slack -max -digits 3}
tee -append -file $out {report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 3}
