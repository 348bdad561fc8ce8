#!/bin/sh
# every project check must pass on a good input and fail on a bad one
cd "$(dirname "$0")/.." || exit 1
out=build/sdc/check_scripts
mkdir -p "$out"
status=0

expect() {
  want=$1
  name=$2
  shift 2
  if "$@" > "$out/$name.log" 2>&1; then got=PASS; else got=FAIL; fi
  if [ "$got" = "$want" ]; then
    echo "ok    $name: $got as expected"
  else
    echo "WRONG $name: $got, expected $want (see $out/$name.log)"
    status=1
  fi
}

expect PASS cell_count_good python3 scripts/cell_count.py tests/cases/cell_count/good_stat.txt
expect FAIL cell_count_bad python3 scripts/cell_count.py tests/cases/cell_count/bad_stat.txt

# over the size ceiling: a miss, open only with its row, and a row with no miss under it fails
expect FAIL cell_count_large python3 scripts/cell_count.py tests/cases/cell_count/large_stat.txt
expect PASS cell_count_large_open python3 scripts/cell_count.py tests/cases/cell_count/large_stat.txt \
  --pending tests/cases/cell_count/pending_size
expect FAIL cell_count_row_unused python3 scripts/cell_count.py tests/cases/cell_count/good_stat.txt \
  --pending tests/cases/cell_count/pending_size

expect PASS gated_flops_good python3 scripts/gated_flops.py tests/cases/gated_flops/good.v
expect FAIL gated_flops_bad python3 scripts/gated_flops.py tests/cases/gated_flops/bad.v

# the output pads at the constraints' board loads, and at 10 pF on spi_miso too, beyond its tables
expect PASS pad_loads_good python3 scripts/pad_loads.py --check
expect FAIL pad_loads_bad python3 scripts/pad_loads.py --check --sdc tests/cases/pad_loads/board_10pf.sdc

# antenna views from the kit, and from an SRAM view whose input has no room under the limit
expect PASS antenna_views_good python3 scripts/antenna_views.py --out "$out/views"
expect FAIL antenna_views_bad python3 scripts/antenna_views.py --out "$out/views_bad" --views tests/cases/antenna_views \
  RM_IHPSG13_1P_256x32_c2_bm_bist

# the floorplan check reads the flow's own database, and a damaged copy of it
database=${1:-build/flow/3_place.odb}
if [ ! -f "$database" ]; then
  echo "WRONG check_floorplan: no database $database to check"
  exit 1
fi
expect PASS check_floorplan_good python3 scripts/check_floorplan.py "$database"
openroad -python -exit tests/cases/floorplan_bad/damage.py "$database" "$out/damaged.odb" > "$out/damage.log" 2>&1
expect FAIL check_floorplan_bad python3 scripts/check_floorplan.py "$out/damaged.odb"
grep -c '^FAIL' "$out/check_floorplan_bad.log" | sed 's/^/      faults found in the damaged copy: /'

# a placed database has no clock tree, and a missing parasitics file stops the measurement
expect FAIL clock_tree_no_tree env CLOCK_DESIGN="$database" CLOCK_THREADS=1 openroad -exit -no_splash scripts/clock_tree.tcl
expect FAIL clock_tree_no_spef env CLOCK_DESIGN="$database" CLOCK_SPEF="$out/none.spef" CLOCK_THREADS=1 \
  openroad -exit -no_splash scripts/clock_tree.tcl

# activity from another design annotates nothing and must fail
expect FAIL power_windows_bad python3 scripts/power_windows.py --odb "$database" --build build/power/check_bad \
  --runs workload --activity workload=tests/cases/power_windows/other_design.saif

# a pending row that names no judged window must fail before any window is run
expect FAIL power_windows_pending_bad python3 scripts/power_windows.py --odb "$database" --build build/power/check_pending \
  --runs workload --pending tests/cases/power_windows/pending_unknown
grep -q "names no judged window" "$out/power_windows_pending_bad.log" \
  || { echo "WRONG power_windows_pending_bad: failed for another reason"; status=1; }

# a chain one flop longer than stitched must not shift through
expect FAIL scan_shift_bad python3 scripts/scan_shift.py --odb "$database" --build build/scan_bad --bad

exit $status
