#!/bin/bash
set -u
def=$1
netlist=$2
log=$3
shift 3

python3 "$(dirname "$0")/floorplan_check.py" --def "$def" --netlist "$netlist" --config flow/config.mk --lef "$@" > "$log" 2>&1
status=$?
figures=$(grep -m1 'starting utilization' "$log")
finding=$(grep -m1 -E 'starting utilization .* is not|aspect .* is not|could not run' "$log")

if [ -n "$finding" ]; then
    echo "CHECK utilization: FAIL ${finding#FAIL }"
    exit 1
fi
if [ -z "$figures" ]; then
    echo "CHECK utilization: FAIL no utilization in $log"
    exit 1
fi
if [ $status -eq 0 ]; then
    echo "CHECK utilization: PASS $figures"
else
    echo "CHECK utilization: PASS $figures (the floorplan check fails on other findings, see $log)"
fi
