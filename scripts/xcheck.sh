#!/bin/sh
# Four-state reset check: scripts/xcheck.sh FOLDER "SIMULATE COMMAND" FILE...
#
# The files are written to FOLDER/files.f in the order given, and the command must read that list. The check passes
# only when the simulator exits 0, the bench prints its pass line and no failure line.
set -u

folder=$1
simulate=$2
shift 2

mkdir -p "$folder/cells"
list=$folder/files.f
log=$folder/xcheck.log
: > "$list"

for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "xcheck: missing input $file"
        exit 1
    fi
    echo "$file" >> "$list"

    # The kit models only its regular-threshold cells, and netlists also use the low and super-low threshold ones.
    # Their copies drop the primitives, which the original file already defines.
    case $file in
        *_RVT_*.v)
            for flavour in L SL; do
                copy=$folder/cells/$(basename "$file" | sed "s/_RVT_/_${flavour}VT_/")
                sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_${flavour}/g" "$file" > "$copy"
                echo "$copy" >> "$list"
            done
            ;;
    esac
done

$simulate > "$log" 2>&1
status=$?

failures=$(grep -c 'XCHECK FAIL' "$log")
passed=$(grep -c '^XCHECK PASS' "$log")
grep '^XCHECK' "$log"
grep 'XCHECK FAIL' "$log" | grep -v '^XCHECK' | head -20

if [ "$status" -eq 0 ] && [ "$passed" -eq 1 ] && [ "$failures" -eq 0 ]; then
    echo "xcheck: pass ($log)"
    exit 0
fi
if [ "$passed" -eq 0 ] && [ "$failures" -eq 0 ]; then
    tail -20 "$log"
fi
echo "xcheck: FAIL, exit status $status, $failures failure lines ($log)"
exit 1
