#!/usr/bin/env bash
# Flat timing of the block in every mode and corner, then the Gray pointer bus report
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: flat_timing.sh [--level top|channel] [--modes 'func shift'] [--corners 'slow typical fast']
       [--out DIR] [--threads N] [--jobs N] [--estimate STAGE] [--gray-max-delay PS] [--gray-max-spread PS]
       [--gray-rst FILE]"

level=top
modes="func shift"
corners="slow typical fast"
out=$root/build/flat
threads=4
jobs=1
estimate=
gray_max_delay=600
gray_max_spread=150
gray_rst=
while [ $# -gt 0 ]; do
  case $1 in
    --level) level=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --estimate) estimate=$2; shift 2 ;;
    --gray-max-delay) gray_max_delay=$2; shift 2 ;;
    --gray-max-spread) gray_max_spread=$2; shift 2 ;;
    --gray-rst) gray_rst=$2; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
case $level in top|channel) ;; *) echo "$usage" >&2; exit 2 ;; esac

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=$FLOW_HOME/platforms/asap7
export FLAT_LEVEL=$level
export CHANNEL_SDC=$root/flow/constraints/cfr_channel.sdc
export TOP_SDC=$root/flow/constraints/cfr_top.sdc
channel_results=${CHANNEL_RESULTS:-$root/build/chflow/results/asap7/cfr_channel/base}
top_results=${TOP_RESULTS:-$root/build/topflow/results/asap7/cfr_top/base}
mkdir -p "$out"

# Inputs
# Sign-off reads the routed netlists and their extracted SPEF. With --estimate,
# the databases of an earlier stage (3_place, 4_cts, 5_route) give netlists and
# SPEF of estimated parasitics; a placed stage has no tree, so its clocks stay
# ideal. Those figures are estimates and never sign-off figures.
if [ -n "$estimate" ]; then
  views=$out/views
  mkdir -p "$views"
  databases="channel:$channel_results/$estimate.odb"
  [ "$level" = top ] && databases="$databases top:$top_results/$estimate.odb"
  for entry in $databases; do
    name=${entry%%:*}
    odb=${entry#*:}
    if [ ! -r "$odb" ]; then
      echo "flat_timing.sh: missing $odb" >&2
      exit 1
    fi
    if ! VIEW_ODB=$odb VIEW_SPEF=$views/$name.spef VIEW_NETLIST=$views/$name.v \
        openroad -no_init -no_splash -threads "$threads" -exit "$root/flow/flat_views.tcl" \
        > "$views/$name.log" 2>&1; then
      tail -20 "$views/$name.log" >&2
      echo "flat_timing.sh: views of $odb failed" >&2
      exit 1
    fi
  done
  export CHANNEL_NETLIST=$views/channel.v CHANNEL_SPEF=$views/channel.spef
  export TOP_NETLIST=$views/top.v TOP_SPEF=$views/top.spef
  case $estimate in
    2_*|3_*) export FLAT_IDEAL_CLOCKS=1 ;;
    *) export FLAT_IDEAL_CLOCKS=0 ;;
  esac
else
  export CHANNEL_NETLIST=$channel_results/6_final.v CHANNEL_SPEF=$channel_results/6_final.spef
  export TOP_NETLIST=$top_results/6_final.v TOP_SPEF=$top_results/6_final.spef
  export FLAT_IDEAL_CLOCKS=0
fi

inputs="$CHANNEL_NETLIST $CHANNEL_SPEF"
[ "$level" = top ] && inputs="$inputs $TOP_NETLIST $TOP_SPEF"
missing=0
for path in $inputs; do
  if [ ! -r "$path" ]; then
    echo "flat_timing.sh: missing $path" >&2
    missing=1
  fi
done
[ $missing -eq 0 ] || exit 1
rm -f "$out"/flat_*.log "$out"/summary_*.txt "$out"/gray_*.txt "$out"/gray_report.txt "$out"/inputs.txt

# Input record for the Gray bus document
{
  echo "commit $(git -C "$root" describe --always --dirty --abbrev=12 2>/dev/null || echo unknown)"
  for path in $inputs; do
    echo "input $(md5sum "$path" | cut -d' ' -f1) ${path#"$root"/}"
  done
  if [ -n "$estimate" ]; then
    echo "estimate $estimate"
  fi
} > "$out/inputs.txt"

# Sessions, one per mode and corner
session() {
  local mode=$1 corner=$2
  local log=$out/flat_${mode}_$corner.log
  if SDC_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$out \
      sta -no_init -no_splash -threads $((threads / jobs > 0 ? threads / jobs : 1)) \
      -exit "$root/flow/flat_timing.tcl" > "$log" 2>&1 \
      && grep -q "^flat $level $mode $corner:" "$log"; then
    grep "^flat $level $mode $corner:" "$log"
  else
    grep -E "^(Error|flat_design.tcl|flat_timing.tcl)" "$log" | tail -8 >&2 || tail -5 "$log" >&2
    grep "^flat $level $mode $corner:" "$log" || echo "flat $level $mode $corner: FAIL"
    echo "  log: $log"
    return 1
  fi
}

status=0
running=0
for mode in $modes; do
  for corner in $corners; do
    session "$mode" "$corner" &
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
      wait -n || status=1
      running=$((running - 1))
    fi
  done
done
while [ $running -gt 0 ]; do
  wait -n || status=1
  running=$((running - 1))
done

gray_options=()
if [ -n "$gray_rst" ]; then
  gray_options=(-rst "$gray_rst")
fi
tclsh "$root/scripts/gray_report.tcl" -modes "$modes" -corners "$corners" \
  -max_delay "$gray_max_delay" -max_spread "$gray_max_spread" "${gray_options[@]}" "$out" || status=1
if [ -n "$estimate" ]; then
  echo "flat_timing.sh: $estimate databases with estimated parasitics, not for sign-off"
fi
exit $status
