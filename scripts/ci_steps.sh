#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci_steps.sh    Runs the CI steps and counts their results
# ---------------------------------------------------------------------------
# Each argument is one step, as "name=command". Every step runs even after a
# failure, so one report shows all of them.
set -u

passed=0
failed=0
failures=()

for step in "$@"; do
    name=${step%%=*}
    command=${step#*=}
    echo "=== $name: $command"
    start=$(date +%s)
    if bash -c "$command"; then
        passed=$((passed + 1))
        echo "=== $name passed ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name FAILED ($(( $(date +%s) - start )) s)"
    fi
done

for name in "${failures[@]}"; do
    echo "failed step: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
