#!/bin/sh
# An update behind one that started at the lane condition, with the next window completing by its
# channels before that update starts and about 2,000 cycles after, at four lanes with 24 channels
# and at five with 30: new rates within 8,000 cycles of each window's completion, every block
# checked against the documents' rate sets. The testbench and its scenarios are rate_latency's.
# pre_repair.patch is the reverse of the repair's change to rtl/, made by git diff; applied with
# patch -p1 to a copy of the tree it gives the RTL as it was before the repair.
here=$(cd "$(dirname "$0")" && pwd)
RATE_NAME=rate_series RATE_SCENARIOS="${RATE_SCENARIOS:-late_start late_start_five late_start_mid late_start_mid_five}" \
  exec sh "$here/../rate_latency/run.sh"
