#!/bin/sh
# Builds and runs the top's unit benches with Verilator: tb/unit/top/run.sh [BENCH...] from the project's root
set -eu

root=$(pwd)
out=$root/build/top/unit
mkdir -p "$out"
benches=${*:-merge dispatch cache}
status=0

for bench in $benches; do
    case $bench in
        merge)
            sources="rtl/tlsrx_merge.sv rtl/tlsrx_top_port_in.sv rtl/tlsrx_top_port_out.sv"
            runs="+verilator+seed+1"
            ;;
        dispatch)
            sources="rtl/tlsrx_dispatch.sv rtl/tlsrx_dispatch_lane_port.sv rtl/tlsrx_top_port_in.sv"
            runs="+errors=10 +errors=30 +errors=60"
            ;;
        cache)
            sources="rtl/tlsrx_ctx_cache.sv rtl/tlsrx_sram_256x256.sv tb/models/fakeram7_256x256.v"
            runs="+resets=0 +resets=100 +stalls=10,+resets=20"
            ;;
        *)
            echo "unknown bench $bench"
            exit 2
            ;;
    esac

    verilator --binary --timing -j 2 -Wno-fatal -Wno-SPECIFYIGN --top-module "${bench}_tb" -Mdir "$out/$bench" \
        "tb/unit/top/${bench}_tb.sv" $sources > "$out/$bench.build.log" 2>&1

    for run in $runs; do
        arguments=$(echo "$run" | tr ',' ' ')
        result=$("$out/$bench/V${bench}_tb" $arguments | grep -E "UNIT (PASS|FAIL)" || echo "UNIT FAIL no result")
        echo "$bench $arguments: $result"
        case $result in
            "UNIT PASS") ;;
            *) status=1 ;;
        esac
    done
done

exit $status
