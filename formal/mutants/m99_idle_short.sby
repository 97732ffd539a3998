[options]
mode bmc
depth 40

[engines]
smtbmc yices

[script]
read -formal generators.v
read -formal stub_multiplier.v
read -formal harness.sv
chparam -set MUTANT 99 -set CHECK 2 -set MIN_RESET 1 harness
prep -top harness

[files]
generators.v
harness.sv
stub_multiplier.v
