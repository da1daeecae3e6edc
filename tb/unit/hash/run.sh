#!/bin/sh
# Builds the hash engine's unit test in Verilator and runs it on the committed vectors (or on the file given)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/hash}/tb_hash_core
vectors=${1:-$root/tests/cases/hash/hash_vectors.txt}
mkdir -p "$out"
verilator --binary --timing --assert -Wall -Wno-fatal --timescale 1ns/1ps -j 2 \
  --top-module tlsrx_hash_core_tb -Mdir "$out" -o tlsrx_hash_core_tb \
  "$root/rtl/tlsrx_hash_constants.sv" "$root/rtl/tlsrx_hash_schedule.sv" "$root/rtl/tlsrx_hash_core.sv" \
  "$root/tb/unit/hash/tlsrx_hash_core_tb.sv" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
"$out/tlsrx_hash_core_tb" +vectors="$vectors"
