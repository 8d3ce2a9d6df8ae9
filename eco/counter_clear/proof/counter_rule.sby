[options]
mode prove
depth 3
multiclock off

[engines]
smtbmc z3

[script]
read_slang scheduler.sv counter_rule.sv --top counter_rule
prep -top counter_rule
chformal -remove a:src=scheduler.sv*
async2sync
setundef -undriven -init -zero

[files]
scheduler.sv
counter_rule.sv
