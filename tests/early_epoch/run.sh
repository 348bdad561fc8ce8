#!/bin/sh
# The early_epoch run of the top-level testbench, on the RTL or on EPOCH_RTL (a folder that holds
# rtl/), in EPOCH_BUILD. The last line is PASS early_epoch or FAIL early_epoch.
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
tree=$(cd "${EPOCH_RTL:-$root}" 2>/dev/null && pwd)
out=${EPOCH_BUILD:-$root/build/early_epoch/rtl}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
out=$(cd "$out" && pwd)

[ -n "$tree" ] && [ -f "$tree/rtl/files.f" ] || { echo "no RTL at ${EPOCH_RTL:-$root}"; echo "FAIL early_epoch"; exit 1; }

if ! python3 "$here/gen.py" --cases "$out/cases" > "$out/gen.log" 2>&1; then
  tail -5 "$out/gen.log"
  echo "FAIL early_epoch: no case"
  exit 1
fi

# the bench as run_bench.sh builds it
if ! (cd "$tree" && verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
      --x-initial unique --x-assign unique -DFUNCTIONAL --top-module barbizon_tb -Mdir "$out/sim" -o bench \
      $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
      $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
      $kit/sg13g2_io/verilog/sg13g2_io.v \
      $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
      $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
      $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
      $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
      $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
      $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
      -f rtl/files.f "$root/tb/barbizon_tb.sv") > "$out/verilator.log" 2>&1; then
  tail -20 "$out/verilator.log"
  echo "FAIL early_epoch: build failed"
  exit 1
fi

timeout 1800 "$out/sim/bench" +test=early_epoch +cases="$out/cases" +period_ns=7.35 > "$out/bench.log" 2>&1
grep -E "^(ERROR|FIGURE|BENCH)" "$out/bench.log" | head -30
if [ "$(grep -E '^BENCH (PASS|FAIL)' "$out/bench.log" | tail -n 1)" = "BENCH PASS" ]; then
  echo "PASS early_epoch"
else
  echo "FAIL early_epoch"
  exit 1
fi
