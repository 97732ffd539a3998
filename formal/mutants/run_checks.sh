#!/bin/bash
# Equivalence proofs of the partition's surviving mutants 1, 24, 94 and 99 and of
# the top's 2 and 100, two cover runs that show the assumptions reachable, and five
# runs that must fail.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/formal_mutants
mkdir -p "$work"
cp "$root"/formal/mutants/*.sby "$root"/formal/mutants/harness.sv "$root"/formal/mutants/clip_harness.sv \
  "$root"/formal/mutants/stage_harness.sv "$root"/formal/mutants/stub_multiplier.v \
  "$root"/rtl/cfr_csa_tree.v "$root"/rtl/cfr_overlap_add.v "$work"/
cd "$work"
python3 "$root/formal/mutants/make_generators.py" "$root/rtl/cfr_generator.v" || exit 1
python3 "$root/formal/mutants/make_final_clips.py" "$root/rtl/cfr_final_clip.v" || exit 1
python3 "$root/formal/mutants/make_stages.py" "$root/rtl" || exit 1
status=0
for job in m1_data m24_data m99_idle m100_reset m2_clip m94_detect cover m94_cover bad_data m99_idle_short \
  m100_reset_early bad_clip m94_detect_refill4; do
  timeout 900 sby -f $job.sby > $job.out 2>&1
  result=$(grep -o 'DONE ([A-Z]*' $job.out | tail -1 | tr -d '(')
  case $job in
    bad_data|m99_idle_short|m100_reset_early|bad_clip|m94_detect_refill4) expected="DONE FAIL" ;;
    *) expected="DONE PASS" ;;
  esac
  if [ "$result" = "$expected" ]; then echo "$job: $result, as expected"; else echo "$job: ${result:-no result}, expected $expected"; status=1; fi
done
exit $status
