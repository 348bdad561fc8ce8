#!/bin/sh
# the filter's guard left set by a window step (bz_nav, guard_on), a control mutant that the chip
# benches cannot reach: the wrap bench must pass on the RTL and fail on the mutant. With --bad the
# mutant is the RTL itself, which survives, so this check must fail
set -e
mutant="guard_on <= guard_on;"
[ "${1:-}" = "--bad" ] && mutant="guard_on <= 1'b0;"

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/wrap/guard_mutant
mkdir -p "$out"
python3 - "$root/rtl/bz_nav.sv" "$out/bz_nav.sv" "$mutant" <<'PY'
import sys
text = open(sys.argv[1]).read()
clear = "end else if (step_window) begin\n      guard_on <= 1'b0;\n"
if text.count(clear) != 1:
    sys.exit("guard mutant: the window step's clear of guard_on is not found once in bz_nav.sv")
open(sys.argv[2], "w").write(text.replace(clear, "end else if (step_window) begin\n      " + sys.argv[3] + "\n"))
PY
WRAP_BUILD=$root/build/wrap/rtl sh "$root/tests/unit/wrap/run.sh" > "$out/rtl.log" 2>&1 || {
  tail -20 "$out/rtl.log"; echo "GUARD MUTANT: the wrap bench fails on the RTL"; exit 1; }
if WRAP_BUILD=$out WRAP_NAV=$out/bz_nav.sv sh "$root/tests/unit/wrap/run.sh" > "$out/mutant.log" 2>&1; then
  tail -20 "$out/mutant.log"; echo "GUARD MUTANT SURVIVES: the wrap bench passes with the guard left set"; exit 1
fi
grep -q "^FAIL" "$out/mutant.log" || {
  tail -20 "$out/mutant.log"; echo "GUARD MUTANT: the mutant bench stopped without a verdict"; exit 1; }
tail -5 "$out/mutant.log"
echo "GUARD MUTANT KILLED: the wrap bench passes on the RTL and fails on the mutant"
