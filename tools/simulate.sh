#!/usr/bin/env bash
# Testbench runs in the simulator
set -u

out_dir=${1:?usage: tools/simulate.sh OUT_DIR}
sim=${SIM:-poppy}
threads=${SIM_THREADS:-4}
design=${DESIGN:-design.json}
mkdir -p "$out_dir"

# Gather the sources from the design description
top=$(python3 scripts/design_json.py --design "$design" bench-top) || exit 1
period=$(python3 scripts/design_json.py --design "$design" period) || exit 1
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
{
    echo "-DFUNCTIONAL"
    echo "-DUNIT_DELAY="
    python3 scripts/design_json.py --design "$design" defines | sed 's/^/-D/'
    python3 scripts/design_json.py --design "$design" bench-defines | sed 's/^/-D/'
    echo "$cells/primitives.v"
    echo "$cells/sky130_fd_sc_hd.v"
    python3 scripts/design_json.py --design "$design" rtl
    ls tb/models/*.sv
    python3 scripts/design_json.py --design "$design" bench
} > "$out_dir/files.f" || exit 1
mapfile -t runs < <(python3 scripts/design_json.py --design "$design" plusargs)
if [ ${#runs[@]} -eq 0 ]; then
    echo "simulate: no runs in $design"
    exit 1
fi

# Run each entry of the bench
passed=0
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    log="$out_dir/$name.log"
    # shellcheck disable=SC2086
    $sim sim -f "$out_dir/files.f" --top "$top" --threads "$threads" --cache "$out_dir/cache" \
        $run "+period_ns=$period" > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
        echo "simulate: $name passed"
        passed=$((passed + 1))
    else
        echo "simulate: $name FAILED (exit $status), log in $log"
        grep -m 3 "BENCH FAIL\|Error\|error" "$log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
