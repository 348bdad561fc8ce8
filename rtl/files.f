rtl/bz_sync.sv
rtl/bz_reset_sync.sv
rtl/bz_clock_gate.sv
rtl/bz_clock_mux.sv
rtl/bz_sram_ring.sv
rtl/bz_sram_context.sv
rtl/bz_sram_history.sv
rtl/bz_sram_filter.sv
rtl/bz_sram_monitor.sv
rtl/bz_capture.sv
rtl/bz_arbiter.sv
rtl/bz_lane.sv
rtl/bz_disc.sv
rtl/bz_nav_rom.sv
rtl/bz_nav_lane.sv
rtl/bz_nav_recip.sv
rtl/bz_nav.sv
rtl/bz_spoof.sv
rtl/bz_spi.sv
rtl/bz_regs.sv
rtl/bz_time.sv
rtl/bz_clock_control.sv
rtl/barbizon_core.sv
rtl/barbizon_chip.sv
