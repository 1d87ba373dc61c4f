#!/bin/bash
# Each level takes one session for its outline, cells and clocks, and one for the drop of each
# rail, the two rails side by side. The slice goes first, since the top adds its drop to the
# slice's.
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
        *) echo "FAIL: openroad stopped with exit code $result, see $log"
           failed=$((failed + 1)) ;;
    esac
}

for level in ${LEVELS:-xtp_slice xtp_top}; do
    case $level in
        xtp_slice) build=${SLICE_BUILD:-build/xtp_slice} ;;
        xtp_top) build=${TOP_BUILD:-build/xtp_top} ;;
        *) echo "FAIL: no level $level"; exit 1 ;;
    esac
    run="BUILD=$build SETTINGS=flow/settings/$level.tcl OUT=$out timeout ${TIMEOUT:-3600} openroad -exit tests/signoff/targets.tcl"

    layout=$(echo " $checks " | sed 's/ ir / /' | xargs)
    if [ -n "$layout" ]; then
        log=$out/${level}_${layout// /_}.log
        env CHECKS="$layout" NUM_THREADS=$threads $run > "$log" 2>&1
        judge $? "$log"
    fi

    if [[ " $checks " == *" ir "* ]]; then
        rm -f "$out"/${level}_*.drop
        nets=(VDD VSS)
        pids=()
        for net in "${nets[@]}"; do
            env CHECKS=ir NETS=$net NUM_THREADS=$((threads / 2)) $run > "$out/${level}_ir_$net.log" 2>&1 &
            pids+=($!)
        done
        for index in "${!nets[@]}"; do
            wait ${pids[$index]}
            judge $? "$out/${level}_ir_${nets[$index]}.log"
        done
    fi
done

if [ $failed -gt 0 ]; then
    echo "targets: FAIL in $failed sessions"
    exit 1
fi
echo "targets: PASS"
