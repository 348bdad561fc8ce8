#!/bin/bash
# an SPI frame clocked on through a chip reset, in the core with the kit's SRAM models, four and five lanes
# REPAIR_RTL names the RTL directory (default rtl). pre_repair.patch is made by git diff of rtl/
# from the repair back to its base, so patch -p1 on a copy of the repaired tree restores the old RTL.
name=frame_reset
cd "$(dirname "$0")/../../.." || exit 1
rtl=${REPAIR_RTL:-rtl}
out=${FRAME_RESET_BUILD:-build/repairs/frame_reset}
L=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
  echo "$1"
  echo "FAIL $name"
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
[ -d "$L" ] || fail "kit models not found under $L"
[ -f "$rtl/files.f" ] || fail "no RTL in $rtl"
mkdir -p "$out"

sources=""
for file in $(grep -v barbizon_chip "$rtl/files.f"); do
  sources="$sources $rtl/$(basename "$file")"
done
srams=""
for model in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
             RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
             RM_IHPSG13_2P_256x32_c2_bm_bist; do
  srams="$srams $L/sg13g2_sram/verilog/$model.v"
done

status=0
for lanes in 4 5; do
  obj=$out/lanes$lanes
  log=$out/run_lanes$lanes.log
  rm -f "$log"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY -DFUNCTIONAL \
    --timescale 1ns/1ps --top-module frame_reset_tb -GLANES=$lanes --Mdir "$obj" \
    tests/repairs/frame_reset/frame_reset_tb.sv $sources \
    $L/sg13g2_stdcell/verilog/sg13g2_udp.v $L/sg13g2_stdcell/verilog/sg13g2_stdcell.v $srams \
    > "$out/build_lanes$lanes.log" 2>&1 \
    || { tail -20 "$out/build_lanes$lanes.log"; fail "build failed with $lanes lanes"; }
  timeout 300 "$obj/Vframe_reset_tb" > "$log" 2>&1
  echo "$lanes lanes:"
  grep -E "^(FAIL|PASS|write frame|read frame|frame from)" "$log" | sed 's/^/  /'
  [ "$(grep -E '^(PASS|FAIL) frame_reset' "$log" | tail -n 1)" = "PASS frame_reset" ] || status=1
done

[ $status -eq 0 ] || fail "see $out/run_lanes*.log"
echo "PASS $name"
