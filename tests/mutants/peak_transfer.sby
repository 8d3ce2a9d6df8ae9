[options]
mode prove
depth 2
multiclock on

[engines]
smtbmc z3

[script]
read_json peak_transfer_miter.json
prep -top peak_transfer_miter
setundef -undriven -init -zero

[files]
peak_transfer_miter.json
