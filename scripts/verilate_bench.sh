#!/usr/bin/env bash
# Testbench runs in Verilator
set -u

out_dir=${1:?usage: scripts/verilate_bench.sh OUT_DIR}
jobs=${BENCH_JOBS:-4}
design=${DESIGN:-design.json}
mkdir -p "$out_dir"

# Gather the sources from the design description
top=$(python3 scripts/design_json.py --design "$design" bench-top) || exit 1
period=$(python3 scripts/design_json.py --design "$design" period) || exit 1
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mapfile -t sources < <(echo "$cells/primitives.v"; echo "$cells/sky130_fd_sc_hd.v"
    python3 scripts/design_json.py --design "$design" rtl; ls tb/models/*.sv
    python3 scripts/design_json.py --design "$design" bench)
design_defines=$(python3 scripts/design_json.py --design "$design" defines) || exit 1
bench_defines=$(python3 scripts/design_json.py --design "$design" bench-defines) || exit 1
# shellcheck disable=SC2206
defines=($design_defines $bench_defines)
mapfile -t runs < <(python3 scripts/design_json.py --design "$design" plusargs)
if [ ${#runs[@]} -eq 0 ]; then
    echo "verilate: no runs in $design"
    exit 1
fi

# Build the bench once
echo "verilate: building $top with defines ${defines[*]:-none}, log in $out_dir/build.log"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -DFUNCTIONAL -DUNIT_DELAY= "${defines[@]/#/-D}" --x-initial unique --x-assign unique -j "$jobs" \
        --top-module "$top" --Mdir "$out_dir/obj" -o bench "${sources[@]}" > "$out_dir/build.log" 2>&1; then
    grep -m 5 "%Error" "$out_dir/build.log"
    echo "verilate: build failed"
    exit 1
fi

# Run each entry of the bench
passed=0
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    log="$out_dir/$name.log"
    # shellcheck disable=SC2086
    "$out_dir/obj/bench" $run "+period_ns=$period" > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
        echo "verilate: $name passed"
        passed=$((passed + 1))
    else
        echo "verilate: $name FAILED (exit $status), log in $log"
        grep -m 3 "BENCH FAIL\|%Error\|Assertion" "$log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
