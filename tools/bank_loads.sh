#!/usr/bin/env bash
# Register bank load counts on one bench run
set -u

out_dir=${1:?usage: tools/bank_loads.sh OUT_DIR [RTL_DIR]}
rtl_dir=${2:-rtl}
sim=${SIM:-poppy}
cpus=${BANK_LOADS_CPUS:-13-14}
threads=${BANK_LOADS_THREADS:-2}
monitor=tb/bank_loads.sv
top=bank_loads_top
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$out_dir"

period=$(python3 scripts/design_json.py period) || exit 1
bench_top=$(python3 scripts/design_json.py bench-top) || exit 1
if [ "$bench_top" != bullhead_rpd_tb ]; then
    echo "bank-loads: the monitor is written for the bench top bullhead_rpd_tb, design.json names $bench_top"
    exit 1
fi
args=${BANK_LOADS_ARGS:-+test=workload +period_ns=$period}

# Sources: the cell models, the design from RTL_DIR, the SRAM models, the bench, the monitor
mapfile -t design < <(python3 scripts/design_json.py rtl | sed "s|^rtl/|$rtl_dir/|")
mapfile -t bench < <(python3 scripts/design_json.py bench)
sources=("$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "${design[@]}" tb/models/*.sv "${bench[@]}" "$monitor")
for source in "${sources[@]}"; do
    if [ ! -f "$source" ]; then
        echo "bank-loads: $source missing"
        exit 1
    fi
done
{
    echo "-DFUNCTIONAL"
    echo "-DUNIT_DELAY="
    printf '%s\n' "${sources[@]}"
} > "$out_dir/files.f"
{
    echo "simulator $sim"
    echo "rtl $rtl_dir"
    echo "args $args"
    sha256sum "${design[@]}" "${bench[@]}" "$monitor"
} > "$out_dir/inputs.txt"

began=$SECONDS
case $sim in
    poppy)
        # shellcheck disable=SC2086
        taskset -c "$cpus" poppy sim -f "$out_dir/files.f" --top "$top" --threads "$threads" \
            --cache "$out_dir/cache" $args > "$out_dir/run.log" 2>&1
        status=$?
        ;;
    verilator)
        if ! taskset -c "$cpus" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j "$threads" \
                --top-module "$top" --Mdir "$out_dir/obj" -o bench -f "$out_dir/files.f" \
                > "$out_dir/build.log" 2>&1; then
            grep -m 5 "%Error" "$out_dir/build.log"
            echo "bank-loads: Verilator build failed, log in $out_dir/build.log"
            exit 1
        fi
        echo "bank-loads: Verilator built the bench in $((SECONDS - began)) s"
        began=$SECONDS
        # shellcheck disable=SC2086
        taskset -c "$cpus" "$out_dir/obj/bench" $args > "$out_dir/run.log" 2>&1
        status=$?
        ;;
    *)
        echo "bank-loads: SIM must be poppy or verilator, not $sim"
        exit 1
        ;;
esac
echo "bank-loads: $sim ran in $((SECONDS - began)) s, log in $out_dir/run.log"

grep -E "^(CYCLES|BANK) " "$out_dir/run.log" > "$out_dir/loads.txt"
if [ $status -ne 0 ] || ! grep -qx "BENCH PASS" "$out_dir/run.log" || grep -q "BENCH FAIL" "$out_dir/run.log"; then
    echo "bank-loads: the bench did not pass (exit $status), log in $out_dir/run.log"
    grep -m 3 "BENCH FAIL\|Error\|error" "$out_dir/run.log"
    exit 1
fi
banks=$(grep -c "^BANK " "$out_dir/loads.txt")
expected=$(grep -c "^ *bank_count #" "$monitor")
# counters in generate loops report once per copy, so count copies from the run, not the file
if [ "$banks" -lt "$expected" ] || ! grep -q "^CYCLES clk " "$out_dir/loads.txt"; then
    echo "bank-loads: only $banks BANK lines and $(grep -c '^CYCLES ' "$out_dir/loads.txt") CYCLES lines in $out_dir/run.log"
    exit 1
fi
echo "bank-loads: $banks banks, $(grep '^CYCLES clk ' "$out_dir/loads.txt"), in $out_dir/loads.txt"
