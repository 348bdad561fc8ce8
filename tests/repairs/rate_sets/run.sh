#!/bin/sh
# A channel whose start block B lies at or after the apply block of the first filter rates that
# reach it (b(1) + 3 = 34 with B = 34 and 35, and b(2) + 3 = 50 with B = 51): those rates apply
# from the start block, the next update's from its apply block, and every block of every channel
# runs with the rates that the documents give it (the testbench of tests/repairs/rate_latency).
# RATE_SCENARIOS may name the scenarios to run.
# pre_repair.patch is the reverse of the repair's change to rtl/, made by git diff; applied with
# patch -p1 to a copy of the tree it gives the RTL as it was before the repair.
name=rate_sets
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
bench=$root/tests/repairs/rate_latency
rtl=$(cd "$root" && cd "${REPAIR_RTL:-rtl}" 2>/dev/null && pwd)
[ -n "$rtl" ] || { echo "no RTL at ${REPAIR_RTL:-rtl}"; echo "FAIL $name"; exit 1; }
out=${REPAIR_BUILD:-build/repairs/$name}
out=$(cd "$root" && mkdir -p "$out" && cd "$out" && pwd)
sh "$bench/build.sh" "$rtl" 4 "$out/lanes4" || { echo "FAIL $name: build"; exit 1; }

# channels 0, 7, 14 and 21 track from block 0 with their epochs late in the window, so window 2
# completes in block 47. Channel 13 is set up after update 0 with its start block at or after
# 34, the apply block of update 1, which writes set B, or after update 1 with its start block
# after 50, the apply block of update 2, which writes set A.
status=0
run() {
  scenario=$1
  start=$2
  after=$3
  if ! python3 "$bench/contexts.py" --phases 3000,6000,9000,15900,12000,700 --start 13:$start \
       --out "$out/$scenario.hex"; then
    echo "FAIL $scenario: no contexts"
    status=1
    return
  fi
  (cd "$out" && timeout 600 "$out/lanes4/Vrate_tb" +contexts="$out/$scenario.hex" +channels=204081 \
     +late_channel=13 +late_start=$start +late_after=$after +updates=5 +trace_channel=13 \
     +expect_filter_over_host) > "$out/$scenario.log" 2>&1
  grep -E "^(channel 13 block (3[3-9]|4[0-9]|5[0-4])|channel 13 enabled|update|blocks|ERROR|PASS|FAIL)" \
    "$out/$scenario.log" | sed "s/^/$scenario: /" | head -40
  if ! grep -qx PASS "$out/$scenario.log" || grep -q "^FAIL" "$out/$scenario.log"; then
    echo "FAIL $scenario"
    status=1
  fi
}

for scenario in ${RATE_SCENARIOS:-start_34 start_35 start_51}; do
  case $scenario in
    start_34) run start_34 34 1 ;;
    start_35) run start_35 35 1 ;;
    start_51) run start_51 51 2 ;;
    *) echo "FAIL $scenario: no such scenario"; status=1 ;;
  esac
done

if [ $status -eq 0 ]; then
  echo "PASS $name"
else
  echo "FAIL $name"
fi
exit $status
