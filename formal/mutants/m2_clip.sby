[options]
mode prove

[engines]
abc pdr

[script]
read -formal final_clips.v
read -formal clip_harness.sv
chparam -set MUTANT 2 clip_harness
prep -top clip_harness

[files]
final_clips.v
clip_harness.sv
