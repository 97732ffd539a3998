#!/bin/bash
# Equivalence proofs of the partition's surviving mutants 1, 24 and 99, a cover
# run that shows the assumptions reachable, and two runs that must fail.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/formal_mutants
mkdir -p "$work"
cp "$root"/formal/mutants/*.sby "$root"/formal/mutants/harness.sv "$root"/formal/mutants/stub_multiplier.v "$work"/
cd "$work"
python3 "$root/formal/mutants/make_generators.py" "$root/rtl/cfr_generator.v" || exit 1
status=0
for job in m1_data m24_data m99_idle cover bad_data m99_idle_short; do
  timeout 900 sby -f $job.sby > $job.out 2>&1
  result=$(grep -o 'DONE ([A-Z]*' $job.out | tail -1 | tr -d '(')
  case $job in
    bad_data|m99_idle_short) expected="DONE FAIL" ;;
    *) expected="DONE PASS" ;;
  esac
  if [ "$result" = "$expected" ]; then echo "$job: $result, as expected"; else echo "$job: ${result:-no result}, expected $expected"; status=1; fi
done
exit $status
