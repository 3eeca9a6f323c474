#!/bin/sh
# Build and run the top-level unit testbenches; exits non-zero unless every bench prints PASS
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/top}
RTL=${RTL:-$ROOT/rtl}
HERE=$ROOT/tests/unit/top
VFLAGS="--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style"

MACRO="$ROOT/tb/macros/fakeregfile_128x64.v"
CELLS="$HERE/asap7_cells.sv"

run_bench() {
    bench=$1
    shift
    mkdir -p "$BUILD/$bench"
    verilator $VFLAGS --top-module "$bench" -Mdir "$BUILD/$bench" "$HERE/$bench.sv" "$@" > "$BUILD/$bench/build.log" 2>&1 || {
        tail -20 "$BUILD/$bench/build.log"
        echo "FAIL $bench: build"
        return 1
    }
    "$BUILD/$bench/V$bench" | tee "$BUILD/$bench/run.log"
    grep -q "^PASS $bench" "$BUILD/$bench/run.log"
}

status=0
run_bench tb_sat_counter "$RTL/sat_counter.sv" || status=1
run_bench tb_elastic_store "$RTL/elastic_store.sv" "$RTL/clock_gate.sv" "$RTL/ram_128x64.sv" "$MACRO" "$CELLS" || status=1
run_bench tb_fec_top "$RTL/fec_top.sv" "$RTL/clock_ctrl.sv" "$RTL/axi_regs.sv" "$RTL/port_counters.sv" \
    "$RTL/elastic_store.sv" "$RTL/sat_counter.sv" "$RTL/cfg_pipe.sv" "$RTL/clock_gate.sv" "$RTL/clock_mux.sv" \
    "$RTL/clock_buffer.sv" "$RTL/column_reset.sv" "$RTL/reset_sync.sv" "$RTL/ram_128x64.sv" "$MACRO" "$CELLS" "$HERE/fec_port.sv" || status=1
exit $status
