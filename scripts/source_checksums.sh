#!/bin/bash
# Checksums of every source file of a tree (rtl/ and tb/), or with -check, the tree held to a list of them:
#   scripts/source_checksums.sh TREE > releases/NAME.sha256
#   scripts/source_checksums.sh -check TREE releases/NAME.sha256
set -eo pipefail

list() {
    (cd "$1" && find rtl tb -type f ! -path '*/__pycache__/*' | LC_ALL=C sort | xargs sha256sum)
}

if [ "$1" = -check ]; then
    tree=$2
    expected=$3
    [ -d "$tree/rtl" ] && [ -d "$tree/tb" ] || { echo "source checksums: $tree has no rtl/ and tb/"; exit 1; }
    [ -s "$expected" ] || { echo "source checksums: no list $expected"; exit 1; }
    if ! differences=$(diff <(grep -v '^#' "$expected") <(list "$tree")); then
        echo "source checksums: $tree differs from $expected"
        echo "$differences" | head -20
        exit 1
    fi
    echo "source checksums: $tree equals $expected, $(grep -vc '^#' "$expected") files"
    exit 0
fi

list "$1"
