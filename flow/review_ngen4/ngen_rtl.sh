#!/usr/bin/env bash
# Copy of the RTL at another generator count: ngen_rtl.sh NGEN OUT_DIR
set -euo pipefail

ngen=${1:?generator count}
out=${2:?output folder}
root=$(cd "$(dirname "$0")/../.." && pwd)

case $ngen in
  2|3|4) ;;
  *) echo "ngen_rtl.sh: NGEN must be 2 to 4, not $ngen" >&2; exit 1 ;;
esac

mkdir -p "$out"
cp "$root"/rtl/*.v "$out"/

# Each edit must hit exactly one line, so that a renamed or moved default fails here
# instead of building a partition and a top that disagree.
edit() {
  local file=$1 pattern=$2 replacement=$3
  local hits
  hits=$(grep -cE "$pattern" "$out/$file" || true)
  if [ "$hits" != 1 ]; then
    echo "ngen_rtl.sh: $file has $hits lines matching '$pattern', expected 1" >&2
    exit 1
  fi
  sed -i -E "s/$pattern/$replacement/" "$out/$file"
}

edit cfr_top.v '^(  localparam NGEN = )[0-9]+;' "\\1$ngen;"
edit cfr_channel.v '^(  parameter NGEN = )[0-9]+$' "\\1$ngen"

grep -n "NGEN = " "$out/cfr_top.v" "$out/cfr_channel.v"
