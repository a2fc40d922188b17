#!/bin/bash
# Whole sign-off of both levels in one go: both layouts, the sign-off command
# at each level, the simulations, the own checks and the hand-off.
#
# usage: scripts/signoff_all.sh   (run by 'make signoff' and 'make release')
#   BUILD          build folder (default build)
#   SIGNOFF        the sign-off command (default signoff)
#   SIGNOFF_ARGS   extra arguments of both sign-off runs (--release for 'make release')
#
# Steps that do not need each other run side by side; each step's thread
# count is the one its own make rule pins, so the results do not depend on
# what runs beside it. The order:
#   1. the partition to its tree, and the views from there (the top's early
#      views), beside the four-state reset simulation;
#   2. the partition's route, ECO and final views, then its sign-off and its
#      scan simulation, beside the top's synthesis, placement and trees,
#      which read only the early views;
#   3. once the partition's final views exist, the top's route and ECO rounds,
#      then the top's floorplan check on its final database;
#   4. the top's sign-off (after the partition's, whose verdict its levels
#      check reads) beside the top's scan simulation;
#   5. the own checks, then the hand-off beside the clock budget, then the
#      hand-off's check and the integration notes' tables from the package.
# Every step runs even after another has failed; the run fails at the end if
# any did, and names them. Each step's output goes to BUILD/signoff_all.
set -uo pipefail
cd "$(dirname "$0")/.."
build=${BUILD:-build}
signoff=${SIGNOFF:-signoff}
read -r -a signoff_args <<< "${SIGNOFF_ARGS:-}"
make_cmd=("${MAKE:-make}" --no-print-directory "BUILD=$build")
logs=$build/signoff_all
mkdir -p "$logs"
rm -f "$logs"/*.status

# step NAME COMMAND...: runs COMMAND with its output in NAME.log and leaves
# NAME.status holding its exit status
step() {
  local name=$1
  shift
  echo "$(date -u +%H:%M:%S) == $name: $*"
  local status=0
  "$@" >"$logs/$name.log" 2>&1 || status=$?
  echo "$status" >"$logs/$name.status"
  if [ "$status" -eq 0 ]; then
    echo "$(date -u +%H:%M:%S) == $name: pass"
  else
    echo "$(date -u +%H:%M:%S) == $name: FAIL (status $status, $logs/$name.log)"
  fi
  return "$status"
}

# 1
step reset-sim "${make_cmd[@]}" reset-sim &
reset_job=$!
step ric_antenna-early "${make_cmd[@]}" ric_antenna-views-cts

# 2
(
  step ric_antenna-build "${make_cmd[@]}" ric_antenna-route ric_antenna-views
  step signoff-ric_antenna "$signoff" run signoff/ric_antenna.toml "${signoff_args[@]}" --out "$build/signoff/ric_antenna"
  step scan-sim "${make_cmd[@]}" scan-sim
) &
partition_job=$!
step aarau_ric-trees "${make_cmd[@]}" aarau_ric-cts

# 3: the partition's final views are written before its sign-off starts
while [ ! -e "$logs/ric_antenna-build.status" ]; do
  sleep 20
done
if [ "$(cat "$logs/ric_antenna-build.status")" = 0 ]; then
  step aarau_ric-build "${make_cmd[@]}" aarau_ric-eco
else
  echo "not run: the partition's build failed" >"$logs/aarau_ric-build.log"
  echo 1 >"$logs/aarau_ric-build.status"
  echo "$(date -u +%H:%M:%S) == aarau_ric-build: FAIL (not run, the partition's build failed)"
fi
if [ "$(cat "$logs/aarau_ric-build.status")" = 0 ]; then
  step aarau_ric-floorplan "${make_cmd[@]}" aarau_ric-check
else
  echo "not run: the top's build failed" >"$logs/aarau_ric-floorplan.log"
  echo 1 >"$logs/aarau_ric-floorplan.status"
  echo "$(date -u +%H:%M:%S) == aarau_ric-floorplan: FAIL (not run, the top's build failed)"
fi

# 4
wait "$partition_job"
step scan-sim-aarau_ric "${make_cmd[@]}" scan-sim-aarau_ric &
top_scan_job=$!
step signoff-aarau_ric "$signoff" run signoff/aarau_ric.toml "${signoff_args[@]}" --out "$build/signoff/aarau_ric"
wait "$top_scan_job" "$reset_job"

# 5: the hand-off copies the own checks' crossing and clock reports, so it
# follows them (in the release run of a1b1909 it ran beside them and failed
# on the missing crossing report); the clock budget runs beside it
step own-checks "${make_cmd[@]}" own-checks
step clock-budget "${make_cmd[@]}" clock-budget &
budget_job=$!
step handoff "${make_cmd[@]}" handoff
wait "$budget_job"
step handoff-check "${make_cmd[@]}" handoff-check
step handoff-doc "${make_cmd[@]}" handoff-doc

failed=""
for file in "$logs"/*.status; do
  if [ "$(cat "$file")" != 0 ]; then
    failed="$failed $(basename "$file" .status)"
  fi
done
if [ -n "$failed" ]; then
  echo "signoff: FAIL$failed"
  exit 1
fi
echo "signoff: every step passed"
