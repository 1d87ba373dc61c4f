#!/bin/bash
# Each level takes one openroad session for its outline, cells and clocks. The drop of both
# levels is judged once after them, in tclsh, from the sign-off runs' own ir results.
out=${OUT:-build/measure/targets}
checks=${CHECKS:-floorplan cells clock ir}
threads=${THREADS:-4}
mkdir -p "$out"

failed=0
judge() {
    local result=$1 log=$2
    grep -E "^(xtp_|FAIL)" "$log"
    case $result in
        0) ;;
        2|3) failed=$((failed + 1)) ;;
        *) echo "FAIL: the session stopped with exit code $result, see $log"
           failed=$((failed + 1)) ;;
    esac
}

layout=$(echo " $checks " | sed 's/ ir / /' | xargs)
if [ -n "$layout" ]; then
    for level in ${LEVELS:-xtp_slice xtp_top}; do
        case $level in
            xtp_slice) build=${SLICE_BUILD:-build/xtp_slice} ;;
            xtp_top) build=${TOP_BUILD:-build/xtp_top} ;;
            *) echo "FAIL: no level $level"; exit 1 ;;
        esac
        log=$out/${level}_${layout// /_}.log
        env BUILD=$build SETTINGS=flow/settings/$level.tcl OUT=$out CHECKS="$layout" NUM_THREADS=$threads \
            timeout ${TIMEOUT:-3600} openroad -exit tests/signoff/targets.tcl > "$log" 2>&1
        judge $? "$log"
    done
fi

if [[ " $checks " == *" ir "* ]]; then
    env OUT=$out CHECKS=ir timeout 60 tclsh tests/signoff/targets.tcl > "$out/ir.log" 2>&1
    judge $? "$out/ir.log"
fi

if [ $failed -gt 0 ]; then
    echo "targets: FAIL in $failed sessions"
    exit 1
fi
echo "targets: PASS"
