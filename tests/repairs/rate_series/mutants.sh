#!/bin/sh
# Control mutants of the filter's early end of the channel loop (bz_nav): never ending it, ending
# the rate write-back too, and ending it on the update's own window. The series testbench must
# pass on the RTL and fail on each mutant. With --bad each mutant is the RTL itself, which
# survives, so this check must fail.
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
bench=$here/run.sh
out=$root/build/repairs/series_mutants
rm -rf "$out"
mkdir -p "$out"

if ! REPAIR_BUILD=$out/rtl sh "$bench" > "$out/rtl.log" 2>&1; then
  tail -20 "$out/rtl.log"
  echo "SERIES MUTANT: the series testbench fails on the RTL"
  exit 1
fi

# name, text in bz_nav.sv and its replacement, scenario that must kill it, and the error it gives
status=0
check() {
  mutant=$1
  text=$2
  replacement=$3
  scenario=$4
  error=$5
  [ "${bad:-}" = 1 ] && replacement=$text
  mkdir -p "$out/$mutant"
  cp -r "$root/rtl" "$out/$mutant/"
  if ! python3 - "$out/$mutant/rtl/bz_nav.sv" "$text" "$replacement" <<'PY'
import sys
path, text, replacement = sys.argv[1:]
source = open(path).read()
if source.count(text) != 1:
    sys.exit(f"series mutant: '{text}' is not found once in bz_nav.sv")
open(path, "w").write(source.replace(text, replacement))
PY
  then
    status=1
    return
  fi
  if REPAIR_RTL=$out/$mutant/rtl REPAIR_BUILD=$out/$mutant/build RATE_SCENARIOS=$scenario sh "$bench" \
     > "$out/$mutant.log" 2>&1; then
    tail -5 "$out/$mutant.log"
    echo "SERIES MUTANT SURVIVES: $mutant"
    status=1
  elif ! grep -q "$error" "$out/$mutant.log"; then
    tail -20 "$out/$mutant.log"
    echo "SERIES MUTANT: $mutant stopped without '$error'"
    status=1
  else
    grep -m 1 "$error" "$out/$mutant.log"
    echo "SERIES MUTANT KILLED: $mutant"
  fi
}

[ "${1:-}" = "--bad" ] && bad=1
check cut_never "cut <= updating && next_complete;" "cut <= 1'b0;" late_start "cycles after the window completed"
check cut_rates "COND_NOCHAN:  cond_true = work_empty || (cut && !rates_phase);" \
  "COND_NOCHAN:  cond_true = work_empty || cut;" late_start "runs carrier rate"
check cut_own_window "assign next_complete = ch_en != '0 && (ch_en & ~completed[!window[0]]) == '0;" \
  "assign next_complete = ch_en != '0 && (ch_en & ~completed[window[0]]) == '0;" late_start_mid "code checks"
exit $status
