[options]
mode bmc
depth 24

[engines]
smtbmc yices

[script]
read -formal generators.v
read -formal stub_multiplier.v
read -formal harness.sv
chparam -set MUTANT 100 -set CHECK 4 -set MIN_RESET 16 -set SETTLE 2 harness
prep -top harness

[files]
generators.v
harness.sv
stub_multiplier.v
