#!/bin/bash
# runs each named make target, prints its verdict, and ends with the count of passes and failures
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

for target in "$@"; do
    log="build/ci/$target.log"
    start=$(date +%s)
    if make --no-print-directory "$target" >"$log" 2>&1; then
        verdict=PASS
        passed=$((passed + 1))
    else
        verdict=FAIL
        failed=$((failed + 1))
        failures+=("$target")
    fi
    echo "$verdict  $target  ($(( $(date +%s) - start )) s, log $log)"
    if [ "$verdict" = FAIL ]; then
        tail -n 25 "$log" | sed 's/^/    /'
    fi
done

if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
