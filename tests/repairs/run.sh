#!/bin/sh
# each repair test passes on the RTL and fails on the RTL as it was before its repair, which its
# pre_repair.patch restores in a copy; a build failure or a missing verdict counts as neither
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/repairs/check
status=0
mkdir -p "$out"

for dir in "$root"/tests/repairs/*; do
  [ -d "$dir" ] || continue
  name=$(basename "$dir")
  if [ ! -f "$dir/run.sh" ] || [ ! -f "$dir/pre_repair.patch" ]; then
    echo "WRONG $name: run.sh or pre_repair.patch missing"
    status=1
    continue
  fi

  # the repaired RTL
  if bash "$dir/run.sh" > "$out/$name.rtl.log" 2>&1 && [ "$(tail -n 1 "$out/$name.rtl.log")" = "PASS $name" ]; then
    echo "ok    $name: PASS on the RTL"
  else
    tail -5 "$out/$name.rtl.log"
    echo "WRONG $name: does not pass on the RTL (see $out/$name.rtl.log)"
    status=1
  fi

  # the RTL before the repair
  old=$out/$name.old
  rm -rf "$old"
  mkdir -p "$old"
  cp -r "$root/rtl" "$old/rtl"
  if ! (cd "$old" && patch -s -p1 < "$dir/pre_repair.patch") > "$out/$name.patch.log" 2>&1; then
    cat "$out/$name.patch.log"
    echo "WRONG $name: pre_repair.patch does not apply to the RTL"
    status=1
    continue
  fi
  REPAIR_RTL=$old/rtl bash "$dir/run.sh" > "$out/$name.old.log" 2>&1
  if [ "$(tail -n 1 "$out/$name.old.log")" = "FAIL $name" ] && ! grep -q "build failed" "$out/$name.old.log"; then
    echo "ok    $name: FAIL on the RTL before the repair"
  else
    tail -5 "$out/$name.old.log"
    echo "WRONG $name: does not fail on the RTL before the repair (see $out/$name.old.log)"
    status=1
  fi
done

exit $status
