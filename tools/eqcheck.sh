#!/bin/sh
# tools/eqcheck.sh TOP WORK_DIR NETLIST STAGES_DIR CLOCKS SOURCE...
# proves NETLIST equal to the RTL with scan_en held at 0. Only exit 0 is a pass.
set -eu
top=$1
work=$2
netlist=$3
stages=$4
clocks=$5
shift 5

platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libs="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ls $sram/RM_IHPSG13_*_256x*_c2_bm_bist_slow_1p08V_125C.lib) ${LIBERTY_VIEWS:-}"

# the checker refuses linked paths and inputs in its own folder
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in"
mkdir -p "$work/in"
# stitched scan outputs have no counterpart in the RTL, which ties them low, so they leave both designs
sed -e '1,/;/{/^ *scan_out,$/d;s/, *scan_out)/)/}' -e 's/^ *output \(\[[0-9]*:0\]\) scan_out;/ wire \1 scan_out;/' \
  "$netlist" > "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

lib_args=""
for lib in $libs; do
  lib_args="$lib_args --lib $lib"
done
box_args=""
for module in ${BLACKBOXES:-}; do
  box_args="$box_args --blackbox $module"
done
gatesyn ref --top "$top" $lib_args $box_args --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"

# several clocks need the pulse rule off, so glitches and crossings are left to the crossing check
control_rule=on
case "$clocks" in
  *" "*) control_rule=off ;;
esac
lib_list=$(echo $libs | sed "s/ /', '/g")
clock_list=$(echo $clocks | sed "s/ /', '/g")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$lib_list']
mode: replace
golden_x: free
coarse_cells: true
clock: ['$clock_list']
constants: {scan_en: 0}
control_rule: $control_rule
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 1800
threads: ${EQCHECK_THREADS:-4}
EOF

cd "$work"
eqcheck --config job.yaml
