#!/bin/sh
# The floorplan check must reject this layout, on these items and no others.
cd "$(dirname "$0")/../.."

output=$(python3 scripts/check_floorplan.py tests/floorplan_check/bad_floorplan.def)
status=$?
echo "$output"

failed=$(echo "$output" | awk '$1 == "FAIL" { print $2 }' | sort | tr '\n' ' ')
expected="keep-out macros pin routing scan utilization "
if [ "$status" -ne 1 ] || [ "$failed" != "$expected" ]; then
  echo "expected exit 1 with failures: $expected"
  echo "got exit $status with failures: $failed"
  exit 1
fi
echo "bad floorplan rejected as expected"
