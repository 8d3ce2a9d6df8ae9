[options]
mode prove
depth 2
multiclock on

[engines]
smtbmc z3

[script]
read_slang peak_unit_frozen.sv peak_unit_mutant.sv peak_transfer_miter.sv --top peak_transfer_miter
prep -top peak_transfer_miter
setundef -undriven -init -zero

[files]
peak_unit_frozen.sv
peak_unit_mutant.sv
peak_transfer_miter.sv
