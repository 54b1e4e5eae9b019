[options]
mode prove
depth 4
timeout 300

[engines]
smtbmc yices

[script]
read_slang reg_port.sv hub_stalls_check.sv --top hub_stalls_check
prep -top hub_stalls_check

[files]
reg_port.sv
hub_stalls_check.sv
