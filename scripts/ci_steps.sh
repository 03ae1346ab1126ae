#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci_steps.sh    Runs the CI steps and counts their results
# ---------------------------------------------------------------------------
# Each argument is one step, as "name=command". Every step runs even after a
# failure, so one report shows all of them. A step named as a key in
# signoff/pending is an open miss: its failure is counted as open, and a
# pass fails, because the row must then be removed.
set -u

passed=0
failed=0
open=0
failures=()
pending_keys=$(awk 'NF && $1 !~ /^#/ {print $1}' signoff/pending 2>/dev/null)

for step in "$@"; do
    name=${step%%=*}
    command=${step#*=}
    echo "=== $name: $command"
    start=$(date +%s)
    bash -c "$command"
    status=$?
    seconds=$(( $(date +%s) - start ))
    if grep -qx -- "$name" <<< "$pending_keys"; then
        if [ "$status" -eq 0 ]; then
            failed=$((failed + 1))
            failures+=("$name (passes, but signoff/pending still lists it)")
            echo "=== $name passed, but signoff/pending still lists it ($seconds s)"
        else
            open=$((open + 1))
            echo "=== $name OPEN, listed in signoff/pending ($seconds s)"
        fi
    elif [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "=== $name passed ($seconds s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name FAILED ($seconds s)"
    fi
done

for name in "${failures[@]}"; do
    echo "failed step: $name"
done
echo "ci: $passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]
