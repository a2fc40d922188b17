#!/bin/bash
# Control tests of aarau_ric: run.sh [TEST...]
# RIC_RTL names another folder of RTL sources (default rtl), RIC_OUT the run folder, RIC_SEEDS the power-up starts
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
rtl=$(realpath -m "${RIC_RTL:-rtl}")
out=${RIC_OUT:-build/defects/control}
bench=tests/defects/control/aarau_ric_control_tb.sv
seeds=${RIC_SEEDS:-64}
all=(power_up read_reset sync_round_12 sync_round_20 presetn_write shift_mode)
if [ $# -gt 0 ]; then
  tests=("$@")
else
  tests=("${all[@]}")
fi
mkdir -p "$out"

# file list of the design, with every rtl/ entry taken from RIC_RTL
sources() {
  python3 - "$rtl" <<'EOF'
import json, os, sys
rtl = sys.argv[1]
missing = []
for name in json.load(open("designs/aarau_ric.json"))["files"]:
    path = os.path.join(rtl, name[4:]) if name.startswith("rtl/") else name
    if not os.path.isfile(path):
        missing.append(path)
    print(path)
for path in missing:
    print("missing RTL file: " + path, file=sys.stderr)
sys.exit(1 if missing else 0)
EOF
}

# one model per filter length, the package copied with TAPS set
build() {
  local taps=$1
  local dir=$out/taps$taps
  local files
  mkdir -p "$dir"
  files=$(sources) || return 1
  local package
  package=$(echo "$files" | grep '/ric_pkg\.sv$') || { echo "no ric_pkg.sv in the file list" >&2; return 1; }
  sed -E "s/(localparam int TAPS = )[0-9]+;/\1$taps;/" "$package" > "$dir/ric_pkg.sv"
  grep -q "localparam int TAPS = $taps;" "$dir/ric_pkg.sv" || { echo "TAPS not found in $package" >&2; return 1; }
  files=$(echo "$files" | sed "s#^$package\$#$dir/ric_pkg.sv#")
  # shellcheck disable=SC2086
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
    --timescale 1ns/1ps --top-module aarau_ric_control_tb -Mdir "$dir/obj" -o Vbench \
    $files tb/models/*.v "$bench" > "$dir/build.log" 2>&1 || { tail -20 "$dir/build.log" >&2; return 1; }
}

declare -A built
model() {
  local taps=$1
  if [ -z "${built[$taps]:-}" ]; then
    if build "$taps"; then built[$taps]=ok; else built[$taps]=failed; fi
  fi
  [ "${built[$taps]}" = ok ]
}

# verdict of one run: its reason on stdout when it failed
judge() {
  local log=$1 rc=$2
  local asserts
  asserts=$(grep -c "Assertion failed" "$log")
  if [ "$asserts" -gt 0 ]; then
    echo "$asserts assertion failures: $(grep "Assertion failed" "$log" \
      | sed -E 's/.*%Error: ([^ ]+): Assertion failed in [^ ]*\.([A-Za-z0-9_]+): .*/\2 (\1)/' \
      | sort | uniq -c | awk '{printf "%s%s %s x%d", sep, $2, $3, $1; sep = ", "}'), first at $(grep -m1 "Assertion failed" "$log" \
      | sed -E 's/^\[([0-9]+)\].*/\1/' | awk '{printf "%.1f", $1 / 1000}') ns"
    grep -m1 "BENCH FAIL" "$log"
  elif grep -q "BENCH FAIL" "$log"; then
    grep -m1 "BENCH FAIL" "$log"
  elif [ "$rc" -ne 0 ]; then
    echo "exit $rc: $(grep -m1 -E '%Error|Aborting' "$log" || tail -1 "$log")"
  elif ! grep -q "^BENCH PASS" "$log"; then
    echo "no verdict"
  fi
}

simulate() {
  local taps=$1 log=$2
  shift 2
  timeout 600 "$out/taps$taps/obj/Vbench" +verilator+error+limit+100000 "$@" > "$log" 2>&1
}

status=0
for name in "${tests[@]}"; do
  start=$(date +%s)
  reason=""
  case $name in
    power_up)
      # random start states, two runs at a time
      if model 12; then
        failed=()
        for ((seed = 1; seed <= seeds; seed += 2)); do
          for s in $seed $((seed + 1)); do
            [ "$s" -le "$seeds" ] || continue
            simulate 12 "$out/power_up.$s.log" +test=power_up +seed=$s +verilator+rand+reset+2 +verilator+seed+$s &
          done
          wait
        done
        for ((s = 1; s <= seeds; s++)); do
          r=$(judge "$out/power_up.$s.log" 0)
          if [ -n "$r" ]; then
            failed+=("$s")
            echo "  seed $s: $r"
          fi
        done
        [ ${#failed[@]} -eq 0 ] || reason="${#failed[@]} of $seeds seeds fail: ${failed[*]}"
      else
        reason="model does not build"
      fi
      ;;
    read_reset|presetn_write|shift_mode|sync_round_12|sync_round_20)
      taps=12
      test=$name
      case $name in
        sync_round_*) taps=${name#sync_round_}; test=sync_round ;;
      esac
      if model "$taps"; then
        simulate "$taps" "$out/$name.log" +test=$test +seed=1
        reason=$(judge "$out/$name.log" $?)
      else
        reason="model does not build"
      fi
      ;;
    *)
      reason="unknown test"
      ;;
  esac
  seconds=$(( $(date +%s) - start ))
  if [ -z "$reason" ]; then
    echo "PASS $name (${seconds} s)"
  else
    echo "FAIL $name (${seconds} s): ${reason//$'\n'/; }"
    status=1
  fi
done
exit $status
