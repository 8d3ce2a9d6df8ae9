[options]
mode prove

[engines]
abc pdr

[script]
read_json lane.json
prep -top lane_queue_check
opt -fast
async2sync
techmap
opt -fast
setundef -undriven -init -zero
setundef -zero

[files]
lane.json
