#!/usr/bin/env bash
# Testbench runs in Verilator at another lane count
set -u

usage="usage: scripts/verilate_lanes.sh OUT_DIR LANES [RUN ...]"
out_dir=${1:?$usage}
lanes=${2:?$usage}
shift 2
jobs=${BENCH_JOBS:-4}
rtl_dir=${BENCH_RTL:-rtl}
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
    runs=("+test=runahead" "+test=random +seed=1" "+test=random +seed=2" "+test=small" "+test=errors" "+test=resets,idle")
fi
if [[ ! $lanes =~ ^[3-6]$ ]]; then
    echo "lanes: LANES must be 3 to 6, not $lanes"
    exit 1
fi
mkdir -p "$out_dir"

# Write the cases for this lane count
echo "lanes $lanes: writing cases in $out_dir/cases"
if ! python3 model/gen_cases.py --lanes "$lanes" --output "$out_dir/cases" \
        runahead random1 random2 small errors > "$out_dir/cases.log" 2>&1; then
    cat "$out_dir/cases.log"
    echo "lanes $lanes: case writer failed"
    exit 1
fi

# Read the bench from the design description
bench_top=$(python3 scripts/design_json.py bench-top) || exit 1
mapfile -t bench_files < <(python3 scripts/design_json.py bench)
if [ ${#bench_files[@]} -eq 0 ]; then
    echo "lanes $lanes: no bench files in design.json"
    exit 1
fi

# Gather the sources, taking the RTL from BENCH_RTL when it is set
period=$(python3 scripts/design_json.py period) || exit 1
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mapfile -t rtl_files < <(python3 scripts/design_json.py rtl)
if [ ${#rtl_files[@]} -eq 0 ]; then
    echo "lanes $lanes: no RTL files in design.json"
    exit 1
fi
sources=("$cells/primitives.v" "$cells/sky130_fd_sc_hd.v")
for file in "${rtl_files[@]}"; do
    sources+=("$rtl_dir/${file#rtl/}")
done
sources+=(tb/models/*.sv "${bench_files[@]}")

# Build the bench with the lane count that the design and the bench both read
echo "lanes $lanes: building $bench_top with RPD_LANES = $lanes, log in $out_dir/build.log"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j "$jobs" --top-module "$bench_top" \
        -DRPD_LANES="$lanes" --Mdir "$out_dir/obj" -o bench "${sources[@]}" > "$out_dir/build.log" 2>&1; then
    grep -m 5 "%Error" "$out_dir/build.log"
    echo "lanes $lanes: build failed"
    exit 1
fi

# Run each entry on this lane count's cases
passed=0
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    log="$out_dir/$name.log"
    # shellcheck disable=SC2086
    "$out_dir/obj/bench" $run "+cases=$out_dir/cases" "+period_ns=$period" > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
        echo "lanes $lanes: $name passed"
        passed=$((passed + 1))
    else
        echo "lanes $lanes: $name FAILED (exit $status), log in $log"
        grep -m 3 "BENCH FAIL\|%Error\|Assertion" "$log"
        failed=$((failed + 1))
    fi
done

echo "lanes $lanes: $passed passed, $failed failed"
[ $failed -eq 0 ]
