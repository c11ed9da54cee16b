#!/usr/bin/env bash
# Four-state reset bench in the simulator
set -u

usage="usage: tools/four_state.sh OUT_DIR rtl [RTL_ROOT] | tools/four_state.sh OUT_DIR netlist NETLIST"
out_dir=${1:?$usage}
design=${2:?$usage}
sim=${SIM:-poppy}
threads=${SIM_THREADS:-3}
seed=${FOUR_STATE_SEED:-1}
limit=${FOUR_STATE_TIMEOUT:-600}
top=four_state_tb
bench=${FOUR_STATE_BENCH:-tb/four_state_tb.sv}
cases=${FOUR_STATE_CASES:-}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$out_dir"

# Pick the design sources
case $design in
    rtl)
        root=${3:-.}
        mapfile -t sources < <(python3 scripts/design_json.py rtl | sed "s|^|$root/|")
        ;;
    netlist)
        sources=("${3:?$usage}")
        ;;
    *)
        echo "$usage"
        exit 1
        ;;
esac
if [ ${#sources[@]} -eq 0 ]; then
    echo "four-state: no design sources"
    exit 1
fi
for source in "${sources[@]}" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$bench"; do
    if [ ! -f "$source" ]; then
        echo "four-state: $source missing"
        exit 1
    fi
done

# Take the level's defines for the design and the bench
design_file=${DESIGN:-design.json}
if ! design_defines=$(python3 scripts/design_json.py defines) ||
        ! bench_defines=$(python3 scripts/design_json.py bench-defines); then
    echo "four-state: no defines from $design_file"
    exit 1
fi
# shellcheck disable=SC2206
defines=($design_defines $bench_defines)
echo "four-state: $design_file, defines ${defines[*]:-none}"

# Write the file list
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

# The bench takes the case folder of its lane count unless one is given.
case_args=()
if [ -n "$cases" ]; then
    case_args=("+cases=$cases")
fi

# Run from an unknown state: no start value for registers, specify blocks off
log=$out_dir/four_state.log
echo "four-state: $design on $threads threads, seed $seed, log in $log"
start=$SECONDS
timeout "$limit" $sim sim -f "$out_dir/files.f" --top "$top" --seed "$seed" --threads "$threads" --cache "$out_dir/cache" \
    -nospecify "${case_args[@]}" 2>&1 | tee "$log" | grep --line-buffered "^\[four-state\]\|^FOUR-STATE"
status=${PIPESTATUS[0]}
echo "four-state: simulator exit $status after $((SECONDS - start)) s"
if [ "$status" -eq 124 ]; then
    echo "four-state: simulator stopped at the $limit s limit"
fi

# Pass on exit 0 and the bench's own pass line alone
if [ "$status" -eq 0 ] && [ "$(grep '^FOUR-STATE ' "$log")" = "FOUR-STATE PASS" ]; then
    echo "four-state: $design passed"
    exit 0
fi
grep -m 5 -i "error" "$log"
echo "four-state: $design FAILED"
exit 1
