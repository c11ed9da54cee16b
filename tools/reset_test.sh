#!/usr/bin/env bash
# Reset and crossing bench in the simulator
set -u

usage="usage: tools/reset_test.sh OUT_DIR RTL_ROOT [SEED...]"
out_dir=${1:?$usage}
root=${2:?$usage}
shift 2
seeds=("$@")
sim=${SIM:-poppy}
threads=${SIM_THREADS:-2}
limit=${RESET_TIMEOUT:-300}
extra=${RESET_ARGS:-}
bench=${RESET_BENCH:-tb/reset_tb.sv}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$out_dir"

# Gather the sources
top=$(python3 scripts/design_json.py top) || exit 1
mapfile -t sources < <(python3 scripts/design_json.py rtl | sed "s|^|$root/|")
if [ ${#sources[@]} -eq 0 ]; then
    echo "reset-test: no design sources"
    exit 1
fi
for source in "${sources[@]}" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$bench"; do
    if [ ! -f "$source" ]; then
        echo "reset-test: $source missing"
        exit 1
    fi
done

# Take the level's defines for the design and the bench
design_file=${DESIGN:-design.json}
if ! design_defines=$(python3 scripts/design_json.py defines) ||
        ! bench_defines=$(python3 scripts/design_json.py bench-defines); then
    echo "reset-test: no defines from $design_file"
    exit 1
fi
# shellcheck disable=SC2206
defines=($design_defines $bench_defines)
echo "reset-test: $design_file, defines ${defines[*]:-none}"
{
    echo "-DFUNCTIONAL"
    echo "-DUNIT_DELAY="
    for define in "${defines[@]}"; do
        echo "-D$define"
    done
    echo "$cells/primitives.v"
    echo "$cells/sky130_fd_sc_hd.v"
    printf '%s\n' "${sources[@]}"
    ls tb/models/*.sv
    echo "$bench"
} > "$out_dir/files.f"

# Run from an unknown start, then from a random two-state start per seed
runs=("0:")
for seed in "${seeds[@]}"; do
    runs+=("$seed:--two-state=random:$seed --two-state-module $top")
done
passed=0
failed=0
broken=0
for run in "${runs[@]}"; do
    seed=${run%%:*}
    start=${run#*:}
    name=$([ -z "$start" ] && echo "unknown start" || echo "random start $seed")
    log=$out_dir/seed$seed.log
    echo "reset-test: $name, log in $log"
    began=$SECONDS
    # shellcheck disable=SC2086
    timeout "$limit" $sim sim -f "$out_dir/files.f" --top reset_tb --threads "$threads" --cache "$out_dir/cache" \
        -nospecify $start "+seed=$seed" $extra 2>&1 | tee "$log" | grep --line-buffered "^\[reset\]\|^FAIL\|^RESET "
    status=${PIPESTATUS[0]}
    summary=$(grep "^RESET \(PASS\|FAIL\): [0-9]* passed, [0-9]* failed" "$log" | tail -n 1)
    echo "reset-test: $name: simulator exit $status after $((SECONDS - began)) s"
    if [ -z "$summary" ]; then
        [ "$status" -eq 124 ] && echo "reset-test: stopped at the $limit s limit"
        echo "reset-test: $name gave no summary line"
        broken=$((broken + 1))
        continue
    fi
    run_passed=$(echo "$summary" | sed 's/.*: \([0-9]*\) passed.*/\1/')
    run_failed=$(echo "$summary" | sed 's/.*passed, \([0-9]*\) failed.*/\1/')
    passed=$((passed + run_passed))
    failed=$((failed + run_failed))
    if [ "$status" -ne 0 ] && [ "$run_failed" -eq 0 ]; then
        echo "reset-test: $name exited $status with no failed case"
        broken=$((broken + 1))
    fi
done

# Pass only on every run's summary with no failure and some cases run
echo "reset-test: $passed passed, $((failed + broken)) failed over ${#runs[@]} runs"
[ $failed -eq 0 ] && [ $broken -eq 0 ] && [ $passed -gt 0 ]
