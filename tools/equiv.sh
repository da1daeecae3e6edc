#!/bin/sh
# Proves a layout netlist of one level equal to its RTL: gatesyn writes the word-level reference and eqcheck
# compares the netlist with it, guided by the synthesis stages. Scan is held off (scan_en low).
#
#   tools/equiv.sh LEVEL NETLIST FOLDER "RTL FILES" "LIBERTY FILES"
#
# eqcheck refuses paths through a symbolic link and inputs in its working folder, so the job runs in the real
# folder with its inputs in in/ below it.
set -eu

level=$1
netlist=$2
folder=$3
rtl=$4
libs=$5
threads=${THREADS:-4}

mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in"
mkdir -p "$work/in"

lib_words=""
lib_list=""
for lib in $libs; do
    lib_words="$lib_words --lib $lib"
    lib_list="$lib_list'$(realpath "$lib")', "
done
boxes=""
for box in ${EQUIV_BLACKBOXES:-}; do
    boxes="$boxes --blackbox $box"
done

gatesyn ref --top "$level" $lib_words $boxes --threads "$threads" --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" $rtl
cp "$netlist" "$work/in/netlist.v"
stages=$(dirname "$(realpath "${EQUIV_STAGES:-$netlist}")")/stages
hints=""
if [ -d "$stages" ]; then
    cp -r "$stages" "$work/in/stages"
    hints="hints: ['in/stages']"
fi

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${EQUIV_CLOCKS:-clk}]
constants: {scan_en: 0}
$hints
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $threads
budget_wall_s: ${EQUIV_WALL:-1800}
EOF
if [ -n "${EQUIV_EXTRA:-}" ]; then
    printf '%s\n' "$EQUIV_EXTRA" >> "$work/job.yaml"
fi

cd "$work"
eqcheck --config job.yaml
