# clocks
create_clock -name clk_core -period 7.35 [get_ports clk_core]
create_clock -name fe_clk -period 61.09 [get_ports fe_clk]
create_clock -name spi_sck -period 100.0 [get_ports spi_sck]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode pins
# functional mode: the test clock multiplexers pass fe_clk and spi_sck, and clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]
# functional mode: scan multiplexers pass functional data
set_case_analysis 0 [get_ports scan_en]
# functional mode: scan data is ignored behind scan_en, so it is held to keep the scan data checks out of functional timing
set_case_analysis 0 [get_ports {scan_in[*]}]

# board: sg13g2_buf_8 drive on every input, and a 10 pF load on every output but spi_miso,
# the one tri-state output, whose line the module holds to 9.5 pF (specification, Pins)
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_load 9.5 [get_ports spi_miso]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# front-end samples
set fe_inputs [get_ports {fe_i[*] fe_q[*]}]
set_input_delay -clock fe_clk -max 30.0 $fe_inputs
set_input_delay -clock fe_clk -min 0.0 $fe_inputs

# spi, mode 0
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sck -max 16.0 $spi_inputs
set_input_delay -clock spi_sck -min 0.0 $spi_inputs
set_output_delay -clock spi_sck -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# registered outputs, 12 ns from the clk_core pad edge
set core_outputs [get_ports {pps irq_n fe_en}]
set_output_delay -clock clk_core -max -4.65 $core_outputs
set_output_delay -clock clk_core -min 0.0 $core_outputs

# chip reset
# rst_n is asynchronous and reaches only reset synchronizers, so its assertion and release are bounded to one core period
set_max_delay 7.35 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to any clock, and the synchronizers absorb both of its changes
set_false_path -hold -from [get_ports rst_n]

# fe_clk to clk_core
# gray block pointer and the fe_clk reset state into two-stage synchronizers, bounded to one core period
set_max_delay 7.35 -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks clk_core]
# asynchronous clocks have no hold relation, and the synchronizers absorb it
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks clk_core]

# clk_core to fe_clk
# capture enable and capture restart into fe_clk synchronizers, bounded to one core period
set_max_delay 7.35 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks fe_clk]
# asynchronous clocks have no hold relation, and the synchronizers absorb it
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks fe_clk]

# spi_sck to clk_core
# transfer toggle into its synchronizer, and the held word that the toggle qualifies, bounded to one core period
set_max_delay 7.35 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk_core]
# asynchronous clocks have no hold relation, and the held word is stable while the toggle passes its synchronizer
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk_core]

# clk_core to spi_sck
# read word held by the core and the core reset into spi_sck registers, bounded to one core period
set_max_delay 7.35 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks spi_sck]
# asynchronous clocks have no hold relation, and the read word is stable long before the shift register loads it
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks spi_sck]

