#!/bin/bash
# Partition testbench: vectors from the reference model, then one Verilator run per case
set -euo pipefail
cd "$(dirname "$0")/../.."
# TAPS=N runs the bench with a copy of the package built for another filter length
taps=${TAPS:-}
out=build/partition
package=rtl/ric_pkg.sv
if [ -n "$taps" ]; then
  out=build/partition/taps$taps
  mkdir -p $out
  sed "s/localparam int TAPS = [0-9]*;/localparam int TAPS = $taps;/" rtl/ric_pkg.sv > $out/ric_pkg.sv
  package=$out/ric_pkg.sv
  python3 tests/partition/gen_vectors.py --out $out/vectors --taps $taps
else
  python3 tests/partition/gen_vectors.py --out $out/vectors
fi
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert -j 4 \
  --top-module ric_antenna_tb -Mdir $out/obj \
  $package rtl/ric_sync.sv rtl/ric_clock_gate.sv rtl/ric_ref_align.sv rtl/ric_tap_bank.sv \
  rtl/ric_fir.sv rtl/ric_cancel.sv rtl/ric_snapshot.sv rtl/ric_antenna.sv \
  tests/partition/ICGx1_ASAP7_75t_L.sv tests/partition/ric_antenna_tb.sv > $out/build.log 2>&1
status=0
for name in normal edges zero late; do
  $out/obj/Vric_antenna_tb +vectors=$out/vectors/$name > $out/$name.log 2>&1 || true
  echo "$name: $(grep -E 'BENCH (PASS|FAIL)' $out/$name.log || echo 'no verdict')"
  grep -q "BENCH PASS" $out/$name.log || status=1
done

# four-state run of one case
iverilog -g2012 -gsupported-assertions -o $out/ric_antenna_tb.vvp -s ric_antenna_tb \
  $package rtl/ric_sync.sv rtl/ric_clock_gate.sv rtl/ric_ref_align.sv rtl/ric_tap_bank.sv \
  rtl/ric_fir.sv rtl/ric_cancel.sv rtl/ric_snapshot.sv rtl/ric_antenna.sv \
  tests/partition/ICGx1_ASAP7_75t_L.sv tests/partition/ric_antenna_tb.sv > $out/icarus_build.log 2>&1
vvp -n $out/ric_antenna_tb.vvp +vectors=$out/vectors/edges > $out/icarus_edges.log 2>&1 || true
echo "edges, four-state: $(grep -E 'BENCH (PASS|FAIL)' $out/icarus_edges.log || echo 'no verdict')"
grep -q "BENCH PASS" $out/icarus_edges.log || status=1
exit $status
