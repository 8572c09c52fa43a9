#!/usr/bin/env bash
# ============================================================================
# steps.sh : run named CI steps and count the results
# ============================================================================
# Each argument is NAME=COMMAND. Every step runs, even after a failure, and
# the last line is the plain pass/fail count.
set -uo pipefail

log_dir="${CI_LOG_DIR:-build/ci}"
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

for step in "$@"; do
    name="${step%%=*}"
    command="${step#*=}"
    start=$(date +%s)
    echo "== $name: $command"
    if bash -o pipefail -c "$command" >"$log_dir/$name.log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failures+=("$name")
        tail -n 40 "$log_dir/$name.log"
    fi
    echo "== $name: $result in $(( $(date +%s) - start )) s"
done

for name in "${failures[@]}"; do
    echo "failed step: $name (log in $log_dir/$name.log)"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
