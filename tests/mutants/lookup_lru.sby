[options]
mode prove
depth 6
timeout 300

[engines]
smtbmc z3

[script]
read_verilog -sv -lib fakeram_256x64.v
read_slang --top vet_lookup -Irtl --blackboxed-module vet_ingress --blackboxed-module vet_remap_cache --blackboxed-module vet_lookup_fetch --blackboxed-module vet_response_queue vet_pkg.sv vet_sram_256x64.sv vet_ingress.sv vet_remap_cache.sv vet_lookup_fetch.sv vet_response_queue.sv vet_lookup.sv lookup_lru_check.sv
hierarchy -top vet_lookup
cutpoint -blackbox
prep -top vet_lookup

[files]
sim/fakeram_256x64.v
rtl/vet_pkg.sv
rtl/vet_sram_256x64.sv
rtl/vet_ingress.sv
rtl/vet_remap_cache.sv
rtl/vet_lookup_fetch.sv
rtl/vet_response_queue.sv
rtl/vet_lookup.sv
lookup_lru_check.sv
