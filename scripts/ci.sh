#!/usr/bin/env bash
# Landing checks; each step is one make target
#
# Three groups run side by side, each in order: the simulation steps of both
# levels, the flow of auriga_cep, and the flow of the derivative auriga_cep_n2
# through placement and its early sign-off. The groups share no files once
# the technology set-up exists, so that is made first. The other groups'
# output is printed once they end.
#
# The two flow groups set the length of CI. The simulation group runs on
# three cores, and each flow group on half of the rest through NUM_CORES.
# The derivative's mutants and coverage (mutants-n2, coverage-n2) would add
# 9 minutes to the simulation group, so they stay out.
set -u

simulation=(model unit fourstate fourstate-n2 bench bench-n2 mutants coverage)
flow=(place vt-share check-floorplan signoff-early check-floorplan-bad place-checks-bad vt-share-bad eco-route-cases)
derivative=(place signoff-early)
if [ $# -gt 0 ]; then
    simulation=()
    derivative=()
    flow=("$@")
fi

simulation_jobs=3
flow_cores=${NUM_CORES:-$(( ($(nproc) - simulation_jobs) / 2 ))}
if [ "$flow_cores" -lt 1 ]; then
    flow_cores=1
fi

log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/*.result "$log_dir"/simulation.log "$log_dir"/derivative.log

# Steps of one group in order, each result written as a line "step passed|failed"
run_group() {
    local name=$1
    local settings=$2
    shift 2
    local step start
    for step in "$@"; do
        echo "=== ci step: $name $step ($(date -u +%H:%M:%S))"
        start=$(date +%s)
        # settings holds make variables, one word each
        # shellcheck disable=SC2086
        if make --no-print-directory $settings "$step"; then
            echo "$step passed" >> "$log_dir/$name.result"
            echo "=== ci step $name $step passed in $(( $(date +%s) - start )) s"
        else
            echo "$step failed" >> "$log_dir/$name.result"
            echo "=== ci step $name $step FAILED in $(( $(date +%s) - start )) s"
        fi
    done
}

run_group setup "NUM_CORES=$flow_cores" platform

simulation_pid=
if [ ${#simulation[@]} -gt 0 ]; then
    run_group simulation "SIGNOFF_JOBS=$simulation_jobs" "${simulation[@]}" > "$log_dir/simulation.log" 2>&1 &
    simulation_pid=$!
fi
derivative_pid=
if [ ${#derivative[@]} -gt 0 ]; then
    run_group derivative "NUM_CORES=$flow_cores LEVEL=auriga_cep_n2" "${derivative[@]}" > "$log_dir/derivative.log" 2>&1 &
    derivative_pid=$!
fi
run_group flow "NUM_CORES=$flow_cores" "${flow[@]}"
if [ -n "$derivative_pid" ]; then
    wait "$derivative_pid"
    echo "=== derivative group (LEVEL=auriga_cep_n2)"
    cat "$log_dir/derivative.log"
fi
if [ -n "$simulation_pid" ]; then
    wait "$simulation_pid"
    echo "=== simulation group"
    cat "$log_dir/simulation.log"
fi

# Every step must have left a result
expected=$(( 1 + ${#simulation[@]} + ${#flow[@]} + ${#derivative[@]} ))
results=$(cat "$log_dir"/*.result 2>/dev/null)
passed=$(grep -c " passed$" <<< "$results")
failed_steps=$(grep " failed$" <<< "$results" | cut -d' ' -f1 | tr '\n' ' ')
failed=$(( expected - passed ))
if [ $failed -gt 0 ]; then
    echo "failed steps: ${failed_steps:-none reported, $failed results missing}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
