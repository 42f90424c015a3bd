#!/usr/bin/env bash
# Sign-off steps, in order; each step is one make target
set -u

steps=("$@")
if [ $# -eq 0 ]; then
    echo "no sign-off steps given"
    exit 1
fi

passed=0
failed=0
failed_steps=()

for step in "${steps[@]}"; do
    echo "=== signoff step: $step ($(date -u +%H:%M:%S))"
    start=$(date +%s)
    if make --no-print-directory "$step"; then
        passed=$((passed + 1))
        echo "=== signoff step $step passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failed_steps+=("$step")
        echo "=== signoff step $step FAILED in $(( $(date +%s) - start )) s"
    fi
done

if [ $failed -gt 0 ]; then
    echo "failed steps: ${failed_steps[*]}"
fi
echo "signoff steps: $passed passed, $failed failed"
[ $failed -eq 0 ]
