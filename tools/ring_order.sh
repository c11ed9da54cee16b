#!/usr/bin/env bash
# Segment ring order check in the simulator
set -u

usage="usage: tools/ring_order.sh OUT_DIR RTL_ROOT [RUN...]   (a RUN is one bench entry, e.g. '+test=random +seed=2')"
out_dir=${1:?$usage}
root=${2:?$usage}
shift 2
runs=("$@")
sim=${SIM:-poppy}
threads=${SIM_THREADS:-2}
limit=${RING_ORDER_TIMEOUT:-120}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$out_dir"

# Gather the sources: the RTL from RTL_ROOT, the rest from this tree
period=$(python3 scripts/design_json.py period) || exit 1
mapfile -t sources < <(python3 scripts/design_json.py rtl | sed "s|^|$root/|")
mapfile -t bench < <(python3 scripts/design_json.py bench)
if [ ${#sources[@]} -eq 0 ] || [ ${#bench[@]} -eq 0 ]; then
    echo "ring-order: no design or bench sources"
    exit 1
fi
for source in "${sources[@]}" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "${bench[@]}" \
        tb/ring_order_check.sv tb/ring_order_tb.sv; do
    if [ ! -f "$source" ]; then
        echo "ring-order: $source missing"
        exit 1
    fi
done
{
    echo "-DFUNCTIONAL"
    echo "-DUNIT_DELAY="
    echo "$cells/primitives.v"
    echo "$cells/sky130_fd_sc_hd.v"
    printf '%s\n' "${sources[@]}"
    ls tb/models/*.sv
    printf '%s\n' "${bench[@]}"
    echo tb/ring_order_check.sv
    echo tb/ring_order_tb.sv
} > "$out_dir/files.f"

# Every entry of the bench unless some are named
if [ ${#runs[@]} -eq 0 ]; then
    mapfile -t runs < <(python3 scripts/design_json.py plusargs)
fi

# A run passes on the bench's pass line and the check's pass line with no FAIL
passed=0
failed=0
began_all=$SECONDS
for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    log=$out_dir/$name.log
    began=$SECONDS
    # shellcheck disable=SC2086
    timeout "$limit" $sim sim -f "$out_dir/files.f" --top ring_order_tb --threads "$threads" --cache "$out_dir/cache" \
        $run "+period_ns=$period" > "$log" 2>&1
    status=$?
    took=$((SECONDS - began))
    summary=$(grep -m 1 "^RING ORDER \(PASS\|FAIL\)" "$log")
    if [ $status -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" \
            && [[ $summary == "RING ORDER PASS"* ]] && ! grep -q "^FAIL " "$log"; then
        echo "ring-order: $name passed in $took s: ${summary#RING ORDER PASS: }"
        passed=$((passed + 1))
    else
        echo "ring-order: $name FAILED (exit $status, $took s), log in $log"
        [ $status -eq 124 ] && echo "ring-order: stopped at the $limit s limit"
        [ -n "$summary" ] || echo "ring-order: no summary line from the check"
        grep -m 4 "^FAIL \|^RING ORDER FAIL\|^BENCH FAIL\|rror" "$log"
        failed=$((failed + 1))
    fi
done

echo "ring-order: $passed passed, $failed failed over ${#runs[@]} runs in $((SECONDS - began_all)) s"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
