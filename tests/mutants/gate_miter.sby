[options]
mode prove
depth 3

[engines]
smtbmc z3

[script]
read_json miter.json
prep -top miter
setundef -undriven -init -zero

[files]
miter.json
