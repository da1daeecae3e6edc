#!/bin/bash
# Gate-level simulation of the layout netlists:
#   scripts/gate_sim.sh -folder DIR -top NETLIST -lane NETLIST -simulate "COMMAND" -pass WORDS -fail WORDS
#                       ?-figure NAME? ?-fault PATH? FILE...
#
# The cell models, the two netlists and the other files go into DIR/files.f in the order given, and the command must
# read that list. The run passes only when every input is readable, the netlists hold the expected modules and
# macros, the simulator exits 0, the bench prints its pass line once and no failure line, every named figure is
# printed as a whole number, and the SRAM models report the injected fault in exactly the named macro (or none).
set -u

folder=
top=
lane=
simulate=
pass_words=
fail_words=
fault=
figures=()
files=()

fail() {
    echo "gate: FAIL, $*"
    exit 1
}

while [ $# -gt 0 ]; do
    case $1 in
        -folder) folder=$2; shift 2 ;;
        -top) top=$2; shift 2 ;;
        -lane) lane=$2; shift 2 ;;
        -simulate) simulate=$2; shift 2 ;;
        -pass) pass_words=$2; shift 2 ;;
        -fail) fail_words=$2; shift 2 ;;
        -fault) fault=$2; shift 2 ;;
        -figure) figures+=("$2"); shift 2 ;;
        -*) fail "unknown option $1" ;;
        *) files+=("$1"); shift ;;
    esac
done

for option in folder top lane simulate pass_words fail_words; do
    [ -n "${!option}" ] || fail "no -${option%_words} given"
done
[ ${#files[@]} -gt 0 ] || fail "no cell models, memory models or bench given"

readable() {
    [ -f "$1" ] && [ -r "$1" ] && [ -s "$1" ] || fail "missing, unreadable or empty input $1"
}

# Count the lines that match, 0 when none
count() {
    grep -c -E "$1" "$2" || true
}

# Netlists: each defines its module once, closes every module, and holds its macros and the lane instances
readable "$top"
readable "$lane"
netlist_check() {
    local file=$1 module=$2 pattern=$3 wanted=$4 what=$5
    [ "$(count "^ *module +$module\\b" "$file")" -eq 1 ] || fail "$file does not define module $module once"
    [ "$(count '^ *module ' "$file")" -eq "$(count '^ *endmodule\b' "$file")" ] ||
        fail "$file has a module without its endmodule"
    local found
    found=$(count "$pattern" "$file")
    [ "$found" -eq "$wanted" ] || fail "$file holds $found $what, expected $wanted"
}
netlist_check "$top" tlsrx_top '^ *fakeram7_256x256 ' 4 "256x256 context SRAMs"
netlist_check "$top" tlsrx_top '^ *tlsrx_lane +u_lane[0-3] ' 4 "lane instances"
netlist_check "$lane" tlsrx_lane '^ *fakeram_256x64 ' 4 "256x64 SRAMs"

# File list. The kit models only its regular-threshold cells and the netlists also use the low and super-low ones,
# so each RVT file gets renamed copies without the primitives, which the original already defines.
mkdir -p "$folder/cells" || fail "cannot make $folder"
list=$folder/files.f
log=$folder/sim.log
: > "$list"
add_file() {
    readable "$1"
    echo "$1" >> "$list"
    case $1 in
        *_RVT_*.v)
            local flavour copy
            for flavour in L SL; do
                copy=$folder/cells/$(basename "$1" | sed "s/_RVT_/_${flavour}VT_/")
                sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_${flavour}/g" "$1" > "$copy" ||
                    fail "cannot write $copy"
                echo "$copy" >> "$list"
            done
            ;;
    esac
}
for file in "${files[@]}"; do
    case $file in
        *.sv) ;;
        *) add_file "$file" ;;
    esac
done
add_file "$top"
add_file "$lane"
for file in "${files[@]}"; do
    case $file in
        *.sv) add_file "$file" ;;
    esac
done

# Simulation
start=$(date +%s)
$simulate > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

passes=$(count "^$pass_words" "$log")
failures=$(count "$fail_words" "$log")
grep -E "^$pass_words|$fail_words" "$log" | head -20

# Injected fault: the models print one line for the macro that takes it
armed=$(grep -E 'stuck at [01]$' "$log" || true)
armed_count=$(printf '%s' "$armed" | grep -c . || true)
fault_problem=
if [ -n "$fault" ]; then
    clean=$(printf '%s\n' "$armed" | sed -E 's/^[^ ]+ (.*): bit .*/\1/' | tr -d '\\ ' | tr '/' '.')
    if [ "$armed_count" -ne 1 ]; then
        fault_problem="$armed_count SRAM models took the fault $fault, expected one"
    elif [ "${clean%.$fault}" = "$clean" ]; then
        fault_problem="the fault went into $clean, not $fault"
    else
        echo "gate: fault in $clean"
    fi
elif [ "$armed_count" -ne 0 ]; then
    fault_problem="an SRAM model took a fault in a run without one"
fi

# Figures
figure_problem=
for name in "${figures[@]}"; do
    value=$(grep -E "FIGURE $name " "$log" | awk '{print $NF}')
    if [ "$(printf '%s\n' "$value" | grep -c -E '^[0-9]+$')" -ne 1 ]; then
        figure_problem="figure $name missing or not a whole number ('$value')"
        break
    fi
    echo "gate: $name $value"
done

if [ "$status" -eq 0 ] && [ "$passes" -eq 1 ] && [ "$failures" -eq 0 ] && [ -z "$fault_problem" ] &&
    [ -z "$figure_problem" ]; then
    echo "gate: pass in $seconds s ($log)"
    exit 0
fi
if [ "$passes" -eq 0 ] && [ "$failures" -eq 0 ]; then
    tail -20 "$log"
fi
[ -z "$fault_problem" ] || echo "gate: $fault_problem"
[ -z "$figure_problem" ] || echo "gate: $figure_problem"
echo "gate: FAIL, exit status $status, $passes pass lines, $failures failure lines, $seconds s ($log)"
exit 1
