#!/bin/sh
# Control mutants of the lanes' rate-set choice, which the chip benches do not reach: the
# previous block's rates never taken, never kept, kept for every channel of the lane or in every
# cycle, and the origin bits never set or never read (bz_lane). The rate testbenches must pass on the RTL and
# fail on each mutant with a block that runs with the wrong rates. With --bad each mutant is
# the RTL itself, which survives, so this check must fail.
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
latency=$here/run.sh
sets=$root/tests/repairs/rate_sets/run.sh
out=$root/build/repairs/mutants
rm -rf "$out"
mkdir -p "$out"

if ! REPAIR_BUILD=$out/rtl_latency sh "$latency" > "$out/rtl_latency.log" 2>&1 \
   || ! REPAIR_BUILD=$out/rtl_sets sh "$sets" > "$out/rtl_sets.log" 2>&1; then
  tail -20 "$out/rtl_latency.log" "$out/rtl_sets.log"
  echo "RATE MUTANT: the rate testbenches fail on the RTL"
  exit 1
fi

# name, text in bz_lane.sv and its replacement, testbench and scenario that must kill it
status=0
check() {
  mutant=$1
  text=$2
  replacement=$3
  bench=$4
  scenario=$5
  [ "${bad:-}" = 1 ] && replacement=$text
  mkdir -p "$out/$mutant"
  cp -r "$root/rtl" "$out/$mutant/"
  if ! python3 - "$out/$mutant/rtl/bz_lane.sv" "$text" "$replacement" <<'PY'
import sys
path, text, replacement = sys.argv[1:]
source = open(path).read()
if source.count(text) != 1:
    sys.exit(f"rate mutant: '{text}' is not found once in bz_lane.sv")
open(path, "w").write(source.replace(text, replacement))
PY
  then
    status=1
    return
  fi
  if REPAIR_RTL=$out/$mutant/rtl REPAIR_BUILD=$out/$mutant/build RATE_SCENARIOS=$scenario sh "$bench" \
     > "$out/$mutant.log" 2>&1; then
    tail -5 "$out/$mutant.log"
    echo "RATE MUTANT SURVIVES: $mutant"
    status=1
  elif ! grep -q "runs carrier rate" "$out/$mutant.log"; then
    tail -20 "$out/$mutant.log"
    echo "RATE MUTANT: $mutant stopped without a wrong rate"
    status=1
  else
    grep -m 1 "runs carrier rate" "$out/$mutant.log"
    echo "RATE MUTANT KILLED: $mutant"
  fi
}

[ "${1:-}" = "--bad" ] && bad=1
check previous_taken "assign take_previous  = load_start && rate_age[23] && started[channel];" \
  "assign take_previous  = 1'b0;" "$latency" one_39
check previous_kept "end else if (state == DECIDE && decide_run && channel == 3'(c)) begin" \
  "end else if (1'b0 && channel == 3'(c)) begin" "$latency" one_39
check previous_channel "end else if (state == DECIDE && decide_run && channel == 3'(c)) begin" \
  "end else if (state == DECIDE && decide_run) begin" "$latency" all_early
check previous_always "end else if (state == DECIDE && decide_run && channel == 3'(c)) begin" \
  "end else if (1'b1) begin" "$latency" all_early
check origin_written "assign written = rate_write && ch_en[c]" "assign written = 1'b0 && ch_en[c]" \
  "$sets" start_34
check origin_read "end else if (ctx_gnt && !ctx_we && ctx_addr[2:0] == 3'd4) begin" \
  "end else if (ctx_gnt && ctx_we && ctx_addr[2:0] == 3'd4) begin" "$sets" start_51
exit $status
