#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -u

usage="usage: tools/equivalence.sh [--routed] NETLIST OUT_DIR [STAGES_DIR]"
routed=no
if [ "${1:-}" = "--routed" ]; then
    routed=yes
    shift
fi
netlist=${1:?$usage}
out_dir=${2:?$usage}
stages=${3:-}
synth=${SYNTH:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}
threads=${EQCHECK_THREADS:-4}
kit=$PDK_ROOT/sky130A/libs.ref

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
mkdir -p "$out_dir/inputs"
work=$(realpath "$out_dir")
rm -f "$work/eqcheck.log" "$work/report.json"
root=$(pwd)
libs=("$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")
for master in $(python3 scripts/design_json.py macros); do
    libs+=("$kit/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib")
done
top=$(python3 scripts/design_json.py top) || exit 1
mapfile -t rtl < <(python3 scripts/design_json.py rtl)
define_args=()
for define in $(python3 scripts/design_json.py defines); do
    define_args+=(-D "$define")
done

# A routed netlist holds the stitched chains. The check holds scan enable low
# and leaves the scan outputs out of both sides, because the RTL ties them low.
scan_enable=${SCAN_ENABLE:-scan_en}
scan_out=${SCAN_OUT:-scan_out}
ref_args=()
constants=""
if [ $routed = yes ]; then
    ref_args=(--remove-port "$scan_out")
    constants="constants: {$scan_enable: 0}"
fi

# Write the reference from the RTL
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done
echo "equivalence: writing the reference of $top"
if ! $synth ref --top "$top" "${lib_args[@]}" "${ref_args[@]}" --threads "$threads" -o "$work/inputs/reference.v" \
        --findings "$work/inputs/findings.txt" "${define_args[@]}" "${rtl[@]}" > "$work/reference.log" 2>&1; then
    tail -n 20 "$work/reference.log"
    echo "equivalence: FAIL (no reference)"
    exit 1
fi

# Copy the netlist, without the scan outputs when routed
if [ $routed = yes ]; then
    echo "equivalence: copying $netlist without $scan_out"
    if ! python3 scripts/remove_ports.py --top "$top" --port "$scan_out" "$netlist" "$work/inputs/netlist.v"; then
        echo "equivalence: FAIL (no netlist copy)"
        exit 1
    fi
elif ! cp "$netlist" "$work/inputs/netlist.v"; then
    echo "equivalence: FAIL (no netlist copy)"
    exit 1
fi
hints=""
if [ -n "$stages" ]; then
    rm -rf "$work/inputs/stages"
    cp -r "$stages" "$work/inputs/stages"
    hints="hints: ['inputs/stages']"
fi

# Job: both clocks, with glitches and crossings left to other checks
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
threads: $threads
budget_wall_s: 3600
report_json: 'report.json'
$hints
$constants
JOB

echo "equivalence: checking $netlist, log in $out_dir/eqcheck.log"
cd "$work" || exit 1
$eqcheck --config job.yaml > eqcheck.log 2>&1
status=$?
cd "$root" || exit 1
tail -n 5 "$out_dir/eqcheck.log"
if [ $status -eq 0 ]; then
    echo "equivalence: PASS"
else
    echo "equivalence: FAIL (exit $status)"
fi
exit $status
