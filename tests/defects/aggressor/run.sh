#!/bin/bash
# run.sh [TEST...] builds the aggressor tests once and runs those named, or all
# RIC_RTL names another folder of RTL sources (default rtl), RIC_OUT the build folder.
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$(realpath "${RIC_RTL:-$root/rtl}")
out=$(realpath -m "${RIC_OUT:-$root/build/defects/aggressor}")
bench=$root/tests/defects/aggressor/aggressor_tb.sv
all_tests="slot_order early_tlast early_tlast_2046 grid_move grid_move_delay grid_shrink"
tests=${*:-$all_tests}

# RTL list from the design file, taken from the chosen folder
mkdir -p "$out"
if ! files=$(python3 -c '
import json, os, sys
design = json.load(open(sys.argv[1]))
print("\n".join(os.path.join(sys.argv[2], os.path.basename(f)) for f in design["files"]))
' "$root/designs/aarau_ric.json" "$rtl"); then
  for name in $tests; do echo "FAIL $name (no RTL list)"; done
  exit 1
fi

# build
if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module aggressor_tb -Mdir "$out/obj" $files "$root"/tb/models/*.v "$bench" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  for name in $tests; do echo "FAIL $name (build, see $out/build.log)"; done
  exit 1
fi

# runs
# Assertion failures are counted rather than stopping the run, so the bench's
# own checks still report what the failure did to the ports.
status=0
for name in $tests; do
  log=$out/$name.log
  start=$(date +%s)
  timeout 3600 "$out/obj/Vaggressor_tb" +test="$name" +verilator+error+limit+1000 > "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  asserts=$(grep -c "Assertion failed" "$log")
  if [ $code -eq 0 ] && grep -q "^BENCH PASS" "$log" && [ "$asserts" -eq 0 ] && ! grep -q "%Error" "$log"; then
    echo "PASS $name (${seconds} s)"
  else
    reason=$(grep -m1 -E "BENCH FAIL|%Error" "$log" || echo "no verdict, exit $code")
    echo "FAIL $name (${seconds} s, $asserts assertion failures): $reason"
    status=1
  fi
done
exit $status
