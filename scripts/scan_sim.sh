#!/bin/bash
# Scan shift simulation through every chain of a level's stitched netlist (Icarus)
#
# usage: scripts/scan_sim.sh --level ric_antenna|aarau_ric [--db FILE] [--partition-db FILE]
#          [--break link|enable] [--break-chain N] [--full]
#        scripts/scan_sim.sh --netlist FILE [--netlist FILE] --top MODULE [--clock PORT] [--tie PORT=VALUE]
#          [--expect N,N,...] [--break ...]
# OUT (default build/scan_sim/LEVEL, with the break appended) takes the netlists, models, harness and logs.
# Exit status 1 means a chain failed, 2 that the check could not run.
set -euo pipefail
cd "$(dirname "$0")/.."

level=""
db=""
partition_db=""
top=""
netlists=()
options=()
suffix=""
while [ $# -gt 0 ]; do
  case $1 in
    --level) level=$2; shift 2 ;;
    --db) db=$2; shift 2 ;;
    --partition-db) partition_db=$2; shift 2 ;;
    --netlist) netlists+=("$2"); shift 2 ;;
    --top) top=$2; shift 2 ;;
    --clock|--tie|--break-chain|--expect) options+=("$1" "$2"); shift 2 ;;
    --break) options+=("$1" "$2"); suffix="${suffix}_break_$2"; shift 2 ;;
    --full) options+=("$1"); suffix="${suffix}_full"; shift ;;
    *) echo "scan_sim: unknown argument $1"; exit 2 ;;
  esac
done

# the final database once it exists (the slew repair's, where there is one), else the placed one
stage_db() {
  local results=build/$1/results/asap7/$1
  if [ -f "$results/eco/6_final.odb" ]; then echo "$results/eco/6_final.odb"
  elif [ -f "$results/base/6_final.odb" ]; then echo "$results/base/6_final.odb"
  else echo "$results/base/3_place.odb"; fi
}

case $level in
  ric_antenna)
    top=ric_antenna
    db=${db:-$(stage_db ric_antenna)}
    options+=(--clock clk_root --clock clk_d2 --clock clk_d4 --tie "scan_en=1'b1")
    ;;
  aarau_ric)
    top=aarau_ric
    db=${db:-$(stage_db aarau_ric)}
    partition_db=${partition_db:-$(stage_db ric_antenna)}
    # Functional clocks stay unknown, so the scan clock muxes must select scan_clk.
    options+=(--clock scan_clk --tie "scan_mode=1'b1" --tie "scan_en=1'b1")
    ;;
  "")
    if [ ${#netlists[@]} -eq 0 ] || [ -z "$top" ]; then
      echo "scan_sim: give --level, or --netlist and --top"
      exit 2
    fi
    level=$top
    ;;
  *) echo "scan_sim: unknown level $level"; exit 2 ;;
esac

out=${OUT:-build/scan_sim/$level$suffix}
rm -rf "$out"
mkdir -p "$out"
started=$SECONDS

# netlists from the databases
write_netlist() {
  test -f "$1" || { echo "scan_sim: no database $1"; exit 2; }
  cat > "$out/write_netlist.tcl" <<EOF
read_db $(realpath "$1")
write_verilog $(realpath "$out")/$2
EOF
  timeout 10m openroad -exit -no_init "$out/write_netlist.tcl" > "$out/write_$2.log" 2>&1 ||
    { cat "$out/write_$2.log"; echo "scan_sim: write_verilog failed on $1"; exit 2; }
  test -s "$out/$2" || { echo "scan_sim: no netlist from $1"; exit 2; }
  netlists+=("$out/$2")
  echo "netlist $out/$2 from $1"
}
if [ -n "$db" ]; then
  write_netlist "$db" "$level.v"
fi
if [ -n "$partition_db" ]; then
  write_netlist "$partition_db" ric_antenna.v
fi

# Chain lengths that the stitch reported, from the logs beside the databases.
# At the top, chain 4 + 3a + k is the partition's chain k.
stitch_lengths() {
  local log
  log=$(dirname "$1" | sed 's|/results/|/logs/|; s|/eco$|/base|')/$2
  if [ -f "$log" ]; then
    sed -n 's/.*scan stitch: chain \([0-9]*\) on [a-z_0-9]* with \([0-9]*\) flops.*/\2/p' "$log" | paste -sd,
  fi
}
case $level in
  ric_antenna) lengths=$(stitch_lengths "$db" 3_1_place_gp_skip_io.log) ;;
  aarau_ric)
    top_lengths=$(stitch_lengths "$db" 3_3_place_gp.log)
    partition_lengths=$(stitch_lengths "$partition_db" 3_1_place_gp_skip_io.log)
    lengths=""
    if [ -n "$top_lengths" ] && [ -n "$partition_lengths" ]; then
      lengths=$top_lengths,$partition_lengths,$partition_lengths,$partition_lengths,$partition_lengths
    fi
    ;;
  *) lengths=none ;;
esac
if [ -z "$lengths" ]; then
  echo "no stitch log beside the databases, lengths not compared with the flow's"
elif [ "$lengths" != none ]; then
  options+=(--expect "$lengths")
  echo "stitch logs: lengths $lengths"
fi

# Liberty for the cell models. Functions are the same at every corner, so
# the typical views serve.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty=()
for vt in LVT RVT SLVT; do
  for group in AO OA INVBUF SIMPLE SEQ; do
    found=$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib* 2>/dev/null | head -n 1)
    test -n "$found" || { echo "scan_sim: no $group $vt Liberty in $lib_dir"; exit 2; }
    liberty+=(--liberty "$found")
  done
done
for sram in fakeram_256x128 fakeram_256x64; do
  liberty+=(--liberty "$lib_dir/$sram.lib")
done

# trace, models and harness
args=()
for netlist in "${netlists[@]}"; do
  args+=(--netlist "$netlist")
done
python3 scripts/scan_sim/scan_sim.py prepare "${args[@]}" --top "$top" "${liberty[@]}" --out "$out" "${options[@]}"
prepared=$SECONDS

# compile and shift
iverilog -g2012 -s scan_sim_tb -o "$out/sim.vvp" -c "$out/sources.f" > "$out/compile.log" 2>&1 ||
  { cat "$out/compile.log"; echo "scan_sim: compile failed"; exit 2; }
compiled=$SECONDS
status=0
timeout 90m vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1 || status=$?
simulated=$SECONDS
if [ $status -ne 0 ]; then
  tail -n 20 "$out/sim.log"
  echo "scan_sim: vvp stopped with status $status"
  exit 2
fi

status=0
python3 scripts/scan_sim/scan_sim.py check --out "$out" | tee "$out/result.txt" || status=$?
echo "time: prepare $((prepared - started)) s, compile $((compiled - prepared)) s, shift $((simulated - compiled)) s" |
  tee -a "$out/result.txt"
exit $status
