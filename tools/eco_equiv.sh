#!/bin/sh
# Equivalence of an ECO's patched RTL with the released RTL, through the patched RTL's synthesized netlist
#   tools/eco_equiv.sh LEVEL SYNTH_FOLDER FOLDER "RELEASED RTL FILES" "LIBERTY FILES"
#
# gatesyn ref writes the released RTL as the golden, and eqcheck proves the netlist that synth.tcl made from the
# patched RTL (SYNTH_FOLDER/synth.v, with its stages as hints) against it. The checker takes no word-level design
# as its candidate, so the patched RTL is compared through that netlist. test_mode is held at EQUIV_TEST_MODE (0
# unless set), scan_en at 0, and the SRAM macros and the boxes of EQUIV_BLACKBOXES are compared at their pins.
set -eu

level=$1
synth=$2
folder=$3
rtl=$4
libs=$5
threads=${THREADS:-4}
wall=${EQUIV_WALL:-1800}
clocks=${EQUIV_CLOCKS:-clk}
test_mode=${EQUIV_TEST_MODE:-0}

# eqcheck refuses paths through a symbolic link and inputs in its working folder, so the job runs in the real
# folder with its inputs in in/ below it
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

lib_words=""
lib_list=""
for lib in $libs; do
    lib_words="$lib_words --lib $lib"
    lib_list="$lib_list'$(realpath "$lib")', "
done
lib_list=${lib_list%, }
boxes=""
for box in ${EQUIV_BLACKBOXES:-}; do
    boxes="$boxes --blackbox $box"
done

# A design with more than one clock has the rule on pulses between clock domains left out
control_rule=on
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    control_rule=off
fi

gatesyn ref --top "$level" $lib_words $boxes --threads "$threads" --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" $rtl > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }
cp "$synth/synth.v" "$work/in/synth.v"
cp -r "$synth/stages" "$work/in/stages"
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(echo $clocks | sed 's/ /, /g')]
constants: {scan_en: 0, test_mode: $test_mode}
control_rule: $control_rule
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $threads
budget_wall_s: $wall
EOF

status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?

# One line of verdict: exit 0 alone is a proof
python3 - "$work/report.json" "$level" "$test_mode" "$status" <<'PYTHON'
import json, sys
report, level, test_mode, status = sys.argv[1:]
try:
    data = json.load(open(report))
except (OSError, ValueError):
    print(f"Equivalence {level}: no report, checker exit {status}")
    sys.exit(0)
seconds = data.get("resources", {}).get("wall_s") or 0.0
line = f"Equivalence {level}: {data.get('verdict')} (exit {data.get('exit_code')}) in {seconds:.1f} s, test_mode held at {test_mode}"
differences = data.get("comparison", {}).get("differences") or []
if differences:
    line += ", first difference at " + str(differences[0].get("golden"))
print(line)
PYTHON
echo "Equivalence $level: job, report and log in $folder"
exit $status
