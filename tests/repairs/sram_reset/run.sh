#!/bin/bash
# chip resets timed just before SRAM accesses, with every SRAM pin and clock gate enable watched
# REPAIR_RTL names the RTL directory (default rtl). pre_repair.patch is made by git diff of rtl/
# from the repair back to its base, so patch -p1 on a copy of the repaired tree restores the old RTL.
name=sram_reset
cd "$(dirname "$0")/../../.." || exit 1
rtl=${REPAIR_RTL:-rtl}
out=${SRAM_RESET_BUILD:-build/repairs/sram_reset}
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

log=$out/run.log
rm -f "$log"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY -DFUNCTIONAL \
  --timescale 1ns/1ps --top-module sram_reset_tb --Mdir "$out/obj" tests/repairs/sram_reset/sram_reset_tb.sv $sources \
  $L/sg13g2_stdcell/verilog/sg13g2_udp.v $L/sg13g2_stdcell/verilog/sg13g2_stdcell.v $srams \
  > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail "build failed (see $out/build.log)"; }
timeout 600 "$out/obj/Vsram_reset_tb" > "$log" 2>&1
grep -E "^FAIL: " "$log" | head -5
sed -n '/^group/,/^ring port A clock/p' "$log"
echo "$(grep -c '^round' "$log") resets timed before an SRAM access, $(grep -c 'was dropped$' "$log") of those accesses dropped"
if [ "$(grep -E "^(PASS|FAIL) $name" "$log" | tail -n 1)" = "PASS $name" ]; then
  echo "PASS $name"
  exit 0
fi
fail "see $log"
