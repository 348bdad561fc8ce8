#!/bin/sh
# usage: scripts/clock_tree.sh DATABASE [SPEF_FOLDER | --extract]
cd "$(dirname "$0")/.." || exit 1
database=$1
parasitics=$2
out=${CLOCK_OUT:-build/clock_report/run}
if [ -z "$database" ]; then
  echo "usage: $0 DATABASE [SPEF_FOLDER | --extract]"
  exit 1
fi
if [ ! -f "$database" ]; then
  echo "FAIL: database $database does not exist"
  echo "clock_tree=FAIL"
  exit 1
fi
mkdir -p "$out"

if [ "$parasitics" = "--extract" ]; then
  parasitics=$out/spef
  if ! EXTRACT_DESIGN=$database EXTRACT_OUT=$parasitics openroad -exit -no_splash scripts/extract.tcl \
      > "$out/extract.log" 2>&1; then
    grep '^FAIL' "$out/extract.log" || tail -20 "$out/extract.log"
    echo "clock_tree=FAIL"
    exit 1
  fi
fi

# one session a corner, so that no corner's latency leaks into another
for corner in slow typ fast; do
  spef=
  if [ -n "$parasitics" ]; then
    spef=$parasitics/$corner.spef
  fi
  CLOCK_DESIGN=$database CLOCK_CORNER=$corner CLOCK_SPEF=$spef CLOCK_THREADS=1 CLOCK_REPORT=$out/$corner.rpt \
    openroad -exit -no_splash scripts/clock_tree.tcl > "$out/$corner.log" 2>&1 &
done
wait

status=0
for corner in slow typ fast; do
  log=$out/$corner.log
  verdict=$(sed -n 's/^clock_tree=//p' "$log")
  if [ -z "$verdict" ]; then
    echo "FAIL: the $corner corner gave no verdict (see $log)"
    tail -5 "$log"
    status=1
    continue
  fi
  grep -E '^(clock_|FAIL|note)' "$log" | grep -v -e '^clock_tree=' -e '^clock_corner=' | sed -e "s/^clock_/${corner}_clock_/" -e "s/^FAIL: /FAIL: $corner, /" -e "s/^note: /note: $corner, /"
  [ "$verdict" = PASS ] || status=1
done

# worst corner
for figure in clock_insertion_max clock_skew clock_skew_timed; do
  for corner in slow typ fast; do
    sed -n "s/^${figure}_ns=/$corner /p" "$out/$corner.log"
  done | sort -k2 -g | tail -1 | while read -r corner value; do
    key=${figure%_max}
    echo "${key}_ns=$value"
    echo "${key}_corner=$corner"
  done
done

if [ $status -eq 0 ]; then
  echo "clock_tree=PASS"
else
  echo "clock_tree=FAIL"
fi
exit $status
