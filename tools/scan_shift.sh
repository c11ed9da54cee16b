#!/usr/bin/env bash
# Scan shift simulation of a routed netlist
set -u

usage="usage: tools/scan_shift.sh NETLIST INCLUDE_DIR OUT_DIR"
netlist=${1:?$usage}
include_dir=${2:?$usage}
out_dir=${3:?$usage}
sim=${SIM:-poppy}
threads=${SIM_THREADS:-4}
time_limit=${SCAN_SHIFT_TIMEOUT:-600}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
log=$out_dir/scan_shift.log
mkdir -p "$out_dir"
rm -f "$log"

# Check the inputs
for file in "$netlist" "$include_dir/scan_chains.svh" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
    if [ ! -s "$file" ]; then
        echo "scan shift: FAIL, missing $file"
        exit 1
    fi
done

# List the sources
# UNIT_DELAY puts 1 ns on every flop output and nothing on the clock tree (see the testbench).
{
    echo "-DFUNCTIONAL"
    echo "-DUNIT_DELAY=#1"
    echo "+incdir+$include_dir"
    echo "$cells/primitives.v"
    echo "$cells/sky130_fd_sc_hd.v"
    ls tb/models/*.sv
    echo "$netlist"
    echo "tb/scan_shift_tb.sv"
} > "$out_dir/files.f" || exit 1

# Simulate
echo "scan shift: simulating $netlist on $threads threads, log in $log"
start=$(date +%s)
timeout "$time_limit" "$sim" sim -f "$out_dir/files.f" --top scan_shift_tb --threads "$threads" \
    --cache "$out_dir/cache" ${SCAN_SHIFT_SEED:+"+seed=$SCAN_SHIFT_SEED"} > "$log" 2>&1
status=$?
echo "scan shift: simulator exit $status after $(( $(date +%s) - start )) s"
grep "^scan_shift: chain" "$log"
if [ $status -eq 124 ]; then
    echo "scan shift: FAIL, no result within $time_limit s"
    exit 1
fi
if [ $status -eq 0 ] && [ "$(grep -c "^SCAN SHIFT PASS$" "$log")" -eq 1 ] && ! grep -q "SCAN SHIFT FAIL" "$log"; then
    echo "scan shift: PASS"
    exit 0
fi
grep -m 5 "SCAN SHIFT FAIL\|rror" "$log"
echo "scan shift: FAIL"
exit 1
