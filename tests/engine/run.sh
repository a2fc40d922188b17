#!/bin/bash
# Build and run the engine unit testbench at one filter length: run.sh TAPS [generator options]
# RIC_ENGINE_RTL picks another folder of engine sources (default rtl), RIC_ENGINE_OUT the run folder.
set -eo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
taps=${1:-16}
shift || true
rtl=$(realpath "${RIC_ENGINE_RTL:-$root/rtl}")
out=$(realpath -m "${RIC_ENGINE_OUT:-$root/build/engine/n$taps}")
python3 "$root/tests/engine/gen_vectors.py" --taps "$taps" --out "$out" "$@"
cd "$out"
verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-DECLFILENAME -Wno-UNUSED --assert \
  -I"$out" --top-module ric_rls_engine_tb -Mdir obj \
  "$out/ric_pkg.sv" "$rtl"/ric_rls_*.sv "$rtl"/ric_sram_256x64.sv "$root"/tb/models/fakeram_256x64.v \
  "$root"/tests/engine/ric_rls_engine_tb.sv > build.log 2>&1 || { tail -30 build.log; exit 1; }
./obj/Vric_rls_engine_tb | tee sim.log
grep -q " 0 failed" sim.log
