#!/bin/sh
# Control mutants of the SPI slave's frame_valid flag, which the chip benches do not reach: the
# flag set from the chip reset on, and set at every edge rather than at a frame's first. The frame
# reset testbench must pass on the RTL and fail on each mutant with a wrong read. With --bad each
# mutant is the RTL itself, which survives, so this check must fail.
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/repairs/frame_mutants
rm -rf "$out"
mkdir -p "$out"

if ! FRAME_RESET_BUILD=$out/rtl bash "$here/run.sh" > "$out/rtl.log" 2>&1; then
  tail -20 "$out/rtl.log"
  echo "FRAME MUTANT: the frame reset testbench fails on the RTL"
  exit 1
fi

status=0
check() {
  mutant=$1
  text=$2
  replacement=$3
  [ "${bad:-}" = 1 ] && replacement=$text
  mkdir -p "$out/$mutant"
  cp -r "$root/rtl" "$out/$mutant/"
  if ! python3 - "$out/$mutant/rtl/bz_spi.sv" "$text" "$replacement" <<'PY'
import sys
path, text, replacement = sys.argv[1:]
source = open(path).read()
if source.count(text) != 1:
    sys.exit(f"frame mutant: '{text}' is not found once in bz_spi.sv")
open(path, "w").write(source.replace(text, replacement))
PY
  then
    status=1
    return
  fi
  if REPAIR_RTL=$out/$mutant/rtl FRAME_RESET_BUILD=$out/$mutant/build bash "$here/run.sh" > "$out/$mutant.log" 2>&1; then
    tail -5 "$out/$mutant.log"
    echo "FRAME MUTANT SURVIVES: $mutant"
    status=1
  elif ! grep -q "read 0x.*expected 0x" "$out/$mutant.log"; then
    tail -20 "$out/$mutant.log"
    echo "FRAME MUTANT: $mutant stopped without a wrong read"
    status=1
  else
    grep -m 1 "read 0x.*expected 0x" "$out/$mutant.log"
    echo "FRAME MUTANT KILLED: $mutant"
  fi
}

[ "${1:-}" = "--bad" ] && bad=1
check valid_from_reset "      frame_valid <= 1'b0;" "      frame_valid <= 1'b1;"
check valid_every_edge "end else if (phase == PHASE_COMMAND && bit_count == 5'd0) begin" \
  "end else if (1'b1) begin"
exit $status
