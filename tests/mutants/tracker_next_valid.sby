[options]
mode prove
depth 3
timeout 900

[engines]
smtbmc z3

[script]
read_slang --top vet_tracker -Irtl --blackboxed-module vet_tracker_pick vet_pkg.sv vet_tracker_pick.sv vet_tracker.sv tracker_next_valid_check.sv
hierarchy -top vet_tracker
cutpoint -blackbox
prep -top vet_tracker

[files]
rtl/vet_pkg.sv
rtl/vet_tracker_pick.sv
rtl/vet_tracker.sv
tracker_next_valid_check.sv
