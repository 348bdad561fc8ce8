source flow/setup.tcl
load_stage $build/2_floorplan.odb

# ties near their loads, a few loads each
repair_tie_fanout -separation 5 -max_fanout 8 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 -max_fanout 8 sg13g2_tiehi/L_HI

# the resizer leaves nets under case analysis alone, so scan_en and test_mode are freed
# while their fanout trees are built, and held again for timing
set mode_ports [get_ports {test_mode scan_en}]
unset_case_analysis $mode_ports

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# scan chains, ordered by the placed flops
source flow/scan_stitch.tcl

# slew, capacitance and fanout
# long nets are buffered here already, because global routing finds them longer than the
# placement estimate and a weak gate on 1 mm of wire cost up to 2 ns there
estimate_parasitics -placement
repair_design -max_wire_length 800 -slew_margin 20 -cap_margin 20 -match_cell_footprint
set_case_analysis 0 $mode_ports
detailed_placement

# setup, with margin for the clock tree and routing; rebuffering is skipped because it
# built chains of sixty sg13g2_buf_1 in series on spoof monitor paths (-0.658 ns)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_utilization 70 -skip_buffering
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
write_db $build/3_place.odb

estimate_parasitics -placement
report_stage place
report_sram_reads place
