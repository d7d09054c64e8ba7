#!/usr/bin/env bash
# ==========================================================================
# equiv.sh : equivalence of a layout netlist with the RTL
# ==========================================================================
# Usage: tools/equiv.sh TOP NETLIST WORKDIR CLOCKS BLACKBOX RTL...
# CLOCKS is a comma list; BLACKBOX is a module or -. The check runs with
# scan_en held at 0 and without the scan outputs, which the RTL ties low.
set -euo pipefail

top=$1
netlist=$2
work=$3
clocks=$4
blackbox=$5
shift 5

platform=$FLOW_HOME/platforms/ihp-sg13g2
cells=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$work/in"
work=$(realpath "$work")
rm -f "$work/in/"*

box=()
if [ "$blackbox" != "-" ]; then
    box=(--blackbox "$blackbox")
fi
gatesyn ref --top "$top" --lib "$cells" --lib "$sram" "${box[@]}" --remove-port scan_out \
    --ignore-assertions --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" \
    > "$work/ref.log" 2>&1

# The same port made a wire in a copy of the netlist.
sed -e 's/^\( *\)output \(\[[0-9]*:0\] \)\{0,1\}scan_out;/\1wire \2scan_out;/' \
    -e '0,/^ *scan_out,$/{/^ *scan_out,$/d}' \
    -e '0,/,\s*scan_out)/s/,\s*scan_out)/)/' \
    "$netlist" > "$work/in/net.v"
touch -a "$work/in/ref.v.boxes"

clock_list=$(echo "$clocks" | sed "s/\([^,]*\)/'\1'/g")
control=""
case "$clocks" in *,*) control="control_rule: off" ;; esac
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cells', '$sram']
mode: replace
golden_x: free
coarse_cells: true
clock: [$clock_list]
constants: {scan_en: 0}
$control
budget_wall_s: 900
JOB

cd "$work"
status=0
eqcheck --config job.yaml > eq.log 2>&1 || status=$?
grep -E "Verdict" eq.log || tail -5 eq.log
exit $status
