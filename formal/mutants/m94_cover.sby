[options]
mode cover
depth 32

[engines]
smtbmc yices

[script]
read -formal cfr_csa_tree.v cfr_overlap_add.v
read -formal generators.v stages.v
read -formal stage_harness.sv
chparam -set REFILL4 0 -set CHECK 1 -set MIN_RESET 16 stage_harness
prep -top stage_harness

[files]
cfr_csa_tree.v
cfr_overlap_add.v
generators.v
stages.v
stage_harness.sv
