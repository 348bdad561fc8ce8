#!/bin/sh
# New rates within 8,000 cycles of the window's completion for epochs early, in the middle and
# late in the window, with one channel, 24 channels, and 30 channels on five lanes, while every
# block of every channel is checked to run with the rates that the documents give it.
# RATE_SCENARIOS may name the scenarios to run.
# pre_repair.patch is the reverse of the repair's change to rtl/, made by git diff; applied with
# patch -p1 to a copy of the tree it gives the RTL as it was before the repair.
name=rate_latency
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=$(cd "$root" && cd "${REPAIR_RTL:-rtl}" 2>/dev/null && pwd)
[ -n "$rtl" ] || { echo "no RTL at ${REPAIR_RTL:-rtl}"; echo "FAIL $name"; exit 1; }
out=${REPAIR_BUILD:-build/repairs/$name}
out=$(cd "$root" && mkdir -p "$out" && cd "$out" && pwd)

status=0
built=""
run() {
  scenario=$1
  lanes=$2
  phases=$3
  shift 3
  case " $built " in
    *" $lanes "*) ;;
    *)
      if ! sh "$here/build.sh" "$rtl" $lanes "$out/lanes$lanes"; then
        echo "FAIL $name: build with $lanes lanes"
        exit 1
      fi
      built="$built $lanes"
      ;;
  esac
  if ! python3 "$here/contexts.py" --phases "$phases" --out "$out/$scenario.hex"; then
    echo "FAIL $scenario: no contexts"
    status=1
    return
  fi
  (cd "$out" && timeout 600 "$out/lanes$lanes/Vrate_tb" +contexts="$out/$scenario.hex" "$@") \
    > "$out/$scenario.log" 2>&1
  grep -E "^(update|blocks|epoch|ERROR|PASS|FAIL)" "$out/$scenario.log" | sed "s/^/$scenario: /" | head -30
  if ! grep -qx PASS "$out/$scenario.log" || grep -q "^FAIL" "$out/$scenario.log"; then
    echo "FAIL $scenario"
    status=1
  fi
}

# one channel whose epochs end at sample 166, 39 and 9,000 of every window, and every channel
# with epochs from sample 39 to 545, and with five lanes to 677
early=$(python3 -c "print(','.join(str(39 + 22 * c) for c in range(30)))")
for scenario in ${RATE_SCENARIOS:-one_166 one_39 one_9000 all_early all_early_five}; do
  case $scenario in
    one_166) run one_166 4 166 +channels=1 +updates=5 +phase_low=160 +phase_high=172 +expect_kept ;;
    one_39) run one_39 4 39 +channels=1 +updates=5 +phase_low=33 +phase_high=45 +expect_kept ;;
    one_9000) run one_9000 4 9000 +channels=1 +updates=5 +phase_low=8994 +phase_high=9006 ;;
    all_early) run all_early 4 "$early" +channels=ffffff +updates=5 +phase_low=33 +phase_high=551 +expect_kept ;;
    all_early_five)
      run all_early_five 5 "$early" +channels=3fffffff +updates=5 +phase_low=33 +phase_high=683 +expect_kept ;;
    *) echo "FAIL $scenario: no such scenario"; status=1 ;;
  esac
done

if [ $status -eq 0 ]; then
  echo "PASS $name"
else
  echo "FAIL $name"
fi
exit $status
