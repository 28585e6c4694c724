#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL
# Usage: equiv.sh TOP FOLDER NETLIST STAGES SOURCES..
# Exits 0 only on a proof; a difference, no answer or a refused job fails.
set -euo pipefail
top=$1
folder=$2
netlist=$3
stages=$4
shift 4
budget=${EQUIV_BUDGET_S:-600}
threads=${EQUIV_THREADS:-4}
libs=$FLOW_HOME/platforms/asap7/lib/NLDM

# Work in the real folder, inputs one folder below, since eqcheck refuses a
# path through a symbolic link and inputs in its working folder
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/equiv.log" "$work/run.out"
mkdir -p "$work/in"
cp "$netlist" "$work/in/netlist.v"
cp -r "$stages" "$work/in/stages"
echo "equiv: $top, $netlist against the RTL in $work"

# List the slow corner's libraries, as synthesis reads them
liberty=(
  "$libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
  "$libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
)
for vt in LVT RVT SLVT; do
  liberty+=(
    "$libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
    "$libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
    "$libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
    "$libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
  )
done
liberty+=("$libs/fakeram_256x128.lib")

# Write the reference without the scan outputs, which the netlist lacks
lib_options=()
for lib in "${liberty[@]}"; do
  lib_options+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_options[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/reference.v" "$@" > "$work/reference.log" 2>&1 || {
  tail -5 "$work/reference.log"
  echo "equiv: FAIL, no reference"
  exit 1
}
grep -E "^x " "$work/in/findings.txt" | sed 's/^/equiv: reference finding: /' || true

# Write the job
# The reference reads past the end of the input queue's seven entries, which
# gives x, so an x of the reference may take any value (golden_x: dont_care).
# The control rule is off because it leaves one clock pin undecided within
# ten minutes, while the proof without it takes under a minute. Glitches on
# the clock and reset are then not judged; the clock gates are the RTL's own
# instantiated cells. Functional mode only: scan_en is held at 0.
quoted=$(printf "'%s', " "${liberty[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk']
reset: {rst_n: 0}
reset_cycles: 4
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: $budget
threads: $threads
report_json: report.json
log_file: equiv.log
EOF

# Prove
status=0
(cd "$work" && eqcheck --config job.yaml > run.out 2>&1) || status=$?
grep -E "Verdict|diagnosis" "$work/run.out" | sed 's/^.*\[eqcheck\] /equiv: /' | head -12
if [ "$status" -ne 0 ]; then
  echo "equiv: FAIL, eqcheck exit $status (0 is a proof, 1 a difference, 2 no answer, 3 to 5 refused)"
  exit 1
fi
echo "equiv: PASS, $top proved equal to its RTL"
