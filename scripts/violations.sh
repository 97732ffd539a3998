#!/usr/bin/env bash
# Every setup and hold miss of the routed block in one mode and corner, flat,
# with its startpoint (flow/violations.tcl). TOP_RESULTS and CHANNEL_RESULTS
# name other flow results than build/topflow and build/chflow.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: violations.sh --out FILE [--mode func|shift] [--corner slow|fast] [--threads N]"
out=
mode=func
corner=slow
threads=8
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --mode) mode=$2; shift 2 ;;
    --corner) corner=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
[ -n "$out" ] || { echo "$usage" >&2; exit 2; }

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=$FLOW_HOME/platforms/asap7
channel_results=${CHANNEL_RESULTS:-$root/build/chflow/results/asap7/cfr_channel/base}
top_results=${TOP_RESULTS:-$root/build/topflow/results/asap7/cfr_top/base}
export FLAT_LEVEL=top FLAT_IDEAL_CLOCKS=0 SDC_MODE=$mode FLAT_CORNER=$corner
export CHANNEL_SDC=$root/flow/constraints/cfr_channel.sdc TOP_SDC=$root/flow/constraints/cfr_top.sdc
export CHANNEL_NETLIST=$channel_results/6_final.v CHANNEL_SPEF=$channel_results/6_final.spef
export TOP_NETLIST=$top_results/6_final.v TOP_SPEF=$top_results/6_final.spef
export VIOL_OUT=$out FLAT_OUT=$(dirname "$out")
mkdir -p "$FLAT_OUT"
sta -no_init -no_splash -threads "$threads" -exit "$root/flow/violations.tcl" > "$out.log" 2>&1 \
  || { tail -20 "$out.log" >&2; echo "violations.sh: sta failed" >&2; exit 1; }
grep -q "violations.tcl: .* min endpoints" "$out.log" \
  || { echo "violations.sh: no hold count in $out.log" >&2; exit 1; }
grep "^violations.tcl:" "$out.log"
