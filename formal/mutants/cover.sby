[options]
mode cover
depth 60

[engines]
smtbmc yices

[script]
read -formal generators.v
read -formal stub_multiplier.v
read -formal harness.sv
chparam -set MUTANT 0 -set CHECK 3 -set MIN_RESET 16 harness
prep -top harness

[files]
generators.v
harness.sv
stub_multiplier.v
