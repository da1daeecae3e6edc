#!/bin/sh
# SRAM wrapper unit bench on the RTL and on two mutant copies:
#   scripts/sram_unit.sh FOLDER "SIMULATE COMMAND"
#
# The command must read the file list @LIST@, which the script replaces with each variant's list. The RTL passes
# only when the simulator exits 0, the bench prints its pass line for both wrappers and no failure line. Each mutant
# must then fail with the bench's own failure lines: a mutant that passes, or fails without them (a build error, a
# crash), fails the check. The mutants are the two sign-off survivors of the SRAM hold, written into copies of the
# wrappers: the staging wrapper's chip enable without its test_mode term, and the context wrapper's chip enable
# stuck at 1.
set -u

folder=$1
simulate=$2
root=$(pwd)
bench=$root/tests/unit/tlsrx_sram_hold_tb.sv
small=$root/rtl/tlsrx_sram_256x64.sv
wide=$root/rtl/tlsrx_sram_256x256.sv
models="$root/tb/models/fakeram_256x64.v $root/tb/models/fakeram7_256x256.v"

rm -rf "$folder"
mkdir -p "$folder/ce_test_mode" "$folder/ce_stuck"

# mutant FOLDER SOURCE SED-EXPRESSION: writes a changed copy, and fails if the expression changed nothing
mutant() {
    copy=$1/$(basename "$2")
    sed -e "$3" "$2" > "$copy"
    if cmp -s "$2" "$copy"; then
        echo "sram-unit: the mutant in $1 left $(basename "$2") unchanged"
        exit 1
    fi
    echo "$copy"
}

echo "$small $wide $models $bench" | tr ' ' '\n' > "$folder/rtl.f"
copy=$(mutant "$folder/ce_test_mode" "$small" 's/assign ram_ce    = !test_mode && /assign ram_ce    = !1'"'"'b0 \&\& /') || {
    echo "$copy"; exit 1; }
echo "$copy $wide $models $bench" | tr ' ' '\n' > "$folder/ce_test_mode.f"
copy=$(mutant "$folder/ce_stuck" "$wide" 's/assign ram_ce    = .*;/assign ram_ce    = 1'"'"'b1;/') || {
    echo "$copy"; exit 1; }
echo "$small $copy $models $bench" | tr ' ' '\n' > "$folder/ce_stuck.f"

status=0
for variant in rtl ce_test_mode ce_stuck; do
    log=$folder/$variant.log
    command=$(echo "$simulate" | sed "s|@LIST@|$folder/$variant.f|")
    $command > "$log" 2>&1
    exit_status=$?
    passes=$(grep -c '^UNIT PASS' "$log")
    failures=$(grep -c 'SRAM UNIT FAIL' "$log")
    if [ "$variant" = rtl ]; then
        grep '^UNIT PASS' "$log"
        if [ "$exit_status" -eq 0 ] && [ "$passes" -eq 2 ] && [ "$failures" -eq 0 ]; then
            echo "sram-unit: RTL passes"
        else
            grep 'SRAM UNIT FAIL' "$log" | head -10
            tail -20 "$log"
            echo "sram-unit: RTL FAILS, exit status $exit_status ($log)"
            status=1
        fi
    else
        first=$(grep -m 1 'SRAM UNIT FAIL' "$log")
        if [ "$exit_status" -ne 0 ] && [ "$failures" -gt 0 ]; then
            echo "sram-unit: mutant $variant caught: $first"
        else
            tail -20 "$log"
            echo "sram-unit: mutant $variant NOT caught, exit status $exit_status, $failures failure lines ($log)"
            status=1
        fi
    fi
done
exit $status
