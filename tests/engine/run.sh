#!/bin/bash
# Build and run the engine unit testbench at one filter length: run.sh TAPS [generator options]
set -eo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
taps=${1:-16}
shift || true
out=$root/build/engine/n$taps
python3 "$root/tests/engine/gen_vectors.py" --taps "$taps" --out "$out" "$@"
cd "$out"
verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-DECLFILENAME -Wno-UNUSED --assert \
  -I"$out" --top-module ric_rls_engine_tb -Mdir obj \
  "$out/ric_pkg.sv" "$root"/rtl/ric_rls_cmul.sv "$root"/rtl/ric_rls_recip.sv "$root"/rtl/ric_rls_lane.sv \
  "$root"/rtl/ric_sram_256x64.sv "$root"/tb/models/fakeram_256x64.v "$root"/rtl/ric_rls_engine.sv \
  "$root"/tests/engine/ric_rls_engine_tb.sv > build.log 2>&1 || { tail -30 build.log; exit 1; }
./obj/Vric_rls_engine_tb | tee sim.log
grep -q " 0 failed" sim.log
