#!/bin/sh
# Builds the top-level testbench on the RTL and runs it once per run, from the project root.
# Usage: tests/run_bench.sh [run ...]   (default: every run; BENCH_BUILD sets the build folder)
set -e
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench/sim}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
runs=${*:-"workload six spread idle spoof resets restart cases time rejoin sweep ports"}
period_ns=7.35

# the SRAM models need FUNCTIONAL, else their timing-check wrappers leave the data pins undriven
mkdir -p $build
# unique X values let +verilator+rand+reset+2 start the random runs from random contents, as under the sign-off command
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --x-initial unique --x-assign unique \
    -DFUNCTIONAL --top-module barbizon_tb -Mdir $build -o bench \
    $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $kit/sg13g2_io/verilog/sg13g2_io.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    -f rtl/files.f tb/barbizon_tb.sv > $build/verilator.log 2>&1 || { tail -40 $build/verilator.log; exit 1; }

# plusargs of each run; spread, sweep and ports start every variable and memory from random values
failed=0
for run in $runs; do
    case $run in
        spread) plusargs="+test=spread +verilator+rand+reset+2" ;;
        sweep) plusargs="+test=sweep +verilator+rand+reset+2" ;;
        ports) plusargs="+test=ports +verilator+rand+reset+2 +verilator+seed+2" ;;
        *) plusargs="+test=$run" ;;
    esac
    start=$(date +%s.%N)
    $build/bench $plusargs +period_ns=$period_ns > $build/$run.log 2>&1 || true
    end=$(date +%s.%N)
    verdict=$(tail -n 20 $build/$run.log | grep -E "^BENCH (PASS|FAIL)" | tail -n 1)
    [ "$verdict" = "BENCH PASS" ] || failed=1
    printf "%-10s %-11s %6.2f s  %s\n" "$run" "${verdict:-no verdict}" "$(echo "$end - $start" | bc)" \
        "$(grep -c '^ERROR' $build/$run.log) errors"
done
exit $failed
