[options]
mode prove

[engines]
abc pdr

[script]
read -formal generators.v
read -formal stub_multiplier.v
read -formal harness.sv
chparam -set MUTANT 99 -set CHECK 2 -set MIN_RESET 16 harness
prep -top harness

[files]
generators.v
harness.sv
stub_multiplier.v
