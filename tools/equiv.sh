#!/bin/sh
# Equivalence of a layout netlist with the RTL, through the synthesized netlist
#   tools/equiv.sh LEVEL SYNTH_NETLIST LAYOUT_NETLIST FOLDER "RTL FILES" "LIBERTY FILES"
set -eu

level=$1
synth=$2
layout=$3
folder=$4
rtl=$5
libs=$6
threads=${THREADS:-4}
wall=${EQUIV_WALL:-1800}
clocks=${EQUIV_CLOCKS:-clk}

# eqcheck refuses paths through a symbolic link and inputs in its working folder, so each job runs in the real
# folder with its inputs in in/ below it
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in" "$work/rtl" "$work/layout"
mkdir -p "$work/in" "$work/rtl/in" "$work/layout/in"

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

# RTL against the synthesized netlist, guided by the synthesis stages, scan held off
gatesyn ref --top "$level" $lib_words $boxes --threads "$threads" --findings "$work/rtl/in/ref.findings" \
    -o "$work/rtl/in/ref.v" $rtl
cp "$synth" "$work/rtl/in/synth.v"
cp -r "$(dirname "$synth")/stages" "$work/rtl/in/stages"
cat > "$work/rtl/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $threads
budget_wall_s: $wall
EOF
(cd "$work/rtl" && eqcheck --config job.yaml)

# Synthesized against layout netlist, register by register. The lane has one clock, so the rule on pulses
# between clock domains is left out.
# The stitched chains drive scan_out, which the RTL and the synthesized netlist tie low, so both copies lose the
# scan outputs and keep them as inner wires
drop_scan_outputs() {
    python3 - "$1" "$2" "$level" <<'PYTHON'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
start = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text).start()
end = text.index("endmodule", start)
body = text[start:end]
header_end = body.index(");")
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", body[:header_end], count=1)
rest = re.sub(r"\boutput(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", body[header_end:], count=1)
if header == body[:header_end] or rest == body[header_end:]:
    sys.exit("equiv.sh: no scan_out port in " + source)
open(target, "w").write(text[:start] + header + rest + text[end:])
PYTHON
}
drop_scan_outputs "$synth" "$work/layout/in/synth.v"
drop_scan_outputs "$layout" "$work/layout/in/layout.v"
cat > "$work/layout/job.yaml" <<EOF
input_paths:
  - ['in/synth.v']
  - ['in/layout.v']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$lib_list]
registers: paired
clock: [$clocks]
constants: {scan_en: 0}
control_rule: off
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $threads
budget_wall_s: $wall
EOF
(cd "$work/layout" && eqcheck --config job.yaml)
