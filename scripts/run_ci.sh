#!/usr/bin/env bash
# Landing checks, each a make target, in three streams side by side; prints one summary line
set -u
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/*.result

flow_steps=(ci_flow ci_early scan_sim_placed scan_sim_bad reset_x reset_x_bad clock_power_bad)
function_steps=(ci_function)
bench_steps=(model_check model_check_bad path_excerpts_bad bench_lanes2 bench_lanes2_bad bench_defects bench_internal
    bench_internal_bad bench_gates_bad band_check band_check_bad band_vectors_bad recip_check recip_check_bad check_floorplan_bad
    outline_bad unit_operators_bad kit_update_bad power_tables_bad)

# Each step's output goes to its own log, which is printed if the step fails
run_step() {
    local step=$1 begin status
    begin=$(date +%s)
    if make --no-print-directory "$step" KIT_READY=1 > "$logs/$step.log" 2>&1; then
        status=passed
    else
        status=FAILED
        tail -n 60 "$logs/$step.log"
    fi
    echo "$step $status $(( $(date +%s) - begin ))" > "$logs/$step.result"
    echo "=== $step $status in $(( $(date +%s) - begin )) s"
}

run_stream() {
    local step
    for step in "$@"; do
        run_step "$step"
    done
}

start=$(date +%s)

# The kit views first, since every stream reads them
echo "=== kit_update"
make --no-print-directory kit_update > "$logs/kit_update.log" 2>&1 || { cat "$logs/kit_update.log"; echo "ci: kit_update failed"; exit 1; }

run_stream "${flow_steps[@]}" &
run_stream "${function_steps[@]}" &
run_stream "${bench_steps[@]}" &
wait

passed=0
failed=0
missed=()
for step in "${flow_steps[@]}" "${function_steps[@]}" "${bench_steps[@]}"; do
    if [ ! -s "$logs/$step.result" ]; then
        failed=$((failed + 1))
        missed+=("$step (no result)")
    elif [ "$(cut -d' ' -f2 "$logs/$step.result")" = passed ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        missed+=("$step")
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${missed[*]}"
fi
echo "ci: $passed passed, $failed failed in $(( $(date +%s) - start )) s"
[ "$failed" -eq 0 ]
