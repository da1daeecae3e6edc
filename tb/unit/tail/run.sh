#!/bin/sh
# Builds the tail unit's test in Verilator and runs it on the committed records (or on the file given)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/hash}/tb_tail
vectors=${1:-$root/tests/cases/tail/tail_vectors.txt}
mkdir -p "$out"
verilator --binary --timing --assert -Wall -Wno-fatal --timescale 1ns/1ps -j 2 \
  --top-module tlsrx_tail_tb -Mdir "$out" -o tlsrx_tail_tb \
  "$root/rtl/tlsrx_hash_constants.sv" "$root/rtl/tlsrx_hash_schedule.sv" "$root/rtl/tlsrx_hash_core.sv" \
  "$root/rtl/tlsrx_tail.sv" "$root/tb/unit/tail/tlsrx_tail_tb.sv" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
"$out/tlsrx_tail_tb" +vectors="$vectors"
