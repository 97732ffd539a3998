# Must fail: with allocation 4 cycles after an enable, a peak flag built on a stale register reaches a grant
[options]
mode bmc
depth 24

[engines]
abc bmc3

[script]
read -formal cfr_csa_tree.v cfr_overlap_add.v
read -formal generators.v stages.v
read -formal stage_harness.sv
chparam -set REFILL4 1 -set CHECK 2 -set MIN_RESET 16 stage_harness
prep -top stage_harness

[files]
cfr_csa_tree.v
cfr_overlap_add.v
generators.v
stages.v
stage_harness.sv
