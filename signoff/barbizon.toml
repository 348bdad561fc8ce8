include = "signoff/barbizon.limits.toml"
design = "design.json"
patience = 4

[vars]
build = "build/flow"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# the kit's SRAM views, as copied at run time by scripts/sram_antenna_lef.py: each input's gate
# area carries the macro's own metal (the LEF's ANTENNAMAXAREACAR), which check_antennas reads
# no other way
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lef = "$build/views/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$build/views/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lef = "$build/views/RM_IHPSG13_1P_256x48_c2_bm_bist.lef"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lef = "$build/views/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"

# reset sweeps and ports in reset, from random starts (specification, Resets)
[[extra_bench]]
top = "barbizon_tb"
files = ["tb/barbizon_tb.sv"]
plusargs = ["+test=sweep +verilator+rand+reset+2", "+test=ports +verilator+rand+reset+2 +verilator+seed+2"]

# power and static drop on the full-load window of the workload run, fed at the core ring
# where it passes each core supply pad
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
mode = "func"
corner = "typ_1p20V_25C"
sources.VDD = [["TopMetal2", 558.00, 337.88], ["TopMetal2", 1508.00, 337.88], ["TopMetal2", 1983.00, 337.88],
               ["TopMetal2", 399.00, 2202.28], ["TopMetal2", 1191.00, 2202.28], ["TopMetal2", 1983.00, 2202.28]]
sources.VSS = [["TopMetal2", 716.00, 352.88], ["TopMetal2", 1666.00, 352.88], ["TopMetal2", 2141.00, 352.88],
               ["TopMetal2", 558.00, 2187.28], ["TopMetal2", 1349.00, 2187.28], ["TopMetal2", 2141.00, 2187.28]]

# timing modes
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

# pad views: without extra_lib the pads have no Liberty and 'constrained' fails on views, clocks and endpoints
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# board load on the output pads
[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "u_pad_irq_n/pad", "u_pad_pps/pad", "u_pad_fe_en/pad",
        "u_pad_scan_out_0/pad", "u_pad_scan_out_1/pad", "u_pad_scan_out_2/pad", "u_pad_scan_out_3/pad"]
reason = "the board's 10 pF load exceeds the output pads' Liberty capacitance limit of 2.1 pF at the slow corner to 6.5 pF at the fast one, while their delay tables reach 15 pF (sg13g2_IOPadOut16mA) and 10 pF (the tri-state sg13g2_IOPadTriOut16mA)"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["core_fe_en", "u_core.u_clock_control.restart_fe_q"]
reason = "capture enable and capture restart request into fe_clk, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_capture.block_gray", "u_core.u_clock_control.fe_reset_q"]
reason = "Gray-coded block pointer and the fe_clk reset state into clk_core, through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.held_toggle"]
reason = "SPI transfer toggle into clk_core through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.held_we", "u_core.u_spi.held_addr", "u_core.u_spi.held_wdata"]
reason = "held SPI request, stable in spi_sck registers from before the transfer toggle passes its synchronizer until the next frame"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset into the data input of a two-stage synchronizer without a reset of its own in clk_core and in fe_clk, which asserts and releases the reset of its domain just after a clock edge"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi.read_word"]
to = ["u_core.u_spi.shift_out"]
reason = "read word held by the core from before the SPI shift register loads it, since no unit holds the host path: a read is granted within 32 core cycles and acknowledged within 40 of its transfer, inside the 108 of the dummy byte, and a transfer never replaces a pending request"

[[crossing]]
scheme = "other"
from = ["u_core.u_clock_control.core_sync"]
reason = "synchronized core reset into the asynchronous resets of the held word, its toggle and frame_valid on spi_sck; it releases them while spi_sck is stopped, or at any phase of spi_sck when a frame was under way at the chip reset, and none of them changes at such an edge, since frame_valid is then 0 and rises only at the first edge of a frame, where either value is safe, and the held word changes only while frame_valid is 1"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are mapped in synthesis with shift tied off; the floorplan joins scan_en and the test enable of the register clock gates to test_mode, and the chains and scan_out drivers are added in the layout"
