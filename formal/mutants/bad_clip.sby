[options]
mode bmc
depth 8

[engines]
smtbmc yices

[script]
read -formal final_clips.v
read -formal clip_harness.sv
chparam -set MUTANT 0 clip_harness
prep -top clip_harness

[files]
final_clips.v
clip_harness.sv
