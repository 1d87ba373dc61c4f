#!/bin/bash
# With --report, a negative slack is listed without failing the run. A missing input, a crash
# or a time-out fails it all the same.
report=0
if [ "$1" = "--report" ]; then
    report=1
fi
out=${OUT:-build/measure/flat_timing}
mkdir -p "$out"

failed=0
sessions=0
for mode in ${MODES:-func shift}; do
    for corner in ${CORNERS:-ss ff}; do
        log=$out/${mode}_$corner.log
        SIGNOFF_MODE=$mode CORNER=$corner OUT=$out timeout ${TIMEOUT:-1200} \
            sta -no_splash -threads ${THREADS:-4} -exit tests/signoff/flat_timing.tcl > "$log" 2>&1
        result=$?
        grep -E "^(flat |  +-?[0-9]|parasitics|FAIL|PASS)" "$log"
        sessions=$((sessions + 1))
        case $result in
            0) ;;
            3) [ $report -eq 1 ] || failed=$((failed + 1)) ;;
            2) failed=$((failed + 1)) ;;
            *) echo "FAIL: sta stopped with exit code $result in $mode at $corner, see $log"
               failed=$((failed + 1)) ;;
        esac
    done
done

if [ $failed -gt 0 ]; then
    echo "flat timing: FAIL in $failed of $sessions sessions"
    exit 1
fi
echo "flat timing: $( [ $report -eq 1 ] && echo REPORTED || echo PASS ) in $sessions sessions"
