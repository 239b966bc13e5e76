#!/usr/bin/env bash
# usage: route_check.sh ROUTE_LOG FINAL_REPORT
set -euo pipefail
log=$1
report=$2
status=0

for label in "antenna violations" "router violations after fill" "wiring faults" "supply faults" \
    "unconstrained endpoints"; do
    value=$(grep -E "^$label: " "$log" | tail -n 1 | sed -E "s/^$label: //") || true
    if [[ ! $value =~ ^[0-9]+$ ]]; then
        echo "MISS $label: no figure in $log"
        status=1
    elif (( value != 0 )); then
        echo "MISS $label: $value"
        status=1
    else
        echo "PASS $label: 0"
    fi
done

# setup and hold slack at both corners
for corner in slow fast; do
    line=$(grep -E "^$corner setup wns" "$report" | head -n 1) || true
    if [[ -z $line ]]; then
        echo "MISS $corner: no slack line in $report"
        status=1
        continue
    fi
    read -r _ _ _ setup _ _ tns _ _ _ hold _ <<< "$line"
    if awk -v s="$setup" -v h="$hold" 'BEGIN { exit !(s >= 0 && h >= 0) }'; then
        echo "PASS $corner: setup $setup ns, hold $hold ns"
    else
        echo "MISS $corner: setup $setup ns, hold $hold ns"
        status=1
    fi
done

exit $status
