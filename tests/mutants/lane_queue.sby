[options]
mode prove

[engines]
abc pdr

[script]
read_slang search_tables_pkg.sv dechirp_lane_plain.sv lane_queue_check.sv --top lane_queue_check
prep -top lane_queue_check
memory_map
opt -fast
async2sync
flatten
techmap
opt -fast
setundef -undriven -init -zero
setundef -zero

[files]
search_tables_pkg.sv
dechirp_lane_plain.sv
lane_queue_check.sv
