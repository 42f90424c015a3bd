#!/usr/bin/env bash
# Landing checks, in order; each step is one make target
set -u

steps=(model unit fourstate bench mutants coverage place vt-share check-floorplan signoff-early check-floorplan-bad place-checks-bad vt-share-bad)
if [ $# -gt 0 ]; then
    steps=("$@")
fi

passed=0
failed=0
failed_steps=()

for step in "${steps[@]}"; do
    echo "=== ci step: $step ($(date -u +%H:%M:%S))"
    start=$(date +%s)
    if make --no-print-directory "$step"; then
        passed=$((passed + 1))
        echo "=== ci step $step passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failed_steps+=("$step")
        echo "=== ci step $step FAILED in $(( $(date +%s) - start )) s"
    fi
done

if [ $failed -gt 0 ]; then
    echo "failed steps: ${failed_steps[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
