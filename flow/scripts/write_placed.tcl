# Placed design for sign-off and equivalence

read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
write_verilog $::env(VERILOG_FILE)
