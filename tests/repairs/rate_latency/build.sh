#!/bin/sh
# builds the rate testbench on barbizon_core: build.sh RTL_DIR LANES OUT_DIR
rtl=$1
lanes=$2
out=$3
root=$(cd "$(dirname "$0")/../../.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
srams=""
for macro in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
             RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
             RM_IHPSG13_2P_256x32_c2_bm_bist; do
  srams="$srams $kit/sg13g2_sram/verilog/$macro.v"
done
sources=""
for file in $(grep -v barbizon_chip "$root/rtl/files.f"); do
  [ -f "$rtl/$(basename "$file")" ] || { echo "missing $rtl/$(basename "$file")"; exit 1; }
  sources="$sources $rtl/$(basename "$file")"
done
mkdir -p "$out"
verilator --binary --timing -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY \
  -DFUNCTIONAL --timescale 1ns/1ps --top-module rate_tb -GLANES="$lanes" -Mdir "$out" \
  "$root/tests/repairs/rate_latency/rate_tb.sv" $sources -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" $srams > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }
[ -x "$out/Vrate_tb" ] || { echo "no binary in $out"; exit 1; }
