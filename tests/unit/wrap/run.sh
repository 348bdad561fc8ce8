#!/bin/sh
# discriminator and filter together across the wraps of the sample time and the window number
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${WRAP_BUILD:-$root/build/wrap}/unit
nav=${WRAP_NAV:-$root/rtl/bz_nav.sv}
mkdir -p "$out"
verilator --binary --timing -j 4 -Wno-fatal --top-module wrap_tb -Mdir "$out/obj" \
  "$root/rtl/bz_disc.sv" "$nav" "$root/rtl/bz_nav_lane.sv" "$root/rtl/bz_nav_recip.sv" \
  "$root/rtl/bz_nav_rom.sv" "$root/rtl/bz_sram_filter.sv" "$root/tests/unit/nav/sram_macro.sv" \
  "$root/tests/unit/wrap/wrap_tb.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
"$out/obj/Vwrap_tb" > "$out/run.log" 2>&1 || true
grep -E "ERROR|^phase|^update|^PASS|^FAIL" "$out/run.log" | head -40
grep -q "^PASS" "$out/run.log"
