#!/usr/bin/env bash
# Landing checks, each a make target; prints one summary line
set -u
cd "$(dirname "$0")/.."

steps=(model_check model_check_bad path_excerpts_bad ci_function bench_lanes2 bench_lanes2_bad bench_internal bench_internal_bad recip_check recip_check_bad ci_flow ci_early check_floorplan_bad outline_bad unit_operators_bad kit_update_bad reset_x reset_x_bad scan_sim_placed scan_sim_bad)
passed=0
failed=0
missed=()

for step in "${steps[@]}"; do
    echo "=== $step"
    start=$(date +%s)
    if make --no-print-directory "$step"; then
        passed=$((passed + 1))
        echo "=== $step passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        missed+=("$step")
        echo "=== $step FAILED in $(( $(date +%s) - start )) s"
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${missed[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
