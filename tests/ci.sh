#!/bin/bash
# runs each make target given, logs it under build/ci, and ends on one summary line
mkdir -p build/ci
passed=0
failed=0
failures=()
for target in "$@"; do
    start=$(date +%s)
    if make --no-print-directory "$target" > "build/ci/$target.log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failures+=("$target")
    fi
    echo "$result $target ($(( $(date +%s) - start )) s)"
    if [ "$result" = FAIL ]; then
        tail -30 "build/ci/$target.log"
    fi
done
grep -h "^SIGNOFF " build/ci/*.log 2>/dev/null | sort | uniq -c
if [ ${#failures[@]} -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
