# Barbizon-VTL chip: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# the requirements' size: about 31,000 standard cells; sign-off's size check allows 1.5 times the planned count
cells = 31000

[timing]
# every crossing and asynchronous input is bounded by one core period
max_delay_ns = 7.35

[limits]
# static drop is linear in current, so 2% at 1.25 times full-load power is 1.6% at full load
ir_drop_pct = 1.6

# core clock
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.35
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

# asynchronous interface clocks
[[timing.clock]]
name = "fe_clk"
modes = ["func"]
period_ns = 61.09
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "spi_sck"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.22]

# front-end samples
[[timing.port]]
name = ["fe_i*", "fe_q*"]
modes = ["func"]
input_ns = [0.0, 30.0]
against = "pin"

# spi
[[timing.port]]
name = ["spi_cs_n", "spi_mosi"]
modes = ["func"]
input_ns = [0.0, 16.0]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 20.0]
against = "pin"

# registered outputs, 12 ns clock-to-out from the clk_core pad (7.35 - 12 = -4.65)
[[timing.port]]
name = ["pps", "irq_n", "fe_en"]
modes = ["func"]
output_ns = [0.0, -4.65]
against = "pin"

# scan shift at 20 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
against = "pin"

# board: 10 pF on every output, except spi_miso, the one tri-state output; the kit characterizes its
# tri-state pads to 10 pF of net load, in which OpenSTA counts the pad pin's own 0.24 to 0.25 pF,
# so the module's MISO line is held to 9.5 pF, a figure that the integration guide gives the board
[[timing.port]]
name = ["spi_miso"]
driver = "sg13g2_buf_8"
load_ff = 9500.0

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_8"
load_ff = 10000.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# new rates in every context within 8,000 cycles of the last epoch dump
[[goal]]
figure = "bench_max_rate_update_cycles"
max = 8000

# outline fixed at RTL freeze: a 1,814.40 um square core at the specification's 53% utilization
# (1,029,144 um2 of cells and 685,594 um2 of SRAM need a 1,798.71 um side, rounded up to whole rows and sites)
[[goal]]
figure = "core_area_um2"
min = 3291500
max = 3292600

# the 2,540.16 um square die that the pad ring puts around that core
[[goal]]
figure = "die_area_um2"
max = 6452500
