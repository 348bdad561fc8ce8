#!/bin/sh
# New rates within 8,000 cycles of the window's completion for epochs early, in the middle and
# late in the window, with one channel, 24 channels, and 30 channels on five lanes, while every
# block of every channel is checked to run with the rates that the documents give it.
# RATE_SCENARIOS may name the scenarios to run, and RATE_NAME the verdict's name. The late_start
# scenarios are the rate_series test's.
# pre_repair.patch is the reverse of the repair's change to rtl/, made by git diff; applied with
# patch -p1 to a copy of the tree it gives the RTL as it was before the repair.
name=${RATE_NAME:-rate_latency}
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
  start=$4
  shift 4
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
  if ! python3 "$here/contexts.py" --phases "$phases" --start "$start" --out "$out/$scenario.hex"; then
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

# Channel c on satellite c mod 8, epochs at samples 3 to 60. Channel 14 is enabled after the
# update of window 4 with start block 80, after its epoch at sample 16 of window 5, so window 5
# completes only when the lanes pass block 95, where window 6 has completed by its channels.
satellites=3,11,24,33,41,52,16,60

# Each lane runs its channels' blocks in slot order. With the epochs of the first slot's
# channels at samples 100 and 101, in block 96, and the others at 30 to 59, in block 95, window 6
# completes by its channels about 2,300 cycles after the update of window 5 has started.
staggered=$(python3 -c "print(','.join(str(16 if c == 14 else 100 + c % 2 if c % 6 == 0 else 30 + c) for c in range(30)))")
for scenario in ${RATE_SCENARIOS:-one_166 one_39 one_9000 all_early all_early_five}; do
  case $scenario in
    one_166) run one_166 4 166 "" +channels=1 +updates=5 +phase_low=160 +phase_high=172 +expect_kept ;;
    one_39) run one_39 4 39 "" +channels=1 +updates=5 +phase_low=33 +phase_high=45 +expect_kept ;;
    one_9000) run one_9000 4 9000 "" +channels=1 +updates=5 +phase_low=8994 +phase_high=9006 ;;
    all_early) run all_early 4 "$early" "" +channels=ffffff +updates=5 +phase_low=33 +phase_high=551 +expect_kept ;;
    all_early_five)
      run all_early_five 5 "$early" "" +channels=3fffffff +updates=5 +phase_low=33 +phase_high=683 +expect_kept ;;
    late_start)
      run late_start 4 "$satellites" 14:80 +channels=ffbfff +updates=9 +late_channel=14 +late_start=80 \
        +late_after=5 +phase_low=0 +phase_high=66 +checks_low=8 +checks_high=8 +checks_late=3 ;;
    late_start_five)
      run late_start_five 5 "$satellites" 14:80 +channels=3fffbfff +updates=9 +late_channel=14 +late_start=80 \
        +late_after=5 +phase_low=0 +phase_high=66 +checks_low=8 +checks_high=8 +checks_late=3 ;;
    late_start_mid)
      run late_start_mid 4 "$staggered" 14:80 +channels=ffbfff +updates=9 +late_channel=14 +late_start=80 \
        +late_after=5 +phase_low=10 +phase_high=107 +checks_low=8 +checks_high=9 +checks_late=3 +expect_partial ;;
    late_start_mid_five)
      run late_start_mid_five 5 "$staggered" 14:80 +channels=3fffbfff +updates=9 +late_channel=14 \
        +late_start=80 +late_after=5 +phase_low=10 +phase_high=107 +checks_low=8 +checks_high=9 +checks_late=3 +expect_partial ;;
    *) echo "FAIL $scenario: no such scenario"; status=1 ;;
  esac
done

if [ $status -eq 0 ]; then
  echo "PASS $name"
else
  echo "FAIL $name"
fi
exit $status
