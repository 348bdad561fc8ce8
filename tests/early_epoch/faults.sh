#!/bin/sh
# Faults of the filter's rule for an epoch in a window's first three samples (bz_nav): the window
# in progress checked at samples 4 to 6 instead of 0 to 2, at samples 8 to 10, and sample 3 taken
# as early in place of sample 2. The early_epoch run must pass on the RTL and fail on each fault
# with the errors given. With --bad each fault is the RTL itself, which survives, so this check
# must fail.
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
bench=$here/run.sh
bad=""
[ "${1:-}" = "--bad" ] && bad=1
out=$root/build/early_epoch/faults${bad:+_bad}
rm -rf "$out"
mkdir -p "$out"

if ! EPOCH_BUILD=$out/rtl sh "$bench" > "$out/rtl.log" 2>&1; then
  tail -20 "$out/rtl.log"
  echo "EPOCH FAULT: the early_epoch run fails on the RTL"
  exit 1
fi

# name, text in bz_nav.sv and its replacement, and the errors that the run must give
status=0
check() {
  fault=$1
  text=$2
  replacement=$3
  shift 3
  [ -n "$bad" ] && replacement=$text
  mkdir -p "$out/$fault"
  cp -r "$root/rtl" "$out/$fault/"
  if ! python3 - "$out/$fault/rtl/bz_nav.sv" "$text" "$replacement" <<'PY'
import sys
path, text, replacement = sys.argv[1:]
source = open(path).read()
if source.count(text) != 1:
    sys.exit(f"epoch fault: '{text}' is not found once in bz_nav.sv")
open(path, "w").write(source.replace(text, replacement))
PY
  then
    status=1
    return
  fi
  if EPOCH_RTL=$out/$fault EPOCH_BUILD=$out/$fault/build sh "$bench" > "$out/$fault.log" 2>&1; then
    tail -5 "$out/$fault.log"
    echo "EPOCH FAULT SURVIVES: $fault"
    status=1
    return
  fi
  for error in "$@"; do
    if ! grep -q "$error" "$out/$fault/build/bench.log"; then
      tail -20 "$out/$fault.log"
      echo "EPOCH FAULT: $fault stopped without '$error'"
      status=1
      return
    fi
  done
  for error in "$@"; do
    grep -m 1 "$error" "$out/$fault/build/bench.log"
  done
  echo "EPOCH FAULT KILLED: $fault"
}

# step 3 reads STATUS after the first two updates, step 5 ends at update 0 of the second stream
slot_overrun="step 3 read 0x0002: 0x00000090, expected 0x00000010"
update_late="step 5: update done"

check samples_4_to_6 "&& measurement_offset[13:2] == (measurement_next ? 12'd0 : 12'd4);" \
  "&& measurement_offset[13:2] == (measurement_next ? 12'd0 : 12'd5);" "$slot_overrun" "$update_late"
check samples_8_to_10 "&& measurement_offset[13:2] == (measurement_next ? 12'd0 : 12'd4);" \
  "&& measurement_offset[13:2] == (measurement_next ? 12'd0 : 12'd6);" "$slot_overrun"
check sample_3 "assign measurement_early = measurement_offset[1:0] != 2'd3" \
  "assign measurement_early = measurement_offset[1:0] != 2'd2" "$update_late"
exit $status
