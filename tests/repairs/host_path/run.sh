#!/bin/bash
# host accesses during a filter update, at chip level with the kit's pad and SRAM models
# REPAIR_RTL names the RTL directory (default rtl). pre_repair.patch is made by
# git diff of rtl/ from the repair back to its base, so patch -p1 on a copy of
# the repaired tree restores the RTL as it was before the repair.
name=host_path
cd "$(dirname "$0")/../../.." || exit 1
rtl=${REPAIR_RTL:-rtl}
out=${HOST_PATH_BUILD:-build/repairs/host_path}
L=$PDK_ROOT/ihp-sg13g2/libs.ref
fail() {
  echo "$1"
  echo "FAIL $name"
  exit 1
}
command -v verilator > /dev/null || fail "verilator not found"
[ -d "$L" ] || fail "kit models not found under $L"
[ -f "$rtl/barbizon_chip.sv" ] || fail "no RTL in $rtl"
mkdir -p "$out"
rm -f "$out/run.log"
sources=""
for file in $(cat rtl/files.f); do
  sources="$sources $rtl/$(basename "$file")"
done
srams=""
for model in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
             RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
             RM_IHPSG13_2P_256x32_c2_bm_bist; do
  srams="$srams $L/sg13g2_sram/verilog/$model.v"
done
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY -DFUNCTIONAL \
  --timescale 1ns/1ps --top-module tb_host_path --Mdir "$out/obj" tests/repairs/host_path/tb_host_path.sv \
  $sources $L/sg13g2_stdcell/verilog/sg13g2_udp.v $L/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $L/sg13g2_io/verilog/sg13g2_io.v $srams > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail "build failed (see $out/build.log)"; }
timeout 600 "$out/obj/Vtb_host_path" > "$out/run.log" 2>&1
grep -E "^(FAIL|ID |grant|word 24|filter word 2[2-5] after a burst|PASS)" "$out/run.log" | head -40
# the simulator's own report follows the testbench's last line
if [ "$(grep -v '^- ' "$out/run.log" | tail -n 1)" = "PASS $name" ]; then
  echo "PASS $name"
  exit 0
fi
fail "see $out/run.log"
