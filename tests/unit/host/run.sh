#!/bin/bash
# builds and runs the host-side unit testbenches
set -e
cd "$(dirname "$0")/../../.."
out=build/host/unit
mkdir -p $out
L=$PDK_ROOT/ihp-sg13g2/libs.ref
cells="-v $L/sg13g2_stdcell/verilog/sg13g2_udp.v -v $L/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
wrappers="rtl/bz_sync.sv rtl/bz_reset_sync.sv rtl/bz_clock_gate.sv rtl/bz_clock_mux.sv"
host="rtl/bz_spi.sv rtl/bz_regs.sv rtl/bz_time.sv rtl/bz_clock_control.sv"
status=0
for tb in ${TESTS-tb_host tb_time}; do
  [ $tb = tb_chip ] && continue
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
    --top-module $tb --Mdir $out/$tb tests/unit/host/$tb.sv $wrappers $host $cells > $out/$tb.build.log 2>&1
  if $out/$tb/V$tb > $out/$tb.log 2>&1 && grep -q "^PASS $tb" $out/$tb.log; then
    echo "PASS $tb"
  else
    echo "FAIL $tb (see $out/$tb.log)"
    status=1
  fi
done
# the chip-level smoke test needs every unit and the kit's pad and SRAM models
tb=tb_chip
if [ -z "$TESTS" ] || echo "$TESTS" | grep -q tb_chip; then
  srams=""
  for m in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
           RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
           RM_IHPSG13_2P_256x32_c2_bm_bist; do
    srams="$srams $L/sg13g2_sram/verilog/$m.v"
  done
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY -DFUNCTIONAL \
    --timescale 1ns/1ps --top-module $tb --Mdir $out/$tb tests/unit/host/$tb.sv -f rtl/files.f \
    $L/sg13g2_stdcell/verilog/sg13g2_udp.v $L/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $L/sg13g2_io/verilog/sg13g2_io.v $srams > $out/$tb.build.log 2>&1
  if $out/$tb/V$tb > $out/$tb.log 2>&1 && grep -q "^PASS $tb" $out/$tb.log; then
    echo "PASS $tb"
  else
    echo "FAIL $tb (see $out/$tb.log)"
    status=1
  fi
fi
exit $status
