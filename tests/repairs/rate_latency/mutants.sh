#!/bin/sh
# Two control mutants of the lanes' rate-set choice that the chip benches do not reach: the
# previous block's rates never taken (bz_lane, take_previous), and no rate set marked as written
# by the filter (bz_lane, written). The rate testbenches must pass on the RTL and fail on each
# mutant with a block that runs with the wrong rates. With --bad each mutant is the RTL itself,
# which survives, so this check must fail.
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/repairs/mutants
rm -rf "$out"
mkdir -p "$out"

if ! REPAIR_BUILD=$out/rtl_latency sh "$here/run.sh" > "$out/rtl_latency.log" 2>&1 \
   || ! REPAIR_BUILD=$out/rtl_sets sh "$root/tests/repairs/rate_sets/run.sh" > "$out/rtl_sets.log" 2>&1; then
  tail -20 "$out/rtl_latency.log" "$out/rtl_sets.log"
  echo "RATE MUTANT: the rate testbenches fail on the RTL"
  exit 1
fi

# mutant name, text in bz_lane.sv, its replacement, the testbench that must kill it
status=0
check() {
  mutant=$1
  text=$2
  replacement=$3
  bench=$4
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
  if REPAIR_RTL=$out/$mutant/rtl REPAIR_BUILD=$out/$mutant/build sh "$bench" > "$out/$mutant.log" 2>&1; then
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
check previous_rates "assign take_previous  = load_start && rate_age[23] && started[channel];" \
  "assign take_previous  = 1'b0;" "$here/run.sh"
check filter_sets "assign written = rate_write && ch_en[c]" "assign written = 1'b0 && ch_en[c]" \
  "$root/tests/repairs/rate_sets/run.sh"
exit $status
